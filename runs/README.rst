Runs
====

Each row is one run of the flow or of sign-off. Slack figures are at ss_100C_1v60 with 5% derates and the specification's uncertainty, in ns, for ``core_clk`` unless the record says otherwise. Hold is at the same corner until the tree is built. Area is the standard-cell area in um2. A probe is ``make probe``, ten global routing iterations on the placed database with the clock nets left out. A record of each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - ``fcc69de``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 770,861
     - ``synth_1.rst``
   * - synth-2
     - ``6453196``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 689,539
     - ``synth_1.rst``
   * - place-A
     - ``6453196``
     - placement
     - -3.99
     - -1008.4
     - 
     - 
     - 
     - 
     - ``place_1.rst``
   * - place-B
     - ``789da5b``
     - placement
     - -6.49
     - -206.0
     - 
     - 
     - 
     - 
     - ``place_1.rst``
   * - place-C
     - ``0138a81``
     - placement
     - -1.22
     - -36.1
     - 0.45
     - 
     - 
     - 944,511
     - ``place_1.rst``
   * - place-D
     - ``46d1ab6``
     - placement
     - -0.32
     - -1.6
     - 0.45
     - 
     - 
     - 936,722
     - ``place_1.rst``
   * - place-E
     - ``28c9e93``
     - placement
     - -0.13
     - -0.4
     - 0.45
     - not measured
     - 
     - 937,732
     - ``place_1.rst``
   * - cts-1
     - ``28c9e93`` placement (run E), ``0c24226`` tree
     - clock and reset trees, repair
     - 0.042
     - 0.000
     - 0.040 (ff)
     - 
     - 
     - 1,025,824
     - ``route_1_tree.rst``
   * - grt-1
     - ``28c9e93`` placement (run E), ``0c24226`` route
     - global route, stopped on congestion
     - 
     - 
     - 
     - 48,567
     - 
     - 1,025,824
     - ``route_2_grt.rst``
   * - place-F
     - ``420c7ec``
     - placement
     - -0.065
     - -0.131
     - 0.46
     - not measured
     - 
     - 952,524
     - ``place_2_channels.rst``
   * - cts-2
     - ``420c7ec``
     - clock and reset trees, repair
     - 0.055
     - 0.000
     - 0.047 (ff)
     - 
     - 
     - 1,042,874
     - ``route_3_tree.rst``
   * - grt-2
     - ``420c7ec``
     - global route, stopped on congestion
     - 
     - 
     - 
     - 81,719
     - 
     - 1,042,874
     - ``route_4_grt.rst``
   * - place-E3
     - ``7c61f3f`` variant, see record
     - placement, probe
     - -2.279
     - -30.3
     - 0.63
     - 34,107 (probe, clocks included)
     - 
     - 961,671
     - ``place_3_bands.rst``
   * - place-F1
     - ``7c61f3f`` variant
     - placement, probe
     - -2.785
     - -34.1
     - 0.63
     - 24,572 (probe)
     - 
     - 962,317
     - ``place_3_bands.rst``
   * - place-G1
     - ``7c61f3f`` variant
     - placement, probe
     - -3.033
     - -29.4
     - 0.63
     - 27,940 (probe)
     - 
     - 964,270
     - ``place_3_bands.rst``
   * - place-H1
     - ``7c61f3f`` variant
     - placement
     - -2.936
     - -25.6
     - 0.63
     - 
     - 
     - 959,117
     - ``place_3_bands.rst``
   * - place-H2
     - ``7c61f3f``
     - placement, probe
     - -0.517
     - -8.9
     - 0.63
     - 16,083 (probe)
     - 
     - 956,206
     - ``place_3_bands.rst``
   * - cts-3
     - ``7c61f3f``
     - clock and reset trees, repair
     - -0.474
     - -0.703
     - 0.055 (ff)
     - 
     - 
     - 
     - ``place_3_bands.rst``
   * - grt-3
     - ``7c61f3f``
     - global route, stopped on congestion
     - 
     - 
     - 
     - 73,816
     - 
     - 
     - ``place_3_bands.rst``
   * - place-I2
     - ``6824556`` with 45 um channels
     - placement, probe
     - -1.457
     - -10.6
     - 0.63
     - 12,292 (probe)
     - 
     - 954,298
     - ``place_3_bands.rst``
   * - cts-4
     - ``6824556`` with 45 um channels
     - clock and reset trees, repair
     - -1.574
     - -3.272
     - 0.051 (ff)
     - 
     - 
     - 
     - ``place_3_bands.rst``
   * - grt-4
     - ``6824556`` with 45 um channels
     - global route, stopped on congestion
     - 
     - 
     - 
     - 50,527
     - 
     - 
     - ``place_3_bands.rst``
   * - place-J1
     - ``6824556`` with 90 um channels
     - placement, probe
     - -1.861
     - -12.0
     - 0.63
     - 7,778 (probe)
     - 
     - 956,161
     - ``place_3_bands.rst``
   * - place-J2
     - ``6824556``
     - placement, probe
     - -1.667
     - -13.1
     - 0.63
     - 9,397 (probe)
     - 
     - 957,601
     - ``place_3_bands.rst``
   * - place-M2
     - ``0243bf4``
     - placement, probe
     - -0.587
     - -27.2
     - 0.63
     - 1,103 (probe)
     - 
     - 954,030
     - ``place_3_bands.rst``
   * - cts-5
     - ``0243bf4``
     - clock and reset trees, repair
     - -0.152
     - -0.152
     - 0.051 (ff)
     - 
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-5 (J2)
     - ``c12a3c4``
     - global route, stopped on congestion
     - 
     - 
     - 
     - 9,859
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-6 (M2)
     - ``c12a3c4``
     - global route, stopped on congestion
     - 
     - 
     - 
     - 8,210
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-7 (M3)
     - ``2502243`` route settings on the tree of ``0243bf4``
     - global route, stopped on congestion
     - 
     - 
     - 
     - 231
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-8 (M4)
     - ``0243bf4``, adjustments 0.20, 0.10, 0, 0
     - global route, stopped on congestion
     - 
     - 
     - 
     - 225
     - 
     - 
     - ``route_5_bands.rst``
   * - place-N1
     - ``2502243``
     - placement, probe
     - -0.431
     - -13.3
     - 0.63
     - 73 (probe)
     - 
     - 956,855
     - ``place_3_bands.rst``
   * - cts-6
     - ``2502243``
     - clock and reset trees, repair
     - -0.206
     - 
     - 0.049 (ff)
     - 
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-9 (N1)
     - ``2502243``
     - global route, stopped on congestion
     - 
     - 
     - 
     - 283
     - 
     - 
     - ``route_5_bands.rst``
   * - place-R1
     - ``78200fa``
     - placement, probe
     - -0.308
     - -8.6
     - 0.63
     - 1 (probe)
     - 
     - 953,990
     - ``place_3_bands.rst``
   * - cts-7
     - ``78200fa``
     - clock and reset trees, repair
     - -0.127
     - -0.127
     - 0.056 (ff)
     - 
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-10 (R1)
     - ``78200fa``
     - global route without overflow; repair stopped in legalization (DPL-0036)
     - -1.240 before repair
     - -303.2
     - -0.278 (ss)
     - 0
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-11 (R2)
     - ``78200fa`` with no displacement limit in the stage's legalization
     - global route without overflow; repair stopped in legalization (DPL-0036)
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``route_5_bands.rst``
   * - grt-12 (S1)
     - ``78200fa`` with repair outside incremental routing
     - global route and repair; antenna repair stopped on a dont_touch reset net (ODB-0373)
     - -0.316 after repair
     - -1.5 (24 endpoints)
     - -0.030 (after hold repair)
     - 0
     - 
     - 
     - ``route_6_repair.rst``
   * - grt-13 (S1b)
     - S1 with the reset nets freed for diodes
     - antenna repair stopped in its own legalization (DPL-0036, 236 diodes)
     - -0.316 after repair
     - 
     - 
     - 0
     - 
     - 
     - ``route_6_repair.rst``
   * - cts-8 (U1)
     - ``4d31def``
     - synthesis to the new clock trees, repair
     - -0.206
     - -0.421
     - 0.057 (ff)
     - 
     - 
     - 
     - ``route_6_repair.rst``
   * - grt-14 (U1)
     - ``4d31def``
     - global route without overflow; stopped in legalization on a buffer in the east channel (DPL-0036)
     - -1.029 before repair
     - -296.3
     - 
     - 0
     - 
     - 
     - ``route_6_repair.rst``
   * - grt-15 (U1b)
     - ``4d31def`` with the east channel cleared
     - global route, repair, 10,206 diodes, 47 antenna nets left
     - -0.482 (cfg_clk -0.953)
     - -38.8
     - -0.128 (ff)
     - 0
     - 
     - 
     - ``route_6_repair.rst``
   * - route-1 (U1dr)
     - ``8086da7``
     - detailed route of U1b, stopped after four passes
     - 
     - 
     - 
     - 
     - 23,653
     - 
     - ``route_6_repair.rst``
   * - place-U2, place-U3
     - ``c7bfe57`` with the store's group taking cells over the macros
     - placement stopped, the legalizer crashed (signal 11 in group placement)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_6_repair.rst``
   * - grt-16 (U3b)
     - ``c7bfe57``
     - placement to global route with rows in the upright channels; diodes after repair
     - -0.852 (cfg_clk -1.581)
     - 
     - -0.225 (ff)
     - 0
     - 80,293 (first pass)
     - 
     - ``route_6_repair.rst``
   * - grt-17 (U5)
     - ``c7bfe57`` at 0.40 and 0.25 on met1 and met2
     - global route stopped with congestion (GRT-0116)
     - -1.219 before repair
     - 
     - 
     - 112
     - 
     - 
     - ``route_6_repair.rst``
   * - place-U3b
     - ``c7bfe57``
     - placement with rows in the upright channels
     - -1.077
     - -11.1
     - 0.629 (ss)
     - 
     - 
     - 953,028
     - ``route_6_repair.rst``
   * - grt-18 (U6)
     - ``dc8fa30``
     - global route at 0.35 and 0.15 on met1 and met2; stopped after the diodes (EST-0104)
     - -1.097 before diodes
     - -351.2
     - 
     - 0
     - 
     - 
     - ``route_6_repair.rst``
   * - grt-19 (U7)
     - ``5f81493``
     - global route, 9,427 diodes ahead of repair, repair, 209 antenna nets left; 87 minutes
     - -1.458 (cfg_clk -1.889)
     - 
     - -0.046 (ff)
     - 0
     - 
     - 
     - ``route_6_repair.rst``
   * - route-2 (U3dr)
     - ``c7bfe57`` with the detailed route of ``dc8fa30``
     - detailed route of U3b on 14 threads, stopped after eight passes
     - 
     - 
     - 
     - 0
     - 8,459
     - 
     - ``route_6_repair.rst``
   * - route-3 (V1)
     - ``980d86b`` on U7's global route
     - detailed route of three passes, one antenna round, final stage; stopped in reading its own SPEF (STA-1670)
     - 
     - 
     - 
     - 0
     - 37,165, then 129,640 after the antenna round
     - 
     - ``route_7_release.rst``
   * - route-4 (V2)
     - ``980d86b`` to ``0e1601a``
     - ``make signoff`` from a clean checkout: detailed route bounded at pass 16, final stage, GDS
     - -0.715 (cfg_clk -1.263), own extraction
     - 
     - -0.236 (ff)
     - 0
     - 1,511
     - 
     - ``route_7_release.rst``
   * - signoff-1 (V2)
     - ``8a8e9c4``
     - whole sign-off of V2, read before its rtl check ended
     - 
     - 
     - 
     - 
     - 418 shorts
     - 
     - ``route_7_release.rst``
   * - signoff-2 (V2b)
     - ``1243ad1``
     - final stage, GDS, whole sign-off and own checks again on V2's route: FAIL, 20 checks passed
     - -2.099 (func ss, cfg_clk)
     - -154.3
     - -0.592 (shift ss)
     - 0
     - 1,423 router, 418 shorts
     - 1,070,870
     - ``route_8_signoff.rst``
   * - grt-20 (V3)
     - ``d12fb2f`` with the shift hold stage, tt for hold, repair after diodes and met1 at 0.35
     - global route from V2's tree; stopped in antenna repair (GRT-0232)
     - -1.246 before repair
     - -404.1
     - 
     - 0
     - 
     - 
     - ``route_8_signoff.rst``
   * - grt-21 (V3b)
     - ``d12fb2f`` with the shift hold stage, tt for hold, a second repair after the diodes
     - global route from V2's tree; stopped at the second repair (EST-0104)
     - -1.028 before repair
     - -340.8
     - 
     - 0
     - 
     - 
     - ``route_8_signoff.rst``
   * - grt-22 (V3c)
     - as V3b, with 50% margins on the first repair instead
     - stopped by hand after 25 minutes in the first repair
     - -1.028 before repair
     - 
     - 
     - 0
     - 
     - 
     - ``route_8_signoff.rst``
   * - grt-23 (V3f)
     - ``d12fb2f`` with the shift hold stage and tt for hold, as committed next
     - global route from V2's tree, repair, 10,265 diodes
     - -0.677 (cfg_clk -1.696)
     - -56.6
     - -0.024 (ff)
     - 0
     - 
     - 
     - ``route_8_signoff.rst``
   * - grt-24 (V3h)
     - ``b731834`` with leaf gate copies of 8 within 100 um on ``sdlclkp_4``
     - tree and global route from V2's placement; stopped by hand in the second antenna round
     - -0.981 before repair
     - -326.6
     - 
     - 0
     - 
     - 
     - ``route_8_signoff.rst``
   * - place-W0
     - ``ec02dfc``, placed with ``setRC.tcl``, timed again with the per-corner figures
     - placement; tree, shift hold and global route with the flow of ``ec02dfc``, stopped by hand in the first repair
     - -1.829 at placement (cfg_clk -1.374), -1.077 with ``setRC.tcl``
     - 
     - 
     - 0
     - 
     - 953,028
     - ``rc_1_correlation.rst``
   * - place-W1
     - ``1d1ac57``, repaired with the per-corner figures
     - placement, tree, shift hold; global route stopped on overflow
     - -1.065 at placement (cfg_clk -2.458)
     - -19.9
     - +0.066 (ff, tree stage)
     - 171
     - 
     - 975,501
     - ``rc_1_correlation.rst``
   * - gcd-1 (RC1)
     - ``25ebc7c`` on OpenROAD-flow-scripts' gcd, with the project's routing layers
     - detailed route, final stage
     - -5.295 (gcd at 1.1 ns, calibre max), -5.095 with ``rcx_patterns.rules``
     - 
     - 
     - 
     - 0
     - 
     - ``rc_1_correlation.rst``
   * - place-base (this session)
     - ``ec02dfc``
     - placement
     - -1.077 (``cfg_clk`` -0.569)
     - -11.093
     - 
     - 
     - 
     - 953,028
     - ``place_4_regions.rst``
   * - place-P1
     - ``79bee2a`` with the register file in the south band and the FIFO in the upper west strip
     - placement
     - -4.121 (``cfg_clk`` -4.392)
     - -38.395
     - 
     - 
     - 
     - 955,222
     - ``place_4_regions.rst``
   * - place-P3
     - ``df3da8e``
     - placement
     - -0.143 (``cfg_clk`` +3.295)
     - -3.409
     - 
     - 
     - 
     - 953,711
     - ``place_4_regions.rst``
   * - equiv-1a
     - ``ec02dfc``
     - placement; sign-off rtl on the placed netlist: 1,186 of 16,889 registers not shown equal
     - -1.077
     - -11.1
     - 0.629
     - 
     - 
     - 953,028
     - ``equiv_1_names.rst``
   * - equiv-1b, equiv-1c
     - ``32fada2``
     - placement; sign-off rtl proves every register; gatesim 19 of 20 (``scan_out`` after reset)
     - -0.289
     - -15.0
     - 0.63
     - 
     - 
     - 954,245
     - ``equiv_1_names.rst``
   * - equiv-1d
     - ``e4b8323``
     - stitching and placement again; sign-off rtl, equiv, crossings, gatesim (20 of 20), size and structure pass
     - -0.289
     - -14.9
     - 0.63
     - 
     - 
     - 954,234
     - ``equiv_1_names.rst``
   * - cts-9 (W0)
     - ``ec02dfc``
     - tree stage to its reset report, no repair
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-10 (W1)
     - ``ec02dfc`` with leaf gate copies of 8 within 100 um on ``sdlclkp_4``
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-11 (W2, W2b)
     - W1 with a branch fanout of 8 and of 6
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-12 (W3)
     - W1 with bottom nodes of 16 within 300 um
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-13 (W4)
     - W3 with a ``clkbuf_16`` behind each root gate
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-14 (W5)
     - W3 with a ``clkinv_8`` feed where the node depths call for it
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-15 (W6)
     - W5 with the muxes and root gates at the centre of their clock pins
     - tree stage to its reset report; insertion 4.014 ns, not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-16 (W7)
     - W5 with a ``clkbuf_16`` behind a root gate otherwise
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-17 (W8, W8b)
     - W7 with four and with eight lines from the root
     - tree stage, stopped in its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-18 (W9)
     - W7 with the estimator's reset planted like a clock tree
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-19 (W10, W10b)
     - W9 with bottom nodes within 500 and 400 um
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-20 (W11)
     - W9 with the reset leaves evened
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-21 (W12, W12b)
     - W11 with bottom nodes of up to 32 and 24
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - grt-25 (W13)
     - ``aa4fae4``
     - tree stage, shift hold, global route with repair and 10,167 diodes, 36 antenna nets left
     - -0.591 (cfg_clk -0.785)
     - -29.4
     - -0.039 (ff, smp_clk)
     - 0
     - 
     - 
     - ``route_9_tree.rst``
   * - grt-26 (W14)
     - W13's shift database with double width and spacing on the 334 trunk lines
     - global route alone
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``route_9_tree.rst``
   * - cts-22 (W15, W16)
     - W11 with the reset nets as signal nets, then with the trunk rule and the test enable buffered again
     - tree stage to its reset report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_9_tree.rst``
   * - grt-27 (W0g, W13g)
     - the trees of W0 and W13, global routed in a scratch session and timed with its estimates
     - global route alone
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``route_9_tree.rst``
   * - grt-28 (W17)
     - ``188ae02``
     - tree stage and shift hold; global route stopped by hand after 37 minutes, the router dropping the trunk rule from nets
     - -0.045 after the tree
     - -0.045
     - 0.060 (ff)
     - not converged
     - 
     - 
     - ``route_9_tree.rst``
   * - grt-29 (W18)
     - ``ff9ab9a``
     - tree stage, shift hold, global route; stopped by hand in repair
     - -1.002 before repair (cfg_clk -1.064)
     - -310.8
     - -0.230 (ff, cfg_clk)
     - 0
     - 
     - 
     - ``route_9_tree.rst``
   * - place-P4
     - ``9a3ac34`` (P3 with the calibre figures and the tree stage of ``43493fc``)
     - placement, tree, shift hold
     - -0.248 (``cfg_clk`` +3.510)
     - -9.582
     - +0.238 (shift, ff)
     - 
     - 
     - 976,119
     - ``route_10_grt.rst``
   * - grt-30 (P4a)
     - P4 with both modes read into the global route stage
     - global route; stopped before repair, port budgets without reference pins
     - 
     - 
     - -2.293 (false)
     - 0
     - 
     - 
     - ``route_10_grt.rst``
   * - grt-31 (P4b)
     - P4 with a second ``repair_design`` after the diodes
     - global route; stopped on EST-0104 after 8,548 diodes
     - -2.157 before repair
     - -585.8
     - -0.092 (ff) before repair
     - 0
     - 
     - 
     - ``route_10_grt.rst``
   * - grt-32 (P4c)
     - ``27b7362``
     - global route with repair and diodes, 2,401 s
     - -1.176 (``cfg_clk`` +1.016)
     - 
     - -0.013 (ff)
     - 0
     - 
     - 
     - ``route_10_grt.rst``
   * - place-P5
     - ``812687b``
     - placement; floorplan check passed (north 53.8%, south 53.7%)
     - -1.049 (``cfg_clk`` +3.458)
     - -12.256
     - 
     - 
     - 
     - 972,557
     - ``place_4_regions.rst``
   * - grt-33 (P6)
     - ``3e61b87``
     - placement, tree, shift hold, global route with repair and diodes (3,027 s)
     - -1.224 (``cfg_clk`` +2.314)
     - 
     - +0.018 (ff)
     - 0
     - 
     - 974,892 at placement
     - ``route_10_grt.rst``
   * - synth-3 (M1)
     - ``7f9ca6d``
     - synthesis only, five ABC scripts in scratch folders, timed with ideal clocks and no wires
     - +1.024 with ``&nf`` (main), +4.278 with ``map`` on the interpolator, SSS detector and spread estimator (M1c)
     - 
     - 
     - 
     - 
     - 742,475 (main), 788,399 (M1c)
     - ``synth_2_mapping.rst``
   * - sdf-1
     - ``cbb4cb1``
     - restart test with SDF timing on P6's global route, 5 restarts at ss and ff without a timing miss or unknown value
     - 
     - 
     - 
     - 
     - 
     - 
     - ``sdf_1_restart.rst``
   * - grt-34 (P7)
     - ``e3f1c61``, stage from ``a14e44b``
     - placement, tree, shift hold, global route to its setup and hold repair; stopped, its mapping not kept
     - -0.148 after setup repair (placement -0.134, tree +0.021)
     - -0.3 after repair
     - +0.025 after hold repair
     - 0
     - 
     - 788,399 at synthesis
     - ``route_11_mapping.rst``
   * - grt-35 (P8)
     - ``a14e44b`` with the mapping of ``cef1f4f``
     - placement, tree, shift hold, global route; P8c stopped in antenna repair on GRT-0232, P8d (``bb5ce34``) ended with 8,271 diodes in 3,016 s
     - -0.135 after setup repair, -1.564 after the diodes (placement -0.302, tree -0.115)
     - -130.675 after the diodes
     - +0.033 (ff)
     - 0
     - 
     - 756,901 at synthesis
     - ``route_11_mapping.rst``
   * - grt-36 (Q1)
     - ``95cd34a``
     - placement, tree, shift hold, first global route; stopped on GRT-0116 (overflow) with wires limited to 250 um
     - tree -0.187
     - 
     - 
     - 483
     - 
     - 
     - ``route_12_diodes.rst``
   * - grt-37 (Q2)
     - ``95cd34a``
     - repair after the diodes on a fresh route of P8d; stopped on GRT-0232 after 7,386 buffers for 250 um wires
     - -1.004 before repair
     - -90.910 before repair
     - -0.271 (ff) before repair
     - 0 (fresh route)
     - 
     - 
     - ``route_12_diodes.rst``
   * - grt-38 (Q3)
     - ``95cd34a`` without the length limit
     - repair after the diodes on a fresh route of P8d, 2,103 s
     - -1.368 (-1.004 before repair)
     - 
     - +0.027 (ff)
     - 0
     - 
     - 
     - ``route_12_diodes.rst``
   * - grt-39 (R0)
     - ``1fd9758``
     - scratch session: global route of P8's tree database and one round of guard buffers, no repair
     - -3.400 before the guards
     - -370.817
     - 
     - 0
     - 
     - 
     - ``route_13_guards.rst``
   * - grt-40 (R1)
     - ``1fd9758``
     - P8's tree database, first global route stage with guard buffers and 7,714 diodes, 2,511 s; second stage stopped on RSZ-3006 at a dont_touch guard
     - -1.551 (-0.135 after setup repair)
     - -119.902
     - +0.107 (ff)
     - 0
     - 
     - 
     - ``route_13_guards.rst``
   * - route-5 (R1dr)
     - ``42f2563`` with R1's first-stage database
     - detailed route probe on 7 threads, stopped in the second pass
     - 
     - 
     - 
     - 0
     - 83,356 after the first pass
     - 
     - ``route_13_guards.rst``
   * - grt-41 (R2)
     - ``d617532`` (first stage), ``42f2563`` (second)
     - synthesis of the four-group SSS sums through both global route stages, guard buffers and jumpers, no diodes; 1,912 s and 1,298 s
     - -0.426
     - -14.579
     - +0.155 (ff)
     - 0
     - 
     - 
     - ``route_13_guards.rst``
   * - route-6 (R2dr)
     - ``0972fb1`` with R2's database
     - detailed route probe on 7 threads, stopped at 70% of the second pass (59,365 violations then)
     - 
     - 
     - 
     - 0
     - 74,646 after the first pass
     - 
     - ``route_13_guards.rst``
   * - grt-42 (R3)
     - ``0972fb1``
     - R2's placement with tree lines repeated every 1,000 um, through both global route stages; 2,026 s and 1,139 s
     - -0.335
     - -5.588
     - +0.178 (ff)
     - 0
     - 
     - 
     - ``route_13_guards.rst``
   * - grt-43 (R4)
     - ``3d3a12d``
     - R3's first-stage database through the second stage with a second setup repair after the reroute, 1,429 s
     - -0.557 (-0.017 at the repair's end)
     - -3.765
     - +0.178 (ff)
     - 0
     - 
     - 
     - ``route_13_guards.rst``
   * - grt-44 (R4f)
     - ``3d3a12d``
     - scratch session: a fresh global route of R4's final database, no change to the cells
     - -0.315
     - -7.409
     - +0.170 (ff)
     - 0
     - 
     - 
     - ``route_13_guards.rst``
   * - route-7 (R4dr)
     - ``3d3a12d`` with R4's database
     - detailed route probe on 7 threads beside CI, stopped in its first pass at the session's hand-off
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - route-8 (R4d)
     - ``3d3a12d`` with R4's database
     - detailed route probe on 8 threads beside R5's second stage, stopped in the second pass
     - 
     - 
     - 
     - 0
     - 75,822 after the first pass
     - 
     - ``route_14_margin.rst``
   * - grt-45 (R5)
     - ``09fb516``
     - R4's first-stage database through the second stage with both setup repairs at a 0.3 ns margin, 2,097 s
     - -0.153
     - -0.826
     - +0.178 (ff)
     - 0
     - 
     - 
     - ``route_14_margin.rst``
   * - route-9 (R5dr)
     - ``09fb516`` with R5's database
     - detailed route on 14 threads, passes to 16; 1,142 violations after pass 13 at 3 h 19 min, stopped in pass 14 at the session's end
     - 
     - 
     - 
     - 0
     - 1,142 after pass 13
     - 
     - ``route_14_margin.rst``
   * - route-10 (R5p)
     - ``0544806`` with R5's database
     - detailed route bounded at pass 3 (12 threads, 3,262 s), final stage and GDS on the unfinished route
     - +0.072 (flow extraction)
     - 0.000
     - -0.026 (ff, ``cfg_clk``)
     - 0
     - 15,332 (router)
     - 
     - ``route_14_margin.rst``
   * - route-11 (R5r)
     - ``09fb516`` with R5's database
     - second detailed route of R5's database bounded at pass 11, 11 threads; stopped in pass 1 once R6's shift stage replaced R5's database
     - 
     - 
     - 
     - 0
     - 76,543 after pass 0
     - 
     - ``route_15_shift_margin.rst``
   * - shift-2 (R6)
     - ``a3bccc4`` with R5's tree database
     - shift hold stage with margins by tree (0.3 ns ``cfg_clk``, 0.15 ns others): 1,273 hold buffers against 14,933, 155 s; bins over 60%: 85 against 154
     - 
     - 
     - +0.126 (ff, shift)
     - 
     - 
     - 
     - ``route_15_shift_margin.rst``
   * - grt-46 (R6)
     - ``a3bccc4``
     - both global route stages on R6's shift database, 4 threads (1,807 and 2,140 s); 103 bins over 60% against 166
     - -0.305
     - -13.920
     - +0.025 (ff, ``cfg_clk``)
     - 0
     - 
     - 
     - ``route_15_shift_margin.rst``
   * - route-12 (R6)
     - ``a3bccc4`` with R6's database
     - detailed route on 14 threads, passes to 16; 573 violations after pass 13 at 3 h 33 min (R5: 1,142 at 3 h 19 min), stopped in pass 14 at the session's end, no database
     - 
     - 
     - 
     - 0
     - 573 after pass 13
     - 
     - ``route_15_shift_margin.rst``
   * - eco-1 (R5e)
     - ``0544806`` to ``5a50674`` with R5p's route
     - ECO stage with one route pass: extraction, 2,453 diodes, repair and legalization ran; the route stopped in its first pass on stale wires of untouched nets (DRT-1010): 234 nets in the first run, 230, 175 and 109 in the second run's three attempts
     - -0.033 (before, flow extraction)
     - -0.033
     - +0.814 (ss)
     - 
     - 
     - 
     - ``route_15_shift_margin.rst``
   * - ir-1 (R5p-ir)
     - ``0544806`` with R5p's final database
     - ``signoff run --only ir``, supply fed at the met5 strap ends only: 0.327% VDD, 0.314% VSS (limit 3%), 840 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_15_shift_margin.rst``
   * - views-VR1 (R5p)
     - ``c8af7c6`` with R5p's final database
     - ``make views-check`` on the committed ``handoff/`` (placed views of ``ec02dfc``): abstract and all 495 windows fail
     - 
     - 
     - 
     - 
     - 
     - 
     - ``views_3_routed.rst``
   * - views-VR2 (R5p)
     - ``c8af7c6``
     - ``make views`` and ``make views-check`` on R5p's routed views: only the model step fails, on ``axi_irq`` earliest (2.086 ns late at ss) and ``smp_clk_valid`` latest (2.739 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``views_3_routed.rst``
   * - views-VR3 (R5p)
     - ``0823c26``
     - late and early models: ``make views-check`` passes at every corner, largest window difference 1.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``views_3_routed.rst``
   * - tests-ct (R5p)
     - ``c8af7c6`` with R5p's final database
     - ``tests/clock_tree/run_tests.sh`` on a routed database: 8 of 8 cases as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_16_nf_mapping.rst``
   * - route-13 (R6d)
     - ``c8af7c6`` with R6's database
     - detailed route again on 12 threads, bounded at 14 passes; counts equal the first route's; 749 after pass 11, stopped in pass 12 at 3 h 42 min, no database
     - 
     - 
     - 
     - 0
     - 749 after pass 11
     - 
     - ``route_16_nf_mapping.rst``
   * - resume-1 (X1)
     - ``c8af7c6`` with R5p's route
     - ``flow/detail_route.tcl`` on the unfinished route with no change, 3 threads: stopped at the start of pass 0 on DRT-1231 (``core_free_reset_leaf_5``) after 37 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_16_nf_mapping.rst``
   * - resume-2 (X2)
     - scratch script with R5p's route
     - that net's wires taken off: stopped on the next reset leaf pin (``smp_domain_reset_leaf_118``) after 35 minutes; stopped by hand
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_16_nf_mapping.rst``
   * - synth-4 (R7)
     - ``8bf23bf``
     - synthesis with ``&nf`` on every unit: 59,689 cells; ideal-clock slack ``u_sss`` 3.652, ``u_spread`` 2.032, ``u_interp`` 1.024 ns
     - +1.024
     - 
     - 
     - 
     - 
     - 744,271
     - ``route_16_nf_mapping.rst``
   * - grt-47 (R7)
     - ``8bf23bf``
     - placement, trees, shift hold and both global route stages on 6 threads; 96 bins over 60%
     - -0.069
     - -0.176
     - +0.021 (ff, ``cfg_clk``)
     - 0
     - 
     - 1,121,677
     - ``route_16_nf_mapping.rst``
   * - route-14 (R7)
     - ``8bf23bf`` with R7's database
     - detailed route on 9 threads, passes 0 to 8 (bounded), 4,174 s; late passes 2 to 4 minutes
     - +0.334 (flow extraction)
     - 0
     - +0.048 (ff, ``cfg_clk``)
     - 0
     - 676 after pass 8
     - 
     - ``route_16_nf_mapping.rst``
   * - signoff-3 (R7n)
     - ``8bf23bf`` with R7's route, no ECO
     - final stage, GDS, views, whole sign-off and own checks: FAIL, 21 passed; open routing, antenna, drc, lvs, electrical, record; clock tree check fails
     - +0.193
     - 0
     - +0.014 (func ff)
     - 0
     - 191 shorts, DRC 155
     - 1,121,700
     - ``route_16_nf_mapping.rst``
   * - eco-2 (R7e)
     - ``8bf23bf`` with R7's route
     - ECO stage on 7 threads: 587 antenna nets got diodes, 972 nets and 6,865 tree nets routed again; the route stopped on stale wires of 60, 33, 16, 9 and 7 nets and was stopped in its sixth attempt
     - +0.334 (before)
     - 0
     - 
     - 
     - 
     - 
     - ``route_16_nf_mapping.rst``
   * - views-VR4 (R7n)
     - ``8bf23bf`` with R7n's final database
     - ``make views-check`` on R7n's views, which ``handoff/`` holds: every step passes at every corner, largest window difference 1.8 ps at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_16_nf_mapping.rst``
   * - route-15 (R7f)
     - ``f3bed5c`` with R7's database
     - detailed route on 11 threads with no practical bound: 0 violations after pass 19, 5,560 s; 586 antenna nets
     - +0.335 (flow extraction)
     - 0
     - +0.048 (ff, ``cfg_clk``)
     - 0
     - 0
     - 
     - ``route_17_converged.rst``
   * - eco-3 (R7f)
     - ``b89fa96`` with R7f's route
     - ECO stage on 12 threads: diodes on 586 nets, 74 cells resized, 23 buffers, 975 nets to route again; route attempts stopped on non-orthogonal stored wires of 229, 179, 105, 51, 30 and 16 nets; stopped in the seventh
     - +0.335 (before)
     - 0
     - 
     - 
     - 
     - 
     - ``route_17_converged.rst``
   * - eco-4 (R7g)
     - ``d80d6b6`` with R7f's route
     - ECO stage with the row neighbours of changed cells routed again (4,894 nets): first attempt stopped on 223 nets, the same; stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_17_converged.rst``
   * - eco-5 (R7h)
     - ``0c20706`` with R7f's route
     - ECO stage with the 3,274 nets with extended points unrouted first: no stale wire, but 809,913 violations after pass 0 and 787,048 after pass 1 on wires read back from the database; stopped in pass 2
     - 
     - 
     - 
     - 
     - 809,913 after pass 0
     - 
     - ``route_17_converged.rst``
   * - sdf-2 (R7n)
     - ``b89fa96`` and ``8fabf90``
     - restart test with SDF timing on R7n's routed netlist, 5 restarts: ss short pass; ff 62 SRAM setup misses at 3.1 ns before the first release, then short pass with the SRAM monitors armed at the release; ``tests/sdf`` 7 of 7 bad inputs fail as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_17_converged.rst``
   * - signoff-4 (R7s)
     - ``0c20706`` with R7f's route, no ECO
     - final stage, GDS, views, whole sign-off on 8 threads and own checks: FAIL, 25 passed; routing, drc and lvs pass (failed only on their stale pending rows); open antenna (586 nets), electrical (357 slew at ss), record; clock tree check fails
     - +0.128
     - 0
     - +0.014 (func ff)
     - 0
     - 0
     - 
     - ``route_17_converged.rst``
   * - views-VR5 (R7s)
     - ``0c20706`` with R7s's final database
     - ``make views-check`` on R7s's views, which ``handoff/`` now holds: every step passes at every corner, largest port window difference 1.8 ps at ss, 1.1 at tt, 1.0 at ff
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_17_converged.rst``
   * - route-18 (R8)
     - ``bf983fb`` with R7's database
     - detailed route on 14 threads: 0 violations after pass 19, 5,146 s; repair round 1 in the session (25 guard buffers, 467 resized, 68 buffers, 1,789 nets routed again) at 209 violations after passes 12 and 13, not converged when recorded
     - +0.128 (ss, route before repair, flow extraction)
     - 0
     - +0.014 (ff, ``cfg_clk``)
     - 0
     - 209 (repair round, pass 12)
     - 
     - ``route_18_in_session.rst``
   * - route-19 (R9)
     - ``3e1bfc6`` with R7's database
     - R8's route repeated (0 violations after pass 19); first repair round with diodes: 25 guard buffers, 2,038 diodes, 465 resized, 76 buffers, 2,423 nets routed again, 12,875 violations after pass 4 (R8's round without diodes: 2,140), nearly all in the west strip; not converged when recorded
     - +0.128 (ss, route before repair, flow extraction)
     - 0
     - +0.014 (ff, ``cfg_clk``)
     - 0
     - 12,875 (repair round, pass 4)
     - 
     - ``route_19_grt_diodes.rst``
   * - grt-20 (R10)
     - ``7eca348`` with R7's ``6_1_grt.odb`` as ``6_1_2_grt.odb``
     - ``grt_finish``: fresh global route, slew repair at a 20% margin (3,980 resized, 303 buffers), setup and hold repair, 2,273 diodes; 104 nets over the antenna ratio and 103 slew misses left on the estimate (R7: 564 and 143); a first try with all of it in ``grt_repair`` stopped on EST-0104
     - -0.281
     - -1.627
     - +0.025 (ff, ``cfg_clk``)
     - 0
     - 
     - 
     - ``route_19_grt_diodes.rst``
   * - route-20 (R10)
     - ``0f1a52e`` with grt-20's database
     - detailed route on 14 threads: 0 violations after pass 32 (2 h 06 min), 5 met1 shorts in the west strip from pass 20 to 31; on its own extraction 203 antenna nets and 91 slew misses (R7: 586 and 357); first repair round (13 guard buffers, 953 diodes, 36 resized, 51 buffers, 469 nets) at 2,140 violations after pass 8, 2,041 of them at x 200 to 300 um, not converged when recorded
     - +0.105 (ss, route before repair, flow extraction)
     - 0
     - -0.007 (ff, ``cfg_clk``)
     - 0
     - 2,140 (repair round, pass 8)
     - 
     - ``route_19_grt_diodes.rst``
   * - place-D1
     - ``0f1a52e`` with the register file in the south band (not on main), R7's netlist
     - placement: west strip 30 to 50%, south band 60 to 78%; 36 bins over 60% against R7's 10 at the same stage (scratch bins)
     - -0.253
     - -20.948
     - 
     - 
     - 
     - 
     - ``route_19_grt_diodes.rst``
   * - place-D2
     - ``0f1a52e`` with a site of padding on each side of every register (not on main), R7's floorplan
     - placement and tree stage: 12 and 76 bins over 60% against R7's 10 and 74 (scratch bins)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_19_grt_diodes.rst``
   * - grt-21 (R11)
     - ``1964c53`` (RTL of ``f92d236``), from synthesis on a new machine
     - ``grt_finish`` with five diode iterations at a 30% margin: 6,570 diodes on 903 nets (1,011 on 40 SRAM input nets), 14 nets over the antenna ratio (R10: 104), 350 slew pins over the limit; worst path on the interpolator multipliers
     - -1.118
     - -13.484
     - +0.053 (ff, ``core_clk``)
     - 0
     - 
     - 
     - ``route_20_port_repairs.rst``
   * - grt-21b (R11)
     - ``03cf4e0``'s ``grt_finish`` on R11's ``6_1_2_grt.odb`` (scratch rerun)
     - 240 guard buffers on pins over twice their limit, one diode iteration at 30%: 2,462 diodes, 51 nets over the ratio, 80 slew pins; a fresh global route read -1.060, a setup repair -0.373 before and -0.932 after its legalization and incremental route (scratch); the first try stopped OpenROAD (SIGFPE in ``pointOffMacro``) with the guards ahead of any legalization
     - -1.185
     - -13.880
     - +0.029 (ff, ``cfg_clk``)
     - 0
     - 
     - 
     - ``route_20_port_repairs.rst``
   * - grt-22 (R12)
     - ``3dbea1a`` (the port repairs) with the flow of ``03cf4e0``
     - synthesis 59,621 cells; 30, 91 and 124 bins over 60% at placement, after the tree stage and at the end of global route (scratch bins, taps counted); ``grt_finish``: 3,897 resized and 266 buffers at the slew margin, 234 guards, 151 setup buffers, 2,788 diodes, 68 nets over the antenna ratio, 149 slew pins
     - -2.319
     - -31.474
     - +0.031 (ff, ``cfg_clk``)
     - 0
     - 
     - 
     - ``route_20_port_repairs.rst``
   * - route-22 (R12)
     - ``03cf4e0`` with grt-22's database
     - detailed route on 14 threads: 0 violations after pass 40 (2 h 16 min), the last ones met1 shorts in the south band's densest bin; 171 nets over the antenna ratio; routing session stopped before its first repair round, and the route before repair taken through ``make final gds``; final stage's extraction -2.702 ns at ss (16 failing), hold +0.003 (ff, ``cfg_clk``)
     - -2.702 (ss, final stage)
     - -33.253
     - +0.003 (ff, ``cfg_clk``)
     - 0
     - 0
     - 
     - ``route_20_port_repairs.rst``
   * - signoff-R12
     - ``03cf4e0``, R12's final database
     - whole ``signoff run`` on 14 threads: FAIL, 23 passed (routing, LVS, rtl, gatesim 22 of 22, crossings, ir, power among them); failed: drc (one npc.2 spacing between an ``o21ai_0`` and an ``and2_0``), slack (setup -2.702 ns at ss), clocks (``scan_clk`` shift port skew 1.2019 against 1.2 ns), rebuilt (no views); open: antenna (171), electrical (145 slew pins at ss), record
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_20_port_repairs.rst``
   * - grt-23 (R13)
     - ``6ea8557`` (the port repairs' RTL, the interpolator's coefficient paths at two core periods, npc pairs parted)
     - synthesis to the end of global route on 8 threads; placement and tree stage repeat R12's to the digit; end of ``grt_repair`` -0.006 ns (1 failing, R12: -0.977, 94); ``grt_finish``: 240 guards, 2,632 diodes, 330 jumpers, one npc pair parted, 67 nets over the antenna ratio, 52 slew misses, worst path ``u_pss.best_root[1]`` to ``u_sss.countdown[14]``; 120 bins over 60% (scratch bins), the south band's fullest bins 82, 78 and 67% against R12's 88, 94 and 85%
     - -0.186
     - -0.610
     - +0.053 (ff, ``core_clk``)
     - 0
     - 
     - 
     - ``route_21_multicycle.rst``
   * - route-23 (R13)
     - ``6ea8557`` with grt-23's database
     - detailed route on 14 threads: 0 violations after pass 21 (about 1 h 26 min), the last one a met1 short in the west strip beside the southern read channel's mouth; routing session's extraction: 150 nets over the antenna ratio, 67 slew misses; its first repair round still routing when sign-off started (1,038 violations after pass 6), and once routed it read -0.386 ns at ss (50 failing), 178 slew misses and 33 antenna nets, so it went no further; the route before repair taken through ``make final gds`` and ``make views``
     - +0.095 (ss, final stage)
     - 0
     - +0.002 (ff, ``core_clk``)
     - 0
     - 0
     - 
     - ``route_21_multicycle.rst``
   * - signoff-R13
     - ``d9bdfec``, R13's final database (route before repair)
     - whole ``signoff run --record`` on 14 threads: OPEN, 27 passed (slack at every corner in both modes, clocks, routing, DRC, LVS, rtl, gatesim 22 of 22, rebuilt with R13's views, ir, power, mutants, coverage among them); open: antenna (150 nets), electrical (67 slew pins at ss); own checks: clock tree fails, every other passes
     - +0.095
     - 0
     - +0.002 (ff)
     - 0
     - 0
     - 
     - ``route_21_multicycle.rst``
   * - cts-24a (R14a)
     - ``4a089f5`` (the two port repairs)
     - synthesis to the tree stage on 8 threads, stopped there: -3.314 ns after placement and -3.568 ns after the trees (11 failing), all on ``u_pss.best_root`` to ``u_sss.countdown``, whose adder's carry chain placement strung between y 910 and 2,130 um; led to ``a8e9bb4``
     - -3.568
     - -28.573
     - +0.051 (ff, ``core_clk``)
     - 
     - 
     - 
     - ``route_22_port_faults.rst``
   * - grt-24 (R14)
     - ``a8e9bb4``'s RTL; ``grt_finish`` at ``b377b4e``
     - synthesis to the end of global route on 8 threads; after the trees +0.041 ns (0 failing); end of ``global_route`` -0.369 (270), of ``grt_repair`` -0.124 (78); ``grt_finish`` (its second run; the first, at ``3dc6f9c``, left one npc pair in a packed row): 239 guards, a second slew repair after them (301 resized, 39 buffers), 2,802 diodes, 316 jumpers, one npc pair parted by a swap, 67 nets over the antenna ratio, 32 slew misses
     - -0.001
     - -0.001
     - +0.077 (ff, ``core_clk``)
     - 0
     - 
     - 
     - ``route_22_port_faults.rst``
   * - route-24 (R14)
     - ``b377b4e`` with grt-24's database
     - detailed route on 14 threads: 0 violations after pass 32 (about 73 min); routing session's extraction: -0.167 ns at ss (52 failing), 47 slew misses, 149 nets over the antenna ratio; its first repair round (guards on 8 nets, 308 nets routed again) still routing when sign-off started; the route before repair taken through ``make final gds``, ``make views`` and ``make handoff``
     - -0.167 (ss, routing session)
     - -2.365
     - +0.005 (ff, ``cfg_clk``)
     - 0
     - 0
     - 
     - ``route_22_port_faults.rst``
   * - signoff-R14
     - ``b377b4e``'s tree with the views and pending list of ``1bec85f``, R14's final database (route before repair)
     - whole ``signoff run`` on 14 threads: FAIL, 26 passed (routing, DRC, LVS, rtl, gatesim 24 of 24, rebuilt with R14's views, ir, power, mutants, coverage, lock among them); failed: record (setup slack and excepted endpoints against R13's recorded figures); open: slack (setup -0.167 ns at ss, shift hold -0.030 ns at ff), clocks (shift port skew 1.457 ns, clock pin slew 150.98 ps at tt), antenna (149 nets), electrical (47 slew pins); own checks: clock tree and clock slew fail, every other passes
     - -0.167
     - -2.365
     - -0.030 (ff, shift)
     - 0
     - 0
     - 1,138,371
     - ``route_22_port_faults.rst``
   * - grt-25 (R15)
     - ``8a83c7d``'s RTL (the schedule stop from a subframe's first accepted RS word); flow of ``b377b4e``
     - synthesis to the end of global route on 8 threads; after the trees +0.050 ns (0 failing); end of ``global_route`` -0.627 (39), of ``grt_repair`` -0.016 (2); ``grt_finish``: 234 guards, 2,624 diodes, 314 jumpers, two npc pairs parted, 70 nets over the antenna ratio, 54 slew misses
     - -0.141
     - -5.019
     - +0.040 (ff, ``cfg_clk``)
     - 0
     - 
     - 
     - ``route_23_row_start.rst``
   * - route-25 (R15)
     - ``8a83c7d`` with grt-25's database
     - detailed route on 14 threads: 0 violations after pass 22 (about 60 min); routing session's extraction: -0.004 ns at ss (2 failing), hold -0.017 ns at ff on ``cfg_clk``, 51 slew misses, 142 nets over the antenna ratio; its first repair round (guards on 4 pins, 294 nets routed again, 0 violations after pass 21, about 65 min) read -0.214 ns (31 failing), 236 slew and capacitance misses and 20 antenna nets, and went no further; the route before repair taken through ``make final gds``, ``make views`` and ``make handoff``
     - -0.004 (ss, routing session)
     - -0.007
     - -0.017 (ff, ``cfg_clk``)
     - 0
     - 0
     - 
     - ``route_23_row_start.rst``
   * - signoff-R15
     - ``7437361``'s tree with R15's views and the pending rows of its checks as committed in ``3be88f2`` (whose own clock tree row was rewritten after the own checks), R15's final database (route before repair)
     - whole ``signoff run`` on 14 threads: OPEN, 27 passed (routing, DRC, LVS, rtl, gatesim 24 of 24, rebuilt with R15's views, ir, power, mutants, coverage, lock and record among them); open: slack (setup -0.004 ns at ss, func hold -0.017 ns and shift hold -0.023 ns at ff), clocks (shift port skew 1.339 ns), antenna (142 nets), electrical (51 slew pins); own checks: clock tree fails, every other passes
     - -0.004
     - -0.007
     - -0.023 (ff, shift)
     - 0
     - 0
     - 1,141,327
     - ``route_23_row_start.rst``
   * - grt-26 (R16)
     - ``b845f3f`` (RTL of ``8a83c7d``, flow of ``b377b4e`` with no repair round of the routed design), clean clone, ``make signoff``
     - synthesis to the end of global route on 8 threads; after the trees +0.050 ns (0 failing); end of ``global_route`` -0.231 (169), repeated in a second run of the stage on the same database, of ``grt_repair`` +0.193 (0); ``grt_finish``: 229 guards, 2,651 diodes, 312 jumpers, two npc pairs parted, 74 nets over the antenna ratio, 57 pins over a slew or capacitance limit
     - +0.206
     - 0
     - +0.046 (ff, ``cfg_clk``)
     - 0
     - 
     - 
     - ``route_24_clean_build.rst``
   * - route-26 (R16)
     - ``b845f3f`` with grt-26's database
     - detailed route on 14 threads: 0 violations after pass 18 (54 min); routing session's extraction: +0.280 ns at ss (0 failing), hold -0.010 ns at ff on ``cfg_clk``, 68 slew and capacitance misses, 147 nets over the antenna ratio; the route is the stage's database (``ROUTE_REPAIR_ROUNDS`` = 0), through final, GDS and views in the same ``make signoff``
     - +0.280 (ss, routing session)
     - 0
     - -0.010 (ff, ``cfg_clk``)
     - 0
     - 0
     - 
     - ``route_24_clean_build.rst``
   * - signoff-R16
     - ``b845f3f``, clean clone, ``make signoff`` (sign-off on 8 threads, R15's views in ``handoff/``)
     - whole ``signoff run``: FAIL, 25 passed (routing, DRC, LVS, rtl, gatesim 24 of 24, ir, power, mutants, coverage and record among them); failed: rebuilt (R15's views against R16's); open: slack (func hold -0.010 ns at ff, shift hold -0.005 ns at tt and -0.075 ns at ff on 24 endpoints), clocks (shift port skew 1.294 ns), antenna (147 nets), electrical (68 slew pins); own checks: clock tree fails, every other passes
     - +0.280
     - 0
     - -0.075 (ff, shift)
     - 0
     - 0
     - 1,139,970
     - ``route_24_clean_build.rst``
   * - signoff-R16b
     - ``559eca8`` (R16's views and pending rows), ``make signoff`` on R16's build
     - whole ``signoff run`` on 8 threads: OPEN, 26 passed (rebuilt, routing, DRC, LVS, rtl, gatesim 24 of 24, record among them); open: slack, clocks, antenna, electrical, as signoff-R16; own checks: clock tree fails, every other passes
     - +0.280
     - 0
     - -0.075 (ff, shift)
     - 0
     - 0
     - 1,139,970
     - ``route_24_clean_build.rst``
