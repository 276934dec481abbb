Whole sign-off of run V2 at 1243ad1, and the own checks on its routed design
===========================================================================

Run V2b
-------

Run V2b is run V2's checkout (``runs/route_7_release.rst``) moved to commit ``1243ad1``, with ``make -o build/csce/6_2_route.odb signoff``: the detailed route of V2 is kept as it was, and the final stage (fill, supply ties, names, extraction), the GDS, ``signoff run signoff/csce.toml`` (whole, both modes, three corners, 8 jobs) and ``make checks`` ran again. The ``-o`` is needed because commit ``731bfa2`` changed ``flow/config.mk``, which every stage's stamp hashes, so a plain ``make`` would have rebuilt the design from synthesis. The sign-off run ended after 2,105 s; its last checks were drc (done at 1,687 s) and rtl (2,105 s).

The final stage took the dont_touch marks off 2,936 nets before tying supplies, took stray backslashes out of 64 names and renamed 4,117 nets apart from cells. Sign-off's grid check then passed (0 supply pins on no net, against 5,860 in V2), and with it the drop analysis.

Verdict: ``SIGNOFF FAIL``, 20 checks passed; failed rtl, routing, antenna, drc, lvs, slack, clocks, electrical and record.

.. list-table:: Sign-off checks of run V2b
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, placement, crossings, equiv, macros, parasitics, corners, constrained, exceptions, sdc, power, goals
     - passed
   * - bench, gatesim
     - passed, 16 of 16 and 20 of 20 runs
   * - coverage
     - passed, 99.5% of lines and 97.8% of branches
   * - mutants
     - passed, 90% of all mutants and 100% of the control mutants
   * - grid
     - passed, 7 of 7
   * - ir
     - passed: 0.049% on VDD, 0.061% (1.1 mV) on VSS, with sign-off's default sources over all top straps
   * - routing
     - failed: 418 shorts; 1,423 router rule misses (577 met1 shorts, 331 met2 shorts, 292 met1 and 207 met2 spacing, 3 mcon cut spacing, a few on met3 and met4); 0 opens, no net above met4
   * - lvs
     - failed: 80 shorts from the same spots; opens, ports, devices and the GDS against the database passed (272,686 instances, 70,344 nets)
   * - drc
     - failed: m1.2 (199), m2.2 (125), m1.1 (9), m1.7 (5), m2.7 (4), ct.2 (3), m2.1 (2), m3.2 (2), npc.2 (1 at 679.04, 2130.86 um)
   * - antenna
     - failed: 157 nets, mostly met3 runs into the ``u_est_store`` read data registers (worst ratio 761 against 400)
   * - electrical
     - failed: slew at ss on 5,221 pins (worst 4.653 ns on the net of ``u_est_store.capture[35]``), capacitance on 10 ``u_est_store.capture`` outputs (585 fF against 207 fF); fanout and port buffers passed
   * - clocks
     - failed: clock pin slew at tt 298 ps (limit 150) at ``u_regs.coefficients[412]_reg``, 5,332 of 17,004 pins over; port skews passed in both modes
   * - slack
     - failed: see the table below
   * - rtl
     - failed: ports, outputs (83 of 83), clocks, resets and macro inputs proved; 1,186 of 16,889 registers' next states not shown equal: 63 differ, 1,123 have no partner in the other netlist or are not decided (``u_interp.buffer``, ``u_pss.accumulator_*``, ``u_sss`` bins), 228 exist in one netlist only. Not yet analysed: whether the 63 are real or follow from unpartnered registers has not been read.
   * - record
     - error: ``runs/signoff.csv`` has no row yet; nothing is recorded until a run is worth keeping as the reference

Worst paths by mode and corner (sign-off's slack check, extracted with the kit's calibre rules, 5% derates):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup ns
     - Hold ns
     - Recovery, removal ns
     - Worst setup or hold path
   * - func, ss_100C_1v60
     - -2.099 (449 endpoints)
     - -0.022 (1)
     - 5.603, 0.817
     - ``u_pss.best_metric2[1]_reg`` to ``u_regs.axi_rdata[1]_reg`` (setup, core_clk to cfg_clk)
   * - func, tt_025C_1v80
     - 3.177
     - -0.162 (26)
     - 8.733, 0.396
     - ``u_est_store.macro_read_address[52]_reg`` to ``sram_a0_b2`` ``addr1[7]`` (hold)
   * - func, ff_n40C_1v95
     - 4.243
     - -0.135 (43)
     - 10.081, 0.245
     - the same SRAM address pin (hold)
   * - shift, ss_100C_1v60
     - 10.801
     - -0.592 (12)
     - 21.724, -0.029 (2)
     - ``u_regs.command[0]_reg`` to ``u_ctrl.smp_run_reg`` (hold); ``core_rst_n`` to ``u_ctrl.core_free_reset_sync`` (removal)
   * - shift, tt_025C_1v80
     - 14.701
     - -0.485 (51)
     - 24.861, 0.023
     - ``u_regs.cfg_toggle_reg`` to ``u_ctrl.before_cfg_edge_reg`` (hold)
   * - shift, ff_n40C_1v95
     - 16.263
     - -0.337 (87)
     - 26.296, 0.006
     - ``u_regs.command[0]_reg`` to ``u_ctrl.smp_run_reg`` (hold)

The func setup path crosses the die: the flop drives three ``buf_12`` repeaters, an ``a222oi_1``, and then a chain of 24 repeaters from ``repair_design`` (``clkbuf_1``, ``clkbuf_2`` and ``buf_6``, 0.17 to 0.54 ns each) into the readback mux of ``u_regs``; 11.4 ns of data path against a 12.7 ns core-to-cfg edge pair and 0.76 ns of setup uncertainty.

Own checks (``make checks``) on the routed design of V2b:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_tree.tcl`` (routed database, sign-off's ss SPEF)
     - FAIL, 7 findings: insertion core_clk 3.987 ns, cfg_clk 3.615 ns (limit 3.5), smp_clk 3.654 ns (limit 3.0); skew core_clk 0.875 ns, smp_clk 1.156 ns (limit 0.6), cfg_clk 0.393 ns; crossing skew -0.604 and +0.650 ns (limit 0.6)
   * - ``scripts/reset_release.tcl``
     - FAIL: ``u_ctrl.est_reset_sync`` spreads its release over 1.681 ns (limit 1.5); the other five within 0.070 to 0.812 ns
   * - ``scripts/reset_timing.py`` (sign-off's timing reports)
     - FAIL: removal -0.029 and -0.027 ns in shift at ss on ``u_ctrl.core_free_reset_sync``; recovery and removal met on the other 17,002 pins in both modes and all corners
   * - ``scripts/utilization.tcl``
     - PASS: 44.51% starting utilization
   * - ``scripts/gated_flops.tcl``
     - PASS: 99.0% of 17,004 flops behind 865 clock gates
   * - ``scripts/idle_power.sh`` (final netlist, sign-off's tt SPEF)
     - PASS: idle 7.118 mW over full load 118.557 mW, 6.00% (limit 15%)
   * - ``scripts/xcheck_reset.sh`` (final netlist, Icarus)
     - PASS: no unknown control output in 771 core, 384 cfg and 300 smp cycles after reset
   * - ``scripts/scan_flush.sh`` (final netlist)
     - PASS: 16 of 16 chains flush 64 bits

What the figures point at
-------------------------

- 1,458 of the detailed route's 1,511 violations (its own report) lie between x = 100 and 300 um, in the west strip at the ``u_regs`` coefficient registers, the readback mux and the pins of the four western SRAMs; sign-off's routing, DRC and LVS misses that it lists by place are there too, but for one npc.2 and one mcon spot. The strip was placed at 55 to 68% of its free area (``runs/csce_place_density.txt``), against 44.5% for the design.
- Sign-off's ss extraction (max calibre rules, its own via resistances) gives the design 5.4% more wire capacitance and 20% more wire resistance than the flow's own extraction with ``rcx_patterns.rules`` (sums over the 70,008 nets of V2b's database, both written from the same database). The flow's final report read -1.263 ns on ``cfg_clk`` where sign-off reads -2.099 ns.
- Hold at the SRAM address pins is worst at tt: the SRAMs have a typical view only, while the flow repairs hold at ss and ff.
- The flow repairs hold in the functional mode only, so the cfg-to-core paths that are crossings there but have a hold check on ``scan_clk`` in shift mode were never repaired.
- The diodes go in after the last ``repair_design``: at global route V2 counted 2,907 limit misses after them against 921 slew misses ahead of the first repair, and the long capture nets grew further in detailed routing.
- The worst setup path's launch gate ``_71647__copy5`` drives 14 registers directly (66 fF, 0.324 ns of slew at ss); the clock pins over 150 ps at tt have not yet been traced to their gates.

Run V3: global route with the first of these fixes
--------------------------------------------------

Run V3 (branch work on top of ``d12fb2f``, started from V2's tree database with ``make -o build/csce/5_cts.odb grt``) adds a stage after the tree, ``flow/shift_hold.tcl``, which reads the shift SDC alone and repairs hold at ss, ff and tt with a 0.1 ns margin; adds tt to the global route stage's corners; repairs slew and capacitance again after the diodes, with 20% margins and scan enable and test mode freed; and first kept 35% of met1 back.

At placement estimates the shift stage found hold at -0.257 ns (ff, 20 endpoints), -0.243 ns (tt, 13) and -0.138 ns (ss, 5), put in 97 hold buffers, and left +0.100, +0.174 and +0.283 ns, with shift setup above +10 ns.

With 35% of met1 kept back (V3), global routing had no overflow and 51.2% of the remaining met1 in use (201,770 against V2's 218,209), but ``repair_antennas`` stopped in its own rerouting after 4,766 diodes:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Before timing repair V3 read -1.246 ns on ``core_clk`` and -1.541 ns on ``cfg_clk`` at ss, against V2's -0.994 and -1.648 ns. Met1 is back at 25% for run V3b.

Run V3b kept met1 at 25% and routed without overflow. Before timing repair it read -1.028 ns on ``core_clk`` at ss. A second ``repair_design`` after the diodes, with 20% slew and capacitance margins, then stopped as in run U6:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Run V3c moved the margins to the first ``repair_design`` instead (50%, the margin that ``signoff help closing`` reports for diodes at a top, with scan enable and test mode freed). It ran on one thread for over 25 minutes without finishing its first progress step on 69,839 nets, and was stopped. The stage keeps its plain ``repair_design``, and the diode nets' slew stays open.

Run V3f is what the flow keeps: the shift hold stage, tt in the global route stage's corners, met1 at 25%, and the stage's plain ``repair_design``. From V2's tree it took 1,025 s for the global route stage. No overflow; 10,265 diodes in five rounds (4,469 in the first); 3,155 limit misses in the stage's report (V2: 2,907).

.. list-table:: After repair and diodes, global route estimates
   :header-rows: 1

   * - Figure
     - V2
     - V3f
   * - setup core_clk, ss
     - -0.587 ns (248 endpoints)
     - -0.677 ns (385)
   * - setup cfg_clk, ss
     - -0.695 ns (7)
     - -1.696 ns (9)
   * - hold core_clk, ff
     - -0.136 ns (39)
     - -0.018 ns (3)
   * - hold cfg_clk, ff
     - +0.069 ns
     - -0.024 ns (1)
   * - hold, tt
     - not computed
     - +0.072 ns (core_clk), +0.124 ns (cfg_clk)

The ``cfg_clk`` miss is the readback path again, ``u_pss.best_index2[3]_reg`` to ``u_regs.axi_rdata``: the ``a222oi_1`` of the readback mux drives a long wire (2.29 ns), followed by twelve ``clkbuf_2`` repeaters and six ``buf_8``; no hold buffer is on it. The mux cell has no stronger size in the library, and the path's length follows from where placement puts the PSS results and ``u_regs``. Its slack moved by 1.0 ns between V2 and V3f, whose tree databases differ only by the shift stage's 97 hold buffers, which makes it a candidate for an RTL change (a register at the source side of the readback mux), with the slack report as its reason; none has been made.

Leaf clock gates (runs V3d and V3e)
-----------------------------------

A scratch session of the timer, not a committed check, judged the trees: on a tree database at tt with placement parasitics it counts the register clock pins over 150 ps. On V2's tree it counted 5,075 of 17,869 pins over 150 ps (worst 242 ps), against sign-off's 5,332 pins and 298 ps on the routed design. On the routed database with sign-off's tt SPEF, the pins over 150 ps hang on 539 drivers; the 31 largest groups read out, 16 pins each, are all ``sdlclkp_4`` gate copies, which the tree builds with up to 16 registers within 150 um.

Run V3d split the leaf gates into copies of at most 8 registers within 75 um (1,436 copies added): no pin over 150 ps (worst 142 ps), 400 over 120 ps, 232 of those behind ``sdlclkp_2`` copies of up to 4 registers. The tree's latency stayed within 0.04 ns of V2's (core_clk worst 3.433 ns at ss after padding), and setup after the tree's repair read +0.024 ns on ``core_clk`` against V2's -0.057 ns. Run V3e gave every copy a ``sdlclkp_4``; its global route then ended with 151 overflow, 147 of them on met3, where the clock nets are routed, and stopped (GRT-0116).

Run V3g went back to 150 um with copies of at most 8 registers, all on ``sdlclkp_4`` (900 copies added): 471 clock pins over 150 ps at tt (worst 187 ps), 1,179 over 120 ps, all behind ``sdlclkp_4`` copies. Its global route had no overflow; after repair and 10,586 diodes it read -0.608 ns on ``core_clk`` and -1.095 ns on ``cfg_clk`` at ss, and hold -0.285 ns at ff (36 endpoints) and -0.202 ns at tt on ``core_clk``. Neither V3d's nor V3g's tree is taken into the flow yet: the first was not routed, and the second leaves too many pins near the limit for the routed design, which read about 1.2 times the slew of the estimate in V2.

Run V3h split the leaf gates into copies of at most 8 registers within 100 um, all on ``sdlclkp_4`` (1,163 copies added): no clock pin over 150 ps at tt with placement parasitics (worst 144 ps), 432 over 120 ps. The tree's latency at ss after padding was 3.433 ns on ``core_clk``, 3.343 ns on ``cfg_clk`` and 2.871 ns on ``smp_clk``, and setup after the tree's repair +0.030 ns on ``core_clk``. Its global route had no overflow, with -0.981 ns on ``core_clk`` before repair. The second antenna round's incremental reroute then ran on one thread for over 30 minutes (4,451 and 2,303 diodes in the first two rounds), and the run was stopped by hand. The tree change is not in the flow: it still needs a global route that finishes, and a routed slew figure.
