Bounded detailed route and the first whole sign-off
===================================================

Run V1: the detailed route of U7 and a round of antennas after it
-----------------------------------------------------------------

Run V1 took the global route of run U7 (commit ``5f81493``: diodes ahead of repair, 35% of met1 kept back) through ``flow/detail_route.tcl`` of commit ``980d86b`` on 6 threads, with the pass count cut to three (``DETAIL_ROUTE_ITERATIONS=2``) and one antenna round of two passes, to try the later stages on a routed database. Its first route gave:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
   * - Violations, U7 (met1 at 0.35)
     - 73,155
     - 39,200
     - 37,165
   * - Violations, U3dr (met1 at 0.25)
     - 80,293
     - 46,522
     - 44,721

The route then had 241 nets over the antenna ratio. ``repair_antennas`` put in 3,117 diodes over its five iterations, and the legalization after it moved cells by 436.7 um in all, at most 18.4 um. The next ``detailed_route`` nevertheless began again over the whole design: its first pass ended with 163,666 violations and its second with 129,640, against 37,165 before the round, with 46 antenna nets left. A round of antenna repair after detailed routing therefore costs the whole route. Commit ``48d79b5`` takes it out: diodes go in at global routing alone (five iterations at a 30% margin), and what the route leaves is reported for sign-off's antenna check.

The fill and final stage on V1's database then stopped in reading its own SPEF:

.. code-block:: text

   [ERROR STA-1670] build/csce/6_final_timing.spef line 4606, syntax error

   *4590 u_sss_slot_present\_0\__tree0_9

``flow/fanout.tcl`` names the branches of its fanout trees after the net that they split, with brackets and dots mapped to underscores but the escaping backslashes kept. The final stage now takes each backslash that escapes no bracket, dot or slash out of net and cell names before it writes the database (64 names in V1). The same name breaks the ``placement_spef`` case of ``tests/clock_tree/run_tests.sh`` (STA-1670 in place of the missing parasitics that the case looks for).

Run V2: make signoff from a clean checkout
------------------------------------------

Run V2 began as a clean checkout of ``980d86b``; its detailed route was restarted at ``48d79b5`` from the unchanged global route, and the final stages ran at ``0e1601a`` with the sign-off configuration of ``8a8e9c4``. Global route: no overflow, ``core_clk`` -0.587 ns, ``cfg_clk`` -0.695 ns at ss, hold -0.136 ns at ff (39 endpoints), 38 antenna nets. Detailed route on 14 threads, 17 passes: 80,399, 46,713, 44,830, 19,981, 13,583, 10,786, 9,101, 7,911, 7,080, 6,269, 4,443, 3,186, 2,847, 2,540, 2,028, 1,511 (passes 12 to 16 took 13 to 31 minutes each, mostly one thread), 157 antenna nets. Final stage with extracted parasitics: ``core_clk`` -0.715 ns, ``cfg_clk`` -1.263 ns at ss, hold -0.236 ns at ff. GDS written (11 s).

``signoff run`` (whole, both modes, every corner), as seen when this record was written, before its rtl check ended: passed design, size, structure, bench (16 of 16), placement, crossings, equiv, coverage, parasitics, corners, macros, constrained, exceptions, sdc, power, gatesim (20 of 20), mutants; failed grid, antenna, electrical, slack, clocks, routing, lvs, drc, ir (error), with the figures in ``signoff/pending``. The own checks (``make checks``) ran only on run V1's database, whose route was broken by the antenna round: clock_tree failed (core 3.953 ns), reset_release failed (1.567 ns), reset_timing could not read a report written later, utilization and gated_flops passed; the rest did not finish before this record.
