# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Routed layout of run R17, commit 12cf545](runs/csce_route.png)

## Status

The design is not signed off. The layout, the picture, the views in `handoff/` and the figures below are those of run R17 (`runs/route_25_repeat.rst`), `make signoff` in a clean clone of `12cf545` (the RTL of `8a83c7d`), unless a row names another run. The commits after `12cf545` change only records, views and documents.

`make signoff` in a clean clone of `d7be077`, which commits R17's views and record, rebuilds R17's layout and reads SIGNOFF OPEN, with 26 checks passed (R17c, and R17b before it). Routing, DRC, LVS, rtl, gatesim (24 of 24), crossings, equiv, ir, power, mutants, coverage, rebuilt (9 of 9) and record (19 of 19) pass. Open, on the pending list: slack (shift hold -0.078 ns at tt on 9 endpoints and -0.105 ns at ff on 47), clocks (`scan_clk`'s shift port skew 1.420 ns against 1.2), antenna (135 nets) and electrical (41 slew pins at ss). Setup is met (+0.268 ns at ss), and so is functional hold (+0.031 ns at ff). Of the own checks, the clock tree check fails and every other passes.

R17 ran on 8 threads through global route, which ended at +0.082 ns at ss with no failing endpoint, no overflow, 66 nets over the antenna ratio and 55 pins over a slew or capacitance limit on its estimate, and routed on 14 threads to 0 violations after pass 20 (54 minutes). The route stage's database is the detailed route itself, since the routing session runs no repair round of the routed design (`ROUTE_REPAIR_ROUNDS` = 0, `flow/config.mk`). The whole `make signoff` took 3 h 2 min beside a second build, and in R17c, with only a CI run beside it, 2 h 24 min, the route 32 min.

`make repeat` runs every stage a second time from the build's own input files and compares its outputs with the build's byte for byte (`flow/repeat.mk`). On R17b's build every stage passed, in three parts; `make repeat` has not been run as one command. R17b, a second clean clone of `12cf545`, built every database, the GDS and the 15 views byte-identical to R17's.

A routed database read back from disk could not be routed again in this OpenROAD version (run R7h, `runs/route_17_converged.rst`; again in a small ECO probe on R14's route, `runs/route_23_row_start.rst`), so any repair of the routed design has to run in the routing session (`flow/route_repair.tcl`).

The clock trees still miss their insertion and skew aims. Read on R7n: `cfg_clk` carries five `clkbuf_16` pads at its root (1.05 ns) to meet the core domains' mean at placement estimates, and the tree nets' routes run up to 2.2 times their planted lines, with 10% of their wire on met1 and met2, where the tree stage's placement estimate sees neither (`runs/route_17_converged.rst`).

| V2b miss | Change on main | Figure since | Run | Commit |
|---|---|---|---|---|
| Routing, DRC, LVS shorts: 1,458 of 1,511 violations in the west strip | SRAM rows snapped from their own planned places (channels 66.5 to 73.4 um, against 59.5 um before), groups kept 20 um off the field's west and north faces, read words placed with their sources | bins over 60%: 8 against 10; bins beside a macro over 50%: 22 against 38; global route without overflow (met1 46.9%, met2 44.3% of the derated tracks) and 21 antenna nets left after the diodes, against 38 in V2; with the shift hold margin by tree (R6) 103 bins over 60% against R5's 166, and a detailed route with 573 violations after pass 13 against R5's 1,142, not finished; with synthesis for area in the SSS detector and the spread estimator (R7) 96 bins over 60% and 676 violations after pass 8 in 70 minutes, against R6's 2,139 after the same pass; R7's route run to its end reaches 0 violations after pass 19 in 5,560 s on 11 threads, and sign-off's routing, DRC and LVS checks pass on it | P3, P4c, R6 (`runs/place_4_regions.rst`, `runs/route_10_grt.rst`, `runs/route_15_shift_margin.rst`), R7 (`runs/route_16_nf_mapping.rst`), R7f, R7s (`runs/route_17_converged.rst`) | `df3da8e`, `812687b`, `a3bccc4`, `8bf23bf`, `f3bed5c` |
| Setup, readback -2.099 ns at ss | pipelined AXI4-Lite read, one more `cfg_clk` cycle of latency (`doc/interface.rst`) | `cfg_clk` +3.510 ns after placement and +1.016 ns at global route after repair, with the calibre figures | P4, P4c | `b457fb5` |
| Setup inside the core at global route, -1.224 ns in P6 (interpolator multipliers, SSS sums) | SSS detector and spread estimator mapped for delay (M1), coefficient registers moved to their multipliers, legalization after repair of only the changed cells; SSS sums in four registered groups; no diodes at global route, guard buffers and jumpers instead; tree lines repeated every 1,000 um | `core_clk` -0.153 ns at ss at the end of global route in R5 (21 endpoints, interpolator multipliers; -0.335 ns in R3, -0.557 ns in R4), hold met at ff and tt, `cfg_clk` +2.238 ns; ideal-clock slack of `u_sss` 5.764 ns (M1c: 4.749); with `&nf` on every unit, -0.069 ns at the end of global route in R7 (3 endpoints), and +0.193 ns at ss in sign-off on R7's bounded route (R7n) | M1, R2 to R5 (`runs/synth_2_mapping.rst`, `runs/route_13_guards.rst`, `runs/route_14_margin.rst`), R7, R7n | `e3f1c61`, `cef1f4f`, `020c3b9`, `b16e4ad`, `0972fb1`, `3d3a12d`, `09fb516`, `8bf23bf` |
| Flow parasitics 5.4% C and 20% R below sign-off's | per-corner layer and via RC from the calibre rules in every stage, and one extraction per corner in the final stage (`flow/layer_rc.tcl`) | on routed gcd the final stage gives the calibre extraction's slack at every corner | RC1 (`runs/rc_1_correlation.rst`) | `897f45c`, `1d1ac57` |
| Clock pin slew 298 ps, insertion 3.987 / 3.615 / 3.654 ns, skews 0.875 and 1.156 ns | leaf gate copies of at most 8 registers within 100 um on `sdlclkp_4`, feed cells beside the roots, bottom nodes of up to 16 within 300 um, test enables of the copies buffered again | at placement estimates and ss: insertion 3.297 (core), 3.129 (cfg) and 2.718 ns (smp); skews 0.400 (core) and 0.401 ns (smp), core/cfg crossings -0.261 and +0.369 ns; no clock pin over 150 ps at tt (424 over 120 ps) | W18 (`runs/route_9_tree.rst`) | `956061b` to `188ae02` |
| Reset release spread 1.681 ns | estimator reset planted like a clock tree from its synchronizer at the centre of its pins, early leaves delayed | 0.623 ns at placement estimates; removal at ff +1.042 ns, recovery at ss +7.736 ns (own timer session) | W18 | `aa4fae4`, `54d8058` |
| Shift hold -0.592 ns, hold at SRAM pins at tt | shift hold stage, tt among the global route corners; since `a3bccc4` its margin is set by clock tree, 0.3 ns on `cfg_clk`'s and 0.15 ns on the others, from the loss measured on R5p | shift hold +0.398, +0.126 and +0.206 ns at ss, ff and tt at placement estimates, with 1,273 hold buffers instead of 14,933; routed, sign-off reads shift hold +0.226, +0.077 and +0.040 ns at ss, tt and ff (R7n) | R6 (`runs/route_15_shift_margin.rst`), P4, R7n | `a3bccc4`, `27b7362`, `8bf23bf` |
| rtl: 1,186 registers not shown equal | synthesis keeps every register bit apart and in its RTL encoding; chains end on a flop that resets to 0 | every register of the placed netlist proved; sign-off's rtl check passes on R7n's routed netlist | equiv-1d (`runs/equiv_1_names.rst`), R7n | `32fada2`, `e4b8323`, `8bf23bf` |
| IR at sign-off's default sources (0.06%) | supply pins only at the met5 strap ends on the west and east edges, where the top feeds the block | 0.327% VDD, 0.314% VSS with sign-off fed at the 260 and 264 strap-end pin shapes (`signoff run --only ir` on R5p's final database, whose signal route is unfinished); 0.303% VDD and 0.291% VSS on R7n's final database | R5p-ir (`runs/route_15_shift_margin.rst`), R7n | `7a801d7`, `8bf23bf` |

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | sign-off bench of R17 | `12cf545` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 in the bench of R17's sign-off, and 2 from every state in which a stop took effect at 9, 11 and 13 taps (a sweep of stop edges on the RTL of `3dbea1a`, not run again since); a start during a stored subframe's first-estimate fill is ready only when that estimate is offered (open items) | sign-off bench of R17; sweep on `3dbea1a` | `a8e9bb4`, `3dbea1a` |
| Bench on the final netlist (gatesim) | all runs pass | 24 of 24 on R17's synthesized and final netlists (12 runs) | R17 | `12cf545` |
| Setup, routed, func | met at ss, tt, ff | +0.268 ns at ss, +3.533 at tt, +4.455 at ff: met (R16: +0.280 ns, R15: -0.004 ns at ss on 2 endpoints, R14: -0.167 ns) | R17, R16, R15, R14 | `12cf545`, `b845f3f`, `8a83c7d`, `b377b4e` |
| Hold, routed, func | met | +0.284 ns at ss, +0.093 at tt, +0.031 at ff: met (R16: -0.010 at ff on 1 core to cfg endpoint, R15: -0.017 at ff) | R17, R16 | `12cf545`, `b845f3f` |
| Setup and hold, routed, shift | met | setup +9.620 ns at ss; hold +0.130 at ss, -0.078 at tt on 9 endpoints (`u_regs.fifo_wake_en` to `u_ctrl.fifo_write_allow`, a cfg to core path), -0.105 at ff on 47 endpoints (`u_fifo.storage[34]` to `u_pss.history[6130]`): missed (R16: -0.005 at tt on 1, -0.075 at ff on 24; R15: -0.023 at ff on 8) | R17, R16 | `12cf545`, `b845f3f` |
| Recovery and removal, both modes | met | met at every corner in both modes, 16,443 asynchronous pins (removal +0.095 ns at ff, shift, worst) | R17, `scripts/reset_timing.py` | `12cf545` |
| Insertion delay (core, cfg / smp), routed, ss | 3.5 / 3.0 ns | 3.925, 3.994 / 3.354 ns: missed (R16: 3.833, 4.109 / 3.372; R15: 3.933, 3.848 / 3.204) | R17, `scripts/clock_tree.tcl` | `12cf545` |
| Skew within a domain and across core/cfg | 0.6 ns | core 0.760, cfg 0.673, smp 0.803; crossings -0.293 and +0.734 ns: all three domains and one crossing missed (R16: 0.696, 0.673, 0.823; -0.346 and +0.857) | R17, `scripts/clock_tree.tcl` | `12cf545` |
| Clock pin slew at tt | 150 ps | 143.7 ps worst, 0 of 17,227 register clock pins over 150 ps (R16: 143.7 ps, R14: 150.98 ps on 8 pins) | R17, `scripts/clock_slew.tcl` | `12cf545` |
| Reset release spread per domain, ss | 1.5 ns | every release within 1.5 ns, largest 1.048 ns (estimator domain) | R17, `scripts/reset_release.tcl` | `12cf545` |
| Global route overflow | none | none | R17 | `12cf545` |
| Detailed route | 0 violations within 2 h, no bound on passes | 0 after pass 20, 54 min on 14 threads beside a second build, 32 min in R17c (R16: pass 18, 54 min) | R17 | `12cf545` |
| Routing, DRC | clean | 0 of 74,177 signal nets open, 0 shorts, 0 rule violations; DRC passes (236 KLayout rules), with the two npc pairs of the global route parted by `flow/npc.tcl` | R17 | `12cf545` |
| LVS | clean | passes (the SRAMs as black boxes) | R17 | `12cf545` |
| Antenna | clean | 135 nets over the ratio, worst 18,467 against 400 on met3 into the `csb1` pin of SRAM `u_est_store.sram_a1_b3` (46 times), 5,148 into `sram_a1_b2`'s `addr0[5]` (12.9 times) and 4,336 into `u_est_store.macro_write_data[19]` (10.8 times), the rest at most 7.3 times: missed (R16: 147) | R17 | `12cf545` |
| Slew and capacitance | Liberty and SDC limits | 41 slew pins over at ss in both modes, worst 1.027 ns against 0.75 at `ANTENNA_201/DIODE` and `u_regs.axi_rdata[22]`, no capacitance miss: missed (R16: 68) | R17 | `12cf545` |
| Static IR drop per rail | at most 3% | 0.317% VDD (5.71 mV), 0.304% VSS (5.47 mV), fed at the met5 strap-end pin shapes | R17 | `12cf545` |
| Idle power ratio | at most 15% | 6.23% (7.899 over 126.830 mW, tt, sign-off's SPEF) | R17, `scripts/idle_power.sh` | `12cf545` |
| Flops behind clock gates | at least 90% | 99.0% (17,211 flops) | R17, `scripts/gated_flops.tcl` | `12cf545` |
| Starting utilization | 45% within 0.5 points | 45.25% | R17, `scripts/utilization.tcl` | `12cf545` |
| No unknown control output after reset | none | none, final netlist | R17, `scripts/xcheck_reset.sh` | `12cf545` |
| Scan flush of the final netlist | all chains | 16 of 16 | R17, `scripts/scan_flush.sh` | `12cf545` |
| Final netlist against the RTL (sign-off rtl) | proved | passed on R17's routed netlist: 16,378 of 17,276 registers' next states proved, the rest resting on 64 random runs of 20,000 cycles | R17 | `12cf545` |
| Cells | the design's own estimate of 59,621 (first estimated at 38,000; specification, section Size) | 59,327 at synthesis, as for R16 and R15 (59,420 for R14, 59,621 for R12 and R13, 66,671 with the classic map in P8 to R6) | R17 | `12cf545` |
| Starting utilization at the frozen outline | 45% | 45.42% at placement, passed | R7n, `scripts/check_floorplan.tcl` | `8bf23bf` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 98.1% of branches | sign-off of R17 | `12cf545` |
| Bench mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100%; survivors 15 and 20 (`doc/testbench.rst`) | sign-off of R17 | `12cf545` |

`make ci` passed from a clean checkout with an empty home folder at `44f44f0`, in 1,054 s beside a `make signoff` run (1,982 s at `d7be077` beside two heavier runs). CI runs the flow through placement only, with the placement stage run a second time and compared (`make repeat-place`); the stages after it run in `make signoff`. The later commits change only documents.

Open items, beyond the misses in the table:

- R17's route misses hold in shift mode, by 0.078 ns at tt on 9 paths (the worst from the register file's `fifo_wake_en` into the control's `fifo_write_allow`, a cfg to core path whose capture clock arrives 1.30 ns after its launch clock at tt, from the `scan_clk` skew below) and by 0.105 ns at ff on 47 paths from the sample FIFO's words into the PSS bank's history (1.978 ns in all). The flow repairs shift hold only at placement estimates (`flow/shift_hold.tcl`) and functional hold last on the global route's estimate (`flow/grt_finish.tcl`), and nothing repairs the routed design.
- No repair of the routed design runs (`ROUTE_REPAIR_ROUNDS` = 0). The rounds of `flow/route_repair.tcl` must fit in the routing session, since the routed database read from disk does not route again, and they do not converge quickly where cells are added in the west strip and the south band. R13's first round cut the antenna nets from 150 to 33 but read setup -0.386 ns and 178 slew and capacitance misses after its route (`runs/route_21_multicycle.rst`), R14's 149 to 26 for -0.75 ns and 171, and R15's 142 to 20 for -0.214 ns and 236 (`runs/route_23_row_start.rst`). A clean build with up to four rounds broke the met3 minimum area 1,914 times and met1 width, spacing and NS_Metal rules 34 times in all (`runs/route_24_clean_build.rst`); which round did so, and why, was not found. The density of those bins, not the router's settings, is the cause to fix. A small ECO on R14's route read from disk stopped in its first routing pass on reset pins without an access point (DRT-1231), with and without `-no_pin_access` (`runs/route_23_row_start.rst`).
- The trees miss their insertion and skew aims (3.925, 3.994 and 3.354 ns, skews 0.760, 0.673 and 0.803 ns in the core, cfg and sample domains on R17). `cfg_clk`'s five root pads (1.05 ns) come from padding to the core domains' mean at placement estimates, and tree nets route up to 2.2 times their planted lines, partly on met1 and met2. A tree padded and evened on a global route of its own nets has not been tried. The clock pin slew at tt passes on R17's route (143.7 ps); on R14's it missed by 0.98 ps behind one leaf gate, so its margin is small.
- `scan_clk` reaches the `cfg_clk` mux's test input about 1.2 ns before the core and sample muxes' (0.552 against 1.724 and 1.882 ns at ss on R12, scratch timing run), so the register file's registers lead the shift mode's mean arrival. The flow does not balance the three mux inputs: R17's shift port skew reads 1.420 ns against 1.2 (`u_regs.read_coefficient[4]` at 3.723 ns, mean 5.143 ns), R16's 1.294 ns, R15's 1.339 ns, R14's 1.457 ns, R13 passed at 1.0608 ns and R12 missed by 2 ps.
- The density aims of the region plan are not met. R7's placement comes near them (10 bins over 60%), but the tree stage's gate copies, leaf delay cells and lines take it to 74 bins over 60% and the west strip to 71%, and global route ends at 96. Padding the registers at placement does not help (76 after the tree stage, probe D2), and the register file in the south band, as the plan has it, overfills that band (36 bins over 60% at placement against 10, probe D1) (`runs/route_19_grt_diodes.rst`). R13 ended global route with 120 bins over 60% (`runs/route_21_multicycle.rst`). Two faults of the region review stay open: the pin offset rule of the mirrored rows, and no keep-out at row 4's south edge (`doc/design_review.rst`, FP2 and FP4).
- `handoff/` holds R17's views, and `make views-check` passes on them (largest window differences 1.4, 1.9 and 0.9 ps at ss, tt and ff). The models are a late and an early Liberty file per corner, since OpenROAD's `write_timing_model` keeps only the latest path to each output and takes the capture insertion off setup arcs under a latency-free max delay (`tests/views/writer.sh`).
- A start request that arrives while a stored subframe waits for its first estimate, with or without a stop waiting for that estimate, makes the estimator ready only when that estimate is offered, up to 18 core cycles after the request at 9 taps in a sweep on the RTL of `3dbea1a`. The design review's DR7 counts the 7-cycle latency from a start that cancels a waiting stop, so that case stays open (`doc/design_review.rst`). `fft_ready` must stay low while stored values wait to be read, and the estimate does not exist before the fill ends, so no change to the link or the control alone makes it ready sooner.
- The two surviving mutants (15 and 20 in the draw of R15, R16 and R17) are explained in `doc/testbench.rst`.
- A schedule stop also waits while the link buffer holds a word of symbol 2, 6 or 10 that the extractor then discards (a row out of order), so an FFT link that offers such rows back to back, with no gap and no other row, holds the stop until it pauses. Found by reading the RTL of `8a83c7d`; no bench case offers rows out of order at a boundary.
- The bench's leads of a subframe's first RS word around a schedule stop run at 9 taps only, the testbench's `FREQ_TAPS`; the repair does not depend on the tap count, but no run checks it at 11 or 13.
- The restart test with SDF delays ran with 5 restarts at ss and ff on R7n's routed netlist (route bounded after pass 8): no timing miss and no unknown value at either corner, once the SRAM monitors were armed at the first reset release as the flops' are (`runs/route_17_converged.rst`). The whole run of 100 restarts takes 7 to 10 hours in Icarus, so it has not been run with delays.
- `tests/bench_checks/run.sh` shows the restart bound, the restart counts and the RS 2 stall counter failing on bad inputs; it is not part of `make ci`, and it has no case for `+test=boundary`'s check of its stimulus. `tests/clock_tree/run_tests.sh` ended all 8 cases as expected on R5p's final routed database. `tests/sdf/run_tests.sh` ended all 7 cases as expected on R7n's ff netlist.
- `bash tests/unit/ctrl/run.sh` fails one item: its Verilator build of the control bench times out in the first section ("core ready after reset"), while the Icarus build of the same bench passes all 317 items (six of them new at `8a83c7d`, for the schedule stop's withdrawal). The cause has not been looked for.
- `scripts/run_bench.sh` and `tests/unit/search/run.sh` fix Verilator's build at 4 jobs.
- No release 1.0: no run is signed off (R17 is open on slack, clocks, antenna and electrical).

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
| `make ci` | the test command: model checks, the repeat check's cases, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and `make repeat-place` |
| `bash scripts/run_bench.sh` | builds and runs every testbench run outside sign-off |
| `make place` | synthesis, floorplan, power grid and placement into `build/csce` |
| `make probe` | ten global routing iterations on the placed database, with the overflow by 100 um tile (`scripts/overflow_map.py`) |
| `make cts`, `make shift`, `make grt` | the clock and reset trees, hold repair in shift mode, and global routing in three stages: repair, antenna guard buffers and jumpers, then a last slew repair with margin, guard buffers on every antenna run over twice its limit, timing repair and one diode pass on a fresh route (`flow/grt_finish.tcl`) |
| `make route`, `make final`, `make gds` | detailed routing and, in the same session, the route's extraction and reports; with `ROUTE_REPAIR_ROUNDS` above 0 (0 by default), as many rounds of antenna guard buffers, diodes and slew, setup and hold repair on the routed design's own extraction with the changed nets routed again (`flow/route_repair.tcl`); fill and the final views; the GDS from KLayout |
| `make synth-slack` | the synthesized netlist's worst register-to-register slack by unit at ss, with ideal clocks and no wires |
| `make signoff` | the whole flow to GDS, the hand-off views (`make views`), `signoff run signoff/csce.toml` and then the own checks (`make checks`) |
| `make views` | the hand-off views of the final database in `build/csce/views_out`: GDS, netlists, SPEF and Liberty models at ss, tt and ff, constraints of both modes and the abstract |
| `make handoff` | copies the abstract, the models and the constraints into `handoff/` for committing |
| `make repeat`, `make repeat-STAGE` | the repeat check: each stage (or one) run again from the build's own input files in `build/repeat/STAGE`, its outputs compared byte for byte with the build's (`flow/repeat.mk`, `scripts/repeat_compare.py`) |
| `bash tests/repeat/run_tests.sh` | good and bad pairs of files for the repeat check's comparison |
| `make views-check` | reads the committed abstract into a wrapper die and times the committed late and early models against the block at each corner |
| `bash tests/unit/<unit>/run.sh` | unit tests of the control, search and estimator paths |
| `bash tests/bench_checks/run.sh` | bad inputs for the testbench's restart bound, restart counts and RS 2 stall counter (Top-level testbench, section Checks seen failing) |
| `make sdf-ss`, `make sdf-ff` | the restart test on the netlist of `SDF_DB` with the SDF delays of one corner, in Icarus (Top-level testbench, section Restart run with SDF timing) |
| `bash tests/sdf/run_tests.sh --netlist FILE --sdf FILE` | bad inputs for the SDF restart run |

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
