Clock and reset trees on placement F
====================================

``flow/cts.tcl`` ran on placement F (``place_2_channels.rst``), with the row channels of the SRAM field kept for ``est_store``. The stage builds the trees as described in ``route_1_tree.rst``, with two changes for the fence: the estimator's reset synchronizer goes 30 um west of the field at its mid-height instead of to the field's centre, which now has no free rows, and before each legalization ``flow/legalize.tcl`` adds the tree cells in a channel that serve ``est_store`` to its group and moves every other cell in the field to the field's edge. The functional SDC now times each ``scan_in`` port from the clock of the chain that it starts. The stage took 115 s.

Trees
-----

The first run of the stage added tree buffers to the group in one pass over the cells. The two delay cells ahead of a leaf buffer form a chain, and the outer one joined only if the inner one had joined before it, so some outer cells were moved out of the field and drove the channel through a long wire:

.. code-block:: text

   10.437 v est_clk_branch1_54/X (sky130_fd_sc_hd__clkbuf_16)
   11.843 v est_clk_leaf_169_skew0/X (sky130_fd_sc_hd__clkdlybuf4s15_1)   0.103 pF, 1.406 ns
   12.775 v est_clk_leaf_169_skew1/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
   13.059 v u_est_store.capture[128]_reg/CLK

The estimator domain's skew was 1.763 ns. The pass now repeats until no cell joins, and the skew fell to 0.518 ns.

.. list-table:: Clock arrival at ss_100C_1v60 after padding and evening, ns
   :header-rows: 1

   * - Clock
     - Mean
     - Worst
     - Skew
     - Skew at ff_n40C_1v95
     - Limit (insertion, skew)
   * - ``core_clk``
     - 5.483
     - 5.863
     - 0.565
     - 0.292
     - 3.5, 0.6
   * - ``cfg_clk``
     - 5.530
     - 5.720
     - 0.298
     - 0.098
     - 3.5, 0.6
   * - ``smp_clk``
     - 3.373
     - 3.554
     - 0.326
     - 0.140
     - 3.0, 0.6

Skew is within its limit on every clock, and the cfg tree's mean is 0.047 ns from the core tree's. The insertion limits stay missed, by 2.4 ns on ``core_clk`` and 0.55 ns on ``smp_clk``, as in the first tree.

Reset trees
-----------

.. list-table:: Release spread at ss_100C_1v60 after repair, ns (limit 1.5)
   :header-rows: 1

   * - Reset net
     - First tree, changed stage
     - Placement F
   * - ``core_free_rst_n``
     - 0.678
     - 0.490
   * - ``search_rst_n``
     - 0.990
     - 1.049
   * - ``est_rst_n``
     - 0.918
     - 1.317
   * - ``smp_free_rst_n``
     - 0.358
     - 0.459
   * - ``smp_domain_rst_n``
     - 0.388
     - 0.322
   * - ``cfg_domain_rst_n``
     - 0.160
     - 0.217

The estimator's tree now starts at the west edge of the field and reaches capture registers up to about 1,450 um east, which widens its spread. The roots of the core free and search trees fall over the field and are moved to its edge as well. All six stay within 1.5 ns.

Repair
------

``repair_timing`` met setup at ss and inserted 201 hold buffers. The two scan inputs that ended at -0.806 ns in the first tree are now timed from ``smp_clk`` and no longer fail. The worst path-delay endpoint is ``scan_out[1]`` at +2.971 ns.

.. list-table:: Slack after the tree stage, placement parasitics, ns
   :header-rows: 1

   * - Clock
     - Setup ss
     - Hold ss
     - Hold ff
   * - ``core_clk``
     - 0.055
     - 0.373
     - 0.047
   * - ``cfg_clk``
     - 2.908
     - 0.206
     - 0.025
   * - ``smp_clk``
     - 9.055
     - 0.389
     - 0.086

No setup or hold endpoint fails at either corner.
