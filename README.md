# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout, cell density of run P3 at commit df3da8e](runs/csce_place.png)

## Status

The design is not signed off. The RTL now carries five repairs at the ports, merged at `3dbea1a`:

- The sample FIFO's words have no reset, so `smp_rst_n` never hands the search a cleared word.
- The FIFO's read pointer runs on the free core clock, so a flush completes with the search stopped and the FIFO wake comes after `smp_rst_n`.
- The SSS detector copies its record from the PSS bank's history, so no window's decode is lost when its recording falls due during the previous decode.
- The estimator's stop waits for a stored subframe's first estimate, so every restart after a stop is ready within 2 cycles.
- The AXI handshakes are gated by a `cfg_clk` copy of core ready, so none completes while `core_rst_n` is low.

Each has a testbench case that fails on the RTL of `f92d236` and passes now, sign-off's lock, design, bench, coverage and mutants checks pass on the merged RTL, and its synthesized netlist passes every bench run at gate level.

One new layout carries them, run R13 at `6ea8557` (`runs/route_21_multicycle.rst`). Against R12, the first layout of the repairs, it changes two things. The functional constraints give the paths from the interpolator's coefficient registers to its tap products two core periods, since the coefficients load only while the filter pipeline is empty; the estimator unit bench checks at every edge that they never change while a filter input is valid (`29add82`). And the flow parts abutted cells whose npc shapes break npc.1 or npc.2, from a table that `flow/npc_pairs.py` writes from the kit's cell GDS (`a35c8b8`). R13 ended global route at -0.186 ns at ss (R12: -2.319 ns) and routed to 0 violations after pass 21 (about 1 h 26 min on 14 threads; R12: pass 40, 2 h 16 min). Its route before repair went through the final stage, GDS, the hand-off views (`handoff/` now holds R13's), a whole `signoff run` and the own checks. The routing session's first repair round was still routing when sign-off had to start, so no repair of the routed design is in R13.

Sign-off on R13: SIGNOFF OPEN, with 27 checks passed and nothing failed outside the pending list. Setup (+0.095 ns at ss) and hold (+0.002 ns at ff) are met at every corner in both modes, and clocks (`scan_clk`'s shift port skew 1.0608 against 1.2 ns), routing, DRC, LVS, rtl, gatesim (22 of 22), crossings, equiv, ir, power, rebuilt, mutants and coverage pass. Open: antenna (150 nets over the ratio) and electrical (67 slew pins at ss, worst 0.955 ns against 0.75 at `smp_free_clk_line5_1/A`), both on the route before repair. The run is recorded as the reference for the record check (`runs/signoff.csv`). Of the own checks, the clock tree check fails (insertion and skew, as on R7s) and every other passes. The table below gives R13's figures unless a row names another run.

R12 (`03cf4e0`) failed sign-off on setup (-2.702 ns at ss on the coefficient paths), one npc.2 spacing between an abutting `o21ai_0` and `and2_0`, and `scan_clk`'s shift port skew (1.2019 against 1.2 ns), with antenna (171 nets) and electrical (145 slew pins) open (`runs/route_20_port_repairs.rst`).

Before the port repairs, the last whole sign-off ran on run R7s at commit `0c20706` (its final, GDS and view stages unchanged since `8bf23bf`): run R7's global route (`8bf23bf`), routed again with no practical bound to 0 router violations after pass 19 in 5,560 s on 11 threads (run R7f), through the final stage, GDS, the hand-off views, a whole `signoff run` in both modes at three corners and the own checks (`make checks`), without the ECO stage. Sign-off: FAIL, with 25 checks passed. Routing (0 open nets, 0 shorts, 0 rule violations), DRC and LVS passed on it. Setup (+0.128 ns at ss), hold (+0.014 ns at ff), shift hold, recovery and removal, clocks, rtl, ir, gatesim, mutants, coverage and rebuilt (with `handoff/` holding R7s's views) pass. Open: antenna (586 nets without diodes), electrical (357 slew misses at ss, worst 1.269 ns against 0.75 on the branches of `core_free_reset`) and record. Of the own checks, the clock tree check fails (insertion and skew) and every other passes (`runs/route_17_converged.rst`).

Diodes and the repair of the routed design run in the routing session (`3962579`, `bf983fb`), since the ECO stage, which read the routed database from disk, could not route it again in this OpenROAD version (809,913 violations after pass 0 on R7f's route read back, run R7h; `runs/route_17_converged.rst`). `flow/detail_route.tcl` routes, keeps that route as `6_2_1_route.odb`, and sources `flow/route_repair.tcl`, which repairs in rounds on a fresh extraction and routes each round's changes with `detailed_route` in the same session. Run R8's first round, without diodes, still had 209 violations after 14 passes (`runs/route_18_in_session.rst`).

Since `3e1bfc6` and `7eca348` most of that repair moves ahead of the detailed route. A new stage, `flow/grt_finish.tcl`, repairs slew and capacitance at a 20% margin with the reset trees freed, repairs setup and hold, and puts in the diodes on a fresh global route, and the first routed round puts its diodes in with its guard buffers. On run R10 the new stage took the nets over the antenna ratio from 564 to 104 and the slew misses from 143 to 103 on the global route's estimate, at -0.281 ns of setup at ss. R10's detailed route reached 0 violations after pass 32 (2 h 06 min), and its own extraction read 203 antenna nets and 91 slew misses (R7's route: 586 and 357), setup +0.105 ns at ss and hold -0.007 ns at ff on one `cfg_clk` endpoint. Its first repair round (13 guard buffers, 953 diodes, 36 resized cells, 51 buffers, 469 nets routed again) had 2,140 violations after pass 8 (R8's round: 1,309), 2,041 of them at x 200 to 300 um beside the field's west face, and had not converged when this status was written, so R10 has no final database or sign-off. Run R9's first repair round with diodes on R7's route had 12,875 violations after pass 4 (R8's round without diodes: 2,140) when it was stopped to free the cores for R10. The stubborn violations of both runs lie in the west strip and the south band, whose rows the tree stage fills: R7's bins over 60% go from 10 at placement to 74 after the tree stage and 96 at global route, and every cell added later lands in the few free sites between locked cells (`runs/route_19_grt_diodes.rst`). Run R11 (the RTL before the repairs) put the diodes in with five iterations at a 30% margin: 14 nets stayed over the ratio, but 6,570 diodes went in, 154 nets took 16 or more, and 350 slew misses were left. Since `03cf4e0` the stage puts a guard buffer on every pin over twice its limit, SRAM inputs included, and one diode iteration at a 30% margin on the rest, which left 51 nets and 80 slew misses with 2,462 diodes on the same database. Setup at the end of global route read -1.1 ns on R11 and -2.3 ns on R12, both on the interpolator's multipliers in the south band, whose nets the global route's estimate detours after each repair's incremental route: on R11 a repair that read -0.373 ns read -0.932 ns once its changes were legalized and routed (`runs/route_20_port_repairs.rst`).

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

The routed layout of run R13, the port repairs routed to 0 violations with the global route stage's guards and diodes, through the final stage and GDS, before any repair of the routed design (sign-off OPEN on antenna and electrical):

![Routed layout of run R13, commit 6ea8557](runs/csce_route.png)

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | sign-off bench on the repaired RTL | `3dbea1a` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 in the bench, and 2 from every state in which a stop took effect at 9, 11 and 13 taps (a sweep of stop edges on the RTL); a start during a stored subframe's first-estimate fill is ready only when that estimate is offered (open items) | sign-off bench on the repaired RTL | `3dbea1a` |
| Bench on the final netlist (gatesim) | all runs pass | 22 of 22 on R13's synthesized and final netlists (11 runs, the repaired RTL) | R13 | `6ea8557` |
| Setup, routed, func | met at ss, tt, ff | +0.095 ns at ss (`u_pss.best_root[0]` to `u_sss.countdown[14]`), +4.353 at tt, +4.933 at ff; R12: -2.702 ns at ss on the interpolator's coefficient paths, before they had two core periods | R13, R12 | `6ea8557`, `03cf4e0` |
| Hold, routed, func | met | +0.172 ns at ss, +0.010 at tt, +0.002 at ff | R13 | `6ea8557` |
| Setup and hold, routed, shift | met | setup +9.835 ns at ss; hold +0.172 at ss, +0.010 at tt, +0.002 at ff | R13 | `6ea8557` |
| Recovery and removal, both modes | met | met at every corner in both modes, 16,437 asynchronous pins (removal +0.026 ns at tt, func, worst) | R13, `scripts/reset_timing.py` | `6ea8557` |
| Insertion delay (core, cfg / smp), routed, ss | 3.5 / 3.0 ns | 3.786, 4.022 / 3.354 ns: missed (R7s: 3.638, 3.949 / 3.168) | R13, `scripts/clock_tree.tcl` | `6ea8557` |
| Skew within a domain and across core/cfg | 0.6 ns | core 0.729, cfg 0.805, smp 0.876; crossings -0.362 and +0.902 ns: missed (R7s: 0.609, 0.783, 0.831; -0.458 and +0.819) | R13, `scripts/clock_tree.tcl` | `6ea8557` |
| Clock pin slew at tt | 150 ps | 149.51 ps, none of 17,205 register clock pins over; sign-off's clocks check passes | R13, `scripts/clock_slew.tcl` | `6ea8557` |
| Reset release spread per domain, ss | 1.5 ns | every release within 1.5 ns, largest 0.938 ns (estimator) | R13, `scripts/reset_release.tcl` | `6ea8557` |
| Global route overflow | none | none | R13 | `6ea8557` |
| Detailed route | 0 violations within 2 h, no bound on passes | 0 after pass 21, about 1 h 26 min on 14 threads (R12: pass 40, 2 h 16 min) | R13 | `6ea8557` |
| Routing, DRC | clean | 0 of 74,576 nets open, 0 shorts, 0 rule violations; DRC passes (236 KLayout rules), with the one npc pair of the global route parted by `flow/npc.tcl` | R13 | `6ea8557` |
| LVS | clean | passes (the SRAMs as black boxes) | R13 | `6ea8557` |
| Antenna | clean | 150 nets over the ratio on the route before repair, worst 682 against 400 on `_02928_` into `u_est_store.read_late_data[3]`: missed (R12: 171) | R13 | `6ea8557` |
| Slew and capacitance | Liberty and SDC limits | 67 slew pins over at ss in both modes, worst 0.955 ns against 0.75 at `smp_free_clk_line5_1/A`, none at tt or ff, no capacitance miss: missed (R12: 145) | R13 | `6ea8557` |
| Static IR drop per rail | at most 3% | 0.310% VDD (5.59 mV), 0.296% VSS (5.34 mV), fed at the met5 strap-end pin shapes | R13 | `6ea8557` |
| Idle power ratio | at most 15% | 6.65% (8.400 over 126.337 mW, tt, sign-off's SPEF) | R13, `scripts/idle_power.sh` | `6ea8557` |
| Flops behind clock gates | at least 90% | 99.0% (17,205 flops) | R13, `scripts/gated_flops.tcl` | `6ea8557` |
| Starting utilization | 45% within 0.5 points | 45.25% | R13, `scripts/utilization.tcl` | `6ea8557` |
| No unknown control output after reset | none | none, final netlist | R13, `scripts/xcheck_reset.sh` | `6ea8557` |
| Scan flush of the final netlist | all chains | 16 of 16 | R13, `scripts/scan_flush.sh` | `6ea8557` |
| Final netlist against the RTL (sign-off rtl) | proved | passed on R13's routed netlist against the repaired RTL: 16,371 of 17,270 registers' next states proved, the rest resting on 64 random runs of 20,000 cycles | R13 | `6ea8557` |
| Cells | the design's own estimate of 59,621 (first estimated at 38,000; specification, section Size) | 59,621 at synthesis (59,689 before the port repairs, 66,671 with the classic map in P8 to R6) | R12, R13 (same synthesis) | `3dbea1a`, `6ea8557` |
| Starting utilization at the frozen outline | 45% | 45.42% at placement, passed | R7n, `scripts/check_floorplan.tcl` | `8bf23bf` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 97.9% of branches | sign-off on the repaired RTL | `3dbea1a` |
| Bench mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100%; survivors 15 and 19 (`doc/testbench.rst`) | sign-off on the repaired RTL | `3dbea1a` |

`make ci` passed from a clean checkout with an empty home folder at `8d961b6` (R13's sign-off, views and records), in 1,214 s, and before that at `6ea8557` (the flow of R13, 1,294 s at a lower priority beside a 14-thread detailed route) and `03cf4e0` (1,450 s). CI runs the flow through placement only, and the stages after it run in `make signoff`. The later commits change only the README and run records.

Open items, beyond the misses in the table:

- The routed design's repair does not converge quickly where cells are added in the west strip and the south band. R13's first repair round (guards on 14 nets, diodes and repairs on 340 more) still had 1,038 violations after pass 6, 343 of them in the west strip beside the southern read channel's west mouth, where `flow/fence.tcl` fixes the store's read selection registers, and 312 in the south band's bin at x 500 um; runs R9 and R10 ended alike (`runs/route_19_grt_diodes.rst`). That round's route reached 0 violations after about 1 h 35 min, and then read setup -0.386 ns at ss (50 failing endpoints), 178 slew and capacitance misses and 33 antenna nets: fewer antenna nets, but setup and slew lost on the routes of its changes. So R13's sign-off ran on its route before repair, and its antenna (150 nets) and slew (67 pins) misses are those of that route. A route and its repair rounds must fit in one session, since the routed database read from disk does not route again; since `6ea8557` each round's route is kept as it ends. The density of those bins, not the router's settings, is the cause to fix.
- The trees miss their insertion and skew aims (3.786, 4.022 and 3.354 ns, skews up to 0.876 ns, crossing +0.902 ns on R13). `cfg_clk`'s five root pads (1.05 ns) come from padding to the core domains' mean at placement estimates, and tree nets route up to 2.2 times their planted lines, partly on met1 and met2. A tree padded and evened on a global route of its own nets has not been tried.
- The density aims of the region plan are not met. R7's placement comes near them (10 bins over 60%), but the tree stage's gate copies, leaf delay cells and lines take it to 74 bins over 60% and the west strip to 71%, and global route ends at 96. Padding the registers at placement does not help (76 after the tree stage, probe D2), and the register file in the south band, as the plan has it, overfills that band (36 bins over 60% at placement against 10, probe D1) (`runs/route_19_grt_diodes.rst`). The south band's fill also showed in timing: on R11 and R12 the global route's estimate detoured the interpolator multipliers' nets there after each repair, and setup at the end of global route read -1.1 and -2.3 ns (`runs/route_20_port_repairs.rst`). With the coefficient paths at two core periods R13's repairs there added less, and its fullest south band bins read 82, 78 and 67% at the end of global route against R12's 88, 94 and 85%; R13 still ends global route with 120 bins over 60% (`runs/route_21_multicycle.rst`). Two faults of the region review stay open: the pin offset rule of the mirrored rows, and no keep-out at row 4's south edge (`doc/design_review.rst`, FP2 and FP4).
- `handoff/` holds R13's views (its route before repair), and sign-off's rebuilt check passes on them. `make views-check` has not run on them; it passed on R7s's at every corner (largest port window difference 1.8 ps at ss, 1.1 ps at tt, 1.0 ps at ff). The models are a late and an early Liberty file per corner, since OpenROAD's `write_timing_model` keeps only the latest path to each output and takes the capture insertion off setup arcs under a latency-free max delay (`tests/views/writer.sh`).
- A start request that arrives while a stored subframe waits for its first estimate, with or without a stop waiting for that estimate, makes the estimator ready only when that estimate is offered, up to 18 core cycles after the request at 9 taps in a sweep on the RTL. The design review's DR7 counts the 7-cycle latency from a start that cancels a waiting stop, so that case stays open (`doc/design_review.rst`). `fft_ready` must stay low while stored values wait to be read, and the estimate does not exist before the fill ends, so no change to the link or the control alone makes it ready sooner.
- The two surviving mutants (15 and 19) are explained in `doc/testbench.rst`.
- The restart test with SDF delays ran with 5 restarts at ss and ff on R7n's routed netlist (route bounded after pass 8): no timing miss and no unknown value at either corner, once the SRAM monitors were armed at the first reset release as the flops' are (`runs/route_17_converged.rst`). The whole run of 100 restarts takes 7 to 10 hours in Icarus, so it has not been run with delays.
- `tests/bench_checks/run.sh` shows the restart bound, the restart counts and the RS 2 stall counter failing on bad inputs; it is not part of `make ci`. `tests/clock_tree/run_tests.sh` ended all 8 cases as expected on R5p's final routed database. `tests/sdf/run_tests.sh` ended all 7 cases as expected on R7n's ff netlist.
- `scan_clk` reaches the `cfg_clk` mux's test input about 1.2 ns before the core and sample muxes' (0.552 against 1.724 and 1.882 ns at ss on R12, scratch timing run), so the register file's registers lead the shift mode's mean arrival. R13's shift port skew passes at 1.0608 ns against 1.2, but the flow does not balance the three mux inputs, and R12 missed by 2 ps.
- No release 1.0: no run is signed off (R13 is OPEN on antenna and electrical).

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
| `make route`, `make final`, `make gds` | detailed routing and, in the same session, rounds of antenna guard buffers, diodes and slew, setup and hold repair on the routed design's own extraction with the changed nets routed again (`flow/route_repair.tcl`); fill and the final views; the GDS from KLayout |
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
