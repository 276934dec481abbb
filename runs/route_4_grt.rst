Global route of placement F
===========================

``flow/global_route.tcl`` ran on the tree of placement F (``route_3_tree.rst``) with the settings of the first global route (``route_2_grt.rst``): signals on met1 to met4, clocks on met3 and met4, layer adjustments of 0.45, 0.35, 0.10 and 0.10, and 50 congestion iterations. It stopped with more overflow than before, after about 20 minutes, so detailed routing, GDS and sign-off were not run.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            283023        212210           74.98%            22 /  2 / 17757
   met2            365045        330836           90.63%             2 / 28 / 47457
   met3            377528        203892           54.01%            33 /  3 / 9550
   met4            256792        137818           53.67%             2 /  8 / 6955
   Total          1282388        884756           68.99%            59 / 41 / 81719
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

.. list-table:: Global route before and after the channel fence
   :header-rows: 1

   * - Figure
     - Run E, first tree
     - Placement F
   * - Cells in the row channels other than ``est_store``'s
     - 3,115
     - 0
   * - Total overflow after 50 iterations
     - 48,567
     - 81,719
   * - Demand (gcell tracks), usage
     - 732,762, 57.1%
     - 884,756, 69.0%
   * - met2 overflow
     - 28,958
     - 47,457

Diagnosis
---------

The congestion report lists 20,000 gcells, which were sorted by region against the macro outlines:

.. list-table:: Overflow by region in the report's 20,000 gcells
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - inside an SRAM, at zero capacity
     - 13,023
     - 18,682
   * - south band
     - 10,984
     - 2,389
   * - west strip
     - 1,135
     - 2,905
   * - centre channel
     - 343
     - 840
   * - row channels
     - 307
     - 345
   * - north band
     - 23
     - 43

The row channels now hold only 652 units, but 845 nets still cross a macro at zero capacity. A diagnostic global route of the first try at this tree (two congestion iterations, in a scratch session) listed 643 nets on gcells of zero capacity. Of the 477 whose names were matched in the database, 117 reach an SRAM pin, 47 an ``est_store`` register and 21 are clock nets. The other 292 are signal nets such as a repair buffer in the south band with its loads in the west strip (``net30216`` below). The SRAM address, control and write data pins lie on the macro edges that face the centre channel and the east core edge, and their drivers other than the fixed ``est_store`` registers are placed outside the field:

.. code-block:: text

   net30885: place30118/A (253,964)  u_est_store.sram_a1_b0.sram_macro/addr1[2] (946,967)  wire30907/X (956,167)
   net31703: u_est_store.sram_a1_b3.sram_macro/din0[4] (1146,185)  u_est_store.sram_a1_b1.sram_macro/din0[4] (1146,1063)  wire31725/X (238,985)
   net30216: _43602_/A1 (249,309)  _43492_/A1 (248,305)  place30216/X (1046,169)

The rest of the overflow lies in the bands and the west strip, which now hold 54% to 57% of their area in cells and carry every route around the field. The south band is 164 um tall and took 11,000 units of horizontal overflow. The iterations did not converge. The diagnostic run ended its two iterations at 58,507 units with a demand of 742,514, and the stage's fifty ended at 81,719 with 884,756.

In the same scratch session, routing signals on met5 as well (adjustment 0.10) left 55,893 after two iterations, with the overflow moved to met4 (31,188). met5 offered 42,988 gcell tracks in all, too few to carry the field's crossings.

Next
----

The fence removes the channel logic but not the shortage of routes around the field. What remains needs a floorplan decision in the plan: more room around the field (wider centre channel and row channels with rows, or a core larger than the specification's 1,711 x 2,566.5 um so that the bands fall under 55%), SRAM driver and repair cells kept at the pins that they drive in the centre channel, and the control pins of the east column reached from a channel along the east core edge. Routing signals over the macros on met5 is outside the specification (met1 to met4) and did not help on its own.

Not run: detailed routing, antenna repair after routing, fill, GDS and sign-off.

Decision
--------

The fence made global routing worse (81,719 overflow against 48,567 on run E) and put the north and west regions over 55%, so it was taken out again in the commit after ``420c7ec``, which keeps its scripts in the history. The flow is back at the floorplan of run E, with the two changes of the same commit that stand on their own: each ``scan_in`` port timed from the clock of its chain, and the routing makefile on the Makefile's own stamps. The next attempt starts from the options above, judged at global routing.
