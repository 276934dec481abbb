# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout, cell density of run U3b at commit c7bfe57](runs/csce_place.png)

## Status

The design is not signed off. `make signoff` from a clean checkout (run V2, commits `980d86b` to `1243ad1`, `runs/route_7_release.rst`) reached GDS with a detailed route bounded at 17 passes that leaves 1,511 violations, and a whole sign-off run in both modes: bench, gatesim, equivalence, crossings, structure, coverage, mutants, power, sdc and parasitics passed; routing, DRC, LVS, antennas, grid, IR, slack, clocks and electrical failed, each listed in `signoff/pending`. RTL freeze is declared at commit `04381d6` (the last RTL change); later RTL changes need a reason from a report, a review or a failing test. The outline at freeze is 1,768 x 2,652 um (45% starting utilization, 1.5:1, run V2 floorplan). `make ci` passed from a clean checkout with an empty home in 932 s at `731bfa2`; later commits change the final stage, the sign-off configuration and records, which CI does not run. The figures below the table's first rows are from earlier runs unless they name V2.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | bench `+test=workload` | `04381d6` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 | bench `+test=restart` | `04381d6` |
| Setup slack, core_clk and cfg_clk, placed, ss_100C_1v60 | at least -0.63 and -1.27 ns (trial) | -1.077 and -0.569 ns, 816 slew misses | placement of run U3b, `runs/route_6_repair.rst` | `c7bfe57` |
| Setup slack after the tree, core_clk and cfg_clk, ss | met | -0.206 and +0.090 ns (placement parasitics) | run U1, `runs/route_6_repair.rst` | `4d31def` |
| Hold after the tree, ff | met | +0.057 ns | run U1 | `4d31def` |
| Setup and hold with global route estimates, ss and ff | met | after repair -0.227 ns setup on core_clk; after antenna diodes -0.852 ns (core_clk), -1.581 ns (cfg_clk), hold -0.225 ns at ff: missed | run U3b, `runs/route_6_repair.rst` | `c7bfe57` |
| Setup and hold at ss and ff, routed, both modes | met | not yet | | |
| Insertion delay (core, cfg / smp) | 3.5 / 3.0 ns | 3.589, 3.335 / 2.921 ns with placement parasitics: core missed | `scripts/clock_tree.tcl` on the tree of run U3b | `c7bfe57` |
| Skew within a domain and across core/cfg | 0.6 ns | 0.558 (core), 0.288 (cfg), 0.427 (smp), crossings -0.352 and +0.487 ns, placement parasitics | `scripts/clock_tree.tcl` on the tree of run U3b | `c7bfe57` |
| Reset release spread | 1.5 ns | at most 1.141 ns (estimator), placement parasitics | `scripts/reset_release.tcl` on the tree of run U3b | `c7bfe57` |
| Global route overflow | none | none | runs U3b and U6 | `c7bfe57`, `dc8fa30` |
| Detailed route violations | none | not converged: 80,293 after the first pass, 8,459 after the eighth, mostly met1 and met2 shorts | run U3dr, `runs/route_6_repair.rst` | `c7bfe57` with `dc8fa30`'s detailed route |
| Recovery and removal, both modes | met | not yet | | |
| Idle power ratio | at most 15% | 7.60% on a placed netlist (estimate, no SPEF) | `doc/checks.rst`, Idle power | `3da434a` |
| Flops behind clock gates | at least 90% | 99.0% at placement | placement of run U3b | `c7bfe57` |
| Starting utilization | 45% | 44.51% placed (`scripts/utilization.tcl`) | placement of run U3b | `c7bfe57` |
| Static IR drop per rail | at most 3% | not yet | | |
| Cells | about 38,000 | 59,388 at synthesis | `make synth` | `04381d6` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 97.8% of branches | `signoff run --only coverage` | `04381d6` |
| Bench mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` | `d3edc9e` |

`make ci` passed from a clean checkout with an empty home folder in 869 s at commit `9a670e5`; the later commits change only the README and `runs/`.

Open items:

- Antenna repair after global routing finds about 1,350 violations, nearly all of the side-area ratio on the long met3 and met4 runs of nets that cross the SRAM field, and puts in 9,000 to 11,000 diodes. Before or after timing repair, their load costs 0.6 to 0.7 ns of setup on `core_clk`, and up to 1.6 ns on `cfg_clk` (runs U3b and U7).
- Detailed routing starts from about 80,000 violations, most of them met1 shorts, and was not finished in any run: the route of U3b stood at 8,459 after eight passes, falling by a tenth a pass. Global routing leaves 35% of met1 and 15% of met2 to it now (run U6), against 25% in U3b, but no route at 35% has been detail-routed.
- Setup with global route estimates misses on paths between the bands: from the FIFO's read pointer in the north band to `u_ctrl.search_new_window` in the south band, from the control unit and the PSS results to `axi_rdata`, and in the interpolator's multipliers.
- Clock insertion on `core_clk` is 3.589 ns with placement parasitics, 0.089 ns over its limit, at the interpolator's line buffer in the south band (`signoff/pending`). The other clock and reset figures are within their limits with placement parasitics, and none has been measured on extracted parasitics. The `smp_free` registers of the control unit sit in the south band, 3 mm from the `smp_clk` pin.
- The design has 1.56 times the requirement's 38,000 cells. The PSS bank and the interpolator are the largest units (`runs/synth_1.rst`).
- Three mutants survive. Mutant 15 (an SRAM's write port held selected) only rewrites the last word and shows at no output. Mutant 19 (the SSS record ring's reset) is never read. Mutant 23's constant feeds slot 10 of the SSS detector, whose presence flag is 1 from the first clock edge after reset, so no output can show it; the near-tie search case catches the fault in slot 15 that it was taken for (`doc/testbench.rst`).
- `make signoff` and `make checks` have not yet run: no routed database exists for them. The scan flush and the reset X check last ran on the stitched global placement of commit `946e207`, the idle power ratio on a placed netlist, and the clock and reset release checks on a tree database with placement parasitics. `tests/clock_tree/run_tests.sh` gives 6 of 7 cases as expected on the tree of run U1; the case `placement_spef` stops with `cannot read SPEF` (STA-1670) instead of finding clock nets without parasitics.
- RTL freeze is not declared, since the paths between the bands may still call for RTL changes. The outline of commit `04381d6`'s synthesis is 1,768 x 2,652 um at the 1.5:1 aspect ratio.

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
| `make cts`, `make grt` | the clock and reset trees, and global routing with antenna diodes and repair |
| `make route`, `make final`, `make gds` | detailed routing, fill and the final views, and the GDS from KLayout |
| `make signoff` | the whole flow to GDS, `signoff run signoff/csce.toml` and then the own checks (`make checks`) |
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
