Own checks
==========

Short checks of the project's own cover what the sign-off command does not judge: control outputs that stay known after reset, the share of flip-flops behind clock gates, scan shift through every chain, and, in CI, the flow's constraints, macros, supplies and floorplan. Each prints its progress as it runs. A run that passes ends with the line ``<NAME> PASS`` and exits with status 0, and every other run exits non-zero: a failed check, or a check that cannot run (a missing tool or file, a netlist or simulation output it cannot parse, a crash, and for the two simulations a time-out). Run them from the root of the repository with ``PDK_ROOT`` set, and with ``FLOW_HOME`` set for the clock gate count.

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

``scripts/check_floorplan.tcl`` holds the placed design and the flow settings to the floorplan and scan targets (``make check-floorplan``): the utilization of each region (at most 55%) and of the whole core, the starting utilization within 2 points of 45%, the macro halos and orientations and the row order of the field, rows clear of the keep-outs, every pin on its edge and below ``met4``, the routing layers, and 16 chains that hold every scan flop. ``CHECK_DB`` names another database. On a copy of placement run E with ``u_est_store.sram_a0_b2.sram_macro`` turned to R180 it gave 164 findings and exited with status 1, among them::

   check_floorplan: FAIL u_est_store.sram_a0_b2.sram_macro orientation R180, planned R0
   check_floorplan: FAIL row 3 is not south of row 2
   check_floorplan: FAIL row ROW_247_1 enters a macro keep-out
   check_floorplan: FAIL west region at 100.0%, above 55%
   check_floorplan: FAILED with 164 findings

On placement run E itself it passed.
