# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout, cell density of run P3 at commit df3da8e](runs/csce_place.png)

## Status

The design is not signed off. The figures below come from run R16 (`runs/route_24_clean_build.rst`), `make signoff` in a clean clone of `b845f3f` (the RTL of `8a83c7d`), unless a row names another run. The layout, views and records on main are R16's; the commits after `b845f3f` change only records, views and documents.

The route stage's database is the detailed route itself: the routing session runs no repair round of the routed design unless `ROUTE_REPAIR_ROUNDS` (`flow/config.mk`) asks for one. The rounds traded setup and slew for antenna nets wherever a first round ran to its end (R13, R14, R15), and a clean build with up to four rounds failed sign-off's routing check and DRC (1,914 met3 shapes under the minimum area, 6 met1 NS_Metal markers, 28 met1 width and spacing markers) and its record check (802 excepted endpoints against 794).

R16 ran on 8 threads through global route, which ended at +0.206 ns at ss with no failing endpoint, no overflow, 74 nets over the antenna ratio and 57 pins over a slew or capacitance limit on its estimate, and routed on 14 threads to 0 violations after pass 18 (54 minutes). The whole `make signoff` took 3 h 15 min.

Sign-off on R16, as built: SIGNOFF FAIL, with 25 checks passed. Routing, DRC, LVS, rtl, gatesim (24 of 24), crossings, equiv, ir, power, mutants, coverage and record pass. The rebuilt check failed, since `handoff/` then held R15's views; R16's views are now committed (`make views-check` passes on them), and `make signoff` in a clone of `559eca8` on R16's build then read SIGNOFF OPEN, with 26 checks passed, rebuilt among them (`runs/route_24_clean_build.rst`). Open, on the pending list: slack (hold -0.010 ns at ff in func on 1 core to cfg endpoint; in shift -0.005 ns at tt on 1 endpoint and -0.075 ns at ff on 24), clocks (`scan_clk`'s shift port skew 1.294 ns against 1.2), antenna (147 nets) and electrical (68 slew pins at ss). Setup is met (+0.280 ns at ss). Of the own checks, the clock tree check fails and every other passes.

The flow repeats on one machine: the global route stage run a second time on R16's database gave the same figures. It did not repeat across machines: R15, with the same RTL and flow on another machine, parted from R16 at the global route stage (-0.627 ns on 39 endpoints against -0.231 on 169), after the same cell count at synthesis and the same slack after the trees. A build that does not repeat R16's layout fails the rebuilt check against the committed views.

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

The routed layout of run R16, routed to 0 violations with the global route stage's guards and diodes, through the final stage and GDS, with no repair of the routed design (slack, clocks, antenna and electrical open):

![Routed layout of run R16, commit b845f3f](runs/csce_route.png)

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | sign-off bench of R16 | `b845f3f` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 in the bench of R16's sign-off, and 2 from every state in which a stop took effect at 9, 11 and 13 taps (a sweep of stop edges on the RTL of `3dbea1a`, not run again since); a start during a stored subframe's first-estimate fill is ready only when that estimate is offered (open items) | sign-off bench of R16; sweep on `3dbea1a` | `a8e9bb4`, `3dbea1a` |
| Bench on the final netlist (gatesim) | all runs pass | 24 of 24 on R16's synthesized and final netlists (12 runs) | R16 | `b845f3f` |
| Setup, routed, func | met at ss, tt, ff | +0.280 ns at ss, +3.579 at tt, +4.411 at ff: met (R15: -0.004 ns at ss on 2 endpoints, R14: -0.167 ns) | R16, R15, R14 | `b845f3f`, `8a83c7d`, `b377b4e` |
| Hold, routed, func | met | +0.265 ns at ss, +0.074 at tt, -0.010 at ff on 1 endpoint (`u_pss.best_metric1[15]` to `u_regs.read_pss[15]`, a core to cfg crossing): missed (R15: -0.017 at ff) | R16 | `b845f3f` |
| Setup and hold, routed, shift | met | setup +9.732 ns at ss; hold +0.145 at ss, -0.005 at tt on 1 endpoint (`u_fifo.write_pointer_gray[4]` to `u_fifo.write_pointer_sync.stage1[4]`), -0.075 at ff on 24 endpoints (`u_fifo.storage[34]` to `u_pss.history[6130]`): missed (R15: -0.023 at ff on 8) | R16 | `b845f3f` |
| Recovery and removal, both modes | met | met at every corner in both modes, 16,443 asynchronous pins (removal +0.083 ns at ff, shift, worst) | R16, `scripts/reset_timing.py` | `b845f3f` |
| Insertion delay (core, cfg / smp), routed, ss | 3.5 / 3.0 ns | 3.833, 4.109 / 3.372 ns: missed (R15: 3.933, 3.848 / 3.204) | R16, `scripts/clock_tree.tcl` | `b845f3f` |
| Skew within a domain and across core/cfg | 0.6 ns | core 0.696, cfg 0.673, smp 0.823; crossings -0.346 and +0.857 ns: all three domains and one crossing missed (R15: 0.792, 0.518, 0.657; -0.266 and +0.600) | R16, `scripts/clock_tree.tcl` | `b845f3f` |
| Clock pin slew at tt | 150 ps | 143.7 ps worst, 0 of 17,227 register clock pins over 150 ps (R15: 143.3 ps, R14: 150.98 ps on 8 pins) | R16, `scripts/clock_slew.tcl` | `b845f3f` |
| Reset release spread per domain, ss | 1.5 ns | every release within 1.5 ns, largest 1.112 ns (estimator domain) | R16, `scripts/reset_release.tcl` | `b845f3f` |
| Global route overflow | none | none | R16 | `b845f3f` |
| Detailed route | 0 violations within 2 h, no bound on passes | 0 after pass 18, 54 min on 14 threads (R15: pass 22, about 60 min) | R16 | `b845f3f` |
| Routing, DRC | clean | 0 of 74,106 signal nets open, 0 shorts, 0 rule violations; DRC passes (236 KLayout rules), with the two npc pairs of the global route parted by `flow/npc.tcl` | R16 | `b845f3f` |
| LVS | clean | passes (the SRAMs as black boxes) | R16 | `b845f3f` |
| Antenna | clean | 147 nets over the ratio, worst 18,467 against 400 on met3 into the `csb1` pin of SRAM `u_est_store.sram_a1_b3` (46 times) and 3,477 into `sram_a1_b2`'s (8.7 times), the rest at most 4.2 times: missed (R15: 142) | R16 | `b845f3f` |
| Slew and capacitance | Liberty and SDC limits | 68 slew pins over at ss in both modes, worst 0.997 ns against 0.75 at `ANTENNA_226/DIODE`, no capacitance miss: missed (R15: 51) | R16 | `b845f3f` |
| Static IR drop per rail | at most 3% | 0.317% VDD (5.71 mV), 0.304% VSS (5.47 mV), fed at the met5 strap-end pin shapes | R16 | `b845f3f` |
| Idle power ratio | at most 15% | 6.24% (7.922 over 126.857 mW, tt, sign-off's SPEF) | R16, `scripts/idle_power.sh` | `b845f3f` |
| Flops behind clock gates | at least 90% | 99.0% (17,211 flops) | R16, `scripts/gated_flops.tcl` | `b845f3f` |
| Starting utilization | 45% within 0.5 points | 45.25% | R16, `scripts/utilization.tcl` | `b845f3f` |
| No unknown control output after reset | none | none, final netlist | R16, `scripts/xcheck_reset.sh` | `b845f3f` |
| Scan flush of the final netlist | all chains | 16 of 16 | R16, `scripts/scan_flush.sh` | `b845f3f` |
| Final netlist against the RTL (sign-off rtl) | proved | passed on R16's routed netlist: 16,378 of 17,276 registers' next states proved, the rest resting on 64 random runs of 20,000 cycles | R16 | `b845f3f` |
| Cells | the design's own estimate of 59,621 (first estimated at 38,000; specification, section Size) | 59,327 at synthesis, as for R15 (59,420 for R14, 59,621 for R12 and R13, 66,671 with the classic map in P8 to R6) | R16 | `b845f3f` |
| Starting utilization at the frozen outline | 45% | 45.42% at placement, passed | R7n, `scripts/check_floorplan.tcl` | `8bf23bf` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 98.1% of branches | sign-off of R16 | `b845f3f` |
| Bench mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100%; survivors 15 and 20 (`doc/testbench.rst`) | sign-off of R16 | `b845f3f` |

`make ci` passed from a clean checkout with an empty home folder at `559eca8` (R16's records and views), in 1,413 s beside a sign-off run, and at `b845f3f` (the route stage without repair rounds), in 1,151 s. CI runs the flow through placement only, and the stages after it run in `make signoff`. The later commits change only the README and the run record.

Open items, beyond the misses in the table:

- R16's route misses hold at ff by 0.010 ns on one core to cfg crossing in func, and in shift by 0.005 ns at tt on one path from the sample FIFO's Gray write pointer into its synchronizer and by 0.075 ns at ff on 24 paths from the FIFO's words into the PSS bank's history (0.812 ns in all). The flow repairs shift hold only at placement estimates (`flow/shift_hold.tcl`) and functional hold last on the global route's estimate (`flow/grt_finish.tcl`), and nothing repairs the routed design.
- No repair of the routed design runs (`ROUTE_REPAIR_ROUNDS` = 0). The rounds of `flow/route_repair.tcl` must fit in the routing session, since the routed database read from disk does not route again, and they do not converge quickly where cells are added in the west strip and the south band. R13's first round cut the antenna nets from 150 to 33 but read setup -0.386 ns and 178 slew and capacitance misses after its route (`runs/route_21_multicycle.rst`), R14's 149 to 26 for -0.75 ns and 171, and R15's 142 to 20 for -0.214 ns and 236 (`runs/route_23_row_start.rst`). A clean build with up to four rounds broke the met3 minimum area 1,914 times and met1 width, spacing and NS_Metal rules 34 times in all (`runs/route_24_clean_build.rst`); which round did so, and why, was not found. The density of those bins, not the router's settings, is the cause to fix. A small ECO on R14's route read from disk stopped in its first routing pass on reset pins without an access point (DRT-1231), with and without `-no_pin_access` (`runs/route_23_row_start.rst`).
- The trees miss their insertion and skew aims (3.833, 4.109 and 3.372 ns, skews 0.696, 0.673 and 0.823 ns in the core, cfg and sample domains on R16). `cfg_clk`'s five root pads (1.05 ns) come from padding to the core domains' mean at placement estimates, and tree nets route up to 2.2 times their planted lines, partly on met1 and met2. A tree padded and evened on a global route of its own nets has not been tried. The clock pin slew at tt passes on R16's route (143.7 ps); on R14's it missed by 0.98 ps behind one leaf gate, so its margin is small.
- `scan_clk` reaches the `cfg_clk` mux's test input about 1.2 ns before the core and sample muxes' (0.552 against 1.724 and 1.882 ns at ss on R12, scratch timing run), so the register file's registers lead the shift mode's mean arrival. The flow does not balance the three mux inputs: R16's shift port skew reads 1.294 ns against 1.2 (`u_regs.read_coefficient[4]` at 3.845 ns, mean 5.139 ns), R15's 1.339 ns, R14's 1.457 ns, R13 passed at 1.0608 ns and R12 missed by 2 ps.
- The density aims of the region plan are not met. R7's placement comes near them (10 bins over 60%), but the tree stage's gate copies, leaf delay cells and lines take it to 74 bins over 60% and the west strip to 71%, and global route ends at 96. Padding the registers at placement does not help (76 after the tree stage, probe D2), and the register file in the south band, as the plan has it, overfills that band (36 bins over 60% at placement against 10, probe D1) (`runs/route_19_grt_diodes.rst`). R13 ended global route with 120 bins over 60% (`runs/route_21_multicycle.rst`). Two faults of the region review stay open: the pin offset rule of the mirrored rows, and no keep-out at row 4's south edge (`doc/design_review.rst`, FP2 and FP4).
- `handoff/` holds R16's views, sign-off's rebuilt check passes on them with R16's build, and `make views-check` passes on them at every corner; a build that does not repeat R16's layout, as on another machine, fails the rebuilt check. The models are a late and an early Liberty file per corner, since OpenROAD's `write_timing_model` keeps only the latest path to each output and takes the capture insertion off setup arcs under a latency-free max delay (`tests/views/writer.sh`).
- A start request that arrives while a stored subframe waits for its first estimate, with or without a stop waiting for that estimate, makes the estimator ready only when that estimate is offered, up to 18 core cycles after the request at 9 taps in a sweep on the RTL of `3dbea1a`. The design review's DR7 counts the 7-cycle latency from a start that cancels a waiting stop, so that case stays open (`doc/design_review.rst`). `fft_ready` must stay low while stored values wait to be read, and the estimate does not exist before the fill ends, so no change to the link or the control alone makes it ready sooner.
- The two surviving mutants (15 and 20 in the draw of R15 and R16) are explained in `doc/testbench.rst`.
- A schedule stop also waits while the link buffer holds a word of symbol 2, 6 or 10 that the extractor then discards (a row out of order), so an FFT link that offers such rows back to back, with no gap and no other row, holds the stop until it pauses. Found by reading the RTL of `8a83c7d`; no bench case offers rows out of order at a boundary.
- The bench's leads of a subframe's first RS word around a schedule stop run at 9 taps only, the testbench's `FREQ_TAPS`; the repair does not depend on the tap count, but no run checks it at 11 or 13.
- The restart test with SDF delays ran with 5 restarts at ss and ff on R7n's routed netlist (route bounded after pass 8): no timing miss and no unknown value at either corner, once the SRAM monitors were armed at the first reset release as the flops' are (`runs/route_17_converged.rst`). The whole run of 100 restarts takes 7 to 10 hours in Icarus, so it has not been run with delays.
- `tests/bench_checks/run.sh` shows the restart bound, the restart counts and the RS 2 stall counter failing on bad inputs; it is not part of `make ci`, and it has no case for `+test=boundary`'s check of its stimulus. `tests/clock_tree/run_tests.sh` ended all 8 cases as expected on R5p's final routed database. `tests/sdf/run_tests.sh` ended all 7 cases as expected on R7n's ff netlist.
- `bash tests/unit/ctrl/run.sh` fails one item: its Verilator build of the control bench times out in the first section ("core ready after reset"), while the Icarus build of the same bench passes all 317 items (six of them new at `8a83c7d`, for the schedule stop's withdrawal). The cause has not been looked for.
- `scripts/run_bench.sh` and `tests/unit/search/run.sh` fix Verilator's build at 4 jobs.
- No release 1.0: no run is signed off (R16 is open on slack, clocks, antenna and electrical).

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
| `make cts`, `make shift`, `make grt` | the clock and reset trees, hold repair in shift mode, and global routing in three stages: repair, antenna guard buffers and jumpers, then a last slew repair with margin, guard buffers on every antenna run over twice its limit, timing repair and one diode pass on a fresh route (`flow/grt_finish.tcl`) |
| `make route`, `make final`, `make gds` | detailed routing and, in the same session, the route's extraction and reports; with `ROUTE_REPAIR_ROUNDS` above 0 (0 by default), as many rounds of antenna guard buffers, diodes and slew, setup and hold repair on the routed design's own extraction with the changed nets routed again (`flow/route_repair.tcl`); fill and the final views; the GDS from KLayout |
| `make synth-slack` | the synthesized netlist's worst register-to-register slack by unit at ss, with ideal clocks and no wires |
| `make signoff` | the whole flow to GDS, the hand-off views (`make views`), `signoff run signoff/csce.toml` and then the own checks (`make checks`) |
| `make views` | the hand-off views of the final database in `build/csce/views_out`: GDS, netlists, SPEF and Liberty models at ss, tt and ff, constraints of both modes and the abstract |
| `make handoff` | copies the abstract, the models and the constraints into `handoff/` for committing |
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
