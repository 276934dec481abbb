# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout, cell density of run P3 at commit df3da8e](runs/csce_place.png)

## Status

The design is not signed off. The figures below come from run V2b unless a row names another run: run V2's detailed route (a clean checkout of `980d86b` through `make signoff`, bounded at 17 passes, 1,511 violations left; `runs/route_7_release.rst`), with the final stage, GDS, a whole `signoff run` in both modes at three corners and the own checks (`make checks`) run again at commit `1243ad1` (`runs/route_8_signoff.rst`). Sign-off: FAIL, with 20 checks passed and rtl, routing, antenna, drc, lvs, slack, clocks, electrical and record failed, each listed in `signoff/pending` with its figure. The rtl row has since been taken off that list, because with the synthesis of commit `32fada2` the check proves every register of the placed netlist (run equiv-1d); the routed design has not been rebuilt from that netlist yet. RTL freeze is declared at commit `04381d6` (the last RTL change); later RTL changes need a reason from a report, a review or a failing test. The outline at freeze is 1,768 x 2,652 um (45% starting utilization, 1.5:1). The routed layout of V2b:

![Routed layout of run V2b, commit 1243ad1](runs/csce_route.png)

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | sign-off bench, V2b | `1243ad1` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 | sign-off bench, V2b | `1243ad1` |
| Bench on the final netlist (gatesim) | all runs pass | 20 of 20 (V2b, routed); 20 of 20 on the placed netlist of equiv-1d | V2b, equiv-1d | `1243ad1`, `e4b8323` |
| Setup, routed, func | met at ss, tt, ff | -2.099 ns at ss (449 endpoints, `u_pss.best_metric2` to `u_regs.axi_rdata`); +3.177 tt, +4.243 ff: missed | V2b | `1243ad1` |
| Hold, routed, func | met | -0.022 ss, -0.162 tt, -0.135 ff ns, at SRAM `addr1` pins: missed | V2b | `1243ad1` |
| Setup and hold, routed, shift | met | setup +10.801 ns; hold -0.592 ss, -0.485 tt, -0.337 ff ns (cfg to core registers): missed | V2b | `1243ad1` |
| Recovery and removal, both modes | met | recovery met everywhere; removal -0.029 ns in shift at ss (2 pins of `core_free_reset_sync`): missed | V2b, `scripts/reset_timing.py` | `1243ad1` |
| Insertion delay (core, cfg / smp), routed, ss | 3.5 / 3.0 ns | 3.987, 3.615 / 3.654 ns: missed | V2b, `scripts/clock_tree.tcl` | `1243ad1` |
| Skew within a domain and across core/cfg | 0.6 ns | core 0.875, cfg 0.393, smp 1.156; crossings -0.604 and +0.650 ns: missed | V2b, `scripts/clock_tree.tcl` | `1243ad1` |
| Clock pin slew at tt | 150 ps | 298 ps, 5,332 pins over: missed | V2b, sign-off clocks | `1243ad1` |
| Reset release spread per domain, ss | 1.5 ns | 1.681 ns (estimator), others at most 0.812: missed | V2b, `scripts/reset_release.tcl` | `1243ad1` |
| Global route overflow | none | none | V2 | `980d86b` |
| Detailed route and DRC | clean | 1,511 router violations after 17 passes; sign-off 418 shorts, DRC m1.2 199, m2.2 125 and others: missed | V2, V2b | `48d79b5`, `1243ad1` |
| LVS | clean | 80 shorts from the unfinished route; all else matched | V2b | `1243ad1` |
| Antenna | clean | 157 nets: missed | V2b | `1243ad1` |
| Slew and capacitance | Liberty and SDC limits | 5,221 slew and 10 capacitance misses at ss: missed | V2b | `1243ad1` |
| Static IR drop per rail | at most 3% | 0.049% VDD, 0.061% VSS (sign-off's default sources over all top straps) | V2b | `1243ad1` |
| Idle power ratio | at most 15% | 6.00% (7.118 over 118.557 mW, tt, sign-off's SPEF) | V2b, `scripts/idle_power.sh` | `1243ad1` |
| Flops behind clock gates | at least 90% | 99.0% | V2b, `scripts/gated_flops.tcl` | `1243ad1` |
| Starting utilization | 45% | 44.51% | V2b, `scripts/utilization.tcl` | `1243ad1` |
| No unknown control output after reset | none | none in 300 cycles of each clock, final netlist | V2b, `scripts/xcheck_reset.sh` | `1243ad1` |
| Scan flush of the final netlist | all chains | 16 of 16 | V2b, `scripts/scan_flush.sh` | `1243ad1` |
| Final netlist against the RTL (sign-off rtl) | proved | every register proved, 845 of 51,662 compare points on random cycles, on the placed netlist; V2b's routed netlist left 1,186 of 16,889 registers not shown equal, all behind registers that synthesis merged or recoded (`runs/equiv_1_names.rst`) | equiv-1d (placement) | `e4b8323` |
| Cells | about 38,000 | 59,351 at synthesis (59,380 in V2b) | equiv-1d, sign-off size | `e4b8323` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 97.8% of branches | V2b | `1243ad1` |
| Bench mutants | 85% of 30, 70% of 20 in control | 90%, 100% | V2b | `1243ad1` |

`make ci` passed from a clean checkout with an empty home folder in 967 s at `b731834`. CI runs the flow through placement only; the stages after it run in `make signoff`, and the later commits change records, the README and the stage scripts after placement, which CI does not run.

Open items, beyond the misses in the table (`runs/route_8_signoff.rst` gives the reasons read from the reports):

- 1,458 of the detailed route's 1,511 violations lie in the west strip between x = 100 and 300 um, at the `u_regs` coefficient registers and the western SRAMs' pins, which placement packed to 55 to 68% of the free area. Detailed routing took 4 h 18 min, its last passes mostly on one thread there.
- The flow's timing was optimistic against sign-off's: in V2b sign-off's ss extraction gave 5.4% more wire capacitance and 20% more wire resistance than the flow's own, and `cfg_clk` read -1.263 ns in the flow's final report against -2.099 ns in sign-off. The estimates now take each corner's figures from the calibre rules and the kit's vias (`flow/layer_rc.tcl`), and the final stage extracts each corner as sign-off does. On the routed gcd design the final stage then gives the calibre extraction's slack at every corner. On csce's placement (runs W0 and W1) `cfg_clk` reads -2.458 ns after repair with the new figures, on the readback path that sign-off found worst. At global route on W1's tree the new figures read 1.0 ns worse than `setRC.tcl` on both `core_clk` and `cfg_clk`, and the stage stopped on 171 overflow in the west strip, so csce has not been routed in detail with them (runs record Parasitics of the flow against sign-off's extraction).
- In V2b hold was repaired in the functional mode at ss and ff only, so the shift mode's cfg-to-core paths and the SRAMs' typical-only pins at tt missed. The flow now has a shift-mode hold stage and tt among the global route stage's corners; on V2's tree (run V3f) they left hold at -0.024 ns at ff and +0.072 ns at tt with global route estimates. They have not been routed or signed off yet, and V3f's global route read -1.696 ns on `cfg_clk` on the readback path, which moved by 1.0 ns between runs (`runs/route_8_signoff.rst`).
- The tree stage now splits leaf clock gates into copies of at most 8 registers within 100 um, puts a feed cell beside each root, plants the estimator's reset like a clock tree with evened leaves, and buffers the gates' test enable again (runs W1 to W18, `runs/route_9_tree.rst`). With placement estimates the tree of W18 has no clock pin over 150 ps at tt (424 over 120 ps), insertion of 3.297, 3.129 and 2.718 ns and an estimator release spread of 0.623 ns. With global routing estimates the insertion reads 3.460, 3.531 and 3.080 ns and the skew of `smp_clk` 0.709 ns (run W13g). It has not been detail routed, so the table above keeps the routed figures of V2b.
- The antenna diodes go in after the last slew repair, and the long SRAM capture nets to the readback muxes carry up to 585 fF.
- The IR figure uses sign-off's default of sources over all top straps, which `signoff help closing` says shows little; no pad or bump plan is given to it yet.
- The three surviving mutants (15, 19, 23) are explained in `doc/testbench.rst`.
- `tests/clock_tree/run_tests.sh`: the case `placement_spef`, whose placement SPEF covered every clock net on V2b's routed database, is replaced by `clock_nets_cut`, the SPEF of a renamed copy of the database with every clock net cut out, and a control `whole_spef` that keeps them. All 8 cases end as expected on a placed and on a tree database (Own checks, section Clock insertion and skew). They have not been run on a routed database yet.

- The hand-off views have been built only from the placed database (`4_place.odb` with the final stage's renames), with ideal clocks and placement parasitics, and `handoff/` holds those. `make views-check` passes the abstract and fails the models at every corner on one window: the model's earliest `axi_irq` arrival is 0.386 ns later than the block's at ss, since the model keeps one arc for each output edge. Sign-off's `rebuilt` check compares `handoff/` with `build/csce/views_out` and fails until both come from a final routed run.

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
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `bash scripts/run_bench.sh` | builds and runs every testbench run outside sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/csce` |
| `make probe` | ten global routing iterations on the placed database, with the overflow by 100 um tile (`scripts/overflow_map.py`) |
| `make cts`, `make shift`, `make grt` | the clock and reset trees, hold repair in shift mode, and global routing with antenna diodes and repair |
| `make route`, `make final`, `make gds` | detailed routing, fill and the final views, and the GDS from KLayout |
| `make signoff` | the whole flow to GDS, `signoff run signoff/csce.toml` and then the own checks (`make checks`) |
| `make views` | the hand-off views of the final database in `build/csce/views_out`: GDS, netlists, SPEF and Liberty models at ss, tt and ff, constraints of both modes and the abstract |
| `make handoff` | copies the abstract, the models and the constraints into `handoff/` for committing |
| `make views-check` | reads the committed abstract into a wrapper die and times the committed models against the block at each corner |
| `bash tests/unit/<unit>/run.sh` | unit tests of the control, search and estimator paths |
| `bash tests/bench_checks/run.sh` | bad inputs for the testbench's restart bound, restart counts and RS 2 stall counter (Top-level testbench, section Checks seen failing) |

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
| `doc/` | the specification, the interface, the integration guide and the design review |
| `handoff/` | the generated abstract, timing models and constraints for the receiver top |
| `runs/` | the table of runs and a record of each run that decided something |
