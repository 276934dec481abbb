Runs Q1 to Q3: the antenna diodes' cost at global route
=======================================================

Run P8d (``route_11_mapping.rst``) read -0.135 ns on ``core_clk`` at ss after setup repair and -1.564 ns after 8,271 antenna diodes in five rounds, with 1,850 slew and capacitance violators. These runs read the cause and try two changes.

Where the diodes sat
--------------------

A scratch OpenROAD session counted the diodes of P8d's ``6_1_grt.odb`` by the net that they protect (955 nets), with each net's driver and its global route guides' length on each layer:

.. list-table:: Diodes of P8d by the longest single-layer guide run of their net
   :header-rows: 1

   * - Longest run on one layer (um)
     - Nets
     - Diodes
     - Of them on nets driven by repair's long-wire buffers (``wire*``)
   * - under 300
     - 347
     - 874
     - 563
   * - 300 to 600
     - 398
     - 4,733
     - 4,291
   * - 600 to 1,000
     - 171
     - 2,111
     - 2,009
   * - 1,000 and over
     - 39
     - 434
     - 361

The nets with the most diodes (up to 55) are single-sink nets that a ``buf_12`` or ``buf_16`` from ``repair_design`` drives over 450 to 1,000 um of met3 or met4. The metal layers' rule in the technology LEF is a side-area ratio of 2,609 plus 400 for each um2 of diffusion on the layer, at most 11,600, and the repair keeps 30% under it. 1,000 um of met4 (1,690 um2 of side area) into a 0.126 um2 gate reads 13,400, beyond what any number of ``diode_2`` cells (0.43 um2 each) can reach; the repair keeps adding them round after round (GRT-0243 in every round).

The worst path after the diodes (``u_sss.slot_first_negative[1]`` to ``u_sss.half_sum[35]``) carries no diode. Its six ``xor2_2`` nets read 0.022 to 0.053 pF at fanout 2 over 40 to 75 um of placement distance, more wire than that distance gives, which points to detours in the incremental reroutes after the diodes, whose legalization moved 1,729 and 1,829 cells. The count covers 8,152 diodes on signal nets, 7,224 of them on nets of the long-wire buffers.

Run Q1: wires limited to 250 um (``95cd34a``)
-----------------------------------------------

Q1 gave every ``repair_design`` a ``-max_wire_length`` of 250 um, from P8's scan-stitched placement, and split the global route stage in two (below). The resizer warned that the length lies under the one that minimizes wire delay:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 2103u increases wire delays.

Placement inserted 9,557 buffers against P8's 5,495; the tree stage read -0.187 ns (P8: -0.115). The first global route then ended with overflow after its 50 congestion iterations, most of it in the west strip (x 100 to 400 um):

.. code-block:: text

   met1            460145        240231           52.21%             1 /  0 / 52
   met2            549286        269732           49.11%             0 /  1 / 138
   met3            488563        187403           38.36%             2 /  0 / 120
   met4            339886         81962           24.11%             0 /  2 / 173
   Total          1837880        779328           42.40%             3 /  3 / 483
   [ERROR GRT-0116] Global routing finished with congestion.

Run Q2: repair after the diodes on a fresh route (``95cd34a``)
----------------------------------------------------------------

Q2 ran only the new second stage (``flow/grt_repair.tcl``) on P8d's database: a new session routes the design again, estimates from that route and repairs. A repair after ``repair_antennas`` in the same session had stopped on EST-0104 in runs V3b, V3c and P4b. The fresh route of P8d's database read -1.004 ns on ``core_clk`` at ss before repair, against -1.564 ns on the incremental routes of P8d, and hold -0.271 ns at ff (19 endpoints). Its ``repair_design``, still at 250 um, found 3,611 long wires and inserted 7,386 buffers; the incremental reroute after legalizing them stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The wire length limit was taken out again; the two-stage global route stays.

Run Q3: the fresh-route repair without the length limit
--------------------------------------------------------

Q3 ran the second stage at the committed settings (plain ``repair_design`` with ``scan_en`` and ``test_mode`` freed, setup and hold repair, one more diode round) on P8d's database, 8 threads, in 2,103 s. Its fresh route had no overflow (41.17% of the tracks).

.. list-table:: Q3 at ss (setup) and ff (hold), ns
   :header-rows: 1

   * - Point
     - ``core_clk`` setup
     - failing
     - ``core_clk`` hold at ff
     - ``cfg_clk`` setup
   * - P8d, incremental routes after the diodes
     - -1.564
     - 403
     - +0.107
     - +1.889
   * - Q3, fresh route before repair
     - -1.004
     - 449
     - -0.271 (19 endpoints)
     - +2.381
   * - Q3, after repair and a second diode round
     - -1.368
     - 324
     - +0.027
     - +2.358

``repair_design`` inserted 525 buffers in 414 nets; setup repair resized 447 cells and inserted 190 buffers and still ended with ``RSZ-0062`` (unable to repair all setup violations). The repair's reroutes left 400 nets over the antenna ratio, the extra round put in 1,771 diodes and left 42. The stage does not report the slack between its setup repair and the extra round, so how much of the last 0.36 ns the round took is not known.

What this leaves
----------------

The gate for detailed routing (setup within 0.2 ns at ss) is still missed. The fresh route reads 0.56 ns better than the incremental one, so part of P8d's loss was the estimate of the incremental routes; the rest is on the paths that the repair could not mend and on every reroute, which makes new antenna nets. The next change to try is at the cause named above: a receiving buffer with a large gate next to each small gate at the end of a long run, so that the long runs need no diodes at all. A count on P8's tree database found 3,252 small gates (under 0.5 um2) over 300 um from their drivers, and 541 single-sink nets among P8d's; the rule that picks them has not been settled or tried.
