# BEAMISH-CSCE

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver, built from SystemVerilog RTL for sky130hd at 78.75 MHz. A capture unit decimates two antennas' samples from 30.72 to 1.92 Msps into an asynchronous FIFO. A PSS matched-filter bank and an SSS detector find the cell and its frame timing. In MBSFN subframes an extractor, a delay-spread estimator and an interpolator turn the reference signals into 24,000 two-antenna channel estimates a subframe, one a cycle, held in eight 512x32 SRAMs. AXI4-Lite configures the block and reads its results.

![Placed layout, cell density of run P3 at commit df3da8e](runs/csce_place.png)

## Status

The design is not signed off. The last whole sign-off ran on run V2b: run V2's detailed route (a clean checkout of `980d86b` through `make signoff`, bounded at 17 passes, 1,511 violations left; `runs/route_7_release.rst`), with the final stage, GDS, a whole `signoff run` in both modes at three corners and the own checks (`make checks`) run again at commit `1243ad1` (`runs/route_8_signoff.rst`). Sign-off: FAIL, with 20 checks passed and routing, antenna, drc, lvs, slack, clocks, electrical, rtl and record failed, each listed in `signoff/pending` with its figure. The table of targets below gives V2b's figures unless a row names another run; the rows that name R5p give sign-off's slack, clocks and electrical checks (`--only`, so no verdict) on a route that still has 15,332 router violations (`runs/route_14_margin.rst`).

Every class of V2b's misses has a change on main since then, listed in the next table with the figures of the stages it has reached. None has been through a clean detailed route or a whole sign-off yet: the next `make signoff` from a clean checkout takes them through, and until then the misses stay open. RTL freeze is declared at commit `04381d6`. Two RTL changes have followed, each with its reason from a slack report: the pipelined AXI4-Lite read of `b457fb5` (V2b) and the SSS sums in four groups of `020c3b9` (R1 and Q3). The outline is fixed at 1,768 x 2,652 um (45% starting utilization, 1.5:1), and the flow pins it (`DIE_WIDTH` in `flow/config.mk`). Since `cef1f4f` synthesis maps the SSS detector and the spread estimator for delay, which adds 14,400 um2 of cells and takes the placed utilization to 46.0% (run P8). The own utilization check keeps its 45% within 0.5 points, so that item is listed as open in `signoff/pending`. Since `020c3b9` the SSS detector sums its terms in four registered groups instead of two halves, with the same latency and the same results, since the half sums' path read -1.368 ns at global route in run Q3 and -2.811 ns before repair in R1. The global route is two stages, each with repair: the second routes again in a new session and repairs on that route's estimate (`flow/grt_repair.tcl`). Neither puts in antenna diodes any more (`b16e4ad`): in runs P8d and R1 the diodes took `core_clk` from -0.135 ns after setup repair to about -1.55 ns. Both stages put a receiving buffer beside each gate that a long run takes over five times its antenna limit and add the router's jumpers (`flow/antennas.tcl`); the diodes go in on the routed design, in the ECO stage ahead of its timing repair (`flow/eco.tcl`). Since `0972fb1` the tree lines get a repeater every 1,000 um instead of 2,000 um, since the router put part of a 1,808 um estimator line on met2 and met1, where it took 1.94 ns. Since `3d3a12d` the second stage repairs setup once more after the reroute of its first repair. Run R3 (`0972fb1`) ends global route at -0.335 ns on `core_clk` at ss (54 endpoints) and run R4 (`3d3a12d`) at -0.557 ns (20 endpoints), -0.315 ns on a fresh route of R4's database; hold is met, there is no overflow, and about 600 nets are left for the ECO's diodes. The second stage's setup repairs in R3 and R4 ended within 0.02 ns, and the loss came from the incremental reroutes after them (`runs/route_13_guards.rst`). Since `09fb516` those repairs aim 0.3 ns above zero (`SETUP_REPAIR_MARGIN`): run R5 took R4's first stage through the second at -0.153 ns (21 endpoints, TNS -0.826 ns), within the 0.2 ns gate for detailed routing, with hold met at ff and tt and no overflow (`runs/route_14_margin.rst`). R5's detailed route on 14 threads is the first of the current region plan: it fell from 76,543 violations after the first pass to 1,142 after the 14th, in 3 h 19 min, with passes of 20 to 50 minutes at the end, on one or two threads in a few crowded places; it could not end within the session and was stopped in its 15th pass, with 1,142 violations after the 14th, at 3 h 19 min. A second route of R5's database bounded at its fourth pass (run R5p, 12 threads, the same counts at every pass) put every violation in the west strip and the bands, none in the macro field, in 100 um tiles whose cells fill 57 to 73% against the aims of 50 and 60%; its final stage reads `core_clk` +0.072 ns at ss on the flow's own extraction, setup met at every corner and hold met but for three `core_clk` to `cfg_clk` crossings at ff (-0.026 ns), on a route that still has its shorts and no diodes. The ECO stage (`flow/eco.tcl`, since `0544806` diodes and repair before one route of all changes) has still not run on a routed database.

Since `a3bccc4` the shift hold stage sets its margin by clock tree: R5's shift stage had put 14,933 hold buffers (149,000 um2, 11% of the cells' area) into the bands for about 40 failing endpoints, because its single 0.3 ns margin covered nearly every scan hop, and R5p showed that only the `cfg_clk` tree loses that much from placement estimates to the routed SPEF. Run R6 took R5's tree database through the new stage (1,273 hold buffers) and both global route stages: 103 100 um bins over 60% against 166, no overflow, hold met, `core_clk` -0.305 ns at ss (106 endpoints) at the end, 0.1 ns outside the gate for detailed routing. R6's detailed route on 14 threads had 573 violations after pass 13 at 3 h 33 min (R5: 1,142 at 3 h 19 min), but its late passes took as long as R5's, on one thread, and it was stopped in pass 14 at the session's end, without a database (`runs/route_15_shift_margin.rst`). The detailed route now writes its violation report after every pass, so that a stopped route leaves its map. The ECO stage ran for the first time, on R5p's unfinished route (run R5e): extraction, 2,453 diodes, repair and legalization ran, and its route stopped in its first pass on the old wires of untouched nets (DRT-1010); the stage now takes those wires off and routes again while their number falls (`5a50674`, `da02742`), and no ECO route has yet got through its first pass. The IR drop with the supply fed at the met5 strap ends only reads 0.327% (VDD) and 0.314% (VSS) on R5p's final database (run R5p-ir).

| V2b miss | Change on main | Figure since, not routed | Run | Commit |
|---|---|---|---|---|
| Routing, DRC, LVS shorts: 1,458 of 1,511 violations in the west strip | SRAM rows snapped from their own planned places (channels 66.5 to 73.4 um, against 59.5 um before), groups kept 20 um off the field's west and north faces, read words placed with their sources | bins over 60%: 8 against 10; bins beside a macro over 50%: 22 against 38; global route without overflow (met1 46.9%, met2 44.3% of the derated tracks) and 21 antenna nets left after the diodes, against 38 in V2; with the shift hold margin by tree (R6) 103 bins over 60% against R5's 166, and a detailed route with 573 violations after pass 13 against R5's 1,142, not finished | P3, P4c, R6 (`runs/place_4_regions.rst`, `runs/route_10_grt.rst`, `runs/route_15_shift_margin.rst`) | `df3da8e`, `812687b`, `a3bccc4` |
| Setup, readback -2.099 ns at ss | pipelined AXI4-Lite read, one more `cfg_clk` cycle of latency (`doc/interface.rst`) | `cfg_clk` +3.510 ns after placement and +1.016 ns at global route after repair, with the calibre figures | P4, P4c | `b457fb5` |
| Setup inside the core at global route, -1.224 ns in P6 (interpolator multipliers, SSS sums) | SSS detector and spread estimator mapped for delay (M1), coefficient registers moved to their multipliers, legalization after repair of only the changed cells; SSS sums in four registered groups; no diodes at global route, guard buffers and jumpers instead; tree lines repeated every 1,000 um | `core_clk` -0.153 ns at ss at the end of global route in R5 (21 endpoints, interpolator multipliers; -0.335 ns in R3, -0.557 ns in R4), hold met at ff and tt, `cfg_clk` +2.238 ns; ideal-clock slack of `u_sss` 5.764 ns (M1c: 4.749) | M1, R2 to R5 (`runs/synth_2_mapping.rst`, `runs/route_13_guards.rst`, `runs/route_14_margin.rst`) | `e3f1c61`, `cef1f4f`, `020c3b9`, `b16e4ad`, `0972fb1`, `3d3a12d`, `09fb516` |
| Flow parasitics 5.4% C and 20% R below sign-off's | per-corner layer and via RC from the calibre rules in every stage, and one extraction per corner in the final stage (`flow/layer_rc.tcl`) | on routed gcd the final stage gives the calibre extraction's slack at every corner | RC1 (`runs/rc_1_correlation.rst`) | `897f45c`, `1d1ac57` |
| Clock pin slew 298 ps, insertion 3.987 / 3.615 / 3.654 ns, skews 0.875 and 1.156 ns | leaf gate copies of at most 8 registers within 100 um on `sdlclkp_4`, feed cells beside the roots, bottom nodes of up to 16 within 300 um, test enables of the copies buffered again | at placement estimates and ss: insertion 3.297 (core), 3.129 (cfg) and 2.718 ns (smp); skews 0.400 (core) and 0.401 ns (smp), core/cfg crossings -0.261 and +0.369 ns; no clock pin over 150 ps at tt (424 over 120 ps) | W18 (`runs/route_9_tree.rst`) | `956061b` to `188ae02` |
| Reset release spread 1.681 ns | estimator reset planted like a clock tree from its synchronizer at the centre of its pins, early leaves delayed | 0.623 ns at placement estimates; removal at ff +1.042 ns, recovery at ss +7.736 ns (own timer session) | W18 | `aa4fae4`, `54d8058` |
| Shift hold -0.592 ns, hold at SRAM pins at tt | shift hold stage, tt among the global route corners; since `a3bccc4` its margin is set by clock tree, 0.3 ns on `cfg_clk`'s and 0.15 ns on the others, from the loss measured on R5p | shift hold +0.398, +0.126 and +0.206 ns at ss, ff and tt at placement estimates, with 1,273 hold buffers instead of 14,933 | R6 (`runs/route_15_shift_margin.rst`), P4 | `a3bccc4`, `27b7362` |
| rtl: 1,186 registers not shown equal | synthesis keeps every register bit apart and in its RTL encoding; chains end on a flop that resets to 0 | every register of the placed netlist proved | equiv-1d (`runs/equiv_1_names.rst`) | `32fada2`, `e4b8323` |
| IR at sign-off's default sources (0.06%) | supply pins only at the met5 strap ends on the west and east edges, where the top feeds the block | 0.327% VDD, 0.314% VSS with sign-off fed at the 260 and 264 strap-end pin shapes (`signoff run --only ir` on R5p's final database, whose signal route is unfinished) | R5p-ir (`runs/route_15_shift_margin.rst`) | `7a801d7` |

The routed layout of run R5p, R5's detailed route bounded at its fourth pass with 15,332 router violations left, through the final stage and GDS (not a clean route, and not signed off):

![Routed layout of run R5p, commit 0544806, route bounded at pass 3](runs/csce_route.png)

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Estimator throughput (`est_subframe_cycles`) | at most 24,000 cycles | 24,000 | sign-off bench, V2b | `1243ad1` |
| Estimator restart latency (`restart_cycles_max`) | at most 7 core cycles | 2 | sign-off bench, V2b | `1243ad1` |
| Bench on the final netlist (gatesim) | all runs pass | 20 of 20 (V2b, routed); 20 of 20 on the placed netlist of equiv-1d | V2b, equiv-1d | `1243ad1`, `e4b8323` |
| Setup, routed, func | met at ss, tt, ff | met at every corner on R5p's unfinished route (sign-off's slack check; flow: +0.072 ns at ss); V2b: -2.099 ns at ss | R5p (route bounded at pass 3), V2b | `0544806`, `1243ad1` |
| Hold, routed, func | met | -0.026 ns at ff on 3 `core_clk` to `cfg_clk` crossings, met at ss and tt, on R5p's unfinished route: missed; V2b: -0.162 tt, -0.135 ff ns at SRAM `addr1` pins | R5p, V2b | `0544806`, `1243ad1` |
| Setup and hold, routed, shift | met | setup met; hold -0.0001 ns at ff on one endpoint (`u_regs.coefficients[587]` to `u_interp.coefficient[59]`), R5p's unfinished route: missed; V2b: hold -0.592 ns at ss | R5p, V2b | `0544806`, `1243ad1` |
| Recovery and removal, both modes | met | recovery met everywhere; removal -0.029 ns in shift at ss (2 pins of `core_free_reset_sync`): missed | V2b, `scripts/reset_timing.py` | `1243ad1` |
| Insertion delay (core, cfg / smp), routed, ss | 3.5 / 3.0 ns | 3.898, 4.367 / 3.222 ns on R5p's unfinished route (V2b: 3.987, 3.615 / 3.654): missed | R5p, `scripts/clock_tree.tcl` | `0544806` |
| Skew within a domain and across core/cfg | 0.6 ns | core 0.904, cfg 1.171, smp 0.878; crossings -1.016 and +1.241 ns on R5p's unfinished route (V2b: 0.875, 0.393, 1.156; -0.604 and +0.650): missed | R5p, `scripts/clock_tree.tcl` | `0544806` |
| Clock pin slew at tt | 150 ps | 143 ps, none over, on R5p's unfinished route (V2b: 298 ps, 5,332 pins over); two port skew items of sign-off's clocks check fail: one `cfg_clk` port register 0.873 ns from the mean (limit 0.762), 557 scan clock port registers outside 1.2 ns | R5p, sign-off clocks | `0544806` |
| Reset release spread per domain, ss | 1.5 ns | 1.551 ns (estimator), others at most 0.736, on R5p's unfinished route (V2b: 1.681): missed | R5p, `scripts/reset_release.tcl` | `0544806` |
| Global route overflow | none | none | V2 | `980d86b` |
| Detailed route and DRC | clean | 1,511 router violations after 17 passes; sign-off 418 shorts, DRC m1.2 199, m2.2 125 and others: missed | V2, V2b | `48d79b5`, `1243ad1` |
| LVS | clean | 80 shorts from the unfinished route; all else matched | V2b | `1243ad1` |
| Antenna | clean | 157 nets: missed | V2b | `1243ad1` |
| Slew and capacitance | Liberty and SDC limits | 530 slew misses at ss and 5 at tt (`cfg_clk` tree lines), no capacitance miss, on R5p's unfinished route without diodes: missed; V2b: 5,221 and 10 | R5p, V2b | `0544806`, `1243ad1` |
| Static IR drop per rail | at most 3% | 0.327% VDD (5.89 mV), 0.314% VSS (5.64 mV), fed at the met5 strap ends only, on R5p's final database (signal route unfinished; the grid is whole); V2b: 0.049% and 0.061% fed over all top straps | R5p-ir | `0544806` |
| Idle power ratio | at most 15% | 6.00% (7.118 over 118.557 mW, tt, sign-off's SPEF) | V2b, `scripts/idle_power.sh` | `1243ad1` |
| Flops behind clock gates | at least 90% | 99.0% | V2b, `scripts/gated_flops.tcl` | `1243ad1` |
| Starting utilization | 45% | 44.51% | V2b, `scripts/utilization.tcl` | `1243ad1` |
| No unknown control output after reset | none | none in 300 cycles of each clock, final netlist | V2b, `scripts/xcheck_reset.sh` | `1243ad1` |
| Scan flush of the final netlist | all chains | 16 of 16 | V2b, `scripts/scan_flush.sh` | `1243ad1` |
| Final netlist against the RTL (sign-off rtl) | proved | every register proved, 845 of 51,662 compare points on random cycles, on the placed netlist; V2b's routed netlist left 1,186 of 16,889 registers not shown equal, all behind registers that synthesis merged or recoded (`runs/equiv_1_names.rst`) | equiv-1d (placement) | `e4b8323` |
| Cells | the design's own estimate of 66,671 (first estimated at 38,000; specification, section Size) | 66,671 at synthesis (59,380 in V2b) | P8 | `cef1f4f` |
| Starting utilization at the frozen outline | 45% | 46.0% at placement: open (`signoff/pending`) | P8, `scripts/check_floorplan.tcl` | `cef1f4f` |
| RTL coverage, all bench runs | 90% of lines and branches | 99.5% of lines, 97.8% of branches | V2b | `1243ad1` |
| Bench mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% | `make ci` | `0972fb1` |

`make ci` passed from a clean checkout with an empty home folder in 1,172 s at `355db13`, with a detailed route running beside it. CI runs the flow through placement only; the stages after it run in `make signoff`, and the later commits change only records, the README and a comment in `flow/detail_route.tcl`.

Open items, beyond the misses in the table:

- No detailed route has finished since V2's, which took 4 h 18 min and left 1,511 violations. R6's route (fewer hold buffers, `a3bccc4`) reached 573 violations after pass 13 at 3 h 33 min and was stopped in pass 14; its last passes ran on one thread for 18 to 47 minutes each (`runs/route_15_shift_margin.rst`). R5's route on the current region plan (14 threads) fell to 1,142 violations after its 14th pass in 3 h 19 min, mostly met1 and met2 shorts and spacing, and its last passes ran on one or two threads for 20 to 50 minutes each (`runs/route_14_margin.rst`). The aim of 0 violations within 2 hours is missed on that showing. The probe R5p (`scripts/overflow_map.py --drc` on its router report after pass 3) puts every violation in the west strip (x 0 to 300 um) and the north and south bands, none in the macro field; the 100 x 200 um area by the west clock ports holds 73% cell area and 1,440 of the 14,629 violations.
- The density aims of the region plan are not met: at most 50% in a 100 um bin beside a macro and 60% anywhere. Placement P3 has 8 bins over 60% (worst 65%) and 22 beside a macro over 50%, most along the field's south face, because the bands hold their units at 52 to 54% and only the west strip and the field's channels have room (`runs/place_4_regions.rst`). Two faults of the region review stay open: the pin offset rule of the mirrored rows, and no keep-out at row 4's south edge (`doc/design_review.rst`, FP2 and FP4).
- The antenna diodes go in on the routed design, in the ECO stage, with its repair on the extracted parasitics, and one route takes both (`0544806`); one more diode round follows if that route breaks the antenna rule again. That stage has not yet run. R5 leaves 609 nets over the antenna ratio after its guard buffers and jumpers, and 290 pins over their slew or capacitance limit, most on tree lines and reset branches, which repair leaves alone (`cfg_clk_line18_1/A` 1.15 ns against 0.75 ns at ss).
- Shift hold is repaired at placement estimates only. Reading both modes into one session lost the port budgets' reference pins, which gave false hold misses of the whole insertion delay (P4), so the shift stage keeps a margin instead: since `a3bccc4` 0.3 ns on the `cfg_clk` tree and 0.15 ns on the others. On R5p's unfinished route the other trees lost up to 0.27 ns at a few endpoints (0.04 to 0.18 ns at the first percentile), so a shift hold miss after routing is possible there; the ECO stage repairs hold in the functional mode only, and no routed sign-off has yet read shift hold with these margins.
- The trees' insertion at placement estimates is still above the aims of 3.0 ns (core and cfg) and 2.6 ns (smp) that leave room for routing: 3.297, 3.129 and 2.718 ns with `scripts/clock_tree.tcl` on the committed tree stage (run W18, `runs/route_9_tree.rst`), and 3.460, 3.531 and 3.080 ns with global route estimates on W13's tree, where `smp_clk` skew reads 0.709 ns because its free registers lie in the control unit in the south band. Roots at their trees' centroids raised core insertion to 4.014 ns (W6), and a double-width rule on the trunks kept global routing from converging (W17); both were taken out. With a line repeater every 1,000 um (`0972fb1`) the tree stage's own report reads a worst insertion of 3.471 ns (core) and 3.388 ns (cfg) at placement estimates in R3, against 3.311 and 3.246 ns in R2 with 2,000 um.
- Tree and reset lines that cross the macro field run in its channels on met1 and met2: in R5's global route 273 of 991 tree and reset nets have over 100 um there (the estimator reset line `est_reset_rst_line46_1` 1,337 um, the clock line `est_clk_line70_1` 970 um), although the flow gives clock nets met3 and met4 (`flow/route_layers.tcl`); a fresh global route of R5's tree database in a scratch session put `est_clk_line70_1` on 1,034 um of met1 and met2 as well. The SRAMs block met1 to met4 and met5 holds the supply straps, so the channels between the SRAMs are the only way across. The cause of the clock nets' lower layers was not found. The channels themselves held no router violation after pass 3 of the probe R5p, but the lines' slew and delay grow on met1 and met2 (`runs/route_14_margin.rst`).
- The static IR drop with the supply fed at the strap ends alone was measured on R5p's final database only (0.327% VDD, 0.314% VSS), whose signal route is unfinished and which has no ECO; its supply grid is whole, but the figure has not been read on a clean route.
- The hand-off views have been built from a placed database of commit `ec02dfc` (which `handoff/` holds) and from P6's global route, never from a routed one. `make views-check` fails at every corner on four windows of the timing models, from two faults of OpenROAD's `write_timing_model` shown on an 11-cell case (`tests/views/writer.sh`): it keeps only the latest path to an output edge (`axi_irq`'s earliest arrival 0.562 ns late at ss), and takes the capture clock's insertion off the setup arcs of inputs under a max delay that ignores clock latency (`smp_clk_valid`, and `scan_in[0]` and `scan_in[1]`, whose budget the functional constraints now give to the sample clock since `f30ccbc`). Sign-off's `rebuilt` check compares `handoff/` with `build/csce/views_out` and fails until both come from a final routed run (`runs/views_2_check.rst`).
- The two surviving mutants of the current draw (15 and 19, at `0972fb1`) are explained in `doc/testbench.rst`, with the earlier draw's mutant 23, which the SSS change took out of the draw.
- The restart test has run with SDF delays only on P6's global route, 5 restarts at ss and at ff, both without a timing miss or an unknown value (`runs/sdf_1_restart.rst`). The whole run of 100 restarts takes 7 to 10 hours in Icarus, and an attempt at ss stopped at its hour's limit near core cycle 11,200 of 114,373.
- `tests/bench_checks/run.sh` shows the restart bound, the restart counts and the RS 2 stall counter failing on bad inputs; it is not part of `make ci`. `tests/clock_tree/run_tests.sh` ends all 8 cases as expected on a placed and on a tree database, and has not been run on a routed one.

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
| `make cts`, `make shift`, `make grt` | the clock and reset trees, hold repair in shift mode, and global routing in two stages with repair, antenna guard buffers and jumpers |
| `make route`, `make eco`, `make final`, `make gds` | detailed routing, antenna diodes and repair of the routed design on its own extraction with the changed nets routed again, fill and the final views, and the GDS from KLayout |
| `make synth-slack` | the synthesized netlist's worst register-to-register slack by unit at ss, with ideal clocks and no wires |
| `make signoff` | the whole flow to GDS, the hand-off views (`make views`), `signoff run signoff/csce.toml` and then the own checks (`make checks`) |
| `make views` | the hand-off views of the final database in `build/csce/views_out`: GDS, netlists, SPEF and Liberty models at ss, tt and ff, constraints of both modes and the abstract |
| `make handoff` | copies the abstract, the models and the constraints into `handoff/` for committing |
| `make views-check` | reads the committed abstract into a wrapper die and times the committed models against the block at each corner |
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
