Run R15: the schedule stop from a subframe's first accepted RS word, laid out
============================================================================

R15 lays out the RTL of ``8a83c7d`` from synthesis with the flow as it stood at ``b377b4e`` (no flow, constraint or configuration file changed between the two commits):

- ``8a83c7d``: ``link_rx`` reports an RS-symbol word (symbol 2, 6 or 10) held in its head or skid register, ``est_extract`` a word of a kept RS row in its three stages, and ``est_interp``'s ``subframe_pending`` also covers the cycle of an RS value's write. The top joins them into ``est_pending``, so a subframe holds a schedule stop from the edge at which its first RS word is accepted at the FFT port until its last estimate is accepted. ``csce_ctrl`` withdraws a schedule stop request that finds a subframe pending while it is up, since the FFT link stays ready for two edges after the request, and waits again. A register stop is not withdrawn.
- ``c701514``, ``63e5211``, ``b6e5807``: the testbench offers a subframe's six RS rows so that the first word is accepted at each edge from 6 before a schedule stop's boundary to 3 after it. The leads run inside ``+test=boundary``, after its own case, since sign-off's design check allows at most 12 bench runs (a 13th run of their own failed it in CI).

The flow ran in a worktree at ``8a83c7d`` (``build/csce`` there), on 8 threads through global route and 14 for the detailed route.

The repair and its test
-----------------------

On the RTL of ``23dbccb`` the leads give (``+test=rowstart``, the same leads alone, at ``63e5211``):

.. code-block:: text

   lead 6: waited, words accepted from edge B-6 over 7200 edges, last estimate at B+31215
   lead 5: waited, words accepted from edge B-5 over 7200 edges, last estimate at B+31216
   lead 4: MISS, 7 of 7200 words accepted from edge B-4 to B+2, then the stop acted with the row cut (STATUS 0x00000238)
   lead 3: MISS, 6 of 7200 words accepted from edge B-3 to B+2, then the stop acted with the row cut (STATUS 0x00000238)
   lead 2: MISS, 5 of 7200 words accepted from edge B-2 to B+2, then the stop acted with the row cut (STATUS 0x00000238)
   lead 1: MISS, 4 of 7200 words accepted from edge B-1 to B+2, then the stop acted with the row cut (STATUS 0x00000218)
   lead 0: MISS, 3 of 7200 words accepted from edge B+0 to B+2, then the stop acted with the row cut (STATUS 0x00000218)
   lead -1: MISS, 2 of 7200 words accepted from edge B+1 to B+2, then the stop acted with the row cut (STATUS 0x00000218)
   lead -2: MISS, 1 of 7200 words accepted from edge B+2 to B+2, then the stop acted with the row cut (STATUS 0x00000218)
   lead -3: refused, no word accepted before the stop acted
   BENCH FAIL 7 of 10 leads cut a row: the schedule stop acted over accepted words

and on the RTL of ``8a83c7d``:

.. code-block:: text

   lead 6: waited, words accepted from edge B-6 over 7200 edges, last estimate at B+31215
   lead 5: waited, words accepted from edge B-5 over 7200 edges, last estimate at B+31216
   lead 4: waited, words accepted from edge B-4 over 7200 edges, last estimate at B+31217
   lead 3: waited, words accepted from edge B-3 over 7200 edges, last estimate at B+31218
   lead 2: waited, words accepted from edge B-2 over 7200 edges, last estimate at B+31219
   lead 1: waited, words accepted from edge B-1 over 7200 edges, last estimate at B+31220
   lead 0: waited, words accepted from edge B+0 over 7200 edges, last estimate at B+31221
   lead -1: waited, words accepted from edge B+1 over 7201 edges, last estimate at B+31223
   lead -2: waited, words accepted from edge B+2 over 7202 edges, last estimate at B+31225
   lead -3: refused, no word accepted before the stop acted
   9 leads waited, 1 refused, 0 cut
   BENCH PASS

Leads -1 and -2 take one and two edges more for their 7,200 words: the withdrawn request holds ``fft_ready`` low for an edge. With the leads inside ``+test=boundary``, that run fails on ``23dbccb`` with the same seven misses and all 12 runs pass on ``8a83c7d``. The control unit bench (Icarus) has six new checks of the withdrawal and passes 317 of 317; two of the new checks fail on the ``csce_ctrl`` of ``23dbccb``. The estimator unit bench passes 35 of 35.

Global route (R15)
------------------

.. code-block:: text

   stage                 R15 time (s)   R15 setup ss (failing)    R14 setup ss (failing)
   synthesis                  79
   placement                 252         not read                  +0.022 (0)
   clock trees               144         +0.050 (0)                +0.041 (0)
   shift hold                 55
   global_route              452         -0.627 (39)               -0.369 (270)
   grt_repair                685         -0.016 (2)                -0.124 (78)
   grt_finish               1453         -0.141 (89)               -0.001 (1)

.. code-block:: text

   end of global route (grt_finish)     R15         R14
   setup at ss, ns (failing)          -0.141 (89)  -0.001 (1)
   hold at ff, ns                     +0.040 (cfg_clk), +0.094 (core_clk)   +0.077
   nets over the antenna ratio          70          67
   slew misses                          54          32
   guard buffers                        234         239
   diodes                             2,624       2,802
   jumpers                              314         316
   npc pairs parted                     2           1
   overflow                             0           0

``grt_finish`` read -0.465 ns when it opened the repaired global route, -0.087 ns (14 failing) after its timing repair, and -0.141 ns (89) after its diodes. The worst paths are the interpolator's tap products into its output buffer (``u_interp.tap_product[91]`` to ``u_interp.buffer[71]``, about 10.7 ns of adder logic between registers that already carry useful-skew buffers), as on R14.

Detailed route of R15
---------------------

Violations after each pass of the route (``6_2_1_route.odb``):

.. code-block:: text

   pass   R15       R14
   0      63,310    64,733
   3       9,090     9,269
   6       1,396     1,699
   9         893     1,013
   12        199       197
   15         40       127
   18         25       111
   22          0         -
   32          -         0

R15's route reached 0 violations after pass 22, in about 60 minutes on 14 threads (``6_1_grt.odb`` written at 12:39, ``6_2_1_route.odb`` at 13:39). The routing session's own extraction then read setup -0.004 ns at ss (2 failing endpoints), hold -0.017 ns at ff on ``cfg_clk`` (1 endpoint), 51 slew and capacitance misses and 142 nets over the antenna ratio. Setup gained 0.137 ns from the global route's estimate to the route's extraction; R14 lost 0.166 ns at the same step.

The session's first repair round, niced beside the final stage, the views and sign-off, put guard buffers on 4 pins and routed 8 and then 294 nets again. Its route began at 15,040 violations after pass 0 and reached 0 after pass 21, about 65 minutes after the round began (``6_2_route_round_1.odb``, 14:47). The extraction for round 2 read setup -0.214 ns at ss (31 failing), 236 slew and capacitance misses and 20 nets over the antenna ratio. As on R13 and R14 the round cut the antenna nets (142 to 20) and lost setup and slew, so its database went no further, and the session was stopped in round 2.

A routed database read from disk, probed
----------------------------------------

Before R15's route ended, a scratch script (outside the repository) tried a small ECO on R14's route before repair read from disk, on 4 threads: five ``buf_2`` swapped for ``buf_4``, legalized, their 10 nets' wires taken off, ``global_route -start_incremental`` and ``-end_incremental`` around the change, then ``detailed_route``. After 6 minutes of pin access the route stopped in its first pass with DRT-1231 (``u_pss.snapshot_q[173]_reg/RESET_B`` has no access point), with 0 violations at 20%. With that net's wire taken off as well, the next attempt stopped on six other reset pins (31 violations at 60%). With ``-no_pin_access`` it stopped on the same first pin. So the repair of the routed design stays in the routing session (``flow/route_repair.tcl``), as the flow has it since run R7h.

Sign-off of R15
---------------

The route before repair went through ``make final gds``, ``make views`` and ``make handoff`` in a build folder of its own (``build/csce`` linked to ``build/S5f``). A preview (``signoff run --only slack,electrical,antenna,clocks`` into its own folder) read the misses below, so the pending rows for slack, clocks, antenna and electrical were rewritten with R15's figures before the whole run, and the row for the record check was taken off (``3be88f2``, which also holds the own clock tree row, rewritten after the own checks). ``signoff run signoff/csce.toml -j 14`` from 14:25, about 35 minutes beside ``make views-check`` and the niced routing session:

.. code-block:: text

   PASS  lock, rebuilt, design, size, bench (18 of 18), structure, coverage, parasitics, corners, grid,
         placement, equiv, crossings, macros, exceptions, constrained, sdc, routing, power, mutants,
         gatesim (24 of 24), ir, lvs, rtl, drc, goals, record
   OPEN  antenna     142 nets break an antenna rule: _02900_ on met2 at u_est_store.read_early_data[21]_reg/D
                     (ratio 404.23, at most 400.00), ...

The antenna check lists nets in the report's order, not by ratio. Read from its report, the worst are two SRAM select nets on met3, ``net3781`` into ``u_est_store.sram_a1_b2.sram_macro/csb1`` at 18,777 against 400 (47 times) and ``net3778`` into ``sram_a1_b3``'s ``csb1`` at 18,467; every other net is at most 6.1 times over (``net4972`` into ``u_est_store.macro_write_data[40]_reg/D``). ``grt_finish`` guards pins over twice their limit on the global route's estimate, so these two select nets were not over that on the estimate; R14's report was not kept, so whether R14 had the same two is not known.
   OPEN  electrical  slew/func/ss_100C_1v60 and slew/shift/ss_100C_1v60: 51 pins over; worst
                     antenna_guard_guards_3_178691/A 1.047 ns (at most 0.75), ANTENNA_49/DIODE 1.047 ns
   OPEN  slack       setup/func/ss_100C_1v60: -0.003643 ns, u_interp.tap_product[91]_reg/Q to
                     u_interp.buffer[353]_reg/D; 2 of 36110 endpoints miss, by 0.006823 ns in all
                     hold/func/ff_n40C_1v95: -0.016553 ns, u_pss.best_index1[10]_reg/Q to u_regs.read_pss[10]_reg/D;
                     1 of 36064 endpoints miss
                     hold/shift/ff_n40C_1v95: -0.022716 ns, u_fifo.storage[34]_reg/Q to u_pss.history[6130]_reg/D;
                     8 of 36101 endpoints miss, by 0.08676 ns in all
   OPEN  clocks      port_skew/shift/ss_100C_1v60/scan_clk: 1.3388 ns (at most 1.2),
                     u_regs.read_coefficient[0]_reg/CLK at 3.746, mean 5.084; 217 of 16444 port registers over
   SIGNOFF OPEN csce (not signed off): 27 passed; open: antenna, slack, clocks, electrical;
         not applicable: frozen, levels, faults

The record check passed against R13's figures in ``runs/signoff.csv`` (setup slack -0.004 against +0.095 ns, within 0.254; excepted endpoints 794, as recorded). R15 was not recorded as the reference, since its slack is open.

.. code-block:: text

   figure                         R15 (sign-off)                                   R14
   setup at ss, func              -0.004 ns  u_interp.tap_product[91] to buffer[353]  -0.167 ns
   setup at tt / ff, func         +3.690 / +4.478 ns                               +3.460 / +4.355 ns
   hold at ss / tt / ff, func     +0.274 / +0.072 / -0.017 ns                      +0.269 / +0.040 / +0.005 ns
   hold at ss / tt / ff, shift    +0.144 / +0.063 / -0.023 ns                      +0.210 / +0.038 / -0.030 ns
   shift setup at ss              +9.850 ns                                        +9.731 ns
   scan_clk port skew, shift, ss  1.339 ns (at most 1.2)                           1.457 ns
   clock pin slew at tt           143.3 ps                                         150.98 ps
   IR drop                        0.317% (5.71 mV)                                 0.320%
   power (workload, tt)           199.0 mW                                         197.6 mW
   cells at synthesis             59,327                                           59,420
   rtl                            passed: 898 of 52,307 compare points rest on 20,000 random cycles
   DRC                            no marker
   routing                        0 router violations
   mutants                        28 of 30, 20 of 20 control; survivors 15 and 20 (doc/testbench.rst)
   coverage                       99.5% of lines, 98.1% of branches

Own checks (``make checks`` on the sign-off run's parasitics): clock tree FAIL (insertion 3.933, 3.848 and 3.204 ns against 3.5, 3.5 and 3.0; skews 0.792, 0.518 and 0.657 ns against 0.6; crossings -0.266 and +0.600 ns), and PASS: clock slew (worst 0.143 ns at tt, 0 of 17,227 pins over 0.150 ns), reset release (largest spread 1.268 ns, the estimator's), reset timing (removal +0.101 ns at ff in shift, worst), utilization (45.25%), gated flops (99.0% of 17,211), idle power (6.25%: 7.926 over 126.846 mW), the four-state reset check (no unknown control output) and scan flush (16 of 16 chains).

``make views-check`` passed on R15's views: VIEWS_CHECK PASS at every corner. ``handoff/`` holds them.

What the run shows
------------------

- The repair adds 4 flops and a few gates to a 59,000-cell netlist. With the flow unchanged, its layout ended global route 0.14 ns worse than R14's and the detailed route 0.16 ns better, so sign-off's setup miss fell from 0.167 ns on 52 endpoints to 0.004 ns on 2. The interpolator's tap-product paths set the figure in both.
- The clock pin slew passed on R15's route (143.3 ps) and the shift port skew fell to 1.339 ns, still over its 1.2 ns bar; the flow still does not balance ``scan_clk``'s three mux inputs.
- Hold at ff now misses on one core to cfg crossing in func (-0.017 ns) and on 8 FIFO to PSS history paths in shift (-0.023 ns), which the flow repairs only at placement estimates.
- The routed repair round traded antenna nets for setup and slew a third time (142 to 20 nets, -0.004 to -0.214 ns, 51 to 236 slew and capacitance misses).
