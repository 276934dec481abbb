Run R16: a clean build through make signoff, with no repair round of the routed design
=====================================================================================

R16 is ``make signoff`` in a clean clone of ``b845f3f``, with an empty home folder and the variables that ``.ci/run`` sets, on 8 threads through global route, 14 for the detailed route and 8 for sign-off. It is the first run whose route stage's database is the route itself by the flow's own settings:

- ``b845f3f``: the routing session runs up to ``ROUTE_REPAIR_ROUNDS`` repair rounds of the routed design (``flow/config.mk``, 0 to 4, default 0). With 0, ``flow/detail_route.tcl`` writes ``6_2_route.odb`` from the route, then extracts and reports it (``6_2_route_round_1.txt``, ``6_2_route_summary.txt``, ``6_2_route_antenna.rpt``, ``6_2_route_limits.txt``).

The RTL is that of ``8a83c7d`` (R15's), and no other flow, constraint or configuration file changed since ``b377b4e``.

Why the rounds are off
----------------------

A clean build of ``f67f948``, whose route stage ran up to four rounds, failed sign-off on three checks that the pending list did not cover:

.. code-block:: text

   csce:routing:rules/Min_Area/met3: 1914 in build/signoff/csce/routing/violations.txt
   csce:routing:rules/NS_Metal/met1: 6
   csce:record:excepted_endpoints: 802, recorded as 794 (within 0.02)
   csce:drc:rule/m1.1: 20 of 'm1.1 : min. m1 width : 0.14um'
   csce:drc:rule/m1.2: 8 of 'm1.2 : min. m1 spacing : 0.14um'
   csce:drc:rule/m3.6: 1914 of 'm3.6 : min. m3 area : 0.240um²'

Runs R12 to R15 took the route before repair (``6_2_1_route.odb``) to sign-off by hand, since each first round that ran to its end (R13, R14, R15) lost setup and added slew misses for the antenna nets that it mended. That build's log was not read here, so which round broke the minimum area is not known.

Stages
------

.. code-block:: text

   stage                 R16 time (s)   R16 setup ss (failing)    R15 setup ss (failing)
   synthesis                  83
   floorplan, grid             13
   global placement          115
   scan                        5
   placement                 287
   clock trees               209         +0.050 (0)                +0.050 (0)
   shift hold                 89
   global_route              778         -0.231 (169)              -0.627 (39)
   grt_repair                764         +0.193 (0)                -0.016 (2)
   grt_finish               1252         +0.206 (0)                -0.141 (89)
   route                    3807         +0.280 (0), extraction    -0.004 (2)
   final, GDS                259

``make signoff`` ran from 07:14 to 10:29, 3 h 15 min: the flow to GDS until 09:22, the views until 09:40, sign-off until 10:17 and the own checks until 10:29.

End of global route: +0.206 ns at ss with no failing endpoint, hold +0.046 ns at ff on ``cfg_clk``, 74 nets over the antenna ratio, 57 pins over a slew or capacitance limit on the estimate, 229 guard buffers for 237 pins, 2,651 diodes, 312 jumpers on 275 nets and two npc pairs parted. No overflow.

Repeatability
-------------

R15 and R16 have the same RTL and flow, and sign-off counts 59,327 cells at synthesis for both; both read +0.050 ns after the trees. They part at the global route stage (-0.231 ns on 169 endpoints here, -0.627 on 39 on R15) and lead to different layouts. R15 ran on another machine, and its build is gone, so where the two first differ was not found. Their tree stages may already have differed, since that stage did not repeat (``route_25_repeat.rst``).

The global route stage repeated on this machine: ``global_route.tcl`` run a second time on R16's ``5_2_shift.odb``, in another clone on 8 threads, gave the same figures after opening (-0.938 ns, 488 failing) and at its end (-0.231 ns, 169 failing), in a log of the same 1,327 lines. That did not show that the flow repeats: the clock tree stage, ahead of it, gives a different database on each run (``route_25_repeat.rst``).

Detailed route
--------------

The route reached 0 violations after pass 18 (7,977 after pass 0, 141 after pass 11, 1 after passes 16 and 17), in 54 minutes of routing on 14 threads. The routing session's extraction then read:

.. code-block:: text

   setup at ss       +0.280 ns (core_clk), 0 failing
   hold at ff        -0.010 ns (cfg_clk, 1 endpoint), +0.041 ns (core_clk)
   slew and capacitance misses     68
   nets over the antenna ratio    147
   routing violations               0

Sign-off
--------

``make signoff`` ran ``signoff run signoff/csce.toml -j 8`` and then ``make -k checks``. The checks that are not the layout's own:

.. code-block:: text

   FAIL  rebuilt      1 of 9 items passed
         fail handoff/csce_ff.lib: 762 entries differ from build/csce/views_out/csce_ff.lib
         fail handoff/csce_shift.sdc: differs from build/csce/views_out/csce_shift.sdc
   OPEN  antenna      147 nets break an antenna rule
   OPEN  electrical   slew/func and slew/shift at ss: 68 pins over; worst ANTENNA_226/DIODE 0.9968 ns (at most 0.75)
   OPEN  slack        hold/func/ff -0.009912 ns, u_pss.best_metric1[15]_reg/Q to u_regs.read_pss[15]_reg/D; 1 endpoint
                      hold/shift/tt -0.004855 ns, u_fifo.write_pointer_gray[4]_reg/Q to u_fifo.write_pointer_sync.stage1[4]_reg/D; 1 endpoint
                      hold/shift/ff -0.074764 ns, u_fifo.storage[34]_reg/Q to u_pss.history[6130]_reg/D; 24 endpoints, 0.8122 ns in all
   OPEN  clocks       port_skew/shift/ss_100C_1v60/scan_clk: 1.2938 ns (at most 1.2), u_regs.read_coefficient[4]_reg/CLK at 3.845, mean 5.139
   PASS  routing      6 of 6 (0 of 74,106 signal nets open, 0 shorts, 0 violations)
   PASS  drc          3 of 3 (236 KLayout rules)
   PASS  record       19 of 19 (excepted endpoints 794)
   SIGNOFF FAIL csce (not signed off): 25 passed; failed: rebuilt; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, levels, faults

The rebuilt check failed because ``handoff/`` then held R15's views: every Liberty model and both constraint files differ, the SDCs by the mean register arrivals (``cfg_clk`` 3.399 ns at ss against R15's 3.344, ``scan_clk`` 5.139 against 5.084); the abstract is the same. R16's views were then copied into ``handoff/`` (``make handoff``'s files), and ``make views-check`` on them passed every step at every corner, with the largest of 495 window differences 1.4 ps at ss, 1.0 ps at tt and 0.9 ps at ff, and 184 input capacitances within 0.05 fF. The pending rows were rewritten with R16's figures. The lock check reads ``not applicable`` in a clone with nothing beside it to compare.

Passed as well: LVS (SRAMs as black boxes), rtl (898 of 52,307 compare points rest on 20,000 random cycles), gatesim 24 of 24, crossings, equiv, ir (0.317% VDD, 5.71 mV; 0.304% VSS), power (199.0 mW), mutants (28 of 30 and 20 of 20; survivors 15 and 20), coverage (99.5% of lines, 98.1% of branches), bench, design, structure, placement, grid, parasitics, corners, macros, exceptions, constrained, sdc, goals.

Own checks (``make checks``):

.. code-block:: text

   clock tree     FAIL  insertion core_clk 3.833, cfg_clk 4.109 ns (limit 3.5), smp_clk 3.372 ns (limit 3.0)
                        skew core_clk 0.696, cfg_clk 0.673, smp_clk 0.823 ns (limit 0.6)
                        crossings -0.346 and +0.857 ns (u_pss.best_index2[6] to u_regs.read_pss[6]), limit 0.6
   clock slew     PASS  worst 0.144 ns at u_regs.schedule[0]_reg/CLK (limit 0.150, tt)
   reset release  PASS  largest spread 1.112 ns (estimator domain), limit 1.5
   reset timing   PASS  recovery and removal met on 16,443 pins in both modes, removal +0.083 ns at ff in shift worst
   utilization    PASS  45.25%
   gated flops    PASS  99.0% of 17,211
   idle power     PASS  6.24% (7.922 over 126.857 mW)
   xcheck         PASS  0 unknown control output values
   scan flush     PASS  16 of 16 chains

Against R15, the route gained setup (+0.280 against -0.004 ns), and lost on the trees (cfg_clk insertion 4.109 against 3.848 ns, smp_clk skew 0.823 against 0.657), on shift hold at ff (-0.075 ns on 24 endpoints against -0.023 on 8), on slew (68 pins against 51) and on antenna nets (147 against 142).

``make signoff`` was then run again in a clone of ``559eca8`` (R16's views and pending rows) with its ``build`` linked to R16's build, so that no stage ran again and only the views, sign-off (8 threads) and the own checks did:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   SIGNOFF OPEN csce (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, levels, faults

with the same figures as the first run, and the own checks as above (the clock tree check fails, every other passes).

What it decided
---------------

- Without repair rounds, a clean ``make signoff`` gives a route that passes routing, DRC and record; its failures are the rebuilt views, which the views committed from R16 answer, and the four checks on the pending list.
- The remaining misses are all small, and repairs on the routed design are what they want, which the flow does not run: hold at ff (1 functional, 24 shift endpoints) and at tt in shift (1), 68 slew pins on diode-loaded nets, 147 antenna nets with two SRAM select nets far over the ratio, and the clock trees' aims.
