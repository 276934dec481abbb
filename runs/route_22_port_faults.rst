Run R14: the FIFO wake after reset and the schedule stop at a boundary, laid out
================================================================================

R14 lays out the RTL with two repairs at the ports, from synthesis:

- ``4a089f5``: ``pss_search`` holds ``fifo_ready`` low until the first search clock edge after its reset is released, so the FIFO's read side, on the free core clock, takes no word while the search domain's reset synchronizer still holds the engine; and a schedule stop waits from the first stored RS row of a subframe (``est_interp``'s new ``subframe_pending``, also ``STATUS[5]``), while ``link_tx``'s stop acknowledge keeps waiting only for a subframe whose six rows are stored.
- ``2eb5ca3``: ``+test=reset`` checks the first window after ``core_rst_n`` and the FIFO wake, and the new ``+test=boundary`` a schedule stop that cuts a partly stored subframe. Both fail on the RTL of ``0da4a8c`` and pass from ``4a089f5`` on.

and three changes that the layout needed:

- ``a8e9bb4``: ``sss_detect`` starts its recording count from the stored index a cycle after the window end, instead of adding the PSS bank's best index straight into its countdown;
- ``3dc6f9c``: ``grt_finish`` repairs slew again after its guard buffers;
- ``b377b4e``: ``flow/npc.tcl`` parts a failing pair in a packed row by swapping one of its cells with its other neighbour.

The flow ran in a worktree at ``b377b4e`` (``build/csce`` there), on 8 threads through global route and 14 for the detailed route.

Why the SSS detector's count moved a cycle
------------------------------------------

The first start of R14, at ``4a089f5``, read -3.314 ns at ss after placement and -3.568 ns after the tree stage (11 endpoints; R13: -0.618 and -0.263 ns), all on ``u_pss.best_root`` to ``u_sss.countdown``. The path's carry chain ran between two places: its cells sat alternately at y 910 and y 2,130 um in the upper west strip (``_80519_`` a21oi at 908 um, ``_80520_`` nor2b at 2,127 um, ``_80522_`` o21ai at 914 um, ``_80523_`` nor2 at 2,130 um), with six wire buffers between each pair. The adder took the bank's best index (north band) in the cycle of the window end and wrote the countdown, and placement pulled its cells between the bank, the detector's registers and the register file's read words. The adder now takes the detector's own ``record_index``, loaded at the window end, in a new ``RECORD_START`` state. The next sample strobe comes at least 32 cycles after the window end and the start and load states take at most four, so the recording is the same: all 12 bench runs passed on ``a8e9bb4``. That start was stopped after its tree stage.

Global route (R14)
------------------

.. code-block:: text

   stage                 R14 time (s)   R14 setup ss (failing)    R13 setup ss (failing)
   synthesis                  60
   placement                 358         +0.022 (0)                -0.618 (171)
   clock trees               146         +0.041 (0)                -0.263 (3)
   shift hold                 49
   global_route              518         -0.369 (270)              -0.544 (85)
   grt_repair                941         -0.124 (78)               -0.006 (1)
   grt_finish                904         -0.001 (1)                -0.186 (4)

grt_finish first ran at ``3dc6f9c`` (1,085 s) with the same figures, but left one abutted pair failing npc (``_68369_`` and2_0 beside ``_65219_`` o21ai_0 at 1,305.48, 2,499.68 um) in a packed row of the north band, where neither cell had a free site beside it. ``b377b4e`` lets such a pair swap one cell with its other neighbour; the stage then ran again and parted it. Its second slew repair, after the 239 guard buffers, resized 301 cells and put 39 buffers on 68 nets.

.. code-block:: text

   end of global route (grt_finish)     R14       R13
   setup at ss, ns (failing)          -0.001 (1)  -0.186 (4)
   hold at ff, ns                     +0.077
   nets over the antenna ratio          67        67
   slew misses                          32        52
   guard buffers                        239       240
   diodes                             2,802     2,632
   jumpers                              316       330
   npc pairs parted                     1         1
   overflow                             0         0

Most of the 32 slew misses lie on nets that the stage's last diode pass loaded after its slew repair (``hold6602/A`` and ``ANTENNA_71/DIODE`` 0.89 ns, the register file's ``axi_rdata`` outputs).

Detailed route of R14
---------------------

Violations after each pass of the route (``6_2_1_route.odb``):

.. code-block:: text

   pass   R14       R13
   0      64,733    64,374
   3       9,269     9,098
   6       1,699     1,718
   9       1,013       914
   12        197       149
   15        127        46
   18        111         -
   21          -         0
   24          5         -
   32          0         -

R14's route reached 0 violations after pass 32, about 73 minutes after the stage started (R13: pass 21, 1 h 26 min, on a slower machine). The routing session's own extraction then read setup -0.167 ns at ss (52 failing endpoints), hold met at every corner (+0.005 ns at ff on ``cfg_clk``), 47 slew misses and 149 nets over the antenna ratio, and its first repair round put guard buffers on 8 nets and routed 308 nets again.

That round's route, niced beside the views and sign-off, began at 17,380 violations after pass 0 (R13's round: 17,300), stood at 1,168 after pass 6 and 757 after pass 9, and reached 0 after pass 32, at about 10:30, some 65 minutes after it began. Its database is ``6_2_route_round_1.odb``. The session's extraction for round 2 then read setup -0.75 ns at ss (195 failing endpoints), hold met (+0.023 ns at ff on ``cfg_clk``), 171 slew and capacitance misses and 26 nets over the antenna ratio. As on R13, the round cut the antenna nets (149 to 26) and lost setup and slew on the routes of its changes, so its database went no further. Round 2 (97 nets routed again) was still routing when this record was written.

The hand-off views of R14's final database (``make views``, then ``make handoff``) replace R13's in ``handoff/``. ``make views-check`` passed on them: every step at ss, tt and ff, 495 port windows within 1.6 ps at ss, 1.0 ps at tt and 0.9 ps at ff of the block's own timing, 184 input capacitances within 0.05 fF.

Sign-off of R14
---------------

The route before repair (``6_2_1_route.odb``) went through ``make final gds`` in a build folder of its own (``build/csce`` linked to ``build/S4f``). A preview (``signoff run --only slack,electrical,antenna,clocks`` into its own folder) read setup and shift hold misses and two clock misses besides the antenna and slew misses, so the pending list got rows for slack and clocks with those figures (``1bec85f``) before the whole run. ``signoff run signoff/csce.toml -j 14`` on that database from ``b377b4e``'s tree with ``1bec85f``'s views and pending list, from 09:45 for about 24 minutes beside the niced routing session:

.. code-block:: text

   PASS  lock, rebuilt, design, size, bench (18 of 18), structure, grid, placement, coverage, macros,
         crossings, equiv, parasitics, corners, exceptions, constrained, sdc, routing, gatesim (24 of 24),
         power, mutants, ir, lvs, rtl, drc, goals
   OPEN  antenna     149 nets break an antenna rule: _02895_ on met3 at u_est_store.read_early_data[31]_reg/D
                     (ratio 516.17, at most 400.00), ...
   OPEN  electrical  slew/func/ss_100C_1v60: 47 pins over; worst hold6602/A 0.9843 ns (at most 0.75)
   OPEN  slack       setup/func/ss_100C_1v60: -0.16697 ns, u_interp.tap_product[64]_reg/Q to u_interp.buffer[304]_reg/D;
                     52 of 36113 endpoints miss, by 2.365 ns in all
                     hold/shift/ff_n40C_1v95: -0.029597 ns, u_fifo.storage[195]_reg/Q to u_pss.history[3051]_reg/D;
                     9 of 36095 endpoints miss
   OPEN  clocks      slew/func/tt_025C_1v80: 150.98 ps (at most 150), u_regs.coefficients[241]_reg/CLK; 8 of 17207 pins over
                     port_skew/shift/ss_100C_1v60/scan_clk: 1.457 ns (at most 1.2), u_regs.coefficients[104]_reg/CLK
                     at 3.509, mean 4.966; 668 of 16440 port registers over
   FAIL  record      excepted_endpoints: 812, recorded as 794 (within 0.02)
                     setup_slack_ns: -0.16697, recorded as 0.095163 (within 0.254)
   SIGNOFF FAIL csce (not signed off): 26 passed; failed: record; open: antenna, slack, clocks, electrical;
         not applicable: frozen, levels, faults

The record check compares with R13's figures in ``runs/signoff.csv``. R14's setup slack is the miss of the slack row; the 18 more excepted endpoints were read and not traced to their registers. R14 was not recorded as the reference, since its setup misses, and the pending list got a row for the record check after the run.

.. code-block:: text

   figure                         R14 (sign-off)                                  R13
   setup at ss, func              -0.167 ns  u_interp.tap_product[64] to buffer[304]  +0.095 ns
   setup at tt / ff, func         +3.460 / +4.355 ns                              +4.353 / +4.933 ns
   hold at ss / tt / ff, func     +0.269 / +0.040 / +0.005 ns                     +0.172 / +0.010 / +0.002 ns
   hold at ss / tt / ff, shift    +0.210 / +0.038 / -0.030 ns                     met
   shift setup at ss              +9.731 ns                                       +9.835 ns
   scan_clk port skew, shift, ss  1.457 ns (at most 1.2)                          1.0608 ns
   clock pin slew at tt           150.98 ps (at most 150)                         149.51 ps
   IR drop                        0.320% VDD, 0.304% VSS                          0.310%, 0.296%
   power (workload, tt)           197.6 mW                                        198.5 mW
   rtl                            16,371 of 17,272 registers' next states proved, the rest on 64 random runs of 20,000 cycles
   DRC                            236 KLayout rules, no marker
   routing                        0 of 73,836 nets open, 0 shorts, 0 rule violations

Own checks (``make checks`` on the sign-off run's parasitics): clock tree FAIL (insertion 3.645, 4.038 and 3.650 ns against 3.5, 3.5 and 3.0; skews 0.681, 0.951 and 1.122 ns and crossings +1.011 and -0.551 ns against 0.6), clock slew FAIL (8 pins over 150 ps, behind one ``sdlclkp_4`` leaf gate copy of the register file's coefficients), and PASS: reset release (largest spread 1.363 ns, the core free domain's), reset timing (removal +0.030 ns at ff in func, worst), utilization (45.22%), gated flops (99.0% of 17,207), idle power (6.29%: 7.890 over 125.367 mW), the four-state reset check (no unknown control output) and scan flush (16 of 16 chains).

What the runs show
------------------

- The two port repairs change two flops' worth of logic, yet the first placement of their netlist strung the SSS detector's count adder between the PSS bank and the detector and missed by 3.3 ns. With the adder between the detector's own registers (``a8e9bb4``) setup was met after placement and after the trees, and global route ended at -0.001 ns.
- Setup was lost in the detailed route: -0.001 ns on the global route's estimate, -0.167 ns on the route's extraction, on the interpolator's tap products in the south band. R13 gained 0.28 ns at the same step.
- The second slew repair in ``grt_finish`` left 32 slew misses on the global route's estimate against R13's 52, and the route 47 against R13's 67. Most of those left lie on nets that the stage's diodes loaded after its last slew repair.
- The routed repair round again traded antenna nets for setup and slew: 149 to 26 antenna nets, -0.167 to -0.75 ns and 47 to 171 slew and capacitance misses (R13's round: 150 to 33, +0.095 to -0.386 ns, 67 to 178).
- The shift port skew (1.457 ns) and the clock pin slew at tt (150.98 ps) are set by the trees and their routes, which the flow does not balance for ``scan_clk``; R13 passed both on its route, by 0.14 ns and 0.49 ps.
