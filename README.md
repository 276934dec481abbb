# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout](runs/csce_place.png)

## Status

The design is not signed off. The RTL, the top-level testbench and the flow through placement are in place, and the placed design meets the trial timing target. The clock and reset trees are built, but their insertion delay misses its limit. Global routing does not yet finish: the first attempt overflowed by 48,567 because the routes around the SRAM field are too few, and keeping logic out of the channels between SRAM rows made it worse (81,719, `runs/route_4_grt.rst`). Detailed routing, GDS and a whole sign-off run are not yet done, so no routed figure exists. Each figure below names the run and the commit that made it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | bench `+test=workload` | `28c9e93` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 | bench `+test=restart` | `28c9e93` |
| Setup slack, core_clk, placed, ss_100C_1v60 | at least -0.63 ns (trial) | -0.13 ns | `runs/place_1.rst`, run E | `28c9e93` |
| Setup slack, cfg_clk and smp_clk, placed | at least -1.27 and -1.63 ns (trial) | +4.08 and +9.86 ns | `runs/place_1.rst`, run E | `28c9e93` |
| Setup and hold at ss and ff, routed, both modes | met | not yet | | |
| Insertion delay (core, cfg / smp) | 3.5 / 3.0 ns | 5.75, 5.58 / 3.76 ns after the tree, placement parasitics: missed | `runs/route_1_tree.rst` | `0c24226` |
| Skew within a domain and across core/cfg | 0.6 ns | 0.55 (core), 0.31 (cfg), 0.37 (smp) ns after the tree, cfg mean 0.002 ns from core | `runs/route_1_tree.rst` | `0c24226` |
| Reset release spread | 1.5 ns | at most 0.99 ns after the tree and repair | `runs/route_1_tree.rst` | `0c24226` |
| Recovery and removal, both modes | met | not yet | | |
| Idle power ratio | at most 15% | not yet | | |
| Flops behind clock gates | at least 90% | 98.9% at placement | `make place`, placement report | `28c9e93` |
| Starting utilization | 45% | 45.9% (synthesized cells with scan flops), 50.8% placed | `runs/place_1.rst`, run E | `28c9e93` |
| Static IR drop per rail | at most 3% | not yet | | |
| Cells | about 38,000 | 58,769 at synthesis | `runs/place_1.rst`, run E | `28c9e93` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 97.7% of branches | `signoff run --only coverage` | `cccbb26` |
| Bench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff run --only mutants` | `789da5b` |

`make ci` passed from a clean checkout with an empty home folder in 595 s at commit `314d316`.

Open items, besides the stages not yet run:

- Global routing overflows around the SRAM field. The floorplan needs more routing room around the field or a different place for the logic that drives the SRAMs (`runs/route_4_grt.rst`).
- Clock insertion is 5.7 to 5.9 ns on `core_clk` against 3.5 ns, because the top stages of the trees cross the die at 0.65 to 1.0 ns each (`runs/route_1_tree.rst`).
- The design has 1.55 times the requirement's 38,000 cells. The PSS bank and the interpolator are the largest units (`runs/synth_1.rst`).
- Two mutants survive. A new window start on the one decode cycle in which it changes the SSS result cannot be aimed from the ports, and the SSS record ring's reset value is never read.
- Bench checks not yet seen failing on a bad input: the 50,000-cycle limit and the restart counts of `+test=restart`, and the equalizer stall counter of `+test=stall`.
- The scan flush (`scripts/scan_flush.sh`) and the reset X check (`scripts/xcheck_reset.sh`) have run on the stitched global placement of commit `946e207` (16 of 16 chains passed, no unknown control output), not yet on a routed netlist.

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
