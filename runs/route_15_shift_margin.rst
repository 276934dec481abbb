Run R6: the shift hold margin by clock tree, and what it freed for detailed routing
=====================================================================================

R5's detailed route (``route_14_margin.rst``) fell to 1,142 violations after 14 passes in 3 h 19 min, and every violation after its fourth pass lay in the west strip and the two bands, in 100 um tiles whose cells filled 57 to 73%. This record finds what filled them, changes it, and routes again.

What filled the bands
---------------------

A scratch session summed the standard-cell area of R5's ``6_1_grt.odb`` by cell type. The cells (taps included, macros not) hold 1,311,351 um2, 61.8% of the 2,120,918 um2 of rows, the field's channels included. The three largest kinds:

.. code-block:: text

   sdfrtp (scan flops)           541,678 um2
   dlygate4sd3 (delay cells)     149,413 um2
   buf                           120,459 um2

The delay cells came almost all from one stage. Counted in each of R5's databases: 10 after placement, 1,266 after the tree stage (its functional hold repair), 16,109 after the shift hold stage, 16,189 at the end of global route. The shift stage's log (``flow/shift_hold.tcl`` with ``SHIFT_HOLD_MARGIN=0.3``):

.. code-block:: text

   shift_hold: before ... hold_wns_shift_ss=-0.696, hold_failing_shift_ss=21, ... hold_wns_shift_ff=-0.317, hold_failing_shift_ff=44, ... hold_wns_shift_tt=-0.456, hold_failing_shift_tt=37
   [INFO RSZ-0046] Found 23851 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14933 hold buffers.
   shift_hold: after ... hold_wns_shift_ss=0.865 ... hold_wns_shift_ff=0.182 ... hold_wns_shift_tt=0.356

About 40 endpoints missed hold in shift mode, and the 0.3 ns margin put 23,851 under it: nearly every scan hop, since a flop's output into the next flop's scan input has a short path. The 14,933 hold buffers are 149,000 um2, 11% of the cells' area, spread over every band in which scan flops lie.

How much margin each tree needs
-------------------------------

The margin covers the change of shift hold slack from placement estimates to the routed extraction. A scratch session timed R5p's final database (``route_14_margin.rst``) in shift mode twice, with placement estimates (``estimate_parasitics -placement`` and the flow's tree wires) and with sign-off's SPEF of that database (``signoff run --only slack,clocks,electrical``), and took the change of each endpoint's hold slack among those within 0.6 ns. R5p's route is unfinished (15,332 router violations), so its wires run longer than a clean route's, and the changes are on the large side. By unit, at ff and tt, in ns (loss, so negative is worse):

.. code-block:: text

   corner unit         endpoints   worst   0.1%    1%      5%
   ff     u_regs          641     -0.275  -0.275  -0.263  -0.234
   ff     u_est_store    1073     -0.202  -0.200  -0.174  -0.081
   ff     u_interp       1615     -0.127  -0.125  -0.082  -0.047
   ff     u_pss         10225     -0.130  -0.107  -0.040  -0.014
   ff     u_sss          3090     -0.059  -0.054  -0.036  -0.011
   ff     u_fifo          904     -0.119  -0.119  -0.031  -0.011
   ff     u_capture      1393     -0.021  -0.017  -0.014  -0.009
   ff     u_ctrl          290     -0.161  -0.161  -0.086  -0.043
   ff     other gates     267     -0.272  -0.272  -0.251  -0.098
   tt     u_regs          181     -0.368  -0.368  -0.367  -0.326
   tt     u_pss          1109     -0.244  -0.226  -0.183  -0.031
   tt     u_est_store     262     -0.239  -0.239  -0.133  -0.047
   tt     u_fifo          432     -0.215  -0.215  -0.182  -0.015
   tt     u_interp        423     -0.188  -0.188  -0.123  -0.041

The register file (``u_regs``, the ``cfg_clk`` tree's 745 registers) loses 0.23 to 0.37 ns across the board; its tree lines ran on met1 and met2 in R5 (``route_14_margin.rst``). The other trees lose under 0.18 ns at the first percentile. Before repair, on R5's tree database with placement estimates, the count of endpoints under each margin (worst of ss, ff, tt) was:

.. code-block:: text

   margin (ns)   0.05   0.10   0.15   0.20    0.25    0.30
   endpoints       76    204    770   5,549  12,880  23,851

The change (``a3bccc4``)
------------------------

``flow/shift_hold.tcl`` now walks each register's clock pin up to the tree that the tree stage named, and puts the margin on the clock pins as hold uncertainty (on top of the clock's own 0.05 ns, read from the shift constraints), so that one ``repair_timing -hold -hold_margin 0`` serves both: ``SHIFT_HOLD_MARGIN_CFG=0.3`` ns on the ``cfg_clk`` tree, ``SHIFT_HOLD_MARGIN=0.15`` ns on the others. The uncertainty comes off again after the repair. On R5's tree database (``5_cts.odb``):

.. code-block:: text

   shift_hold: 745 registers on the cfg_clk tree, 16497 on the others, 0 untraced (given the others' margin)
   [INFO RSZ-0046] Found 1308 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1273 hold buffers.
   shift_hold: after ... hold_wns_shift_ss=0.398 ... hold_wns_shift_ff=0.126 ... hold_wns_shift_tt=0.206

The stage took 155 s (R5: 250 s). A scratch session read the cells' share of each 100 um bin (cell area over row area):

.. list-table:: 100 um bins, R5 against R6
   :header-rows: 1

   * - Database
     - bins over 60%
     - bins beside a macro over 50%
   * - after the shift stage, R5
     - 154
     - 33
   * - after the shift stage, R6
     - 85
     - 26
   * - end of global route, R5
     - 166
     - 33
   * - end of global route, R6
     - 103
     - 28

The bands fell by 10 to 20 points (the north band's bins from 59 to 90% at the end of R5's global route to 50 to 77% in R6's). The lower west strip beside the register file is still at 70 to 84% (x 100 to 300, y 200 to 500 um), where the register file and its read logic sit.

The risk is a shift hold miss after routing where a tree other than ``cfg_clk``'s loses more than 0.15 ns. The ECO stage repairs hold in the functional mode only, so such a miss would show at sign-off's slack check and needs a shift mode round in the ECO. That has not yet been seen, since R6 has not been through sign-off.

R6's global route
-----------------

R6 is R5's tree database (commit ``3d3a12d``'s flow up to the tree) through the new shift stage and both global route stages at commit ``a3bccc4``, 4 threads (``THREADS=4``), beside other runs.

.. list-table:: ``core_clk`` setup at ss, ns, R6 against R5 (R4's first stage)
   :header-rows: 1

   * - Point
     - R6 WNS
     - R6 TNS
     - R6 failing
     - R5 WNS
     - R5 TNS
     - R5 failing
   * - first stage, before repair
     - -1.973
     - -354.498
     - 624
     - -2.672
     - -365.001
     - 651
   * - end of the first stage
     - -0.431
     - -21.850
     - 252
     - -1.766
     - -26.421
     - 144
   * - second stage, fresh route
     - -0.420
     - -14.344
     - 210
     - -0.569
     - -31.990
     - 288
   * - after the first repair and its reroute
     - -0.244
     - -6.659
     - 73
     - -0.258
     - -2.731
     - 26
   * - end of global route, after the second repair
     - -0.305
     - -13.920
     - 106
     - -0.153
     - -0.826
     - 21

No overflow in either stage; the first stage's route used 38.32% of the resources against 39.68%, with 6,575,472 um of wire against 6,876,222 um (4.4% less). Hold is met at ff and tt at the end (``cfg_clk`` +0.025 ns at ff, ``core_clk`` +0.030 ns at ff, +0.077 ns at tt). 567 nets are left over the antenna ratio after 38 guard buffers and the jumpers, for the ECO's diodes. The second stage took 2,140 s.

The second repair made the worst endpoint worse: -0.244 ns after the first repair's reroute, -0.305 ns after the second's. The worst paths are the interpolator's multiply-accumulate (``u_interp.tap_product[36]`` to ``u_interp.buffer[295]``). That is 0.1 ns outside the 0.2 ns gate for detailed routing. The detailed route started anyway, for two reasons taken from R5p: its final stage read 0.225 ns better on the flow's own extraction than R5's global route, and the ECO stage repairs setup on that extraction.

R6's detailed route
-------------------

``make route`` on R6's database, 14 threads, passes 0 to 16, started at once on the end of global route. Pin access took 6 min 22 s. Beside it ran R5e (below, 4 to 6 threads) and CI for part of the time.

.. list-table:: Violations after each pass and the pass's time, R6 against R5
   :header-rows: 1

   * - Pass
     - R6 violations
     - R6 time (min)
     - R5 violations
     - R5 time (min)
   * - 0
     - 73,328
     - 9.0
     - 76,543
     - 11.5
   * - 1
     - 38,621
     - 9.6
     - 42,404
     - 10.2
   * - 2
     - 37,716
     - 9.0
     - 40,860
     - 10.3
   * - 3
     - 13,145
     - 10.1
     - 15,332
     - 10.4
   * - 4
     - 6,200
     - 7.5
     - 8,229
     - 8.9
   * - 5
     - 3,768
     - 6.7
     - 5,175
     - 7.9
   * - 6
     - 2,912
     - 7.1
     - 4,300
     - 10.5
   * - 7
     - 2,311
     - 6.0
     - 3,583
     - 9.5
   * - 8
     - 2,139
     - 8.3
     - 3,350
     - 14.7
   * - 9
     - 1,970
     - 12.4
     - 3,012
     - 15.5
   * - 10
     - 1,108
     - 21.3
     - 2,047
     - 24.1
   * - 11
     - 749
     - 18.3
     - 1,698
     - 21
   * - 12
     - 725
     - 34.4
     - 1,477
     - 31.6
   * - 13
     - 573
     - 46.9
     - 1,142
     - 50.3

From pass 4 on R6 has 25 to 56% fewer violations than R5 after the same pass, but the late passes take as long: pass 12 used 39 min of CPU in 34 min, about one thread, and removed 24 violations, and pass 13 took 47 min. At 3 h 33 min after the stage's start (R5: 3 h 19 min at pass 13) the route was in pass 14 on one thread, and it could not reach pass 16 within the session. It was stopped at the session's end; no database and no violation report were written, so where the last 573 lie is not known. ``flow/detail_route.tcl`` now has the router write its report after every pass (``-drc_report_iter_step 1``, tried on OpenROAD-flow-scripts' gcd in a scratch folder: ``drc.rpt-1.rpt`` and ``drc.rpt-2.rpt`` held 223 and 174 violations, the counts of passes 1 and 2), so that the next stopped route leaves its map.

The aim of 0 violations within 2 hours is missed again. Fewer cells in the bands halved the violations of the late passes but did not shorten them: they are spent in a few places, one worker at a time.

Run R5e: the ECO stage on a routed database, for the first time
-----------------------------------------------------------------

R5e is R5p's route (pass 3, 15,332 router violations) through ``make eco`` with ``DETAIL_ROUTE_ITERATIONS=0``, to try the stage's steps once before a finished route needs them. It is not a route to sign off. Its first steps, in order:

.. code-block:: text

   eco: before setup_wns_core_clk_ss=-0.033, setup_tns_core_clk_ss=-0.033, setup_failing_core_clk_ss=1, hold_wns_core_clk_ss=0.814, ...
   eco: 1 failing endpoints and 504 slew and capacitance misses
   eco: diodes on 641 nets over the antenna ratio
   [INFO GRT-0012] Found 710 antenna violations.
   [INFO GRT-0015] Inserted 2453 diodes.
   [INFO RSZ-0038] Inserted 21 buffers in 142 nets.
   eco: 1131 nets to route again

Extraction, ``global_route -start_incremental`` on a session that opened a routed database, the diodes, ``repair_design`` and ``repair_timing`` and the legalization of the changes all ran. The detailed route then stopped about ten minutes in, in its first pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(22.77, 41.99) end=(29.21, 42.33), layer met1 on net _65629__skew1
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(14.95, 335.75) end=(20.93, 336.09), layer met1 on net est_reset_rst_leaf_121
   ...
   Error: eco.tcl, 131 DRT-1010

234 nets, none of them touched by a change: a scratch session that repeated the stage's steps on R5p's route (diodes, ``repair_design`` with placement estimates, legalization, ``unroute_changes``, ``global_route -end_incremental``) found both nets above with their wires kept and no cell changed on them, and a scan of every net's wire with ``odb::dbWireDecoder`` found no segment that is neither horizontal nor vertical after any of those steps, nor after an extraction. The router makes or reads those segments itself; why, was not found. Of the 514 nets that it named over three attempts (below), 430 are reset tree leaves, clock gate copies and tree nodes, and 39 had a violation in R5p's router report.

``signoff help closing`` reports the same kind of stop (DRT-1231) and its remedy: take those nets' wires off and route again. ``flow/eco.tcl`` does that since ``5a50674`` (``route_stale_again``: the route runs under ``tee -variable``, and the nets of the DRT-1010 and DRT-1231 lines lose their wires). Run again with it:

.. code-block:: text

   eco: route 1 stopped on 230 nets with stale wires, which are routed again
   eco: route 2 stopped on 175 nets with stale wires, which are routed again
   eco: route 3 stopped on 109 nets with stale wires, which are routed again
   Error: eco.tcl, 171 eco: detailed_route still stopped on stale wires after three attempts

Each attempt stops on the next nets that it reaches and repeats pin access (10 to 15 minutes on 6 threads).

Are they the nets of cells beside the changes? A scratch session put R5p's route through the same diodes and their legalization (2,453 changed cells, 710 nets touched) and collected the nets of every cell in the same row within a reach of a changed cell:

.. code-block:: text

   T4 reach 0 um: 3687 nets (touched 710); stale covered 57 of 514
   T4 reach 0.46 um: 4523 nets (touched 710); stale covered 64 of 514
   T4 reach 1.38 um: 5204 nets (touched 710); stale covered 71 of 514
   T4 reach 2.76 um: 6192 nets (touched 710); stale covered 80 of 514
   T4 reach 5.52 um: 7958 nets (touched 710); stale covered 104 of 514

So most stale nets are not beside a change, and taking off the neighbours' wires ahead of the route would not have served; it is not in the flow. What the stale nets share is their kind: 430 of 514 are reset and clock tree nets (names with reset, _clk_, skew or copy), which are 6,638 of the 96,330 nets (7%). Since ``da02742`` the stage tries again as long as the count falls, at most eight times, and fails otherwise. No ECO route has yet got through its first pass, so the ECO stage is still untried past this point.

A first R5e run stopped on a fault of the new code instead (``tee`` took the route's arguments unsubstituted inside braces: ``-droute_end_iter '$::env(DETAIL_ROUTE_ITERATIONS)' is not a positive integer``); the command is now built with ``list``.

Run R5p-ir: static IR drop at the strap-end feed
------------------------------------------------

``signoff run signoff/csce.toml --only ir --out build/signoff/R5p_ir`` on R5p's final database (840 s). The supply pins are the met5 strap ends on the west and east edges only (``7a801d7``), where the receiver top feeds the block:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 840 s
           note: static, with ideal supplies: VDD over its 260 pin shapes on met5; VSS over its 264 pin shapes on met5
   drop/VDD  0.32722 % (at most 3), 5.89 mV at search_clk_line100_1 (1053.4, 2526.88)
   drop/VSS  0.3135 % (at most 3), 5.64 mV at search_clk_leaf_429 (983.94, 2464.32)

V2b, fed over the whole length of every met5 strap, read 0.049% and 0.061%. The worst points lie in the north band near the middle of the die, the farthest from both edges. R5p's signal route is unfinished and it has no ECO, so this is the grid's figure on an unfinished route, not a sign-off figure.

Run R5r, stopped
----------------

R5r was a second detailed route of R5's database bounded at pass 11 on 11 threads, started at the beginning of the session to give the ECO stage a routed database. It was stopped in its second pass once R6's shift stage showed 1,273 hold buffers instead of 14,933, since R5's database was then no longer the one to route; R5e took over its purpose on R5p's route.

What the next run needs
-----------------------

- The route's map after its late passes, which the per-pass report now gives.
- The ECO route through its first pass: the stale-wire retries, or, since most stale nets are tree nets, one round that takes the wires off every reset and clock tree net (6,638 nets) after the first stop; neither has been tried to the end.
- Shift hold with the new margins on a routed database.
