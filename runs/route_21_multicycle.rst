Run R13: the interpolator's coefficient paths at two core periods, and npc pairs parted
=======================================================================================

R12's sign-off failed setup at ss by 2.702 ns on the interpolator's multipliers, and DRC on one npc.2 spacing. R13 runs the same RTL (``3dbea1a``'s port repairs) from synthesis with three changes:

- ``29add82``: the functional constraints give the paths from ``u_interp.coefficient*_reg`` to ``u_interp.tap_product*_reg/D`` two core periods, with hold on the launching edge;
- ``a35c8b8``: ``flow/npc_pairs.py`` and ``flow/npc.tcl`` part abutted cells whose nitride poly cuts break npc.1 or npc.2, at the end of ``grt_finish`` and after each legalization of the routing session;
- ``6ea8557``: the routing session writes each repair round's routed database.

Why the coefficient paths get two periods
-----------------------------------------

A scratch timing run on R12's final database with sign-off's ss parasitics and the functional constraints read the paths into the tap products by start group:

.. code-block:: text

   start group                     worst slack at ss (R12, sign-off SPEF)
   u_interp.coefficient*           -2.702 ns
   u_interp.folded*                -0.839 ns   (u_interp.folded[77] to tap_product[138])

On the same endpoint the coefficient paths were 1.86 ns longer than those from the folded taps; with the exception in that run, the worst path of the design was the folded one (-0.839 ns, total -5.34 ns, on the upper tap products of one multiplier, ``tap_product[132]`` to ``[144]``, whose nets cross the south band's densest bin). The coefficients load only as the interpolator leaves IDLE, which it reaches from DRAIN once ``pipeline_busy`` is low, that is with ``folded_valid`` and ``product_valid`` low. The products captured one edge after a load therefore carry ``product_valid`` low and are never summed into an estimate, and the products captured two edges after it are the first that count. The exception is the constraints' first inside one clock, so it has a check in a testbench: the estimator unit bench (``tests/unit/est/tb_est.sv``) fails if, at any edge of the interpolator's clock, a coefficient differs from its value at the edge before while ``folded_valid`` is high, if ``folded_valid`` is high after an edge that loaded the coefficients, or if a run with output starts saw no load.

- The unit bench passed all 35 of its items with the check in (``bash tests/unit/est/run.sh``, 14 simulations at 9, 11 and 13 taps).
- Seen failing on a bad input: a scratch copy of ``rtl/est_interp.sv`` that clears the coefficients as the interpolator enters DRAIN, with the pipeline still full, failed the workload run with ``tb_est: FAIL at cycle 33616: coefficient 0 changed with a folded tap valid``, ahead of the first wrong estimate.
- Not seen failing: the load-edge half of the check. A scratch copy in which DRAIN goes to IDLE without waiting for the pipeline passed the workload, row-time, random, slow-output, stall, stop, DR1 and full-scale runs, since in none of them is a subframe queued before the interpolator's pipeline has drained. A scratch copy that loads the coefficients on every READ cycle also passed, since the class does not change during a subframe's output in these runs.

npc pairs
---------

Most kit cells carry their npc shapes out to the cell edge so that abutting shapes merge. The pair of R12's marker (``o21ai_0`` abutting ``and2_0``) ends its shapes at the shared edge at different heights, and the merged shape holds a 0.16 um step, under the 0.27 um of npc.2. ``flow/npc_pairs.py`` checks every left side of a kit cell against every right side of the same row orientation family, abutted, for npc width and spacing under 0.27 um near the shared edge: 439 cells, 168 side profiles, 204 failing pairs of profiles (``conb_1`` beside ``o21ai_0`` is one of them). On R12's final database ``flow/npc.tcl`` found one failing abutted pair, ``_74049_`` and ``_74032_`` at (106.72, 780.64) um, the pair of sign-off's only npc.2 marker; on R12's ``6_1_grt.odb`` it moved one of them a site and ``check_placement`` passed. In R13 the pass at the end of ``grt_finish`` found one pair and parted it.

Global route (R13)
------------------

R13 ran on 8 threads through global route and its detailed route on 14.

.. code-block:: text

   stage                 R13 time (s)   R13 setup ss (failing)    R12 setup ss (failing)
   synthesis                  95
   placement                 474         -0.618 (171)              -0.618 (195)
   clock trees               364         -0.263 (3)                -0.263 (5)
   shift hold                102
   global_route              943         -0.544 (85)               -0.531 (181)
   grt_repair                846         -0.006 (1)                -0.977 (94)
   grt_finish               1,504        -0.186 (4)                -2.319 (60)

Up to the tree stage R13 repeats R12 nearly to the digit (placement HPWL 3,711,894 against 3,711,892 um): the worst paths there are reset recovery paths that the reset trees mend, and timing-driven placement hardly weighed the multiplier paths. From the first global route on, the interpolator's paths leave the worst list. R13's worst path at the end of global route runs from ``u_pss.best_root[1]`` in the north band to ``u_sss.countdown[14]`` in the upper west strip.

.. code-block:: text

   end of global route (grt_finish)     R13      R12
   setup at ss, ns (failing)           -0.186 (4)  -2.319 (60)
   nets over the antenna ratio          67        68
   slew misses                          52        149
   guard buffers                        240       234
   diodes                             2,632     2,788
   100 um bins over 60% (scratch)       120       124
   south band bins x 500 / 1,200 / 1,300 um, y 100 to 200 um:   82 / 78 / 67%   (R12: 88 / 94 / 85%)

Detailed route of R13
---------------------

The route stage started at -0.186 ns on the estimate, within the flow's aim of 0.2 ns. Violations after each pass, against R12's:

.. code-block:: text

   pass   R13       R12
   0      64,374    67,257
   3       9,098    11,762
   6       1,718     2,765
   9         914     1,237
   12        149       279
   15         46         -
   16         13       110
   18 to 20    1         -
   21          0         -
   28          -         5
   40          -         0

R13's route reached 0 violations after pass 21, about 1 h 26 min after the stage started (R12: pass 40, 2 h 16 min). After pass 9, 522 of the 914 violations lay in two 100 um bins of the west strip at y 600 to 700 um (x 100 to 300 um), beside the southern read channel's west mouth, where ``flow/fence.tcl`` fixes the store's read selection registers, and 111 in the south band's bin at x 500 um. The last one, from pass 18 to 20, was a met1 short between VDD and ``net5389`` at (232.0, 644.4) um in that west strip bin.

On the routing session's own extraction the route read setup +0.095 ns at ss with no failing endpoint, hold met at every corner (+0.002 ns at ff on ``core_clk``), 67 slew and capacitance misses and 150 nets over the antenna ratio. Its first repair round put guard buffers on 14 nets and diodes and repairs on 340 more, and its route of them began at 17,300 violations after pass 0 and stood at 1,038 after pass 6, 343 of them in the same west strip bin and 312 in the south band's bin at x 500 um. Sign-off could not wait for it: the route before repair (``6_2_1_route.odb``) went through ``make final gds`` as R13's route stage output (``build/S3f``), as R12's did. The round's route reached 0 violations at 04:25, about 1 h 35 min after it began, at the lowest priority from 03:17 beside the views and sign-off. The session's extraction for round 2 then read setup -0.386 ns at ss with 50 failing endpoints, hold met (+0.034 ns at ff), 178 slew and capacitance misses and 33 nets over the antenna ratio: the round took the antenna nets from 150 to 33 but lost setup and added slew misses on the routes of its changes. The session was stopped in round 2, and the round's database (``6_2_route_round_1.odb``) went no further.

The views of R13's final database (``make views``, then ``make handoff``) replace R7s's in ``handoff/``. The abstract is unchanged; the models and the hand-off constraints change with the route. The hand-off constraints leave out the two multicycle statements, which name only the block's own pins (``flow/views_sdc.tcl``). ``make views-check`` was not run on them.

Sign-off of R13
---------------

A preview (``signoff run --only slack,clocks,electrical,antenna``) on R13's route before repair passed slack and clocks and failed each only on its pending row, so the rows for slack, clocks, DRC and record were taken off before the whole run. ``signoff run signoff/csce.toml -j 14 --record`` on R13's final database (``build/csce`` linked to ``build/S3f``), from 03:40 for about 38 minutes beside the niced routing session:

.. code-block:: text

   PASS  rebuilt, design, size, bench, structure, grid, placement, crossings, macros, coverage,
         equiv, parasitics, slack, corners, exceptions, clocks, constrained, sdc, routing, mutants,
         power, gatesim (22 of 22), ir, rtl, lvs, drc, goals
   OPEN  antenna     150 nets break an antenna rule: _02928_ on met3 at u_est_store.read_late_data[3]_reg/D
                     (ratio 682.28, at most 400.00), ...
   OPEN  electrical  slew/func/ss_100C_1v60: 67 pins over; worst smp_free_clk_line5_1/A 0.9551 ns (at most 0.75)
   N/A   record      17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN csce (not signed off): 27 passed; open: antenna, electrical;
         not applicable: lock, frozen, levels, faults, record

``lock`` read N/A because the run started from a checkout with no locked limits beside it; CI runs the lock check from the project's own checkout. ``runs/signoff.csv`` is the file that ``signoff run --record`` wrote, the reference of the record check from now on.

.. code-block:: text

   figure                         R13 (sign-off)
   setup at ss, func              +0.095 ns  u_pss.best_root[0] to u_sss.countdown[14]
   setup at tt / ff, func         +4.353 / +4.933 ns
   hold at ss / tt / ff           +0.172 / +0.010 / +0.002 ns, both modes
   shift setup at ss              +9.835 ns
   scan_clk port skew, shift, ss  1.0608 ns (at most 1.2; R12: 1.2019)
   clock pin slew at tt           149.51 ps (at most 150)
   IR drop                        0.310% VDD, 0.296% VSS
   power (workload, tt)           198.5 mW
   rtl                            16,371 of 17,270 registers' next states proved, the rest on 64 random runs of 20,000 cycles
   DRC                            236 KLayout rules, no marker

Own checks (``make checks`` on the sign-off run's parasitics): clock tree FAIL (insertion 3.786, 4.022 and 3.354 ns against 3.5, 3.5 and 3.0; skews 0.729, 0.805 and 0.876 ns and crossing +0.902 ns against 0.6), every other check PASS: clock slew (0 of 17,221 pins over 150 ps), reset release (largest spread 0.938 ns, the estimator's), reset timing, utilization (45.25%), gated flops (99.0%), idle power (6.65%: 8.400 over 126.337 mW), the four-state reset check and scan flush (16 of 16 chains). The first start of reset release, reset timing and utilization failed for files that the partial build folder ``build/S3f`` did not hold (``synchronizers.txt``, the sign-off run's ``report.json`` before it ended, ``2_floorplan.odb`` and ``4_place.odb``); with those linked from ``build/S3`` they passed.

What the runs show
------------------

- The interpolator's coefficient paths set R12's setup miss. With them at two core periods, R13 ends each global route stage within 0.6 ns (R12: up to 2.3 ns), the global route stages add less in the south band, the route converges in 21 passes instead of 40, and sign-off's slack passes at every corner in both modes.
- The npc table finds exactly the pair that sign-off's DRC marked on R12, and with the pair parted R13's DRC is clean.
- ``scan_clk`` arrives at the ``cfg_clk`` mux's test input about 1.2 ns before the other two muxes' (0.552 against 1.724 and 1.882 ns at ss, scratch timing run on R12 with sign-off's SPEF), which leaves the register file's registers early in shift; R13 passes at 1.0608 ns by its route alone.
- The antenna and slew misses left are those of the route before repair. The routing session's repair round converges slowly in the west strip beside the southern read channel's mouth and in the south band's bin at x 500 um, the same places as runs R9 and R10.
