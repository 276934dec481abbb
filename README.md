# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout, cell density of run R1 at commit 78200fa](runs/csce_place.png)

## Status

The design is not signed off. The RTL, the top-level testbench and the flow through the clock trees are in place. Placement keeps each unit in its band and fences the SRAM row channels for the store (`runs/place_3_bands.rst`). Global routing now finishes without overflow, but the repair that follows it stopped when 29 of its buffers could not be legalized, so detailed routing, GDS and a whole sign-off run have not been done and no routed figure exists. The clock insertion delay misses its limit. Each figure below names the run and the commit that made it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | bench `+test=workload` | `096f1ed` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 | bench `+test=restart` | `096f1ed` |
| Setup slack, core_clk, placed, ss_100C_1v60 | at least -0.63 ns (trial) | -0.308 ns | `runs/place_3_bands.rst`, run R1 | `78200fa` |
| Setup slack, cfg_clk and smp_clk, placed | at least -1.27 and -1.63 ns (trial) | -0.093 and +9.68 ns | `runs/place_3_bands.rst`, run R1 | `78200fa` |
| Setup slack after the tree, core_clk and cfg_clk, ss | met | -0.127 and +0.106 ns (placement parasitics) | `runs/route_5_bands.rst`, run R1 | `78200fa` |
| Setup and hold with global route estimates, ss | met | -1.240 ns setup (542 endpoints), -0.278 ns hold on core_clk before repair; repair stopped (DPL-0036) | `runs/route_5_bands.rst`, run R1 | `78200fa` |
| Setup and hold at ss and ff, routed, both modes | met | not yet | | |
| Insertion delay (core, cfg / smp) | 3.5 / 3.0 ns | 4.513, 3.989 / 3.426 ns on the tree with placement parasitics: missed | `scripts/clock_tree.tcl` on tree J2, `runs/route_5_bands.rst` | `0243bf4` |
| Skew within a domain and across core/cfg | 0.6 ns | 0.780 (core), 0.282 (cfg), 0.432 (smp) ns, crossing -0.659 ns: core and crossing missed | `scripts/clock_tree.tcl` on tree J2 | `0243bf4` |
| Reset release spread | 1.5 ns | at most 0.897 ns (estimator), with placement parasitics | `scripts/reset_release.tcl` on tree J2 | `0243bf4` |
| Global route overflow | none | none | `runs/route_5_bands.rst`, run R1 | `78200fa` |
| Recovery and removal, both modes | met | not yet | | |
| Idle power ratio | at most 15% | 7.60% on a placed netlist (estimate, no SPEF) | `doc/checks.rst`, Idle power | `3da434a` |
| Flops behind clock gates | at least 90% | 99.0% at placement | placement report, run R1 | `78200fa` |
| Starting utilization | 45% | 44.7% placed | `runs/place_3_bands.rst`, run R1 | `78200fa` |
| Static IR drop per rail | at most 3% | not yet | | |
| Cells | about 38,000 | 59,073 at synthesis | `make synth` | `096f1ed` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 97.7% of branches | `signoff run --only coverage` | `096f1ed` |
| Bench mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` | `096f1ed` |

`make ci` passed from a clean checkout with an empty home folder in 771 s at commit `78200fa`.

Open items, besides the stages not yet run:

- Global routing finishes without overflow (run R1), but the repair of the global route stage stopped because 29 repair buffers found no legal row (DPL-0036), with the 600 um displacement limit and without it (runs R1 and R2). Antenna repair, detailed routing, GDS and sign-off have therefore not run (`runs/route_5_bands.rst`). Every net into the SRAM field passes a row channel's west mouth or the centre channel, and every route between the north and south bands the west strip, which leaves little room there.
- Clock insertion is over its limit on all three trees (`runs/route_1_tree.rst` describes the trees). The estimator's branch, which reaches the SRAM clock pins at the east end of the channels, sets the core tree's worst arrival.
- Setup misses by 0.127 ns on one `core_clk` endpoint after the tree, and by 1.240 ns (542 endpoints) with global route estimates before repair. The longest paths run from the interpolator's read word to the read address registers at the east end of the channels, and from the PSS results in the north band to `axi_rdata` in the west strip.
- The design has 1.55 times the requirement's 38,000 cells. The PSS bank and the interpolator are the largest units (`runs/synth_1.rst`).
- Three mutants survive. Mutant 15 (an SRAM's write port held selected) only rewrites the last word and shows at no output, and no check outside the testbench sees the SRAM pins. Mutant 19 (the SSS record ring's reset) is never read, and mutant 23 (32 added to absent-slot correlations) needs a near-tie SSS case from the model's case generator (`doc/testbench.rst`).
- The scan flush (`scripts/scan_flush.sh`) and the reset X check (`scripts/xcheck_reset.sh`) have run on the stitched global placement of commit `946e207` (16 of 16 chains passed, no unknown control output), not yet on a routed netlist. The idle power ratio has run on a placed netlist only. The clock and reset release checks of `doc/checks.rst` have run on a tree database with placement parasitics only, and the recovery and removal check (`scripts/reset_timing.py`) has not yet read a sign-off run. The bad-input tests of the clock check (`tests/clock_tree/run_tests.sh`) on tree J2 gave 6 of 7 cases as expected. The case `placement_spef` fails for another reason than it expects: the placement SPEF of that tree no longer parses (STA-1670), so the check stops with `cannot read SPEF` before it can find clock nets without parasitics.
- The outline (1,767 x 2,650.5 um) is not yet in the limits, and RTL freeze is not declared: the routing work may still call for RTL changes to the store.

## Tools

The project needs the installed tools below and nothing else.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: bench, coverage, mutants, timing, layout and the early checks |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing |
| Verilator | the top-level testbench |
| Icarus Verilog | unit tests and the four-state reset check |
| KLayout | GDS and the layout picture |
| Python 3 with NumPy | the reference model and the generated test cases |
| sky130A in `$PDK_ROOT` | cells and the `sky130_sram_2kbyte_1rw1r_32x512_8` macro |
| OpenROAD-flow-scripts in `$FLOW_HOME` | the sky130hd technology LEF and merged cell LEF only |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `bash scripts/run_bench.sh` | builds and runs every testbench run outside sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/csce` |
| `make probe` | ten global routing iterations on the placed database, with the overflow by 100 um tile (`scripts/overflow_map.py`) |
| `make cts`, `make grt` | the clock and reset trees, and global routing with repair and antenna diodes |
| `bash tests/unit/<unit>/run.sh` | unit tests of the control, search and estimator paths |

`build/` is a scratch folder, and every result in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the generated tables `pss_taps_pkg.sv`, `sss_tables_pkg.sv` and `gold_pkg.sv` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases and unit tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | one Tcl script a stage, and the flow settings |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
