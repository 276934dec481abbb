Runs R7f to R7s: R7's route to convergence, the ECO stage on a clean route, and its sign-off
===========================================================================================

Also: the clock trees read on R7n, and the restart test with SDF timing on R7n's routed netlist.

R7's detailed route (``route_16_nf_mapping.rst``) was bounded after pass 8 with 676 violations, so that a whole sign-off could run. This record routes R7's global route again with no practical bound, tries the ECO stage on the clean route, and signs off the clean route without it.

R7's route to convergence (run R7f)
-----------------------------------

Run R7f routed R7's ``6_1_grt.odb`` (``8bf23bf``) again at ``f3bed5c`` on 11 threads with ``DETAIL_ROUTE_ITERATIONS=64``. Its counts equal R7's at every pass that both ran (R7 had 9 threads), as on earlier repeats at another thread count. Pin access took 6 min 54 s, and the route ended with 0 violations after pass 19, in 5,560 s in all (1 h 33 min). Violations and wall time of each pass, from ``build/R7f/logs/6_2_route.log``:

.. code-block:: text

   pass  kind             violations   time
   0     optimization         62,659   9:28
   1     optimization         33,316   9:41
   2     optimization         30,191  10:07
   3     optimization          8,001   9:45
   4     optimization          3,090   4:00
   5     optimization          1,788   3:40
   6     optimization          1,176   2:45
   7     optimization            880   2:32
   8     optimization            676   4:00
   9     optimization            602   4:44
   10    optimization            265   4:14
   11    optimization            116   2:05
   12    optimization             96   3:49
   13    guides tiles             45   1:04
   14    guides tiles             45   0:40
   15    guides tiles             45   0:35
   16    stubborn tiles            6   5:19
   17    optimization              6   1:55
   18    guides tiles              6   0:10
   19    stubborn tiles            0   3:34

The 45 violations that passes 13 to 15 held were met1 and met2 shorts and spacing in two places: 22 at x 775 to 810 um, y 25 to 40 um, by the AXI4-Lite pins on the south edge (nets ``_06904_``, ``_07085_``, ``_07184_``, ``_07194_``, ``_07242_``), and 19 at x 195 to 215 um, y 275 to 300 um, in the register file's coefficient bank (``coefficients[22]``, ``net2485``, ``net2497``). The router's stubborn-tiles pass cleared them. The route has 4,856,993 um of wire (met1 1,526,635, met2 1,685,607, met3 1,134,790, met4 509,960 um) and 669,743 vias. Its own antenna check found 586 nets over the ratio (691 pins), which the ECO stage takes.

This meets the closure target of a route to 0 violations within 2 h on a pinned thread count with no bound on passes. The flow's default bound goes from 16 to 64 passes (``8fabf90``), since R7f needed 20.

What the clock trees lose once routed
-------------------------------------

The clock tree check still fails on R7n (insertion 3.638, 3.950 and 3.168 ns; skews 0.609, 0.785 and 0.831 ns; crossing +0.820 ns). Two scratch sessions read R7n's final database with sign-off's ss SPEF: a timer session that expanded the clock paths to the latest and earliest pins of each clock, and a scan of the routed wire of each of the 601 tree line, feed, node and pad nets.

- ``cfg_clk`` carries five ``clkbuf_16`` pads in series at its root (``cfg_clk_pad1`` to ``pad5``, 0.19 to 0.28 ns each, 1.05 ns in all). ``flow/cts.tcl`` adds them to bring ``cfg_clk``'s mean arrival to the core domains' at placement estimates, for the core/cfg crossings. That is most of why ``cfg_clk`` has the highest insertion (3.950 ns at ``u_regs.read_pss[8]``), although its own tree is the smallest.
- The tree nets' routes are longer than their planted lines. The 601 nets have 156,882 um of wire against 124,753 um of half-perimeter: met3 78,978, met4 61,856, met2 12,899 and met1 3,106 um. Of the two-pin lines, ``est_clk_line86_1`` has 1,282 um against 582 um, and the four stages of ``smp_free_clk_line2`` have 758, 1,029, 1,263 and 1,280 um against 762 to 858 um, with 345 um of met2 and 45 um of met1 in the third. Those four stages took 0.253, 0.286, 0.327 and 0.529 ns at 0.174 to 0.329 pF, where the tree's own estimate at placement gives about 0.25 ns each. The sample domain's free tree (42 pins) reads 2.851 to 3.168 ns routed against 2.479 to 2.689 ns at placement estimates.
- The padding and the evening of the leaves work on placement estimates, which see neither the detours nor the lower layers, so the skews that they leave at placement (0.388, 0.451 and 0.288 ns) grow once routed.

Not done: a tree that is padded and evened on a global route of its own nets, and a root for ``cfg_clk`` that needs no pads. Both change the tree stage and so every stage after it, and neither was tried in this session.

The ECO stage on a clean route (runs R7f, R7g and R7h)
------------------------------------------------------

The ECO stage ran on R7f's route at ``b89fa96`` on 12 threads. On the flow's extraction the route had 0 failing endpoints (``core_clk`` +0.335 ns at ss, hold +0.048 ns at ff on ``cfg_clk``) and 345 slew and capacitance misses. The stage put diodes on 586 nets (``repair_antennas``, cells held), resized 74 cells and added 23 buffers (``repair_design``: 103 slew and 8 fanout violations), found no setup or hold to repair, and took the wires off 975 nets. No reset tree net was over the slew limit on the flow's extraction, so the new rule that frees such nets for repair (``b89fa96``) freed none. Its route then stopped in the first pass of each attempt on nets with a non-orthogonal wire, which no change had touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1664.05, 2617.83) end=(1664.51, 2618.17), layer met1 on net search_reset_leaf_707
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1720.63, 191.59) end=(1736.73, 192.27), layer met1 on net _12102_
   eco: route 1 stopped on 229 nets with stale wires, which are routed again
   eco: route 2 stopped on 179 nets with stale wires, which are routed again
   eco: route 3 stopped on 105 nets with stale wires, which are routed again
   eco: route 4 stopped on 51 nets with stale wires, which are routed again
   eco: route 5 stopped on 30 nets with stale wires, which are routed again
   eco: route 6 stopped on 16 nets with stale wires, which are routed again

Each attempt took about 10 minutes, most of it pin access. At that rate the eighth and last attempt would still have stopped, so the run was stopped in its seventh. 80% of the named nets were reset leaf nets into flop ``RESET_B`` pins.

Diagnosis. A scratch copy of the stage scanned every stored wire for a non-orthogonal piece after legalization, after unrouting and after the incremental global route, and found none, so the pieces were not in the database as stored. A first guess, that the router works out new access points beside a changed cell and its old wires then end off them, gave run R7g (``d80d6b6``, every net of a cell within two sites of a changed cell routed again, 4,894 nets): it stopped on 223 nets in its first attempt, the same nets at the same points, and was stopped. Reading the stored wires of the named nets then showed the cause. Each has a point with an extension (``POINT_EXT``, extension 0) that the router wrote at pin access, and the router reads the piece around such a point back as one segment between two points that are not in line, for example on ``_12102_``:

.. code-block:: text

   op PATH met1
   op POINT_EXT (1720630, 191590) ext 0
   op POINT     (1720630, 192270)

which it reads as a segment from (1720.63, 191.59) to (1736.73, 192.27), the end of the path before. Of R7f's route, 3,349 nets have such a point, and all 611 nets that R7f's and R7g's attempts stopped on are among them. The ECO runs R5e and R7e also stopped on non-orthogonal wires (DRT-1010), likely the same cause, which was not checked on their databases. The stage now takes the wires off every net with such a point before its route (``0c20706``), and the row-neighbour rule is taken out.

Run R7h ran the stage with that change at ``0c20706`` on 14 threads. It took the wires off 975 changed nets and 3,274 nets with extended points, and its route got through pass 0 without a stale wire, but with 809,913 violations, and 787,048 after pass 1 (7 minutes a pass). It was stopped in pass 2. A scratch copy wrote the database just before the route, and a route of that database for pass 0 alone gave 809,284 violations, with the report:

.. code-block:: text

   Min Area on met1        8,885     Short on met2      5,962
   Metal Spacing on met2   8,009     Short on met1      2,501
   Recheck on met1         1,745     Metal Spacing met3 1,175
   (the report keeps at most 10,000 of each kind; 34,048 listed)

spread over every tile outside the macro field. The Min Area hits fall on 8,126 nets, and none of them is among the changed or unrouted nets: they are on wires that the route had left clean and that were read back from the database. So the router, given a routed database read from disk, does not rebuild its own wires as it wrote them: points with an extension come back bent, and pieces that it had added for minimum area come back missing. This stops any ECO route on a database read from disk in this OpenROAD version, whatever the ECO changes. The OpenROAD flow scripts put their diodes in after the route within the route's own session, where the router still holds its wires (``detailed_route``, then ``repair_antennas``, then ``detailed_route`` again). The flow's ECO stage has to move into the detailed route's session in the same way. That was not done or tried in this session, since a new route takes over 1.5 hours before it.

A check of the same on the OpenROAD flow scripts' own small design (``gcd`` on sky130hd, routed with their ``make route`` into a scratch folder, scratch scripts on 4 threads) agrees:

- its route, clean when written, read back from ``5_2_route.odb`` and routed again for pass 0 with no change: 7 violations;
- in the session that routed it from ``5_1_grt.odb`` (passes: 154, 112, 116, 20, 0), a second ``detailed_route`` with no change: 0 after pass 0;
- in that session, 20 diodes added on signal nets, legalized with every other cell locked, and ``detailed_route`` again: 0 after pass 0;
- the same 20 diodes on the route read back from disk: 7, 7, 7 and 0 violations in four passes.

On ``gcd`` the router clears what the read-back breaks in a few passes; on csce the read-back breaks wires of some 8,000 nets at once.

The restart test with SDF timing on a routed netlist (run sdf-2)
----------------------------------------------------------------

``make sdf-ss`` and ``make sdf-ff`` ran on R7n's final database (``SDF_DB=build/R7n/6_final.odb``, ``SDF_RESTARTS=5``, seed 1), the newest routed database with a final stage. R7n's route was bounded after pass 8, so its netlist and extraction stand for a routed design but not for a clean one.

- ss (``b89fa96``): ``SDF_SIM SHORT PASS``. 0 timing misses, 0 unknown values, 908,402 clock-to-output delays equal to the SDF, 3 misses at synchronizers (not counted). The restart phase took 1,936 core cycles, as on the RTL; 91 s to load and annotate and 585 s for 2,553 core cycles.
- ff, first run (``b89fa96``): ``SDF_SIM FAIL`` with 62 setup misses, every one at an SRAM input (``din0``, ``addr1``) at 3.07 to 3.17 ns of simulated time, where the testbench asserts every reset at 1 ns and starts the clocks at 2 ns. The resets reach the registers that drive the SRAMs just before the SRAMs' first clock edges. ``doc/testbench.rst`` says that the run judges misses after the first release of ``core_rst_n``, and the flops' and gates' monitors do so, but the SRAM monitors were always armed. They are now armed with the others (``8fabf90``).
- ff, again: ``SDF_SIM SHORT PASS``, 0 timing misses, 0 unknown values, 908,402 delays equal, 0 synchronizer misses.
- ``tests/sdf/run_tests.sh`` on R7n's ff netlist and SDF: all seven bad inputs fail as expected (``SDF_TESTS PASS``), among them a new one that sets a 12 ns setup limit at ``sram_a0_b1``'s ``csb0`` and fails on its selects after the release. A first version on ``sram_a0_b0`` did not fail, since a run of one restart never selects that macro after the release; it was moved to ``sram_a0_b1``.

The 100-restart run still takes 7 to 10 hours in Icarus (``runs/sdf_1_restart.rst``), so only the 5-restart runs were made.

Sign-off of the clean route (run R7s)
-------------------------------------

Since the ECO stage cannot route, run R7s took R7f's route as it stands (its ``6_2_route.odb`` linked as ``6_3_eco.odb``) through the final stage, GDS and ``make views`` on 6 threads at ``0c20706`` (these stages unchanged since ``8bf23bf``), copied the views into ``handoff/`` (``make handoff``), and ran ``make signoff`` on 8 threads (``SIGNOFF_DIR=build/signoff/R7s``, 2,637 s for ``signoff run``):

.. code-block:: text

   SIGNOFF FAIL csce (not signed off): 25 passed; failed: routing, drc, lvs; open: antenna, electrical, record

- routing, drc and lvs failed only on their pending rows: ``0 of 74858 signal nets open``, ``0 violations``, ``0 shorts``, DRC 3 of its 4 items passed with only the pending item failing, and LVS likewise 10 of 11. Those rows are taken out of ``signoff/pending``.
- antenna: 586 nets over the ratio. The worst are SRAM address and data inputs, whose gate area the flow sets to 0.06 um2 (23,843 against 400 on ``net7788`` into ``sram_a0_b3``'s ``addr0[7]``); the worst on a cell pin is 1,349 (``_02893_`` into ``u_est_store.read_early_data[2]``).
- electrical: 357 slew misses at ss and 3 at tt, in both modes, worst ``core_free_reset_branch1_5/A`` at 1.269 ns against 0.75 ns. The root buffer of ``core_free_reset`` drives six branch buffers across the die at 1.013 ns of slew. No capacitance miss.
- Passed: setup +0.128 ns at ss (``u_interp.tap_product[44]`` to ``buffer[7]``), +4.416 at tt, +4.968 at ff; hold +0.389 at ss, +0.109 at tt, +0.014 at ff; shift hold +0.389, +0.076 and +0.040 ns; recovery and removal in both modes; clocks (clock pin slew 148.96 ps at tt against 150); IR 0.303% VDD, 0.291% VSS; power 197 mW on the workload at tt; gatesim 20 of 20; mutants 28 of 30; coverage 99.5% of lines and 97.8% of branches; equiv and rtl; rebuilt, with ``handoff/`` holding R7s's views.

Own checks (``make checks``):

.. code-block:: text

   clock     domain          pins  first ns   last ns   skew ns
   core_clk  all            14666     3.029     3.638     0.609
   cfg_clk   all              745     3.166     3.949     0.783
   smp_clk   all             1831     2.337     3.168     0.831
   crossing skew +0.819 ns (u_pss.best_index1[3] to u_regs.read_pss[3]), -0.458 ns
   CLOCK_TREE FAIL

Reset release passes (largest spread 1.249 ns, the estimator's), and so do clock slew, reset timing (recovery and removal at every corner in both modes), utilization (45.42%), gated flops (99.0%), idle power (6.08%: 7.597 mW idle over 124.889 mW at full load, tt), the four-state reset check (0 unknown control outputs) and scan flush (16 of 16 chains).

``make views-check`` on R7s's views, which ``handoff/`` now holds, passes every step at every corner: the abstract in a wrapper die, the netlist with each SPEF and both modes' constraints, and the models against the block's own port timing (495 port windows at each corner, largest difference 1.8 ps at ss, 1.1 ps at tt and 1.0 ps at ff; 184 input capacitances within 0.05 fF).
