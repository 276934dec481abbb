Placement F, row channels kept for est_store
============================================

Global routing of placement run E stopped with 48,567 gcells of overflow (``route_2_grt.rst``), because the placer had filled the 45 um channels between SRAM rows with logic whose nets could only leave by crossing the macros. Run F keeps those channels for the ``est_store`` registers that sit at the SRAM pins. The RTL, outline, macro positions and settings are those of run E.

Fix
---

The floorplan puts a hard placement blockage over each of the three row channels (x from the west SRAM column to the core edge, y between the facing macro edges). Ahead of global placement, ``flow/fence.tcl`` fixes each ``est_store`` register whose ``D`` or ``Q`` net reaches an SRAM pin at the mean position of those pins, in the channel that holds most of them: 303 of the 425 ``est_store`` registers, among them all 256 capture registers at their ``dout1`` pins. The other 122 (``read_early_data``, ``read_late_data``, ``selection`` and the write data registers of the outer rows) are placed with the rest of the logic. Before the first legalization the blockages become one exclusive region whose group holds the 303 registers.

A first try with the region and group in place during global placement stopped in the timing-driven pass, since the sparse region diverged:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

A second try legalized with the region but failed on 530 repeaters that ``repair_design`` had put over the macros, out of the legalizer's reach (DPL-0036). Before every legalization, ``flow/legalize.tcl`` now adds to the group each buffer, inverter, delay cell or clock gate in a channel that shares a net with a group member, and moves every other movable cell that lies in the field (macros, halos and channels) to the nearest of its west, north and south edges. In run F that moved 902 cells, and legalization then moved no cell more than 60.4 um.

Results
-------

.. list-table:: Placement, ss_100C_1v60, ideal clocks
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - ``core_clk`` setup WNS (ns)
     - -0.132
     - -0.065
   * - ``core_clk`` setup TNS (ns), failing endpoints
     - -0.357, 5
     - -0.131, 3
   * - ``cfg_clk`` and ``smp_clk`` setup WNS (ns)
     - 4.078, 9.857
     - 3.753, 9.985
   * - Cells in the row and centre channels other than ``est_store``'s
     - 3,115
     - 0
   * - Cell area (um2), utilization
     - 937,732, 50.8%
     - 952,524, 51.6%
   * - North, west, field, south region
     - 53.7%, 54.0%, 28.5%, 49.8%
     - 56.4%, 57.2%, 7.2%, 53.9%
   * - Slew and capacitance violations left for the tree stage
     - 159, 2
     - 506, 1

The worst paths are inside the interpolator (``coefficient`` to ``tap_product``, -0.065 ns), as in run E. The paths out of the channels lengthened but kept their margin:

.. code-block:: text

   sram_to_capture u_est_store.sram_a1_b2.sram_macro/dout1[20] -> u_est_store.capture[52]_reg/D slack 4.874
   capture_to_read u_est_store.capture[149]_reg/Q -> u_est_store.read_late_data[21]_reg/D slack 4.787
   read_data_to_interp u_est_store.read_late_data[0]_reg/Q -> u_interp.split_difference[33]_reg/D slack 1.686

``make check-floorplan`` finds no cell in the channels but fails on two region limits, because the 64,000 um2 that run E held in the channels now lie in the bands and the west strip:

.. code-block:: text

   check_floorplan: 0 other cells in the SRAM channels, 0 of 303 fenced est_store registers outside them
   check_floorplan: FAIL north region at 56.4%, above 55%
   check_floorplan: FAIL west region at 57.2%, above 55%
   check_floorplan: FAILED with 2 findings

These two stand as misses. The free area outside the channels is 1,673,000 um2 for 940,000 um2 of cells, so no placement of this netlist keeps every region under 55% on this outline. Meeting the limit needs a larger core or a new limit in the plan. Global placement took 210 s and repair and legalization 46 s.

The fence was taken out again after the global route of ``route_4_grt.rst``.
