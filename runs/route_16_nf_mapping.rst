Runs R6 and R7: where the detailed route stalls, and synthesis for area in the SSS detector and the spread estimator
=====================================================================================================================

R6's detailed route (``route_15_shift_margin.rst``) reached 573 violations after pass 13 in 3 h 33 min, with its late passes on one thread, and was stopped without a map. This record routes it again with a violation report after every pass, finds what the late passes work on, changes it, and takes the change to global route and into detailed routing.

R6's route, bounded at pass 13
------------------------------

Run R6d routed R6's ``6_1_grt.odb`` again at ``c8af7c6`` on 12 threads with ``DETAIL_ROUTE_ITERATIONS=14``, so that it would end with a database. Its counts equal the first route's at every pass (749 after pass 11, passes 10 and 11 of 24 and 17 minutes), as on earlier repeats at another thread count. It was stopped in pass 12 at 3 h 42 min, once R7's route had shown the cause below, so it left no database. ``scripts/overflow_map.py --drc`` on the reports after passes 5, 8 and 11 (violations per 100 um tile, only the busiest tiles):

.. code-block:: text

   tile (x, y um)              pass 5   pass 8   pass 11
   100-300, 600-800 (west)      1,373    1,095       609
   0-100, 1200-1400 (west)        416      287        83
   200-300, 200-500 (west)        306      349        31
   all tiles                    3,768    2,139       749

The first group lies in the lower west strip, at the mouth of the southern channel. Its nets are ``u_spread.current_q``, ``u_spread.correlation_i`` and ``_q`` and unnamed ``nand2_1`` networks between them (``_33574_`` driven by ``_80683_``, a ``nand2_2`` with five ``nand2_1`` loads). The second, on the west edge at mid-height, holds ``u_sss.pair_difference`` and ``pair_sum`` and the ``o21ai_0`` and ``inv_1`` cells of their adders. The third is the register file's coefficient bank and read multiplexer (``coefficients[609]``, ``mux4_2``). After pass 11 the first two groups hold 692 of the 749 violations, 92%. Their cells come from the classic mapper (``map -B 0.9``), which ``flow/synth.tcl`` has used on the SSS detector and the spread estimator since ``cef1f4f``. It gives them many small cells (15,793 and 3,912 cells against 10,202 and 2,521 with ``&nf``), and so many pins in a small area.

The change (``8bf23bf``)
------------------------

Synthesis maps every unit with ``&nf``. The classic map was chosen for the SSS detector's sums of two halves, which missed at global route. Since ``020c3b9`` those sums are in four registered groups, and ``&nf`` now leaves the detector more slack than the interpolator, which binds (``make synth-slack``, ss, ideal clocks, no wires):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - ``u_sss`` (ns)
     - ``u_spread`` (ns)
     - ``u_interp`` (ns)
   * - R6 (classic map on ``u_sss``, ``u_spread``)
     - 66,671
     - 756,901
     - 5.764
     - 4.929
     - 1.024
   * - R7 (``&nf`` everywhere)
     - 59,689
     - 744,271
     - 3.652
     - 2.032
     - 1.024

Run R7 took ``8bf23bf``'s synthesis through placement, the trees, shift hold and both global route stages on 6 threads (placement 669 s, tree 341 s, shift hold 129 s, global route 1,372 s and 1,536 s). The flow's own figures at the end of global route, against R6's:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - ``core_clk`` setup at ss (ns), failing endpoints
     - -0.305, 106
     - -0.069, 3
   * - Worst path after the first stage
     - ``u_interp.tap_product``, -0.431
     - ``u_sss.slot_first_negative[0]`` to ``quarter_sum[164]``, -0.595
   * - Hold (worst, ns)
     - +0.025 (ff, ``cfg_clk``)
     - +0.021 (ff, ``cfg_clk``)
   * - Overflow
     - 0
     - 0
   * - Wire length (um)
     - 6,575,472
     - 6,353,154
   * - Cell area (um2)
     - 1,138,529
     - 1,121,677
   * - 100 um bins over 60%
     - 103
     - 96
   * - Densest bins of the lower west strip (x 200 um, y 200 to 400 um)
     - 76 to 84%
     - 72 to 75%

The first stage's worst path ran from the detector's sign register, a ``sdfrtp_1`` driving 0.089 pF (1.469 ns). The second stage's repair took it in, and R7's three failing endpoints at the end are the interpolator's (``u_interp.coefficient[13]`` to ``tap_product[86]``, -0.069 ns).

R7's detailed route
-------------------

R7's ``6_1_grt.odb`` was routed at ``8bf23bf`` on 9 threads with ``DETAIL_ROUTE_ITERATIONS=8`` (passes 0 to 8), bounded so that the final stage and a whole sign-off could run within the session. Pin access took 9 minutes and the route 4,174 s in all. Violations after each pass, against R6's at the same pass:

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8
   R6     73,328  38,621  37,716  13,145  6,200  3,768  2,912  2,311  2,139
   R7     62,659  33,316  30,191   8,001  3,090  1,788  1,176    880    676
   R7 min  11.3    10.3     9.4    11.2    4.5    3.5    2.7    2.2    3.7

R6's passes took 5 to 14 minutes each up to pass 9 and 17 to 24 minutes at passes 10 and 11. R7's last passes took under 4 minutes. After pass 8, 61% of R7's violations lie in the lower west strip (192 in the tile at x 200 um, y 200 um by the register file, 137 at the southern channel's mouth), and the rest in the bands (57 at x 800 um, y 2,500 um and 91 at x 700 to 800 um, y 0). Most are met1 and met2 shorts (350 and 150).

Sign-off of R7's bounded route (run R7n)
----------------------------------------

R7n took R7's route without the ECO stage through the final stage, GDS, ``make views`` and ``make signoff`` on 7 threads (``SIGNOFF_DIR=build/signoff/R7n``):

.. code-block:: text

   SIGNOFF FAIL csce (not signed off): 21 passed; failed: rtl, slack, clocks, rebuilt; open: routing, antenna, drc, lvs, electrical, record; not applicable: frozen, levels, faults
   figures: ... setup_slack_ns=0.19311 hold_slack_ns=0.013774 ...

rtl, slack and clocks failed only on their stale rows in ``signoff/pending`` ("nothing fails under the pending row"), which were taken out, and rebuilt on ``handoff/``, which held older views and now holds R7n's. Setup is met at every corner in both modes (+0.193 ns at ss in the functional mode), hold too (+0.014 ns at ff functional, +0.040 ns at ff shift). IR reads 0.303% on ``VDD`` and 0.291% on ``VSS`` at the strap-end feed. The open items are the unfinished route (191 shorts, DRC 155 rule hits, 62 LVS shorts), the 587 antenna nets without diodes and 354 slew misses on reset tree branches, all of them work of the ECO stage or of a finished route. Of the own checks, the clock tree check fails (insertion 3.638, 3.950 and 3.168 ns; skews 0.609, 0.785 and 0.831 ns; crossing +0.820 ns), and the clock slew (149 ps), reset release, reset timing, utilization (45.42%), gated flop (99.0%), idle power (6.08%), four-state reset and scan flush (16 of 16 chains) checks pass. ``make views-check`` passes at every corner on R7n's views (495 windows, largest difference 1.8 ps at ss), which ``handoff/`` now holds.

Resuming an unfinished route
----------------------------

A detailed route that cannot finish within a session would be worth resuming from its database in the next. Scratch run X1 ran ``flow/detail_route.tcl`` on R5p's unfinished route (15,332 violations) with no change at all, on 3 threads. Pin access took 37 minutes, and the router stopped at the start of its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ctrl.est_count\[11\]_reg/RESET_B does not have access point

The pin's net, ``core_free_reset_leaf_5``, is not among the 4,768 nets of that route's violation report. Scratch run X2 took that net's wires off and routed again, and the router stopped on the next reset leaf (``smp_domain_reset_leaf_118``, pin ``u_capture.group_value[64]_reg/RESET_B``) after another 35 minutes. One net a try is too slow, and in R5e 430 of the 514 nets that the router refused after the ECO's changes were clock and reset tree nets. The ECO stage (``f7a2cea``) therefore takes the wires of all 6,845 tree nets off on an unfinished route before its first attempt, and a ``DRT-1231`` line now names its net for the next attempt.

Run R7e ran the ECO stage on R7's route on 7 threads. On the flow's extraction the route had 0 failing endpoints (``core_clk`` +0.334 ns at ss) and 342 slew and capacitance misses. The stage put diodes on 587 nets, found 972 nets to route again and took off the wires of 6,865 tree nets. The route then stopped on stale wires of other nets in each attempt, each one taking about 10 minutes of pin access:

.. code-block:: text

   eco: route 1 stopped on 60 nets with stale wires, which are routed again
   eco: route 2 stopped on 33 nets with stale wires, which are routed again
   eco: route 3 stopped on 16 nets with stale wires, which are routed again
   eco: route 4 stopped on 9 nets with stale wires, which are routed again
   eco: route 5 stopped on 7 nets with stale wires, which are routed again

It was stopped in its sixth attempt at the session's end, with no database.

Other runs
----------

``tests/clock_tree/run_tests.sh --db build/R5p/6_final.odb`` ended all 8 cases as expected on R5p's final database, the first routed database that it has read (4,736 clock nets behind 17,242 clock pins, every one with parasitics in the whole SPEF).

Not checked
-----------

- No route of R7 has run to its end, so it is not known whether R7 reaches 0 violations, or in how long.
- The ECO stage has not got through a route on any database, and its repair of the reset tree branches' slew has not been seen.
- The ECO stage's fifth attempt stopped on 7 nets (one of them ``est_data[18]``, an output port's net at the die's west edge), and the sixth was stopped at the session's end.
