Repair and antennas at global route
===================================

Repair inside incremental routing
---------------------------------

Runs R1 and R2 stopped in the global route stage's repair with DPL-0036 on 29 ``wire*`` and ``rebuffer*`` buffers. Their logs show where: the stage ran ``repair_design`` and ``repair_timing`` between ``global_route -start_incremental`` and ``-end_incremental``, and in that mode the resizer legalizes its own changes before it reroutes them. That legalization uses the placer's default reach and runs before the stage's own ``fence_buffers``:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.190 |     -418.3 |  ...
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:         29

The buffers that ``repair_design`` put on long nets over the SRAMs found no row within 230 um across and 272 um up or down outside the fenced row channels. The stage now repairs outside incremental routing, on the routed estimates, and after each repair step it moves the new buffers out of the field or into the store's group (``fence_buffers``), legalizes with a 600 um reach and reroutes the changed nets incrementally.

Run S1 repeated the stage on the tree of R1 (commit ``78200fa`` with the new stage). Legalization after ``repair_design`` placed every cell (8 buffers joined the store's group, 29 cells were moved out of the field), and setup repair took ``core_clk`` from -1.333 ns (562 endpoints) to -0.316 ns (24 endpoints), with the worst endpoint still a macro read address register:

.. code-block:: text

       final |      92 |    1017 |      344 |     22 |   455 |    +0.2% |   -0.316 |     -324.2 |       -1.5 |     24 | u_est_store.macro_read_address\[41\]_reg/D

Antenna repair then stopped on the reset trees, which the tree stage marks ``dont_touch``:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net est_rst_n

The stage and the detailed route stage now free those nets for antenna repair alone. With that, the rerun (S1b) reached antenna repair, which found 1,375 violations, inserted 570 jumpers and then stopped in its own legalization with 236 diodes unplaced:

.. code-block:: text

   [INFO GRT-0012] Found 977 antenna violations.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:        236

These diodes sit at SRAM pins, where the only rows within reach are in the exclusive channel region. Antenna repair now runs with the channel fence lifted (``lift_channel_fence`` in ``flow/legalize.tcl``). The fence is then restored with its members, diodes join it as buffers do, the rest leave the field, and the stage legalizes again.

Read address
------------

The endpoints left after repair in run S1 were the eight macro read address registers. Their data path took 11.6 ns of the 12.7 ns period at ss: the interpolator's ``read_word`` register in the south band, the piece and offset arithmetic, and the spread to eight registers up to 2 mm apart beside their macros, mostly wire buffers. Commit ``04381d6`` stages the four piece addresses and the eight targets in a register of their own, so each half of the old path gets a cycle. Read data now arrive five cycles after the request (``STORE_LATENCY`` of 5, and one more entry in the interpolator's output buffer). The top-level testbench (15 of 15 runs), the estimator unit tests (35 of 35), coverage and mutants (27 of 30, the same survivors) passed on it, with 24,000 cycles a subframe and a restart latency of 2 cycles.

New trees and the staged read (run U1)
--------------------------------------

Run U1 rebuilt the design from synthesis at commit ``4d31def``, with the staged read address and the new clock trees (compact groups of up to 12 points, each fed from the root by a line of its own). After the tree, with placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1, old trees
     - U1
   * - Worst arrival, core_clk / cfg_clk / smp_clk
     - 4.186 / 3.801 / 3.336 ns
     - 3.474 / 3.344 / 2.782 ns
   * - Skew, core_clk / cfg_clk / smp_clk
     - 0.625 / 0.236 / 0.297 ns
     - 0.445 / 0.263 / 0.264 ns
   * - Skew between core_clk and cfg_clk registers
     - 0.621 ns
     - 0.393 ns
   * - Estimator reset release spread
     - 1.417 ns
     - 1.447 ns
   * - Setup core_clk / cfg_clk, ss
     - -0.127 / +0.106 ns
     - -0.206 / +0.090 ns
   * - Hold, ff
     - +0.056 ns
     - +0.057 ns

Global routing again ended without overflow (39.4% of the tracks used, met4 at 25%). With routed estimates before repair, setup was -1.219 ns on ``core_clk`` and -1.273 ns on ``cfg_clk``. The worst core paths were no longer in the store: they run from the FIFO's read pointer in the north band to ``u_ctrl.search_new_window`` in the south band, through a chain of twelve ``wire*`` buffers (3.5 ns), and through the interpolator's multipliers. Of the 541 failing core endpoints, 380 were in the interpolator's output buffer and 101 in its tap products.

The first run stopped in legalization after ``repair_design`` on one buffer, ``wire6537``, at x 1,742 um in the rowless channel east of the field, on a net between the south and north bands. ``fence_buffers`` then moved such cells to the field's north or south edge as well (run U1b). Repair took ``core_clk`` to -0.131 ns (13 endpoints), and hold to +0.028 ns. Antenna repair then found 1,439 violations and, in five rounds, inserted 10,206 diodes, 45 of them on one SRAM address net. After it, setup was -0.482 ns on ``core_clk`` (355 endpoints) and -0.953 ns on ``cfg_clk``, hold -0.128 ns at ff, and 3,300 pins broke the slew limit, up to 5.37 ns at ``sram_a1_b0`` ``addr1[4]``. Reading the database showed three causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Example
     - Fix
   * - A hold buffer that serves an SRAM pin but was placed over the macro was moved to the field's west edge, 700 um from its pin
     - ``hold7219`` on ``addr1[4]`` of ``sram_a1_b0``, 45 diodes
     - such cells move into the nearest row channel and join the store's group
   * - Chains of wire buffers in the east channel were moved to the field's edges, leaving 2 mm of unbuffered wire between the last of one edge and the first of the other
     - 13 nets with 55 diodes each, driven by ``wire3908`` and the like
     - repair buffers in the field that serve neither the store nor an SRAM are removed
   * - The tree stage moves each reset synchronizer to its tree's root, but the tie cell of its first stage stayed behind
     - ``u_ctrl.smp_domain_reset_sync`` first stage, 44 diodes
     - ties are rebuilt after the synchronizers move

Detailed routing of U1b was started to try the stage script, which stopped at once, since ``-bottom_routing_layer`` is no longer accepted (DRT-0509); the layers are now set by ``set_routing_layers``.

Rows in the upright channels (runs U2, U3, U3b)
-----------------------------------------------

The centre and east channels had no rows, so a repeater of a net between the bands had no legal place there. Commit ``c7bfe57`` keeps their rows and taps. Every cell is in a band's group during global placement, so no unit is strung along them as before the groups existed. ``fence_buffers`` now moves a cell over a macro or in a row channel to the nearest free rows (an upright channel, the west strip or a band) rather than to the field's bounding edge, and the tree stage rebuilds the ties of the synchronizers that it moves.

A first version also let buffers over the macros that serve the store join its group, moved into the nearest row channel. At placement that put 644 cells in the group, 386 of them moved off the macros, and the legalizer crashed in its group placement (signal 11 in ``dpl::Opendp::placeGroups2``) in runs U2 and U3. Only cells already in a row channel join the group now, and placement ran through (U3b): 308 cells joined, 1,254 were moved to free rows, and ``make check-floorplan`` passed on it, with regions at 52.3%, 47.9% and 53.6%.

Global route of U3b ended without overflow. Repair took ``core_clk`` to -0.227 ns (10 endpoints), but antenna repair then found 1,345 violations, inserted about 10,000 diodes in five rounds, and left setup at -0.852 ns on ``core_clk`` (370 endpoints) and -1.581 ns on ``cfg_clk``, hold at -0.225 ns at ff and 3,220 pins over the slew limit, 769 of them diode pins. So the diodes' load, not the moved buffers, had cost most of U1b's timing. The stage now inserts diodes ahead of timing repair.

A check of the antennas of the tree database after global routing (``check_antennas``) counted 834 nets and 1,111 violations, all of the side-area ratio: 683 on met3, 159 on met4, 143 on met2 and 126 on met1, and 60 of them at SRAM pins. The long met3 and met4 runs of the nets that cross the field cause most of them.

Layer adjustments
-----------------

Detailed routing of U1b (run U1dr, 14 threads not yet set) started from 87,903 violations and stood at 49,337 after three passes, 29,512 of them met1 shorts and 7,761 met2 shorts, with 1.69 m of wire on met1. It was stopped after the fourth pass (23,653). The same routing of U3b started from 80,293. Both routes had left 25% of met1 and 15% of met2 to detailed routing. Probes of placement U3 (ten global routing iterations):

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4
     - Probe overflow
     - Full route
   * - 0.25, 0.15, 0, 0
     - 5
     - none (U3b)
   * - 0.35, 0.15, 0, 0
     - 
     - none (U6)
   * - 0.40, 0.25, 0, 0
     - 37
     - 112, on met3 and met4 (U5)
   * - 0.45, 0.30, 0, 0
     - 230
     - 

Diodes ahead of repair (runs U6 and U7)
---------------------------------------

Run U6 (commit ``dc8fa30``, 0.35 and 0.15 on met1 and met2) routed without overflow, 40.2% of the tracks used. Its antenna repair, now ahead of timing repair, found 1,353 violations and put in 11,362 diodes in five rounds, and the parasitics estimate after it stopped:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Run U7 (commit ``5f81493``) puts the diodes in right after the route, ahead of the first estimate, in three rounds (9,427 diodes, 253 violations left). With them, and before any repair, setup was -2.007 ns on ``core_clk`` (596 endpoints) and -1.380 ns on ``cfg_clk``, and hold -0.801 ns at ss and -0.950 ns at ff. ``repair_design`` (573 buffers, 993 resized cells) and setup repair ended at -0.947 ns (576 endpoints), far from U3b's -0.227 ns before its diodes. The order therefore does not save the timing: the diodes' load and the cells that they displace cost it either way. The incremental reroute after hold repair then ran single-threaded in the maze router (``GlobalRouter::endIncremental``) for about an hour, and the stage took 87 minutes in all. At its end setup was -1.458 ns on ``core_clk`` (618 endpoints) and -1.889 ns on ``cfg_clk``, hold -0.046 ns at ff, with 209 antenna nets and 3,068 limit misses left.

A trial on the tree database of U3b, routed as in U6 and repaired for antennas once at a ratio margin of 0, counted 835 violating nets after the route and 653 after the jumpers. One round put in 2,804 diodes and left 422 nets (496 pins) still violating. About half of the nets are thus not mended by the diodes of one round, which is why the stage's rounds add up to 9,000 to 11,000 diodes. Long met3 and met4 runs into small gates need more diode area than a few ``diode_2`` cells give, so a repeater near such a sink, or a last hop on the higher layer, is the likelier fix. It has not been tried.

Detailed routing on 14 threads
------------------------------

Detailed routing of U3b's global route (run U3dr, commit ``c7bfe57`` with the detailed route stage of ``dc8fa30``) took 9 minutes for its first pass and 4 to 6 minutes for each later one. Pass 3 shared the machine with another route for a while.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 80,293
   * - 1
     - 46,522
   * - 2
     - 44,721
   * - 3
     - 20,064
   * - 4
     - 13,060
   * - 5
     - 10,742
   * - 6
     - 9,382
   * - 7
     - 8,459

After pass 5 they were still mostly shorts and spacing on met1 and met2:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing         24      0      0      0      1      0      0      0
   Metal Spacing        0   1298      0    897      0    149      0      1
   Min Hole             0      4      0      2      0      0      0      0
   Short                0   5326      6   2472      0    380      2    180

The count falls by about a tenth a pass from pass 5 on, so the route would not have ended within the session, and it was stopped with it. This global route left 25% of met1 to detailed routing. Runs U6 and U7, at 35%, were not detailed-routed, since U7's timing after repair was worse (-1.458 ns on ``core_clk``, -1.889 ns on ``cfg_clk``, 209 antenna nets left) and its incremental reroute after hold repair took most of its 87 minutes.

Not run on any of these: fill, the final views and extraction, GDS, ``make signoff`` and the own checks on a routed design.
