Clock trees and the estimator reset on placement U3b
====================================================

These runs change the tree stage (``flow/cts.tcl``) on the placement of commit ``ec02dfc``, whose summary is that of run U3b (setup -1.077 ns on ``core_clk``, 953,028 um2 of cells, 17,004 flops). The routed tree of run V2b missed the specification's insertion limits (core 3.987, cfg 3.615, smp 3.654 ns), its skew limit (core 0.875, smp 1.156 ns, crossings -0.604 and +0.650 ns), sign-off's clock pin slew at tt (5,332 pins over 150 ps) and the reset release spread of the estimator (1.681 ns). Routed insertion read about 1.15 times the tree stage's own estimate and routed clock pin slew about 1.23 times, so the aims at placement estimates were below 3.0 ns for core and cfg, 2.6 ns for smp, 0.45 ns of skew and 120 ps of clock pin slew.

Runs W0 to W12, W15 and W16 ran the stage up to its reset report and saved the database there, without repair. Run W13 is the whole stage at commit ``aa4fae4``, through ``make cts``, ``make shift`` and ``make grt`` (4 and 2 threads), run W17 the same at commit ``188ae02`` with a rule on the trunk lines, and run W18 at commit ``ff9ab9a`` without it. Runs W13g and W0g global route a tree database in a scratch session and time it with the routing estimates, and run W14 routes W13's database with a rule on the trunk lines. Each tree was judged with placement estimates by ``scripts/clock_tree.tcl``, ``scripts/reset_release.tcl`` and ``scripts/clock_slew.tcl``. The stage's own figure (``5_cts_latency.txt``, right after padding and evening) reads 0.1 to 0.15 ns below the check's, because the stage gives clock wires the mean RC of met3 and met4 while the check takes the platform's met3.

Results
-------

.. list-table:: Trees at ss_100C_1v60 and clock pin slew at tt_025C_1v80, placement estimates. Insertion is the latest arrival in ns for core / cfg / smp, skews are core and core to cfg in the stage's figure and core and smp in the check's, and slew counts the pins over 150 and 120 ps.
   :header-rows: 1

   * - Run
     - Change
     - Stage insertion
     - Stage skews
     - Check insertion
     - Check skews
     - Crossings
     - Estimator release spread
     - Slew counts
   * - W0
     - tree stage as committed at ``ec02dfc``
     - 3.474 / 3.328 / 2.782
     - 0.445, 0.393
     - 3.600 / 3.382 / 2.963
     - 0.521, 0.424
     - -0.379, +0.452
     - 0.968
     - 5,205, 5,844
   * - W1
     - leaf gate copies of at most 8 within 100 um, all ``sdlclkp_4``
     - 3.433 / 3.343 / 2.871
     - 0.414, 0.364
     - 3.586 / 3.401 / 3.030
     - 0.491, 0.436
     - -0.332, +0.332
     - 0.966
     - 0, 454
   * - W2
     - W1 with a branch fanout of 8
     - 3.514 / 3.351 / 2.809
     - 0.430, 0.390
     - 3.658 / 3.394 / 2.952
     - 0.507, 0.408
     - -0.333, +0.346
     - 0.967
     - 0, 446
   * - W2b
     - W1 with a branch fanout of 6
     - 3.531 / 3.436 / 2.761
     - 0.392, 0.336
     - 3.669 / 3.486 / 2.900
     - 0.465, 0.402
     - -0.308, +0.299
     - 0.971
     - 0, 446
   * - W3
     - W1 with bottom nodes of 16 within 300 um
     - 3.376 / 3.348 / 2.693
     - 0.354, 0.326
     - 3.506 / 3.410 / 2.856
     - 0.409, 0.434
     - -0.263, +0.366
     - 0.971
     - 0, 454
   * - W4
     - W3 with a ``clkbuf_16`` behind each root gate
     - 3.344 / 3.215 / 2.622
     - 0.368, 0.328
     - 3.468 / 3.272 / 2.755
     - 0.416, 0.397
     - -0.392, +0.392
     - 0.971
     - 0, 454
   * - W5
     - W3 with a ``clkinv_8`` beside a root where the node depths call for it
     - 3.184 / 3.134 / 2.693
     - 0.350, 0.300
     - 3.312 / 3.187 / 2.856
     - 0.404, 0.434
     - -0.263, +0.344
     - 0.971
     - 0, 454
   * - W6
     - W5 with the muxes and root gates at the centre of their clock pins
     - 4.014 / 3.950 / 3.107
     - 0.404, 0.339
     - 4.331 / 4.012 / 3.190
     - 0.623, 0.361
     - -0.410, +0.444
     - 0.969
     - 0, 454
   * - W7
     - W5, and a ``clkbuf_16`` behind a root gate where no inverter goes
     - 3.184 / 3.134 / 2.622
     - 0.350, 0.300
     - 3.312 / 3.187 / 2.752
     - 0.404, 0.393
     - -0.263, +0.344
     - 0.971
     - 0, 454
   * - W8
     - W7 with four lines from the root
     - 3.447 / 3.329 / 2.679
     - 0.404, 0.333
     - not run
     -
     -
     -
     -
   * - W8b
     - W7 with eight lines from the root, ``clkinv_16`` feed
     - 4.055 / 3.775 / 2.626
     - 0.562, 0.499
     - not run
     -
     -
     -
     -
   * - W9
     - W7 with the estimator's reset planted like a clock tree
     - 3.190 / 3.113 / 2.622
     - 0.357, 0.280
     - 3.311 / 3.174 / 2.749
     - 0.402, 0.391
     - -0.258, +0.339
     - 1.219
     - 0, 454
   * - W10
     - W9 with bottom nodes within 500 um
     - 3.221 / 3.105 / 2.629
     - 0.411, 0.337
     - 3.355 / 3.151 / 2.789
     - 0.456, 0.426
     - -0.163, +0.417
     - 1.112
     - 0, 454
   * - W10b
     - W9 with bottom nodes within 400 um
     - 3.287 / 3.104 / 2.627
     - 0.478, 0.394
     - 3.415 / 3.153 / 2.778
     - 0.514, 0.417
     - -0.143, +0.435
     - 1.051
     - 0, 454
   * - W11
     - W9 with the reset leaves evened
     - 3.190 / 3.113 / 2.622
     - 0.357, 0.280
     - 3.311 / 3.174 / 2.749
     - 0.402, 0.391
     - -0.258, +0.339
     - 0.649
     - 0, 454
   * - W12
     - W11 with bottom nodes of up to 32
     - 3.339 / 3.089 / 2.669
     - 0.504, 0.488
     - 3.461 / 3.140 / 2.840
     - 0.541, 0.429
     - -0.325, +0.375
     - 0.703
     - 0, 462
   * - W12b
     - W11 with bottom nodes of up to 24
     - 3.293 / 3.166 / 2.672
     - 0.415, 0.344
     - 3.426 / 3.207 / 2.806
     - 0.486, 0.405
     - -0.279, +0.386
     - 0.707
     - 0, 454
   * - W15
     - W11 with the reset tree's nets typed as signal nets
     - 3.190 / 3.113 / 2.622
     - 0.357, 0.280
     - 3.311 / 3.174 / 2.749
     - 0.402, 0.391
     - -0.258, +0.339
     - 0.625
     - 0, 454
   * - W16
     - W15 with the trunk rule and the leaf gates' test enable buffered again
     - 3.190 / 3.113 / 2.622
     - 0.357, 0.280
     - 3.311 / 3.174 / 2.749
     - 0.402, 0.391
     - -0.256, +0.340
     - 0.625
     - 0, 454
   * - W13
     - W11 through the whole stage with repair (``make cts``)
     - 3.190 / 3.113 / 2.622
     - 0.357, 0.280
     - 3.297 / 3.130 / 2.718
     - 0.403, 0.401
     - -0.261, +0.367
     - 0.646
     - 0, 416
   * - W18
     - the stage as committed at ``ff9ab9a`` (W15 with the test enable buffers), whole stage
     - 3.190 / 3.113 / 2.622
     - 0.357, 0.279
     - 3.297 / 3.129 / 2.718
     - 0.400, 0.401
     - -0.261, +0.369
     - 0.623
     - 0, 424

The changes taken into the stage are those of W1, W3, W7, W11, W15 and the test enable buffers of W16, and run W18 is the stage as committed. Against W0, W18 brings the check's insertion from 3.600 to 3.297 ns on ``core_clk``, from 3.382 to 3.129 ns on ``cfg_clk`` and from 2.963 to 2.718 ns on ``smp_clk``, the estimator's release spread from 0.968 to 0.623 ns, and the clock pins over 150 ps at tt from 5,205 to none (worst 144 ps). The aims of 3.0 ns on core and cfg and 2.6 ns on smp are not met: the stage reads 3.190, 3.113 and 2.622 ns, and 424 clock pins remain over 120 ps, behind ``sdlclkp_4`` copies of 8 registers.

Leaf gates
----------

Run W1 takes the leaf gate copies of run V3h: at most 8 registers within 100 um, every copy a ``sdlclkp_4`` (1,163 copies against 638). The pins over 150 ps went from 5,205 to none, and the insertion changed by less than 0.05 ns. The remaining pins over 120 ps hang on copies of 8 registers, for example ``_45109__copy4`` and ``_57751__copy9``. Copies within 75 um removed more of them in run V3d but overflowed met3 at global route with ``sdlclkp_4`` everywhere (run V3e), so that size was not tried again.

Sample tree
-----------

The latest sample pin of W0 shows the stages of the tree as it was built:

.. code-block:: text

   arrival  slew   cell                     master      fanout  at (um)
     0.461  0.185  smp_clk_mux.mux_cell     mux2_8        2     878 2636
     1.100  0.402  smp_gate.gate_cell       sdlclkp_4     2     871 2633
              ...  smp_clk_line1_1          clkinv_16     4     867 2625
     1.886  0.238  smp_clk_line7_1          clkinv_16     4     274 2606
              ...  smp_clk_line9_1          clkinv_16     1     287 2309
     2.245  0.104  smp_clk_node_2           clkinv_16    12     151 2258
     2.781  0.338  _45957__copy3            sdlclkp_2     4     181 2271

Nothing pads the sample tree towards the core tree: the stage pads within two groups, the core domains with cfg and the two sample domains. The sample free domain, however, does not lie in the north band. Its 41 pins are the sample enable register, the synchronizers into the sample side and the refused-sample counter of ``u_ctrl``, which placement puts in the south band (``u_ctrl.smp_reset_done_reg`` at 192, 174 um), so its lines run about 2,500 um from the ``smp_clk`` pin on the north edge. In W1 the stage padded sample free by two ``clkbuf_16`` (0.4 ns) to the sample domain's mean, and in W13 its leaves get delay cells to the sample leaves' 95th percentile instead. The sample tree's depth is set by its fixed stages: the mux takes 0.46 ns and the root gate 0.64 ns, and the gate slew of 0.402 ns came from the two ``clkinv_16`` line cells (38 fF each) that it drove. A ``clkbuf_16`` behind the gate (7.5 fF input) took the gate to 0.40 ns and itself 0.33 ns (W4), and brought the sample insertion from 2.693 to 2.622 ns in the stage's figure.

Roots and feed cells
--------------------

The core tree's latest pin in W3 sat six inverters below the root gate, and the first line of two cells ran only 340 um: the second cell was there to turn the clock upright at the nodes. Run W5 places a ``clkinv_8`` beside the root whenever most nodes lie an even number of line cells from it, so that the first lines take one cell, and the ``clkinv_8`` also takes load off the root gate. The core insertion fell from 3.376 to 3.184 ns in the stage's figure:

.. code-block:: text

   arrival  slew   cell                     master      fanout  at (um)
     0.501  0.213  core_clk_mux.mux_cell    mux2_8        3      11 1336
     0.951  0.155  est_gate.gate_cell       sdlclkp_4     1      23 1357
              ...  est_clk_feed             clkinv_8      2      32 1336
     1.437  0.275  est_clk_line1_1          clkinv_16     4      15 1330
              ...  est_clk_line55_1         clkinv_16     4      38  634
     2.431  0.243  est_clk_line60_1         clkinv_16     3    1213  188
              ...  est_clk_line62_1         clkinv_16     1    1447  188
     2.800  0.132  est_clk_node_23          clkinv_16     7    1545  112
     3.184  0.121  _57754__copy22           sdlclkp_4     2    1501  177

Run W7 keeps that inverter and puts a ``clkbuf_16`` behind a root gate where no inverter goes, which is the sample tree's case.

Run W6 moved each mux, with its root gates, to the free spot nearest the centre of its clock pins, and carried the port to the mux through two ``clkinv_16``. The core centre (784, 1812 um) lies over the SRAM field, and the nearest free spot was the upright channel at 1015, 1812 um. Every path from the west-edge port then runs east to the channel and back to the west strip and the south band, and the core insertion rose to 4.014 ns in the stage's figure and 4.331 ns in the check's. The cfg and sample trees rose as well (3.950 and 3.107 ns), since the cfg tree is padded to the core tree and the sample free lines start further from the south band. The roots stay at their ports. A non-default rule on the trunk lines (run W14, below) could not be judged at the tree stage, because placement estimates give every clock wire the same RC.

Branching, top fanout, node size and node span were varied around these trees (W2, W2b, W8, W8b, W10, W10b, W12, W12b), and each made the core insertion or skew worse. W8 and W8b stopped in the stage's reset report after their clock report, since that report did not yet pass the inverters of the new reset tree, and were not judged by the checks.

Estimator reset
---------------

Run W9 plants ``est_rst_n`` with the clock tree code from its synchronizer, placed at the free spot nearest the centre of its 3,039 pins (596, 197 um, the field's south edge), with ``clkbuf_16`` leaves of 16 pins, ``clkinv_16`` nodes and lines. Without evening its spread was 1.219 ns against 0.971 for the buffer tree, because the first pins lie next to the synchronizer and the last 2,300 um away in the north read channel:

.. code-block:: text

   reset first u_est_store.macro_write_data[63]_reg/RESET_B 6.220
   reset last u_est_store.macro_read_address[55]_reg/RESET_B 7.226

Run W11 evens the reset leaves by their release as the clock leaves are evened, with the same delay cells to the 95th percentile (reset leaves evened to 6.578 ns), and the spread fell to 0.649 ns. Removal at ff_n40C_1v95, timed through the second stage of the synchronizer with placement estimates, was met with +0.886 ns at ``u_interp.folded[150]_reg`` (W1: +1.616 ns), and recovery at ss with +8.316 ns.

Whole stage and global route
----------------------------

Run W13 is ``make -o build/csce/4_place.odb cts`` at commit ``aa4fae4`` (373 s), then ``make shift grt``. After the stage's repair, with placement estimates:

.. code-block:: text

   cts: setup_wns_core_clk_ss=0.001, setup_wns_cfg_clk_ss=0.096, setup_wns_smp_clk_ss=9.052
   cts: hold_wns_core_clk_ff=0.06, hold_wns_cfg_clk_ff=0.13, hold_wns_smp_clk_ff=0.082
   est_rst_n           3039     6.668     7.128     0.460

The shift stage took hold in shift mode from -0.438 ns (ss), -0.179 ns (ff) and -0.185 ns (tt) to +0.355, +0.100 and +0.162 ns. Global routing ended without overflow, with 38.67% of the tracks in use, and before repair read -1.126 ns on ``core_clk`` and -0.960 ns on ``cfg_clk`` at ss, and hold -0.147 ns at ff:

.. code-block:: text

   met3            488471        173374           35.49%             0 /  0 /  0
   met4            341189         82982           24.32%             0 /  0 /  0
   Total          1841335        712038           38.67%             0 /  0 /  0

The stage then repaired and put in diodes in five rounds (4,357, 2,297, 1,564, 1,124 and 825), and ended after 2,931 s with 36 nets still over the antenna ratio. After repair it read -0.591 ns on ``core_clk`` and -0.785 ns on ``cfg_clk`` at ss, and hold +0.026 ns on ``core_clk`` and -0.039 ns on ``smp_clk`` at ff. Its limit report listed 3,180 slew misses at ss (with 198 fanout and 3 capacitance misses), 1,436 of them at ``SCE`` pins of leaf gate copies with up to 3.27 ns of slew:

.. code-block:: text

   _82643__copy60/SCE                      0.75    3.27   -2.52 (VIOLATED)

The copies join the scan enable tree's leaf nets, whose ``buf_8`` (``scan_en_tree0_287_buffer``) then drove 171 loads across the die, and repair did not mend them. Run W16 buffers every test enable net of the leaf gates again after the copies, with ``buf_4`` groups of 16 within 150 um and ``buf_8`` branches above (75 nets). At placement estimates and ss the ``SCE`` pins over 0.75 ns fell from 1,362 (worst 3.120 ns) to 135 (worst 1.441 ns), all of the rest on scan enable nets of scan flops with 20 loads, and the tree's figures stayed as in W15.

Routing estimates
-----------------

Placement estimates draw each wire straight and give the clock wires one RC. A scratch session of the timer ran ``global_route`` with the stage's layer settings on the tree database and timed it at ss with ``estimate_parasitics -global_routing``, on W0's tree (W0g) and on W13's (W13g):

.. list-table:: Trees at ss_100C_1v60 with global routing estimates, ns
   :header-rows: 1

   * - Figure
     - W0g
     - W13g
   * - Insertion, ``core_clk`` / ``cfg_clk`` / ``smp_clk``
     - 3.748 / 3.586 / 3.239
     - 3.460 / 3.531 / 3.080
   * - Skew, ``core_clk`` / ``cfg_clk`` / ``smp_clk``
     - 0.650 / 0.341 / 0.637
     - 0.581 / 0.497 / 0.709
   * - Estimator release spread
     - 1.105
     - 0.796

The new tree is faster and the estimator's spread smaller here too, but the ``cfg_clk`` and ``smp_clk`` skews grow, and ``cfg_clk`` ends later than ``core_clk``. The sample skew lies between the sample free registers in the south band and the sample domain: the sample free line down the west strip slows where it is routed (the third cell's input slew is 0.540 ns), while its leaves carry the delay cells that evened them at placement estimates:

.. code-block:: text

   pin u_ctrl.smp_reset_done_reg/CLK
     1.954  0.418  smp_free_clk_line1_3         clkinv_16   fo 2 at 287 1121  pin 2.145 slew 0.540
     2.548  0.078  smp_free_clk_node_0          clkinv_16   fo 4 at 250   87
     2.768  0.092  smp_free_clk_leaf_0_skew0    clkbuf_2    fo 1 at 201  182
     3.019  0.073  smp_free_clk_leaf_0          clkbuf_16   fo 5 at 205  185
   pin u_capture.integrator1[66]_reg/CLK
     2.371  0.182  _43004__copy31               sdlclkp_4   fo 8 at 997 2562

Trunk rule
----------

Run W14 global routed W13's shift database in the same scratch session, once with a rule of default widths and once with 0.6 um width and 0.6 um spacing on met3 and met4 (double the defaults) on the 334 trunk lines (``*_clk_line*``). Neither overflowed:

.. list-table:: Global route of W13's tree
   :header-rows: 1

   * - Figure
     - Default widths
     - Trunk rule
   * - met1 / met2 / met3 / met4 use
     - 47.27 / 43.20 / 35.49 / 24.32%
     - 49.44 / 45.02 / 35.57 / 24.80%
   * - Total use, wire length
     - 38.67%, 6,550,487 um
     - 39.87%, 6,647,880 um
   * - Overflow
     - 0
     - 0

Its gain cannot be seen before extraction, since the placement and global routing estimates take a resistance per um of layer whatever the width. Commit ``47ea401`` put the rule into the stage, and run W17 took the stage through ``make cts shift grt`` with it and with the test enable buffered again (W16). The stage's global route there did not converge: after 50 extra iterations the router dropped the rule from one net and started again, twice,

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: cfg_clk_line10_1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: cfg_clk_line1_1

and the stage was stopped after about 37 minutes in its first global route, against 6.5 minutes in W13. The rule was taken out again (commit ``ff9ab9a``). W14's scratch route, on the database of W13 without the new test enable buffers, had not shown this, and which of the two changes tipped the route was not separated.

Run W15 keeps the estimator reset tree's nets as signal nets. Typed as clock nets in W13 they gained nothing: the router counted 4,371 clock nets, the number of clock nets that the clock tree check walks. As signal nets the evening gave the reset leaves more delay cells (1,027 nets behind the synchronizer against 882), and the spread read 0.625 ns.

Run W18 took commit ``ff9ab9a`` (the test enable buffered again, no trunk rule) through ``make cts shift grt`` on 4 threads. The tree stage took 509 s and left setup at -0.045 ns on ``core_clk`` (one endpoint) and +0.065 ns on ``cfg_clk`` at ss, and hold at +0.060 ns on ``core_clk`` at ff. The estimator's release spread after repair read 0.623 ns in the stage's report. Global routing took 6 minutes and ended without overflow:

.. code-block:: text

   met3            488471        173757           35.57%             0 /  0 /  0
   met4            341189         81931           24.01%             0 /  0 /  0
   Total          1841368        717883           38.99%             0 /  0 /  0

Before repair it read -1.002 ns on ``core_clk`` and -1.064 ns on ``cfg_clk`` at ss, and hold -0.009 ns on ``core_clk`` and -0.230 ns on ``cfg_clk`` at ff. The stage was then stopped in its repair to leave time for the checks, so W18 has no repaired global route, no diodes and no limit report. W13's stage, which ran to its end, is the latest complete one.

On W18's tree database the three checks read, with placement estimates:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_tree.tcl``
     - PASS: insertion 3.297, 3.129 and 2.718 ns; skew 0.400, 0.241 and 0.401 ns; crossings -0.261 and +0.369 ns
   * - ``scripts/reset_release.tcl``
     - PASS: estimator 0.623 ns, the others at most 0.547 ns
   * - ``scripts/clock_slew.tcl``
     - PASS: no pin over 150 ps, 424 over 120 ps, worst 144 ps

Removal at ff, timed as in W11 on this database after the stage's repair, was met with +1.042 ns at ``u_interp.tap_product[184]_reg``, and recovery at ss with +7.736 ns. ``tests/reset_release/run_tests.sh`` passed on it, with its cases failing as expected after the change to ``scripts/read_timing.tcl`` that lets a check name its corner.

What was not done or not checked
--------------------------------

- No tree of these runs has been detail routed or extracted, so the routed insertion, skew, slew and release spread are not known, nor the gain of the trunk rule. The 1.15 and 1.23 ratios come from run V2b's tree.
- The ``cfg_clk`` and ``smp_clk`` skews grow with the routing estimates (0.497 and 0.709 ns in W13g), and the crossing skew was not measured with them.
- The core and sample aims at placement estimates are missed (3.190 and 2.622 ns in the stage's figure), as is the slew aim (424 pins over 120 ps in W18).
- The muxes and root gates stay at their ports (W6 was slower).
- ``tests/clock_tree/run_tests.sh`` missed one case on the tree databases of both W0 and W18: ``placement_spef`` stopped on a SPEF syntax error (STA-1670) at a net that placement's buffer trees name with backslashes (``u_sss_slot_present\_0\__tree0_9``), before the clock nets could be found bare. The other six cases failed as expected. It stays a listed miss.
- Removal and recovery were timed with a scratch session of the timer on the tree database, not with ``scripts/reset_timing.py``, which needs a sign-off run.
- The enable register that the stage puts beside ``smp_gate`` is found as the first driver of the gate's enable net. ``u_ctrl.smp_enable_reg`` was found at 472, 196 um in the south band on W1's tree, so a buffer may be taking its place; this was not followed up.
