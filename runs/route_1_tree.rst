Clock and reset trees, first routed run
=======================================

This run took placement run E (commit ``28c9e93``, 16,590 flops, 937,732 um2 of cells, setup WNS -0.132 ns on ``core_clk`` with ideal clocks) through ``flow/cts.tcl``. The stage builds its own trees. OpenROAD's tree builder was tried first, on an earlier placement of the same floorplan (``0138a81`` RTL), and is described below because its result decided the approach.

The tool's tree
---------------

That attempt placed the port buffer, test mux and root gates at each port and called ``clock_tree_synthesis`` with ``clkbuf_16`` as root and ``clkbuf_4`` to ``clkbuf_16`` as branches. The worst core latency at ss was 14.0 ns.

.. code-block:: text

   [INFO CTS-0098] Clock net "_02863_"
   [INFO CTS-0099]  Sinks 34
   [INFO CTS-0101]  Average sink wire length 2351.54 um
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 443 delay buffers
   cts: core_clk    13985     8.162    12.966    13.995     5.833

Three causes showed in the clock paths. The root gates hung on a tree built for the free core registers, whose root sat at their centre in the south band, so the gates at the west edge saw 3.2 ns. Synthesis gives one clock gate to each enable, and some gates drove up to 1,152 registers spread across a band (34 registers over 2,351 um of sink wire in the case above), so every gated register sat a whole subtree below its gate. The builder's latency balancing then delayed every other branch to match, with 443 delay buffers on ``core_clk``.

The stage's tree
----------------

``flow/cts.tcl`` now builds the trees itself, in this order.

#. A ``clkbuf_8`` is put between each clock port and its test mux, and the port buffer, mux, root gates and enable registers are placed at the port, so the core trunk starts at the ``core_clk`` pin at mid-height on the west edge.
#. Each leaf gate is split into copies of at most 16 registers, each within 150 um and placed at the centre of its registers (206 gates, 606 copies), so a gated register is one gate from the trunk.
#. Registers and SRAM clock pins are grouped by repeated halving of their bounding box into leaf clusters of 16 (``clkbuf_16``), and leaf buffers and leaf gates are grouped in turn, eight to a branch at the first level and four above, each ``clkbuf_16`` at the centre of its group. A trunk ``clkbuf_16`` beside each root drives the top.
#. Shallower domains are padded at their trunk to the deepest of their group (core free, search, estimator and cfg, and the two sample domains), and each leaf that is early against the 95th percentile of its group gets one or two delay cells ahead of it (2,236 cells).

The SRAM clock pins are leaves of the estimator tree like any register.

.. list-table:: Clock arrival at ss_100C_1v60, ns
   :header-rows: 1

   * - Clock
     - Domains
     - Mean as planted
     - Mean after padding
     - Worst
     - Skew
     - Limit (insertion, skew)
   * - ``core_clk``
     - free, search, estimator
     - 4.845
     - 5.436
     - 5.745
     - 0.554
     - 3.5, 0.6
   * - ``cfg_clk``
     - cfg
     - 2.263
     - 5.438
     - 5.583
     - 0.307
     - 3.5, 0.6
   * - ``smp_clk``
     - free, sample
     - 3.337
     - 3.558
     - 3.758
     - 0.371
     - 3.0, 0.6

At ff_n40C_1v95 the skew is 0.191 ns on ``core_clk``, 0.081 ns on ``cfg_clk`` and 0.129 ns on ``smp_clk``. The cfg tree's mean lies 0.002 ns from the core tree's at ss.

Skew is within its limit on every clock, and the cfg tree is within 0.6 ns of the core tree. The insertion limits are missed: the worst core latency is 5.745 ns against 3.5, and the sample tree's is 3.758 ns against 3.0. The stage delays of the search tree at ss, averaged over each level on the earlier placement with the same grouping and before padding, show where the time goes:

.. code-block:: text

   core_clk_port_buffer   clkbuf_8    0.27
   core_clk_mux           mux2_4      0.41
   search_gate            sdlclkp_4   0.38
   search_clk_trunk       clkbuf_16   0.97   (drives the top branches across the die)
   branch4                clkbuf_16   0.96
   branch3                clkbuf_16   0.65
   branch2                clkbuf_16   0.45
   branch1                clkbuf_16   0.38
   leaf                   clkbuf_16   0.34

The registers of the search domain lie in the north band, the west strip and the SRAM field channels, so the top three stages drive nets that span the die (one top branch measured 0.76 pF of wire for six loads) and take 0.65 to 1.0 ns each. The five stages from trunk to first branch take 3.4 ns, against 1.5 ns for the whole trunk in the plan's budget. Padding to the deepest domain adds 0.6 ns more. Meeting 3.5 ns needs a different distribution at the top (inverter pairs, or a repeated spine on met4 with short branches), or root gates nearer the middle of their domains, which the plan places at the west edge.

Reset trees
-----------

Each domain's reset tree is rebuilt from its synchronizer with the same grouping (``buf_8`` leaves of 16, ``buf_16`` branches), the estimator's from the centre of the SRAM field.

.. list-table:: Release spread at ss_100C_1v60, ns (limit 1.5)
   :header-rows: 1

   * - Reset net
     - Pins
     - Before repair
     - After repair
   * - ``core_free_rst_n``
     - 176
     - 0.948
     - 1.648
   * - ``search_rst_n``
     - 11,317
     - 1.244
     - 1.688
   * - ``est_rst_n``
     - 2,625
     - 0.937
     - 1.370
   * - ``smp_free_rst_n``
     - 39
     - 0.533
     - 0.970
   * - ``smp_domain_rst_n``
     - 1,786
     - 0.402
     - 0.780
   * - ``cfg_domain_rst_n``
     - 635
     - 0.161
     - 0.160

Repair broke the limit on two trees. The synchronizer had been placed at the centre of all release pins, but the tree's top branches lay far from it on one side, and ``repair_design`` put three ``buf_16`` repeaters on that long wire only:

.. code-block:: text

   10.53 u_pss.history[3385]_reg/RESET_B < search_reset_leaf_4 < search_reset_branch1_0
         < search_reset_branch2_0 < search_reset_branch3_0 (976,633)
         < wire30207 (1366,1074) < wire30208 (1307,1550) < wire30209 (952,2012) < mux (755,2010)

The stage now places the synchronizer at the centre of the tree's top branches and marks each reset tree do-not-touch, so repair leaves it as built. The same placement was run again through the changed stage:

.. list-table:: Release spread at ss_100C_1v60 after repair, ns
   :header-rows: 1

   * - Reset net
     - First run
     - Changed stage
   * - ``core_free_rst_n``
     - 1.648
     - 0.678
   * - ``search_rst_n``
     - 1.688
     - 0.990
   * - ``est_rst_n``
     - 1.370
     - 0.918
   * - ``smp_free_rst_n``
     - 0.970
     - 0.358
   * - ``smp_domain_rst_n``
     - 0.780
     - 0.388
   * - ``cfg_domain_rst_n``
     - 0.160
     - 0.160

Setup and hold after repair were within 5 ps of the first run on every clock (``core_clk`` setup 0.041 ns at ss, hold 0.043 ns at ff).

Repair
------

Setup was repaired at ss and hold at both corners, with ``scan_en`` freed for hold. ``repair_timing`` left two endpoints in the path-delay group (below) and inserted 134 hold buffers.

.. list-table:: Slack after the tree stage, placement parasitics, ns
   :header-rows: 1

   * - Clock
     - Setup ss
     - Hold ss
     - Hold ff
   * - ``core_clk``
     - 0.042
     - 0.333
     - 0.040
   * - ``cfg_clk``
     - 3.681
     - 0.302
     - 0.063
   * - ``smp_clk``
     - 9.157
     - 0.354
     - 0.064

.. code-block:: text

       final |       3 |      83 |       26 |      1 |    16 |    +0.0% |   -0.806 |     -345.5 |       -1.2 |      2 | u_fifo.storage\[81\]_reg/SCD
   [WARNING RSZ-0062] Unable to repair all setup violations.

The two endpoints are scan inputs of sample-domain registers fed from ``scan_in`` ports, whose input delay counts from the mean core arrival (5.4 ns) plus 6.3 ns, against the 12.698 ns bound on core-to-sample paths. The stage took 121 s.
