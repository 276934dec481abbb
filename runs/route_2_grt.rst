Global route of the first tree
==============================

``flow/global_route.tcl`` was run on the database of the first tree stage (``route_1_tree.rst``) with signals on met1 to met4, clocks on met3 and met4, and layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4. It stopped after 50 congestion iterations, so no detailed routing, GDS or sign-off followed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            283200        194050           68.52%             8 /  1 / 13314
   met2            365045        293954           80.53%             1 /  6 / 28958
   met3            377528        153961           40.78%            10 /  1 / 3436
   met4            256792         90797           35.36%             1 /  3 / 2859
   Total          1282565        732762           57.13%            20 / 11 / 48567
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is spread thinly (at most 10 over capacity in one gcell) but covers the whole SRAM field. A diagnostic run at the stock adjustment of 0.2 on every layer, with 10 iterations, still ended at 31,553. Its congestion report was sorted by region against the macro outlines:

.. list-table:: Overflow at an adjustment of 0.2, by region
   :header-rows: 1

   * - Region
     - Direction
     - Capacity
     - Overflow
   * - inside an SRAM
     - vertical
     - 0
     - 10,058
   * - inside an SRAM
     - horizontal
     - 0
     - 4,877
   * - row channels
     - horizontal
     - above 0
     - 2,068
   * - row channels
     - vertical
     - 0 and above
     - 571
   * - inside an SRAM
     - vertical
     - above 0
     - 5
   * - bands, strip and centre channel
     -
     -
     - 196

Cause
-----

The SRAM abstract blocks met1 to met4 over the whole macro, and the eight macros (683 x 416 um each) cover x 264 to 1691 um and y 185 to 1981 um of the 1705 x 2557 um die. The only routes between the north and south bands are the west strip (254 um), the centre channel (61 um) and the 45 um channels between SRAM rows. The placer put 5,711 cells (64,328 um2) in those row channels, most of them buffers and logic of the PSS bank and the estimator. Their nets reach cells in other channels and in both bands, and the router sent them straight across the macros at zero capacity:

.. code-block:: text

   net29967: u_pss.metric[0..1]_reg/SCE (1266,1079)  u_est_store.read_late_data[22]_reg/SCE (893,612)
   net30019: u_pss.magnitude[46]_reg/D (1270,1539)  driver (1087,1993)
   net20166: _80715_/B1 (1658,48)  driver place20166 (1672,1544)

The usage of met3 and met4 (41% and 35%) shows that the layers have room. The shortage is of routes around the field, which no layer adjustment supplies.

Fix
---

The fix is in the floorplan and placement: general logic stays out of the row channels, and only the registers that must sit at the SRAM pins (the ``est_store`` capture registers) are placed there. The routing stages are to be rerun from such a placement. The clock and reset tree buffers of this stage also sit at the centres of their groups, and a few of the top tree nets (``search_clk_branch3_0``, 60 gcells) cross the field as well. In the report of the diagnostic run, 36 of the 668 nets that cross a macro at zero capacity belong to the trees. They will be judged again on the new placement.

Not run: detailed routing, antenna repair after routing, fill, GDS and sign-off.
