Run R17: a flow that repeats its layout, built from two clean clones
====================================================================

A clean ``make signoff`` of ``3e68926``, a build not run on this machine, failed the rebuilt and record checks against R16's views and figures (802 excepted endpoints against 794), with no repair round of the routed design. The layout was not a function of the checkout: the clock tree stage gave a different ``5_cts.odb`` on each run from one ``4_place.odb``, so every later stage, and the views, differed too.

Where the clock tree stage varies
---------------------------------

All runs below are on this machine, from R16's build, in clones of ``3e68926`` (the flow of ``b845f3f``), on 8 threads.

- ``flow/cts.tcl`` four times on R16's ``4_place.odb``, two of them under ``setarch -R`` (address randomization off): four different ``5_cts.odb``. The stage's last ``optimize_mirroring`` mirrored 26,364, 26,367 (plain) and 26,365, 26,366 (``setarch -R``) instances, HPWL after 4,029,833.9, 4,029,824.2, 4,029,829.7 and 4,029,838.6 um from the same 4,096,242.9 um.
- Two more runs with a ``write_db`` at nine points of the stage (after the tie repair, after each legalization, after the padded and evened tree, after ``repair_design``, after setup and hold repair, and after the last ``detailed_placement``): the nine pairs are byte-identical, the two ``5_cts.odb`` are not. So the first step that varies is the last ``optimize_mirroring``; the placement and shift hold stages run the same step after timing repair.
- ``optimize_mirroring`` alone, in fresh processes on R16's ``4_place.odb`` (read, mirror, write), twice on 1 thread and twice on 8: four byte-identical databases, 24,032 instances mirrored in each.

So ``optimize_mirroring`` gives one result on a database that a process has only read, and differing results after the session's earlier work (timing repair on 8 threads among it), with or without address randomization. Which of its inner orders depends on the session was not looked for; OpenROAD's source is not on this machine.

The mend (``12cf545``)
----------------------

``mirror_cells`` (``flow/legalize.tcl``) writes the placement, runs ``optimize_mirroring`` in a new OpenROAD process that only reads it (``flow/mirror.tcl``), and applies the changed orientations and origins by instance name. The placement, clock tree and shift hold stages use it in place of ``optimize_mirroring``. ``flow/gds.py`` writes the GDS without KLayout's time stamps.

With it, from R16's placement: two runs of the clock tree stage gave byte-identical ``5_cts.odb`` (26,366 instances mirrored in both), and two runs of the shift hold stage on that gave byte-identical ``5_2_shift.odb``. Two runs of the placement stage from R16's ``4_2_scan.odb`` gave a ``4_place.odb`` byte-identical to R16's (24,001 instances mirrored).

The repeat check (``6d6d859``)
------------------------------

``make repeat-STAGE`` (``flow/repeat.mk``) copies a stage's input files from the build into ``build/repeat/STAGE``, runs the stage's command there and compares its outputs with the build's, byte for byte (``scripts/repeat_compare.py``; SPEF without its ``*DATE`` line). ``make repeat`` runs it for every stage from synthesis to the views and fails unless all pass. ``tests/repeat/run_tests.sh`` gives the comparison six bad and two good pairs of files; it failed once while one case's expected reason was wrong.

At ``6d6d859``, the flow before the mend, on a copy of R16's build:

.. code-block:: text

   repeat: cts: 5_cts.odb: differs (fe01b4ef3ce2 aefb141a55d4)
   repeat: cts: FAIL, 5_cts.odb differs
   repeat: gds: 6_final.gds: differs (ad3e1585ee99 1501d5a7a3fd)
   repeat: gds: FAIL, 6_final.gds differs

The two GDS files have the same length and differ in 2,508 bytes, the first of them in the library header's time of writing. With ``12cf545``'s ``flow/gds.py``, two runs of the GDS stage on R16's DEF gave byte-identical files.

The later stages, before the mend
---------------------------------

In a clone of ``3e68926``, the global route stages and the route ran again from R16's ``5_2_shift.odb`` (run C, 8 threads, 14 for the route, beside other runs). Compared with R16's own files:

.. code-block:: text

   file              run C against R16
   6_1_1_grt.odb     same
   6_1_2_grt.odb     same
   6_1_grt.odb       same
   6_2_1_route.odb   same (0 violations, 147 antenna nets, as R16)
   6_2_route.odb     same
   6_final.odb       same
   6_final.def       same
   6_final.v         same

So, on this machine, the three global route stages, the route on 14 threads and the final stage each gave the same files twice from the same input. Of the stages run twice here before the mend, only the tree stage and the GDS differed.

Run R17
-------

R17 is ``make signoff`` in a clean clone of ``12cf545``, with an empty home folder and the variables that ``.ci/run`` sets, with the flow's settings (8 threads, 14 for the route, no repair round of the routed design) and ``SIGNOFF_FLAGS="-j 8 --record"``, so that sign-off wrote ``runs/signoff.csv``. R17b, a second clean clone of ``12cf545`` with the same settings, ran ``make views`` side by side with it on the same 15 cores, so the stage times below are those of two builds at once.

.. code-block:: text

   stage                 R17 time (s)   R17 setup ss (failing)    R16 setup ss (failing)
   synthesis                  69
   floorplan, grid            11
   global placement           98
   scan                        4
   placement                 311
   clock trees               192         +0.050 (0)                +0.050 (0)
   shift hold                 85
   global_route              565         -0.278 (136)              -0.231 (169)
   grt_repair                853         +0.153 (0)                +0.193 (0)
   grt_finish               1283         +0.082 (0)                +0.206 (0)
   route                    3756         +0.268 (0), extraction    +0.280 (0)
   final, GDS                207

``make signoff`` ran from 19:00 to 22:02: the flow to GDS until 21:04, the views until 21:18, sign-off until 21:52 and the own checks until 22:02.

End of global route: +0.082 ns at ss with no failing endpoint, hold +0.057 ns at ff on ``cfg_clk``, 66 nets over the antenna ratio and 55 pins over a slew or capacitance limit on the estimate, 240 guard buffers for 241 pins, 2,588 diodes, 303 jumpers on 273 nets and two npc pairs parted. No overflow (met1 46.4%, met2 42.3%, met3 33.1%, met4 21.8% of the derated tracks).

The route reached 0 violations after pass 20 (62,248 after pass 0, 136 after pass 11, 1 after passes 16 to 19), in 53 min 37 s of routing on 14 threads. The routing session's extraction: +0.268 ns at ss, hold +0.031 ns at ff on ``cfg_clk``, 41 slew and capacitance misses, 135 nets over the antenna ratio.

Sign-off, ``signoff run --record`` on 8 jobs:

.. code-block:: text

   SIGNOFF FAIL csce (not signed off): 24 passed; failed: rebuilt; open: antenna, slack, clocks, electrical;
   not applicable: lock, frozen, levels, faults, record

- rebuilt: 1 of 9 items passed (the LEF), since ``handoff/`` then held R16's views. R17's views are committed at ``d7be077``.
- slack: setup +0.268 ns at ss in func, +3.533 at tt, +4.455 at ff; functional hold met (+0.031 ns at ff). Shift hold -0.078 ns at tt on 9 endpoints (``u_regs.fifo_wake_en_reg`` to ``u_ctrl.fifo_write_allow_reg``, 0.248 ns in all) and -0.105 ns at ff on 47 (``u_fifo.storage[34]_reg`` to ``u_pss.history[6130]_reg``, 1.978 ns in all).
- clocks: ``scan_clk``'s shift port skew 1.420 ns against 1.2 (``u_regs.read_coefficient[4]_reg/CLK`` at 3.723 ns, mean 5.143 ns).
- antenna: 135 nets, worst ``net3778`` on met3 into ``u_est_store.sram_a1_b3``'s ``csb1`` at 18,467 against 400 (46 times, as on R16), ``net3331`` into ``sram_a1_b2``'s ``addr0[5]`` (12.9 times) and ``net5154`` into ``u_est_store.macro_write_data[19]_reg/D`` (10.8 times).
- electrical: 41 slew pins at ss in both modes, worst ``ANTENNA_201/DIODE`` and ``u_regs.axi_rdata[22]_reg/D`` at 1.027 ns against 0.75.
- routing (0 of 74,177 signal nets open, 0 violations, 0 shorts), DRC (236 KLayout rules), LVS, rtl (16,378 of 17,276 registers' next states proved, the rest resting on 64 random runs), gatesim (24 of 24), equiv, crossings, ir (0.317% VDD, 0.304% VSS), power (199.0 mW), mutants (28 of 30, 20 of 20) and coverage (99.5% of lines, 98.1% of branches) pass.

The record: 796 excepted endpoints, cell area 1,140,682 um2, wire length 4,861,008 um, setup +0.268 ns, hold -0.105 ns (shift, ff), power 199.0 mW. The excepted endpoint count goes with the layout: R16 had 794, the build of ``3e68926`` 802, R17 796.

The own checks: the clock tree check fails (insertion 3.925, 3.994 and 3.354 ns; skews 0.760, 0.673 and 0.803 ns in the core, cfg and sample domains; core/cfg crossings +0.734 and -0.293 ns). Every other passes: clock pin slew at tt 0.144 ns worst, reset release spread 1.048 ns at most, recovery and removal met (removal +0.095 ns at ff in shift, worst), starting utilization 45.25%, 99.0% of flops gated, idle power 6.23%, no unknown control output after reset, 16 of 16 scan chains flushed.

R17b: a second clean clone
--------------------------

Every file that R17b built, compared with R17's (``cmp``; SPEF without its ``*DATE`` line), is byte-identical: ``1_synth.v`` to ``6_final.gds``, every intermediate database, and the 15 views of ``views_out`` (GDS, netlists, SPEF, constraints, abstract and models).

Then ``d7be077`` (R17's views, record and pending rows) was pulled into R17b's clone, and ``make signoff`` ran there with the flow's settings (sign-off on 8 jobs, no ``--record``). It rebuilt no stage, since no stage's inputs had changed, and read:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN csce (not signed off): 26 passed; open: antenna, slack, clocks, electrical;
   not applicable: lock, frozen, levels, faults

Of the 95 figures in its report, all but the bench's simulation time (30.0 s against 26.1 s) equal R17's. Its own checks read as R17's: the clock tree check fails with the same figures and every other passes; their logs differ only in paths and in the verdict that ``scripts/reset_timing.py`` quotes.

The repeat check on R17b's build
--------------------------------

``make repeat`` ran in three parts on R17b's build, side by side with the sign-off runs: ``make repeat-place repeat-cts repeat-shift``, ``make repeat REPEAT_STAGES="synth floorplan pdn gpl scan final gds views"`` and ``make repeat REPEAT_STAGES="grt grt_repair grt_finish route"``, each part in its own ``REPEAT_DIR``.

Every stage passed:

.. code-block:: text

   repeat: synth: PASS          repeat: shift: PASS
   repeat: floorplan: PASS      repeat: grt: PASS
   repeat: pdn: PASS            repeat: grt_repair: PASS
   repeat: gpl: PASS            repeat: grt_finish: PASS
   repeat: scan: PASS           repeat: route: PASS
   repeat: place: PASS          repeat: final: PASS
   repeat: cts: PASS            repeat: gds: PASS
                                repeat: views: PASS

The route's second run took 54 minutes (3,241 s) on 14 threads beside R17b's sign-off and gave the same ``6_2_1_route.odb`` and ``6_2_route.odb``. ``make repeat`` has not been run in one piece, as a single command over all 15 stages.

R17c: a clean clone of ``d7be077``, in a later session
-----------------------------------------------------

R17c is ``make signoff`` in a clean clone of ``d7be077`` (R17's views, record and pending rows), with an empty home folder and CI's variables, sign-off on 8 jobs and no ``--record``. It ran from 15:09 to 17:33, alone but for one CI run of 17 minutes: the flow to GDS until 16:38, with the route on 14 threads in 32 min 15 s, then the views, sign-off and the own checks. Its report:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   OPEN  antenna      0 of 1 items passed, 172 s
           fail nets: 135 nets break an antenna rule
   OPEN  electrical   17 of 19 items passed, 260 s
           fail slew/func/ss_100C_1v60: 41 pins over; worst ANTENNA_201/DIODE 1.027 ns (at most 0.75)
   OPEN  slack        46 of 48 items passed, 265 s
           fail hold/shift/tt_025C_1v80: -0.077655 ns (at least 0), u_regs.fifo_wake_en_reg/Q to
                u_ctrl.fifo_write_allow_reg/D; 9 of 36101 endpoints miss, by 0.2476 ns in all
           fail hold/shift/ff_n40C_1v95: -0.10467 ns (at least 0), u_fifo.storage[34]_reg/Q to
                u_pss.history[6130]_reg/D; 47 of 36101 endpoints miss, by 1.978 ns in all
   OPEN  clocks       15 of 16 items passed, 514 s
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.4199 ns (at most 1.2),
                u_regs.read_coefficient[4]_reg/CLK at 3.723, mean 5.143; 720 of 16444 port registers over
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 1610 s
   PASS  gatesim      24 of 24 items passed, 1738 s
   PASS  rtl          7 of 7 items passed, 1774 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN csce (not signed off): 26 passed; open: antenna, slack, clocks, electrical;
   not applicable: lock, frozen, levels, faults

The own checks read as R17's:

.. code-block:: text

   clock_tree: FAIL core_clk skew 0.760 ns, above 0.6 ns
   clock_tree: FAIL cfg_clk skew 0.673 ns, above 0.6 ns
   clock_tree: FAIL smp_clk skew 0.803 ns, above 0.6 ns
   clock_tree: FAIL crossing skew +0.734 ns, beyond 0.6 ns
   idle_power: idle 7.899 mW over full load 126.830 mW is 6.23%, limit 15%
   scan_flush: 16 of 16 chains passed

The clock slew, reset release, reset timing, utilization, gated flops, idle power, unknown value and scan flush checks pass. The rebuilt check compares the committed views with those that R17c built, so R17c reached R17's layout from the checkout alone. Whether this session ran on the machine of R17 or on another was not recorded.

Before and after
----------------

R16 is the clean build of ``b845f3f`` (``route_24_clean_build.rst``), with the flow before the mend; R17 is the clean build of ``12cf545``. RTL, constraints and settings are the same, so the figures differ only by the layout that each build happened to reach.

.. code-block:: text

   figure                                     R16                  R17
   cells at synthesis                         59,327               59,327
   setup at ss, func (routed)                 +0.280               +0.268
   hold at ff, func                           -0.010 (1)           +0.031
   hold in shift at tt                        -0.005 (1)           -0.078 (9)
   hold in shift at ff                        -0.075 (24)          -0.105 (47)
   route passes to 0 violations               18, 54 min           20, 54 min
   nets over the antenna ratio                147                  135
   slew pins over at ss                       68                   41
   insertion core, cfg, smp (ns)              3.833 4.109 3.372    3.925 3.994 3.354
   skew core, cfg, smp (ns)                   0.696 0.673 0.823    0.760 0.673 0.803
   core/cfg crossings (ns)                    -0.346 +0.857        -0.293 +0.734
   scan_clk shift port skew (ns)              1.294                1.420
   excepted endpoints                         794                  796
   cell area (um2)                            1,139,970            1,140,682
   IR drop VDD, VSS                           0.317% 0.304%        0.317% 0.304%
   idle power                                 6.24%                6.23%
   rebuilt (views in handoff/ at the time)    fail (R15's)         fail (R16's)
   layout repeated by a second clean build    not tried            yes (R17b)

Functional hold, antenna and slew are better on R17, and shift hold and the ``scan_clk`` port skew worse. None of these moves comes from a change of design or settings. Before the mend a checkout could build any of several layouts, and now it builds one, which is R17.

What failed or was not checked
------------------------------

- R17's sign-off failed the rebuilt check against R16's views; with R17's views committed, R17b's sign-off passes it. Slack (shift hold), clocks (``scan_clk``'s port skew), antenna and electrical stay open, as does the own clock tree check.
- Which inner order of ``optimize_mirroring`` depends on the session's earlier work was not found, since OpenROAD's source is not on this machine. ``mirror_cells`` avoids it rather than mends it.
- The repeat check ran in three parts on R17b's build, not as one ``make repeat`` over all stages.
- Every build and repeat above ran with the flow's pinned thread counts (8, and 14 for the route). A build with other thread counts was not tried, and whether R17c ran on another machine than R17 was not recorded.
- R17's stage times were taken with R17b's build running beside it on the same 15 cores, so they are not those of a build alone.
