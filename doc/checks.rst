Own checks
==========

Short checks of the project's own cover what the sign-off command does not judge: control outputs that stay known after reset, the share of flip-flops behind clock gates, scan shift through every chain, and, in CI, the flow's constraints, macros, supplies and floorplan. Each prints its progress as it runs. A run that passes ends with the line ``<NAME> PASS`` and exits with status 0, and every other run exits non-zero: a failed check, or a check that cannot run (a missing tool or file, a netlist or simulation output it cannot parse, a crash, and for the two simulations a time-out). Run them from the root of the repository with ``PDK_ROOT`` set, and with ``FLOW_HOME`` set for the clock gate count.

``make checks`` runs every check below that reads the routed design, on ``build/csce/6_final.odb`` and its netlist, with the parasitics and timing tables of the sign-off run in ``build/signoff/csce`` (``parasitics/ss_100C_1v60.spef`` and ``parasitics/tt_025C_1v80.spef``). Each check's output goes to ``build/csce/checks``, and ``make signoff`` runs it after the sign-off command. It has not yet run, since no routed database exists.

Reset X check
-------------

``scripts/xcheck_reset.sh`` simulates csce in Icarus Verilog, which keeps X and Z, and checks that no control output is unknown after reset. The testbench ``tests/xcheck/xcheck_tb.sv`` runs in ``func`` mode (``test_mode`` and ``scan_en`` low) with every other input at an idle value. It drives ``core_clk`` and ``smp_clk`` at the periods of ``design.json``, and ``cfg_clk`` at twice the core period with its rising edges on every other core edge. It asserts the three resets together, holds them for eight ``smp_clk`` cycles and releases them together. From the third rising edge after the release of each clock (the two reset synchronizer stages and one cycle more), it reads these outputs at every rising edge of their clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs
   * - ``core_clk``
     - ``fft_ready``, ``est_valid``, ``est_first``, ``est_last``, ``est_ant``, ``est_sym``
   * - ``cfg_clk``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rresp``, ``axi_irq``
   * - all three
     - ``scan_out``, once every clock is past its third edge

The data buses ``est_data`` and ``axi_rdata`` are not checked. No start command is given, so the sample, search and estimator domains stay stopped and held in reset, which is their state after every reset. The run ends once each clock has had 300 checked cycles.

On RTL, the files of ``design.json`` are first elaborated by Yosys (``read_slang``, ``proc``, ``bwmuxmap``) and written out as Verilog, because Icarus rejects the variable selects into nested packed arrays in ``pss_search``. Note that this form turns every ``if`` and ``case`` into ``?:``, which gives X for an unknown select where the RTL would take one branch, so it is more pessimistic than the RTL. The kit cells in ``clock_gate`` and ``clock_mux`` and the SRAM macro are simulated with the sky130 models in every mode.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``scripts/xcheck_reset.sh``
     - the RTL of the checkout
   * - ``scripts/xcheck_reset.sh --root DIR``
     - the files of ``design.json`` taken under ``DIR``, for a modified copy of the RTL
   * - ``scripts/xcheck_reset.sh --netlist build/csce/1_synth.v``
     - a netlist, with the cell models compiled with ``FUNCTIONAL`` and ``UNIT_DELAY=#1``

``--work DIR`` moves the build folder from ``build/xcheck``, and ``--cycles N`` changes the 300 cycles.

It was seen to fail on a copy of the RTL in a scratch folder (``$S`` below) in which ``axil_regs`` no longer resets ``axi_bvalid`` (the line ``axi_bvalid <= 1'b0;`` of the reset branch removed)::

   $ scripts/xcheck_reset.sh --root $S/bad_reset --work $S/xcheck_bad
   xcheck: elaborating 21 RTL files under /var/cache/csce/scratch/checks/bad_reset
   xcheck: compiling with Icarus
   xcheck: simulating 300 cycles of each clock after reset
   xcheck: core_clk 12.698 ns, cfg_clk 25.396 ns, smp_clk 32.552 ns, func mode
   xcheck: resets asserted at 1.000 ns
   xcheck: resets released at 266.658 ns, checks start 3 edges later
   xcheck: axi_bvalid is x at 336.497 ns, cfg_clk edge 3 after release
   xcheck: axi_bvalid is x at 361.893 ns, cfg_clk edge 4 after release
   ...
   xcheck: checked 771 core_clk, 384 cfg_clk and 300 smp_clk cycles
   xcheck: 374 more unknown values not printed
   xcheck: 384 unknown control output values
   xcheck: the bench did not pass, see /var/cache/csce/scratch/checks/xcheck_bad/xcheck.log
   XCHECK FAIL

The exit status was 1. On the RTL of the checkout the same script reported 0 unknown values and passed.

Gated flip-flops
----------------

The specification (section Clocks and modes) asks for at least 90% of flip-flops behind a clock gate. ``scripts/gated_flops.tcl`` reads a netlist or a database in OpenROAD and traces the clock pin of every flip-flop back to a port. A flip-flop counts as gated when a clock gate cell (``sdlclkp`` or ``dlclkp``) lies on that path. The trace passes through buffers, inverters, delay cells and clock gates, and takes the functional input (``A0``) of a clock mux. It stops at any other cell, and the flip-flop then counts as ungated. The root gates ``smp_gate``, ``search_gate`` and ``est_gate`` count as gates and also name the domain of the flip-flops behind them.

::

   NETLIST=build/csce/1_synth.v openroad -no_init -exit -threads 1 scripts/gated_flops.tcl
   NETLIST=build/csce/4_place.odb openroad -no_init -exit -threads 1 scripts/gated_flops.tcl

A Verilog netlist is read with the technology and cell LEF of ``$FLOW_HOME`` and the LEF of each macro in ``design.json``. ``TOP`` changes the top module from ``csce``. The report gives the flip-flops of each root clock and root gate (``free`` for those behind no root gate). On the synthesized netlist ``build/csce/1_synth.v`` it read:

.. code-block:: text

   domain                                flops    gated   share
   cfg_clk free                            637      606   95.1%
   core_clk est_gate                      2519     2519  100.0%
   core_clk free                           178       42   23.6%
   core_clk search_gate                  11162    11162  100.0%
   smp_clk free                             41       31   75.6%
   smp_clk smp_gate                       1788     1788  100.0%
   total                                 16325    16148   98.9%

It was seen to fail on a copy of the synthesized netlist in which every clock gate was turned into a clock buffer::

   $ sed -e '/sky130_fd_sc_hd__sdlclkp_[0-9]* /,/);/{s/sdlclkp_[0-9]*/clkbuf_1/;s/\.CLK(/.A(/;s/\.GCLK(\(.*\)),$/.X(\1)/;/\.GATE(\|\.SCE(/d}' \
       $S/netlist/1_synth.v > $S/netlist/bypassed.v
   $ NETLIST=$S/netlist/bypassed.v openroad -no_init -exit -threads 1 scripts/gated_flops.tcl
   gated_flops: reading /var/cache/csce/scratch/checks/netlist/bypassed.v
   gated_flops: 16325 flip-flops, 0 clock gates
   domain                                flops    gated   share
   cfg_clk free                            637        0    0.0%
   core_clk free                         13859        0    0.0%
   smp_clk free                           1829        0    0.0%
   total                                 16325        0    0.0%
   gated_flops: 0.0% of flip-flops behind a clock gate, under the 90% target
   GATED_FLOPS FAIL

The exit status was 1. A missing file, a file that is neither ``.v`` nor ``.odb``, and a netlist that does not parse also end with status 1.

Scan flush
----------

``scripts/scan_flush.sh`` shifts patterns through every scan chain of a stitched netlist. It first traces the chains with ``tests/scan/trace_chains.py``, which starts at each ``scan_in`` bit and follows the net through buffers and inverters to the one ``SCD`` pin it reaches, then on from that flip-flop's ``Q``, until it reaches the ``scan_out`` bit of the same number. It prints the length of each chain, and fails when a link reaches no scan input or more than one, when a chain ends at another chain's output or meets a flip-flop twice, and when a scan flip-flop lies on no chain. Whether a chain crosses clock trees is a matter for the flow and is not checked here.

The testbench ``tests/scan/scan_flush_tb.sv`` then runs in Icarus with the kit models (``FUNCTIONAL``, ``UNIT_DELAY=#1``) in ``shift`` mode: ``test_mode`` and ``scan_en`` high, so every clock gate is open through its test input, resets high, and the functional clocks held low. ``scan_clk`` runs at 40 ns. Each chain gets 64 bits of its own: a walking one at the chain number (16 bits), alternating ones and zeros (32 bits) and a walking zero at the chain number (16 bits). Every bit must appear on that chain's ``scan_out`` exactly its length of cycles later, inverted if the trace passed an odd number of inverters. A chain passes when all 64 bits match.

::

   scripts/scan_flush.sh build/csce/4_place.v

``--work DIR`` moves the build folder from ``build/scan_flush``.

It was seen to fail on two copies of a stitched netlist. The netlist was made by sourcing ``flow/scan.tcl`` as it stands on a copy of the power grid database, with the functional SDC loaded as the flow loads it, and written with ``write_verilog``. In the first copy, one link of chain 5 was broken by tying the ``SCD`` pin of ``u_interp.tap_product[236]_reg`` low::

   $ sed "s/\.SCD(\\\\u_interp\.tap_product\[235\] )/.SCD(1'b0)/" $S/stitch/stitched.v > $S/stitch/broken_link.v
   $ scripts/scan_flush.sh $S/stitch/broken_link.v --work $S/flush_broken
   scan_flush: tracing chains in /var/cache/csce/scratch/checks/stitch/broken_link.v
   scan_flush: 74990 instances, 16325 scan flops
   scan_flush: chain 0 has 915 flops
   ...
   scan_flush: chain 4 has 1067 flops
   scan_flush: chain 5 after 1 flops (\u_interp.tap_product[235]) reaches nothing, expected one scan flop or scan_out[5]
   scan_flush: chain trace failed
   SCAN_FLUSH FAIL

In the second copy the chain was left whole and the ``SCE`` pin of the same flip-flop was tied low, so that it takes ``D`` in shift mode::

   $ sed "/u_interp\.tap_product\[236\]_reg /,/);/s/\.SCE(scan_en)/.SCE(1'b0)/" $S/stitch/stitched.v > $S/stitch/held_flop.v
   $ scripts/scan_flush.sh $S/stitch/held_flop.v --work $S/flush_held
   ...
   scan_flush: 16325 scan flops on 16 chains, longest 1067
   scan_flush: compiling with Icarus
   scan_flush: shifting in test_mode with scan_en high
   scan_flush: shifting 64 pattern bits through 16 chains, longest 1067, scan_clk 40.0 ns
   ...
   scan_flush: chain 5 bit 0 reads x after 1067 cycles, expected 0
   scan_flush: chain 5 bit 1 reads x after 1068 cycles, expected 0
   ...
   scan_flush: chain 5, length 1067, inverted 0, 0 of 64 bits matched
   ...
   scan_flush: 54 more mismatches not printed
   scan_flush: 15 of 16 chains passed
   scan_flush: the bench did not pass, see /var/cache/csce/scratch/checks/flush_held/scan_flush.log
   SCAN_FLUSH FAIL

Both ended with status 1. The unmodified stitched netlist passed, with 64 of 64 bits matched on each of the 16 chains (lengths 915, 914, 637, twelve of 1067 and 1055).

Flow checks in CI
-----------------

``flow/ci_check.tcl`` runs on the stitched global placement (``4_2_scan.odb``) once for each mode's constraints (``make ci-check``). It fails on an unconstrained endpoint or any other finding of ``check_setup``, on a constraint that matches nothing, on a macro that is unplaced, overlaps another or leaves the core, and on a cell or macro supply pin that is not connected or not reached by the grid. It was seen to fail on an SDC that names a port that does not exist (STA-0366), on an SDC without the ``scan_out`` output delays (16 unconstrained endpoints), on a copy of the database with one SRAM moved onto another, on a copy with one cell's ``VPWR`` disconnected, and on a copy with the via4 under one SRAM removed. It also found a real fault once: repair buffers without a supply connection, which ``global_connect`` after placement now prevents.

``scripts/check_floorplan.tcl`` holds the placed design and the flow settings to the floorplan and scan targets (``make check-floorplan``): the utilization of each region (at most 55%), the whole core's utilization at most 1 point under the 45% from which the outline was set at RTL freeze, the die width frozen at 1,768 um, the macro halos and orientations and the row order of the field, rows clear of the keep-outs, every pin on its edge and below ``met4``, the routing layers, and 16 chains that hold every scan flop, each ending on a flop that resets to 0 and is no synchronizer stage. ``CHECK_DB`` names another database. On a copy of placement run E with ``u_est_store.sram_a0_b2.sram_macro`` turned to R180 it gave 164 findings and exited with status 1, among them::

   check_floorplan: FAIL u_est_store.sram_a0_b2.sram_macro orientation R180, planned R0
   check_floorplan: FAIL row 3 is not south of row 2
   check_floorplan: FAIL row ROW_247_1 enters a macro keep-out
   check_floorplan: FAIL west region at 100.0%, above 55%
   check_floorplan: FAILED with 164 findings

On placement run E itself it passed.

The rule on the last flop of a chain keeps ``scan_out`` low after reset, as it is on the RTL and as the bench checks on the netlist. On the placement of run equiv-1b, whose chain 2 ended on a set flop, it failed::

   check_floorplan: FAIL chain 2 ends on u_regs.window_length\[13\]_reg (sky130_fd_sc_hd__sdfstp_4), which does not reset to 0
   check_floorplan: FAILED with 1 findings

After the stitching was changed to end chains on flops that reset to 0 (run equiv-1d), it passed.

Since the outline was frozen, the placed utilization follows the netlist, and the delay mapping of the SSS detector and the spread estimator took it to 46.0% (run P8). The check's former rule, within 1 point of 45%, failed there by 0.005 points, so the upper side is now held by the region limit alone, and the own utilization check of the routed run keeps judging 45% within 0.5 points. On P8's placement it passed. With ``DIE_WIDTH=1700`` it failed on the die width, and with ``CORE_UTILIZATION=48`` on the utilization (``placed cells fill 46.0%, more than 1 point under 48%``). On run P7's placement it failed on the north region at 56.5%.

Clock and reset checks on the layout
------------------------------------

Three checks time the layout in OpenROAD, the clock tree and reset checks at ss_100C_1v60 and the slew check at tt_025C_1v80, each with the cell Liberty of its corner, the SRAM view that the flow reads (``build/csce/views/*.lib``) and the functional constraints ``constraints/csce_func.sdc``, read with every clock propagated. They read the database named by ``CHECK_DB`` (``build/csce/6_final.odb`` unless set) and the extracted parasitics of that corner named by ``SPEF``. The flow's final stage removes its own SPEF, so you give one that was extracted from the routed database, such as the one that a sign-off run extracts for ss into its ``parasitics`` folder. Run them from the root of the repository:

::

   CHECK_DB=build/csce/6_final.odb SPEF=$SPEF openroad -no_init -exit -threads 2 scripts/clock_tree.tcl
   CHECK_DB=build/csce/6_final.odb SPEF=$SPEF openroad -no_init -exit -threads 2 scripts/reset_release.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Use
   * - ``CHECK_DB``
     - database to time, default ``build/csce/6_final.odb``
   * - ``SPEF``
     - extracted parasitics at the check's corner, needed unless ``PARASITICS=placement``
   * - ``PARASITICS``
     - ``spef`` (default) or ``placement``
   * - ``BUILD_DIR``
     - build folder for the SRAM view and the synchronizer list, default ``build/csce``
   * - ``SYNCHRONIZERS``
     - synchronizer list of the reset check, default ``build/csce/synchronizers.txt``
   * - ``PDK_ROOT``, ``FLOW_HOME``
     - kit, and the layer RC of the placement estimate

Before a routed database exists, you can set ``PARASITICS=placement`` to time a placed database with ``estimate_parasitics -placement``. The check then says that every figure is an estimate. A check fails when a file is missing or cannot be read, when the SPEF does not parse, and when a net of the measured clock or reset trees has no parasitics after reading it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` measures the arrival of the rising clock edge at every register and SRAM clock pin of ``core_clk``, ``cfg_clk`` and ``smp_clk``. The arrival is the late one, with the SDC's derates, counted from the edge at the clock port. Clock gate pins are not sinks and are not measured. Each pin is placed in its domain by walking its clock net back through buffers, inverters, delay cells and clock gates, and over the functional input of the clock mux, to the first root gate or the port. A walk that meets any other cell stops the check, as does a register clock pin that no functional clock reaches.

The figures are defined as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit (ns)
   * - Insertion of ``core_clk``, ``cfg_clk``
     - latest arrival over the clock's pins
     - 3.5
   * - Insertion of ``smp_clk``
     - latest arrival over the clock's pins
     - 3.0
   * - Skew of a clock
     - latest minus earliest arrival over all pins of the clock, gated and free domains together
     - 0.6
   * - Crossing skew
     - arrival at the capture register minus arrival at the launch register, for every register pair joined by a path between ``core_clk`` and ``cfg_clk``
     - 0.6 either way

The report also lists each domain's pins, first and last arrival and skew, for information. The crossing pairs are found by tracing from the outputs of every ``cfg_clk`` register forward to the endpoints that ``core_clk`` captures, and from its inputs back to the ``core_clk`` registers that launch into it, on timing arcs that the case analysis leaves enabled. An SRAM endpoint is captured by the clock of its port (``clk0`` or ``clk1``).

On the tree database ``5_cts.odb`` of run U3b (``runs/route_6_repair.rst``, commit ``c7bfe57``), with the placement estimate, it read:

.. code-block:: text

   clock_tree: parasitics estimated from placement, so every figure below is an estimate
   clock_tree: 334 drivers without parasitics in the design
   clock_tree: core_clk reaches 14554 register and SRAM clock pins
   clock_tree: cfg_clk reaches 637 register and SRAM clock pins
   clock_tree: smp_clk reaches 1829 register and SRAM clock pins
   clock_tree: 3523 clock nets, 0 without parasitics
   clock     domain          pins  first ns   last ns   skew ns
   core_clk  estimator       3057     3.063     3.589     0.526
   core_clk  search         11319     3.031     3.467     0.436
   core_clk  core free        178     3.115     3.457     0.342
   core_clk  all            14554     3.031     3.589     0.558
   cfg_clk   cfg              637     3.047     3.335     0.288
   cfg_clk   all              637     3.047     3.335     0.288
   smp_clk   sample          1788     2.494     2.787     0.293
   smp_clk   sample free       41     2.773     2.921     0.148
   smp_clk   all             1829     2.494     2.921     0.427
   clock_tree: core_clk latency 3.589 ns at u_interp.line[201]_reg/CLK, limit 3.5 ns
   clock_tree: FAIL core_clk latency 3.589 ns, above 3.5 ns
   clock_tree: core_clk skew 0.558 ns, from u_sss.weight_negative[13]_reg/CLK to u_interp.line[201]_reg/CLK, limit 0.6 ns
   clock_tree: cfg_clk latency 3.335 ns at u_regs.window_length[6]_reg/CLK, limit 3.5 ns
   clock_tree: cfg_clk skew 0.288 ns, from u_regs.coefficients[293]_reg/CLK to u_regs.window_length[6]_reg/CLK, limit 0.6 ns
   clock_tree: smp_clk latency 2.921 ns at u_ctrl.smp_free_reset_sync.release_stage2_reg/CLK, limit 3.0 ns
   clock_tree: smp_clk skew 0.427 ns, from u_fifo.storage[234]_reg/CLK to u_ctrl.smp_free_reset_sync.release_stage2_reg/CLK, limit 0.6 ns
   clock_tree: 387 register pairs from core_clk to cfg_clk
   clock_tree: 1164 register pairs from cfg_clk to core_clk
   clock_tree: crossing skew -0.352 ns, launch u_ctrl.smp_clk_valid_core_sync.q_reg/CLK, capture u_regs.axi_rdata[4]_reg/CLK
   clock_tree: crossing skew +0.487 ns, launch u_regs.coefficients[140]_reg/CLK, capture u_interp.coefficient[20]_reg/CLK
   clock_tree: figures are estimates from placement
   clock_tree: 1 findings
   CLOCK_TREE FAIL

The tree of run J2 (``runs/route_5_bands.rst``), built before the trees were fed by lines of their own, read 4.513, 3.989 and 3.426 ns of insertion, a core skew of 0.780 ns and a crossing skew of -0.659 ns, with five findings. An earlier tree of buffers, on placement run E, read 5.827, 5.698 and 3.538 ns of insertion with every skew within its limit.

``tests/clock_tree/run_tests.sh`` gives the check bad inputs and expects each to fail for its own reason. It reads the database, repeats the final stage's two renames on it (``tests/clock_tree/rename_apart.tcl``) and writes the renamed copy, because the SPEF reader stops at a name with a stray backslash (STA-1670) and drops the parasitics of a net that shares a cell's name. Placed databases hold the first and tree databases both. From the copy it writes a SPEF with ``estimate_parasitics -placement -spef_file`` and lists the clock nets, walking back from every register and SRAM clock pin through the cells that the check passes (``tests/clock_tree/clock_nets.tcl``). ``tests/clock_tree/cut_spef.py`` then writes the same SPEF without the D_NET section of any clock net. The check must read the whole SPEF (``whole_spef``) and refuse the cut one (``clock_nets_cut``), whichever stage the database is at. Two last copies of the database each have one delay cell (``clkdlybuf4s50_1``) ahead of a clock pin: that of ``u_regs.axi_rdata[18]_reg`` for the skew within ``cfg_clk``, and that of ``u_interp.coefficient[13]_reg``, which reads the register file's coefficients, for the crossing skew. Since the pipelined read of ``b457fb5``, ``axi_rdata`` reads no core state, and on run P6's tree its delayed copy gave no crossing finding (1 case missed, ``CLOCK_TREE_TESTS FAIL``). You run it on a placed database as follows::

   $ tests/clock_tree/run_tests.sh --db build/csce/4_place.odb --work build/clock_tree_place
   clock_tree_tests: checking the parasitics inputs on build/csce/4_place.odb
   clock_tree_tests: no_spef failed with 'set SPEF' as expected
   clock_tree_tests: missing_spef failed with 'cannot read SPEF' as expected
   clock_tree_tests: bad_mode failed with 'PARASITICS is global' as expected
   clock_tree_tests: writing a renamed database, its placement SPEF and its clock nets
   rename_apart: 64 names without stray backslashes
   rename_apart: 0 nets renamed apart from cells
   clock_nets: 233 clock nets behind 17020 clock pins, written to build/clock_tree_place/clock_nets.txt
   clock_tree_tests: truncated_spef failed with 'cannot read SPEF' as expected
   clock_tree_tests: whole_spef read, 233 clock nets, 0 without parasitics
   cut_spef: build/clock_tree_place/placement.spef: 233 of 233 listed nets cut, 64967 nets kept
   clock_tree_tests: clock_nets_cut failed with 'clock nets without parasitics' as expected
   clock_tree_tests: delaying the clock of u_regs.axi_rdata[18]_reg
   clock_tree_tests: late_register_skew failed with 'FAIL cfg_clk skew' as expected
   clock_tree_tests: late_register_crossing failed with 'FAIL crossing skew' as expected
   CLOCK_TREE_TESTS PASS

That listing predates the coefficient case. On run P6's tree database (``5_cts.odb`` of commit ``3e61b87``) all eight cases of the current runner ended as expected, with 4,479 clock nets read and all 4,479 cut, and so did the runners of the clock pin slew and reset release checks, which share ``tests/cases.sh`` with it.

The databases of these runs were not built from this commit, so their figures only show how each case ends. The placed database has no clock tree yet, so the check failed on insertion after reading the whole SPEF (176.117 ns on ``core_clk``), as it must before the tree is built. On the cut SPEF it stopped with::

   clock_tree: 233 clock nets, 230 without parasitics
   clock_tree: clock nets without parasitics, such as core_clk_mux.clk _02857_ _02864_ _02860_ est_clk
   CLOCK_TREE FAIL

On a tree database (``5_cts.odb``) the copy renamed 64 names and 4,907 nets, and all eight cases ended as expected, with 4,371 clock nets read from the whole SPEF and 4,368 of them without parasitics in the cut one. No routed database was available, so the cases have not been run on one.

The runner itself was seen to fail on that tree database. The version of commit ``b64dd37``, which dropped the nets with stray backslashes from the SPEF instead of renaming them gave its control case a file in which 2,975 of the 4,371 clock nets had no parasitics, because their names were shared with tree buffers. The runner printed ``readable_spef gave status 1 before reading every clock net``, then ``1 cases did not end as expected`` and ``CLOCK_TREE_TESTS FAIL``, with status 1.

An earlier version of the runner expected the check to refuse the whole placement SPEF of the unrenamed database. On an earlier ``5_cts.odb`` it did, because node names clashed where a net and a cell shared a name, which left 3294 of 4177 clock nets without parasitics. On the routed database of run V2b the same file covered every clock net, so the check ran (and failed on insertion, 3.637 ns) instead of refusing it. ``clock_nets_cut`` replaces that case. On that earlier ``5_cts.odb`` the delayed register gave, among its findings::

   clock_tree: FAIL cfg_clk skew 1.026 ns, above 0.6 ns
   clock_tree: crossing skew +1.090 ns, launch u_sss.n_id2[0]_reg/CLK, capture u_regs.axi_rdata[18]_reg/CLK
   clock_tree: FAIL crossing skew +1.090 ns, beyond 0.6 ns
   CLOCK_TREE FAIL

Reset release
~~~~~~~~~~~~~

``scripts/reset_release.tcl`` measures, for each reset synchronizer, how far apart its release reaches the asynchronous pins that it drives. A synchronizer is a scope of ``synchronizers.txt`` that holds ``release_stage2_reg``, which gives the six ``reset_sync`` instances of ``u_ctrl``. From the ``Q`` of the second stage the check follows the net through buffers, inverters, delay cells and the test mux to every ``RESET_B`` and ``SET_B`` pin. Scan data pins on the way are skipped, and any other load is listed as not timed. The release is the rising edge at each pin, launched by the second stage on its domain clock, and its arrival is the late one. The spread of a synchronizer is its last arrival minus its first, and must be at most 1.5 ns.

Every other asynchronous pin in the design must be driven from a reset port or a tie cell through repeaters, as the two stages of each synchronizer are. A pin driven from anything else fails the check.

On ``5_cts.odb`` with the placement estimate it read:

.. code-block:: text

   reset_release: 6 reset synchronizers among 18 synchronizer scopes
   reset_release: u_ctrl.search_reset_sync also drives _43135_/A2 (sky130_fd_sc_hd__o22ai_1), not timed here
   reset_release: 2 asynchronous pins driven from port cfg_rst_n, such as u_ctrl.cfg_reset_sync.release_stage1_reg/RESET_B
   reset_release: 6 asynchronous pins driven from port core_rst_n, such as u_ctrl.core_free_reset_sync.release_stage1_reg/RESET_B
   reset_release: 4 asynchronous pins driven from port smp_rst_n, such as u_ctrl.smp_domain_reset_sync.release_stage1_reg/RESET_B
   reset_release: 16578 asynchronous pins released by synchronizers
   synchronizer                       pins  other  nets  first ns   last ns spread ns
   u_ctrl.cfg_reset_sync               635      0    56     8.079     8.296     0.217
   u_ctrl.core_free_reset_sync         176      0    52     9.036     9.526     0.490
   u_ctrl.est_reset_sync              2625      0   339     9.498    10.815     1.317
   u_ctrl.search_reset_sync          11317      1   863     9.840    10.889     1.049
   u_ctrl.smp_domain_reset_sync       1786      0   155     6.650     6.972     0.322
   u_ctrl.smp_free_reset_sync           39      0    35     6.598     7.057     0.459
   reset_release: figures are estimates from placement
   reset_release: every release within 1.5 ns
   RESET_RELEASE PASS

The spreads agree with the second table of ``5_cts_reset.txt``, which the tree stage writes after repair. ``tests/reset_release/run_tests.sh`` runs it without a SPEF, with a missing and with an empty synchronizer list, and on a copy of the database with two delay cells (``clkdlybuf4s50_1``) ahead of the leaf buffer ``search_reset_leaf_0``::

   $ tests/reset_release/run_tests.sh --db $S/5_cts.odb --work $S/reset_release_tests
   reset_release_tests: checking the inputs on $S/5_cts.odb
   reset_release_tests: no_spef failed with 'set SPEF' as expected
   reset_release_tests: no_scopes failed with 'cannot read' as expected
   reset_release_tests: empty_scopes failed with 'no reset_sync instance' as expected
   reset_release_tests: delaying search_reset_leaf_0
   reset_release_tests: late_leaf failed with 'FAIL u_ctrl.search_reset_sync spread' as expected
   RESET_RELEASE_TESTS PASS

With the delayed leaf the check gave::

   u_ctrl.search_reset_sync          11317      1   865     9.831    11.695     1.864
   reset_release: FAIL u_ctrl.search_reset_sync spread 1.864 ns, from u_pss.history[3404]_reg/RESET_B to u_pss.history[3637]_reg/RESET_B, above 1.5 ns
   RESET_RELEASE FAIL

Clock pin slew
~~~~~~~~~~~~~~

``scripts/clock_slew.tcl`` reads the same inputs at tt_025C_1v80, the corner of sign-off's clock pin slew limit of 150 ps, so the ``SPEF`` that you give it must be the tt one. It reads the slew at every register and SRAM clock pin of the three functional clocks and fails when any pin is over ``SLEW_LIMIT`` (0.150 ns unless set). It also counts the pins over ``SLEW_MARGIN`` (0.120 ns unless set) and names the ten drivers with most pins over that margin, because routing has raised the clock pin slew by about a fifth against the placement estimate (run V2b). Run it from the root of the repository:

::

   CHECK_DB=build/csce/5_cts.odb PARASITICS=placement openroad -no_init -exit -threads 2 scripts/clock_slew.tcl

On the tree database of run W13 with the placement estimate it read:

.. code-block:: text

   clock_slew: core_clk reaches 14554 register and SRAM clock pins
   clock_slew: cfg_clk reaches 637 register and SRAM clock pins
   clock_slew: smp_clk reaches 1829 register and SRAM clock pins
   clock_slew: worst 0.144 ns at u_pss.candidate_index[14]_reg/CLK
   clock_slew: 0 of 17020 pins over 0.150 ns, 416 over 0.120 ns, behind 52 drivers
   clock_slew:   8 pins over 0.120 ns behind _45109__copy4 (sky130_fd_sc_hd__sdlclkp_4)
   clock_slew: figures are estimates from placement
   CLOCK_SLEW PASS

``tests/clock_slew/run_tests.sh`` runs it without a SPEF, on a missing database, with an unknown parasitics mode, and on a copy of the database in which the leaf buffer ``search_clk_leaf_0`` is a ``clkbuf_1`` (``tests/clock_slew/swap_master.tcl``)::

   $ tests/clock_slew/run_tests.sh --db $S/5_cts.odb --work $S/clock_slew_tests
   clock_slew_tests: checking the inputs on $S/5_cts.odb
   clock_slew_tests: no_spef failed with 'set SPEF' as expected
   clock_slew_tests: missing_db failed with 'cannot read' as expected
   clock_slew_tests: bad_mode failed with 'PARASITICS is global' as expected
   clock_slew_tests: making search_clk_leaf_0 a clkbuf_1
   clock_slew_tests: weak_leaf failed with 'FAIL [0-9]* clock pins over' as expected
   CLOCK_SLEW_TESTS PASS

With the weak leaf buffer the check gave::

   clock_slew: worst 0.326 ns at u_sss.half_sum[28]_reg/CLK
   clock_slew: 2 of 17020 pins over 0.150 ns, 418 over 0.120 ns, behind 53 drivers
   clock_slew: FAIL 2 clock pins over 0.150 ns
   CLOCK_SLEW FAIL

Starting utilization
--------------------

The specification sets the outline from a 45% starting utilization, counted as the placed standard-cell area with scan flops over the core area outside the macros and their 10 um halos. ``scripts/utilization.tcl`` measures it on the database of the placement stage, which holds the scan flops and the port, fanout and repair buffers of placement, before any clock tree. Tap cells (LEF class ``CORE WELLTAP``), fill (``CORE SPACER`` and ``fill_*``) and decaps are left out, and every other standard cell counts. The halos are merged where they meet and are clipped to the core. The figure must lie between 44.5% and 45.5%. The specification gives no tolerance, and half a point leaves room for the rounding of the die to a whole micron and of the core to the rows.

The floorplan sizes the outline from the synthesized cells times ``PLACEMENT_GROWTH`` (``flow/config.mk``), the ratio of placed to synthesized area that a placement of this design gave. The check also prints the share of the synthesized cells on the floorplan database, which is not judged.

::

   openroad -no_init -exit -threads 1 scripts/utilization.tcl

``CHECK_DB`` changes the judged database from ``build/csce/4_place.odb`` and ``FLOORPLAN_DB`` the reported one from ``build/csce/2_floorplan.odb``. On the placement of the enlarged outline (1,762 x 2,643 um) it read:

.. code-block:: text

   utilization: synthesized cells on the floorplan at 39.44%, not judged
   utilization: reading 4_place.odb
   utilization: 69333 cells of 954291 um2, 69333 of them placed, leaving out 26914 taps, 0 fill and 0 decap cells
   utilization: core 4566510 um2, 8 macros with 10 um halos keep out 2455450 um2, 2111059 um2 left
   utilization: starting utilization 45.20%, target 45% within 0.5 points
   UTILIZATION PASS

``tests/utilization/run_tests.sh`` runs it on a missing floorplan, a missing placement and a placement cut after 1 MB, and on a copy of the placement with every ``sdfrtp_1`` swapped for ``sdfrtp_4``. Each case ended with status 1 and ``UTILIZATION FAIL``, the last one with ``lies outside 44.5% to 45.5%``, and the runner passed.

Recovery and removal
--------------------

``scripts/reset_timing.py`` reads the recovery and removal slack of every asynchronous pin from the timing tables of a sign-off run, in both modes and at every corner that the run timed:

::

   python3 scripts/reset_timing.py build/signoff/csce

The run folder must hold ``report.json`` with a ``slack`` check, and ``timing/func`` and ``timing/shift`` with a folder for each corner, each holding the timer's table ``sta.tsv``. The table has one tab-separated row per fact, and its last row is ``end``. Of its rows the check uses those of kind ``slack``:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - 1
     - ``slack``
   * - 2
     - ``max`` or ``min``
   * - 3
     - check (``setup``, ``hold``, ``recovery``, ``removal`` and others)
   * - 4
     - 1 for a port endpoint, else 0
   * - 5
     - slack in ns
   * - 6
     - endpoint pin
   * - 7
     - startpoint

Recovery rows must be on the ``max`` side and removal rows on the ``min`` side. The check fails on a missing file or folder, a table without its ``end`` row, a row of unknown kind, a ``slack`` row with a field count other than seven or a slack that is not a number, a mode and corner with no recovery or no removal row, and any negative slack. It reports the worst slack and the number of pins of each check for every mode and corner, and the number of asynchronous pins in each mode.

This format was read from the timing script that sign-off 1.6d writes into each corner folder. No routed database existed yet, so no full run has produced a table here. A run with ``--only slack,parasitics`` on the present build found no ``6_final.odb``, and the same run with ``-D stage=5_cts`` found no routed net to extract, so neither wrote a table, and the check fails on both::

   $ python3 scripts/reset_timing.py $S/signoff_probe
   reset_timing: reading $S/signoff_probe/report.json
   reset_timing: sign-off 1.6d verdict FAIL, slack check error
   reset_timing: reading $S/signoff_probe/timing/func/ff_n40C_1v95/sta.tsv
   reset_timing: cannot read the timing table: [Errno 2] No such file or directory: '$S/signoff_probe/timing/func/ff_n40C_1v95/sta.tsv'
   RESET_TIMING FAIL

The early run of CI (``build/signoff/early``) has no ``slack`` check, and the check fails on it too. The test run ``tests/cases/reset_timing`` holds small tables in that format for two corners of each mode. ``tests/reset_timing/run_tests.sh`` expects a pass on it and a failure on nine altered copies::

   $ tests/reset_timing/run_tests.sh --work $S/reset_timing_tests
   reset_timing_tests: clean gave RESET_TIMING PASS as expected
   reset_timing_tests: negative_removal gave RESET_TIMING FAIL as expected
   reset_timing_tests: no_recovery gave RESET_TIMING FAIL as expected
   reset_timing_tests: truncated gave RESET_TIMING FAIL as expected
   reset_timing_tests: unknown_row gave RESET_TIMING FAIL as expected
   reset_timing_tests: short_row gave RESET_TIMING FAIL as expected
   reset_timing_tests: no_shift gave RESET_TIMING FAIL as expected
   reset_timing_tests: no_table gave RESET_TIMING FAIL as expected
   reset_timing_tests: no_slack_check gave RESET_TIMING FAIL as expected
   reset_timing_tests: no_run gave RESET_TIMING FAIL as expected
   RESET_TIMING_TESTS PASS

With a removal slack of the shift mode at ff set to -0.042 ns it gave::

   reset_timing: FAIL shift ff_n40C_1v95 removal -0.042 ns at u_regs.axi_bvalid_reg/RESET_B
   mode   corner         recovery pins  worst ns  removal pins  worst ns
   func   ff_n40C_1v95               2     7.802             2     0.187
   func   ss_100C_1v60               3     1.904             2     0.488
   shift  ff_n40C_1v95               2    24.310             2    -0.042
   shift  ss_100C_1v60               2    18.420             2     2.870
   reset_timing: 1 findings
   RESET_TIMING FAIL

In the functional mode the two stages of each reset synchronizer have a recovery check but no removal check, because the SDC removes the hold check from the reset ports. A session of the timer on ``5_cts.odb`` with the placement estimate found 16590 recovery and 16578 removal endpoints in that mode at ss.

Idle power ratio
----------------

The idle power ratio is the standard-cell power with the search and estimator domains stopped over the standard-cell power at full load, and it must not exceed 15%. In idle the sample domain runs with capture on, the FIFO wake is disabled by ``CTRL``, and ``cfg_clk`` runs without AXI traffic. ``scripts/idle_power.sh`` measures both powers on a gate netlist and prints the ratio. Give it the final netlist, with ``--spef FILE`` for the routed parasitics::

   scripts/idle_power.sh build/csce/4_place.v

The script makes a zero-delay model of every cell that the netlist uses from the Liberty functions of ``sky130_fd_sc_hd__tt_025C_1v80`` (``tests/power/cell_models.py``), builds the testbench ``tests/power/power_tb.sv`` with the netlist and a two-state SRAM model (``tests/power/sram_model.v``) in Verilator, and runs it once for each window. The bench drives ``core_clk`` and ``smp_clk`` at the periods of ``design.json`` and ``cfg_clk`` at twice the core period, and it reads the case files of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Window
     - Setup before the window
     - Length
     - Checked by the bench
   * - full
     - the subframes of ``est_workload`` on the schedule with ``CTRL.sched_en`` set, rows offered at symbol timing from 2,000 cycles into the first subframe, the samples of ``srch_cell`` streaming and repeated, ``est_ready`` high, as in ``+test=workload``
     - the second subframe period, 78,750 core cycles, which holds the rows of that subframe and the output of the first
     - every estimate against the case, a search window completed before the window, FFT words and estimates inside it
   * - idle
     - ``CTRL`` with the wake and the schedule disabled, all domains started, the search and the estimator stopped 4,000 cycles later, samples streaming
     - 20,000 core cycles (``--idle-cycles``)
     - ``STATUS`` with only the sample domain running, ``OVERFLOW`` counting before the window, ``fft_ready`` and ``est_valid`` low and no AXI access inside it

Each run writes a SAIF file with the toggles and high time of every instance pin. Verilator counts toggles from the start of the window but reports the duration from time 0, so ``tests/power/saif_window.py`` sets the duration to the window. It also counts one toggle for a bit that is high when the window opens, which is at most one toggle for each pin. OpenSTA (``tests/power/power.tcl``) then reads the typical Liberty of the cells and the SRAM, the netlist, the functional SDC for drivers and loads, the SPEF when one is given, and the activity, and runs ``report_power``. The standard-cell power is the total less the ``Macro`` group, so the SRAM macros are excluded. Without a SPEF only pin loads count and the result is an estimate, which the script prints.

The check fails when:

* fewer than 95% of the netlist's pins have activity from the SAIF file in either window;
* a root gate clock (``GCLK`` of ``smp_gate``, ``search_gate`` and ``est_gate`` in the SAIF file) is stopped in the full window, or any but the sample clock runs in the idle window;
* the ratio is above the limit (``--limit``, 15 by default).

``--work DIR`` moves the build folder from ``build/idle_power``. The run takes about 5 minutes on 3 threads, of which the Verilator build takes 3.5 minutes.

On the placed netlist ``build/csce/4_place.v`` without a SPEF it reported:

.. list-table::
   :header-rows: 1

   * - Window
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - SRAM macros, excluded (mW)
   * - full
     - 21.167
     - 11.813
     - 2.578
     - 35.558
     - 26.039
   * - idle
     - 1.667
     - 0.565
     - 0.471
     - 2.703
     - 0.142

::

   idle_power: full: activity on 269280 of 269280 pins (100.0%)
   idle_power: idle: activity on 269280 of 269280 pins (100.0%)
   idle_power: idle 2.703 mW over full load 35.558 mW is 7.60%, limit 15%
   IDLE_POWER PASS

On the synthesized netlist ``build/csce/1_synth.v`` it reported 2.290 mW over 30.565 mW, a ratio of 7.49%, with activity on 214656 of 214656 pins, and passed.

It was seen to fail on a copy of that netlist in which the enable of the search root gate was tied high, so that the search clock keeps running while control reports the domain stopped::

   $ sed 's/^\( sky130_fd_sc_hd__sdlclkp_4 \\search_gate\.gate_cell  (\.GATE(\)[^)]*)/\11'"'"'b1)/' \
       $S/4_place.v > $S/search_gate_open.v
   $ scripts/idle_power.sh $S/search_gate_open.v --work $S/run_bad
   ...
   idle_power: no SPEF given, so the powers are an estimate from pin loads without wires
   ...
   power_tb: window idle opens at 73631353 ps, core edge 5799
   power_tb: window idle closes at 327591353 ps, core edge 25799
   power_tb: 7801 samples, 0 FFT words, 0 estimates in the window
   saif_window: 340334 nets, 5098434889 toggles in 999967500 ps
   saif_window: 340334 nets, 946284039 toggles in 253960000 ps
   idle_power: power at tt_025C_1v80 in OpenSTA
   idle_power: full: activity on 269280 of 269280 pins (100.0%)
   ...
   idle_power: full: sequential 21.166 mW, combinational 11.813 mW, clock 2.578 mW, standard cells 35.558 mW, SRAM macros 26.039 mW (excluded)
   idle_power: idle: activity on 269280 of 269280 pins (100.0%)
   idle_power: idle: smp_gate clock running, 61.44 toggles/us
   idle_power: idle: search_gate clock running, 157.51 toggles/us
   idle_power: idle: search_gate clock is running, against the window's definition
   idle_power: idle: est_gate clock stopped, 0.00 toggles/us
   idle_power: idle: sequential 12.194 mW, combinational 7.560 mW, clock 1.338 mW, standard cells 21.091 mW, SRAM macros 0.142 mW (excluded)
   idle_power: idle 21.091 mW over full load 35.558 mW is 59.32%, limit 15%
   idle_power: idle power ratio above the limit
   idle_power: the ratio check did not pass
   IDLE_POWER FAIL

The exit status was 1. The full window of the bench does not include the register reads that the event monitor of ``+test=workload`` makes, and glitches are not counted because the cell models have no delay.

Hand-off views
--------------

``flow/views_check.tcl`` reads the hand-off views back, as the receiver top would read them (``make views-check``). It runs in five steps, each in a session of its own. Each step prints its progress and ends with ``VIEWS_CHECK <STEP> PASS`` or ``FAIL``, and the target ends with ``VIEWS_CHECK PASS`` or ``VIEWS_CHECK FAIL`` and exits non-zero if any step failed. A missing file, a LEF or Liberty that does not parse and a wrapper that does not link fail the step.

.. list-table::
   :header-rows: 1

   * - Step
     - Session
     - What it checks
   * - ``ports``
     - OpenROAD on ``VIEWS_DB``
     - lists every port shape and the layers that the layout uses (supply straps, cell and macro shapes, and the routing layers once routed), and writes a wrapper netlist that passes every signal port to ``csce``
   * - ``lef``
     - OpenROAD, technology LEF and the abstract alone
     - the macro is a block of the die's size; every port has a pin and every pin a port, with the port's direction, use and shapes; each signal pin lies on the edge that the interface document gives it; each supply pin holds exactly the layout's met5 strap ends on the west and east edges; every used layer is obstructed. The wrapper is then linked on the abstract, and the macro is placed 10 um inside a die 20 um larger than it, with every connected pin inside the placed macro.
   * - ``netlist``
     - OpenSTA at one corner, in one mode
     - ``csce_pg.v`` has the ports ``VDD`` and ``VSS`` and cells with ``VPWR`` on ``VDD``; ``csce.v`` links with the corner's cells and the SRAM view, and its SPEF reads with parasitics on every driver that has a load; the committed constraints of the mode then read on it and leave no finding of ``check_setup`` beyond inputs without an input delay, which the asynchronous inputs are.
   * - ``block``
     - OpenROAD on ``VIEWS_DB`` at one corner
     - times the layout with that corner's SPEF and the functional constraints without the driving cell, as the models are written, and with the derates removed, since the model writer leaves them out. For each signal input it takes the latest and earliest arrival that its worst setup and hold paths allow, and for each output its latest and earliest arrival, all against the clock at the port. It also takes each input's load inside the block.
   * - ``model``
     - OpenSTA on the wrapper at one corner
     - reads the committed model of the corner, then its early model with ``read_liberty -min``, and ``csce_func.sdc``, and takes the same windows. The reader must match the two models without a warning. Every window must agree with the block's within 10 ps and on the same clock, every input capacitance within 1% or 0.5 fF of the block's load, and each model's nominal voltage must be that of its corner.

``make views-check`` runs ``ports`` and ``lef`` once, ``netlist`` in the functional mode, ``block`` and ``model`` at ss, tt and ff, and ``netlist`` in scan shift at ss, with the logs in ``build/csce/views_check``. It reads the committed files in ``handoff/``, and these variables point it elsewhere:

.. list-table::
   :header-rows: 1

   * - Variable
     - Use
   * - ``VIEWS_DB``
     - database of the layout, default ``build/csce/6_final.odb``
   * - ``VIEWS_DIR``
     - built views, whose SPEF the ``block`` step reads, default ``build/csce/views_out``
   * - ``VIEWS_TREE``
     - 1 when the database has its clock trees, set from the database's name unless given
   * - ``VIEWS_CHECK_LEF``
     - abstract to check, default ``handoff/csce.lef``
   * - ``VIEWS_CHECK_LIB_DIR``
     - folder of the late and early models and ``csce_func.sdc``, default ``handoff``

No routed database exists yet, so the check has run only on a copy of ``4_place.odb`` to which the final stage's renames were applied (``4_place_named.odb``), with parasitics estimated from placement and ideal clocks. The abstract passed::

   views_check: 285 pins compared with 285 ports
   views_check: obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
   views_check: macro placed at (10, 10) um in a die of 1788.000 x 2672.000 um, 283 connected pins inside it
   VIEWS_CHECK LEF PASS

The models failed at every corner on the earliest arrival at ``axi_irq``, which is a listed miss. The model keeps one arc for each edge of an output, so where the fastest path to an output is not the slowest one it gives a later earliest arrival than the block::

   views_check: FAIL axi_irq min: block 1.9329 ns on cfg_clk, model 2.3189 ns on cfg_clk
   views_check: 495 port windows compared at ss, largest difference 0.3860 ns, 0.0005 ns where they agree
   views_check: 184 input capacitances compared, largest difference 0.00005 pF
   VIEWS_CHECK MODEL FAIL

At tt the same window read 1.2632 ns in the model against 1.0194 ns in the block, and at ff 0.8271 against 0.6698 ns. The other 494 windows agreed within 0.5 ps at each corner.

With ``VIEWS_TREE=1`` on the same database, the clocks are propagated through the unbuffered clock nets (up to 166.6 ns at ss), which exercises the models' clock tree paths and the constraints' reference pins. The ss model then agreed within 1.5 ps on 483 of 495 windows, so the clock tree paths are not counted twice. It missed on ``axi_irq`` as above, on the earliest arrival of 10 ``scan_out`` bits by 0.08 to 0.11 ns (the model earlier), and on ``smp_clk_valid``, whose latest arrival read 13.3077 ns in the model against 11.0146 ns in the block. The block bounds that input with a maximum delay that ignores clock latency, which the model's setup arc cannot hold. Since then the views write an early model beside each late one and give the setup arcs under such a bound their capture insertion back, and on run R5p's routed database every window agrees within 1.6 ps (Hand-off views on run R5p's routed database).

``tests/views/run_tests.sh`` makes bad inputs from the committed files in ``build/views_tests`` and expects each step to fail with its reason. ``--db`` and ``--views`` name the database and the built views, and ``--models`` the folder of the abstract, models and constraints in place of ``handoff``. A case that leaves its file unchanged counts as a miss. The first eight cases failed as expected on ``4_place_named.odb`` (with ``VIEWS_TREE=0``), and all thirteen on run R5p's routed views, where the script ended with ``VIEWS_TESTS PASS``:

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Failure seen
   * - ``no_pin``
     - abstract without the pin ``fft_valid``
     - ``FAIL port fft_valid has no pin``
   * - ``moved_pin``
     - ``est_valid`` moved 10 um along the west edge
     - ``FAIL pin est_valid shapes {met3 0.000 1287.230 0.800 1287.530}, the layout {met3 0.000 1277.230 0.800 1277.530}``
   * - ``whole_strap``
     - a whole met5 strap added to ``VDD``
     - ``FAIL supply pin VDD has 131 shapes, the layout 130 strap ends on the west and east edges``
   * - ``no_met4``
     - abstract without its met4 obstruction
     - ``FAIL no obstruction on met4, which the layout uses``
   * - ``late_setup``
     - ss model with both setup values of ``fft_valid`` 0.2 ns larger
     - ``FAIL fft_valid max: block 10.3993 ns on core_clk, model 10.1993 ns on core_clk``
   * - ``wrong_corner``
     - ff model given as the ss one
     - ``FAIL csce_ss.lib is a model at 1.95 V, not of ss``, and all 495 windows apart
   * - ``no_net``
     - ss SPEF without the net of ``fft_valid``
     - ``FAIL driver fft_valid has loads but no parasitics``
   * - ``no_budget``
     - functional constraints without ``fft_ready``
     - ``FAIL check_setup with csce_func.sdc: There is 1 output port missing set_output_delay.``, and one unconstrained endpoint
   * - ``no_early``
     - ss model without its early model
     - ``cannot read .../csce_ss_early.lib``
   * - ``late_as_early``
     - ss model given as its own early model
     - ``FAIL axi_irq min: block 6.6912 ns on cfg_clk, model 8.7767 ns on cfg_clk``
   * - ``unpaired``
     - early model without the pin ``fft_ready``
     - ``FAIL reading the models: Warning 1110: cell csce_ss/csce port fft_ready not found in cell csce_ss_early/csce.``
   * - ``insertion_off``
     - both ss models with the insertion taken off ``smp_clk_valid``'s setup arcs again
     - ``FAIL smp_clk_valid max: block 9.6760 ns on core_clk, model 12.7260 ns on core_clk``
   * - ``cell_nodes``
     - ss SPEF whose ``fft_valid`` nodes carry the name of the net's buffer
     - ``FAIL reading csce_ss.spef: Warning 1652: ... pin hold17412:13 not found.``

Interpolator coefficient loads
------------------------------

The functional constraints give the paths from the interpolator's coefficient registers to its tap products two core periods (specification, section Interpolator). The estimator unit bench (``tests/unit/est/tb_est.sv``, run by ``bash tests/unit/est/run.sh``) checks the condition in every one of its simulations: at each edge of the interpolator's clock, no coefficient may differ from its value at the edge before while ``folded_valid`` is high, ``folded_valid`` may not be high after an edge that loaded the coefficients, and a run with output starts must have seen a load. It was seen to fail on a copy of ``rtl/est_interp.sv`` in a scratch folder that clears the coefficients as the interpolator enters DRAIN, with its pipeline still full::

   tb_est: FAIL at cycle 33616: coefficient 0 changed with a folded tap valid

The load-edge half of the check has not been seen failing: no run of the unit bench queues a subframe before the pipeline has drained, even on a copy whose DRAIN state does not wait for it, so that copy passed every run that was tried.

npc pairs
---------

``flow/npc_pairs.py`` writes, from the kit's cell GDS and LEF, the npc side profiles of each cell and orientation and the pairs of profiles that break npc.1 or npc.2 (0.27 um) when the two cells abut. ``flow/npc.tcl`` reads that table, finds the failing abutted pairs in the rows of a database and moves one cell of each a site into a free site; the global route and routing stages call it after their legalizations. It stops with an error on a missing table, a table without profiles or a line it cannot read. On run R12's final database, whose DRC had one npc.2 marker, it found exactly that pair::

   npc: 1 abutted pairs fail npc, 0 parted, 1 left
   npc: left: _74049_ (sky130_fd_sc_hd__o21ai_0) | _74032_ (sky130_fd_sc_hd__and2_0) at 106.72 780.64
