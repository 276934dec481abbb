Tree and global route of the banded placement
=============================================

``make cts grt`` ran on placement J2 (``place_3_bands.rst``, commit ``6824556``) at 8 threads. The tree stage (``flow/cts.tcl``) now moves every cell that is not in the store's group out of the row channels before each legalization (``flow/legalize.tcl``), and places the estimator's reset synchronizer 30 um west of the field at mid-height, since the field's centre lies in the fenced write channel. It took 201 s.

Clock and reset trees
---------------------

Arrival at ss_100C_1v60 right after the tree, padded and evened, as the stage reports it with placement parasitics:

.. code-block:: text

   clock     domain      sinks  least ns   mean ns  worst ns   skew ns
   core_clk  search      11319     3.661     3.794     3.962     0.301
   core_clk  est          2969     3.632     3.770     4.233     0.601
   core_clk  all         14466     3.632     3.789     4.233     0.601
   cfg_clk   all           637     3.710     3.797     3.990     0.280
   smp_clk   all          1829     3.021     3.160     3.257     0.236
   core_clk to cfg_clk skew 0.523 ns

The own check ``scripts/clock_tree.tcl`` on ``5_cts.odb`` with ``PARASITICS=placement`` failed with five findings, all estimates: ``core_clk`` latency 4.513 ns at ``u_est_store.macro_read_address[35]_reg`` and skew 0.780 ns, ``cfg_clk`` latency 3.989 ns, ``smp_clk`` latency 3.426 ns, and a crossing skew of -0.659 ns from ``u_ctrl.est_count[3]_reg`` to ``u_regs.axi_rdata[3]_reg``. The check first stopped on the tree's inverters (``clock net core_free_clk_node1_1 is driven by ... clkinv_16, which the walk does not pass``), since it was written before the trees were built from inverters, and now walks through them. ``scripts/reset_release.tcl`` passed with every release within 1.5 ns, and the stage's own report gives the estimator's reset the widest spread, 0.897 ns after repair.

Setup after the tree and its repair was -1.644 ns on ``core_clk`` and -1.709 ns on ``cfg_clk`` at ss, and hold +0.046 ns on ``core_clk`` at ff.

Global route
------------

The first global routes of the banded placements used layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4, and all ended their 50 congestion iterations with overflow: 73,816 for H2 and 50,527 for I2. A probe of I2's tree database with ten iterations gave 17,784 with clock nets and 15,477 without, so the extra iterations did not converge and the trees added little. The same probe with adjustments of 0.30, 0.20, 0.05 and 0.05 gave 4,296, and with 0.15, 0.10, 0 and 0 gave 658. The stage and the probe now use 0.30, 0.20, 0.05 and 0.05, which the probe of placement J2 took from 9,397 to 1,580.

The global route of J2's tree database with these adjustments ran all 50 iterations and stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            434073        239085           55.08%            13 /  1 / 2785
   met2            542100        300339           55.40%             2 / 29 / 4600
   met3            439443        195949           44.59%            23 /  2 / 1548
   met4            292618         77254           26.40%             1 /  7 / 926
   Total          1708234        812627           47.57%            39 / 39 / 9859
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow now lies in one place: the west strip beside row 3 and the west end of ``sram_a1_b0`` (x 200 to 700 um, y 700 to 1,000 um), where routes pass over the macro for lack of room beside it. The nets there include the read capture data of the southern read channel (``u_est_store.capture[45]``), which runs up the west strip to the read selection at the write channel's mouth, the scan enable and estimator clock trees, and the traffic between the bands. Elsewhere the die is clear.

Run M1 routed the same tree database at 0.25, 0.15, 0 and 0 and ended with 1,189. Placement M2 (``place_3_bands.rst``) puts each antenna's read multiplexer at its own channel's mouth, and its tree stage took 158 s. After the tree its setup was -0.152 ns on ``core_clk`` and +0.115 ns on ``cfg_clk`` at ss and hold +0.051 ns at ff. Its worst arrivals were 4.296 ns (``core_clk``), 3.958 ns (``cfg_clk``) and 3.294 ns (``smp_clk``), with a core skew of 0.630 ns, and the widest reset release spread was the estimator's, 0.905 ns. Its global routes:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Adjustments on met1 to met4
     - Overflow after 50 iterations
   * - J2
     - J2
     - 0.30, 0.20, 0.05, 0.05
     - 9,859
   * - M1
     - J2
     - 0.25, 0.15, 0, 0
     - 1,189
   * - M2
     - M2
     - 0.30, 0.20, 0.05, 0.05
     - 8,210
   * - M3
     - M2
     - 0.25, 0.15, 0, 0
     - 231
   * - M4
     - M2
     - 0.20, 0.10, 0, 0
     - 225

M3 and M4 differ by 6, so the last overflow does not follow capacity. M4's congestion report names two GCells at the top edge of ``sram_a1_b2`` in the southern read channel, at x 483 and 580 um, where the SRAM's ``dout1`` nets (``u_est_store.sram_a1_b2.read_data[11]``) meet the capture registers on the channel's first row and the scan enable and reset trees that feed them. Placement N1 (commit ``2502243``, the store's fixed registers on rows) took the same path through the tree (207 s, then setup -0.206 ns on ``core_clk`` and -0.114 ns on ``cfg_clk`` at ss, and hold +0.049 ns at ff) and global route at 0.25, 0.15, 0 and 0, which ended with 283 overflow in 125 GCells, each over by one track, in the west strip between x 234 and 303 um and y 650 and 940 um, beside row 3:

.. code-block:: text

   met1            471578        230309           48.84%             1 /  0 / 13
   met2            554859        273991           49.38%             0 /  2 / 59
   met3            489371        188312           38.48%             2 /  1 / 99
   met4            341765         82351           24.10%             1 /  2 / 112
   Total          1857573        774963           41.72%             4 /  5 / 283

The same route of N1's tree with 100 iterations (run N2) ended with 242, so more iterations do not clear it either. A placement with the second global placement routability driven (run P1) gave a probe of 69 against 73, with ``core_clk`` at -1.013 ns and the south band at 55.5%, over its limit, and was stopped after its tree.

The stage and the probe now use 0.25, 0.15, 0 and 0, which leave met3 and met4 to detailed routing without reserve. Repair, antenna diodes, detailed routing, GDS and sign-off were not run on any of these.

Global route without overflow
-----------------------------

Placement R1 (``place_3_bands.rst``, commit ``78200fa``) went through the tree in 160 s. After it, setup was -0.127 ns on ``core_clk`` (one endpoint) and +0.106 ns on ``cfg_clk`` at ss, and hold +0.056 ns at ff. The stage reported worst arrivals of 4.186 ns (``core_clk``), 3.801 ns (``cfg_clk``) and 3.336 ns (``smp_clk``), a core skew of 0.625 ns and a core/cfg skew of 0.621 ns, and the estimator's reset spread 1.417 ns after repair, within 1.5 ns but the closest yet.

Its global route found no overflow:

.. code-block:: text

   met1            471389        220073           46.69%             0 /  0 /  0
   met2            554859        252246           45.46%             0 /  0 /  0
   met3            489371        177375           36.25%             0 /  0 /  0
   met4            341765         83091           24.31%             0 /  0 /  0
   Total          1857384        732785           39.45%             0 /  0 /  0

With routed estimates, setup before repair was -1.240 ns on ``core_clk`` (542 endpoints, -303.2 ns total) and -1.251 ns on ``cfg_clk``, and hold -0.278 ns on ``core_clk`` at ss (8 endpoints). The stage's repair then stopped in legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 29 instances:
   [INFO DPL-0035]  wire6646
   [ERROR DPL-0036] Detailed placement failed.

The 29 are repair buffers (``wire*`` and ``rebuffer*``) that no row within the 600 um displacement that the stage allows could take. Run R2 repeated the stage on the same tree without a displacement limit and stopped in the same way, so the cause is where the buffers must go, not how far they may move: the likely cause is the exclusive channel region and the field's macros, which leave no legal row near the buffers that repair puts inside the field, and it has not been read further. Antenna repair, detailed routing, GDS and sign-off were not run.
