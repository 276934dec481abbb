Global route of placement P4
============================

Run P4 is placement P3's flow (``df3da8e``) with the per-corner parasitics of the calibre rules (``rc_1_correlation.rst``) and the tree stage of the leaf gate copies and the estimator reset tree (``route_9_tree.rst``), taken through ``make place cts shift grt`` at 8 threads. It tries two ways of repairing hold in both modes and of repairing slew after the antenna diodes, at global route.

Placement and tree
------------------

With the calibre figures at ss, placement read -0.248 ns on ``core_clk`` and +3.510 ns on ``cfg_clk`` after repair, against -0.143 and +3.295 ns with the platform's figures (P3), and its cell area grew from 953,711 to 976,119 um2. The tree stage gave, at placement estimates and ss, insertion of 2.978 to 3.366 ns on ``core_clk``, 3.008 to 3.283 ns on ``cfg_clk`` and 2.414 to 2.697 ns on ``smp_clk``, with skews of 0.388, 0.275 and 0.283 ns and 0.358 ns between ``core_clk`` and ``cfg_clk``. It added 1,109 leaf gate copies and 2,108 delay cells at the leaves.

Both modes in one session
-------------------------

The global route stage first read both SDC files into one session as two modes (``read_sdc -mode``) with a scene for each mode and corner, so that one ``repair_timing -hold`` would serve the functional and the shift mode. The port budgets then lost their reference pins: ``at_mean_arrival`` of sign-off's SDC helper found no mean clock arrival in a session with modes, and returned the bare clock. Every input then had its external delay at the clock edge with no tree latency, which gave hold misses of the whole insertion delay:

.. code-block:: text

   Startpoint: fft_data[24] (input port clocked by core_clk)
   Endpoint: u_link_rx.skid[24]_reg
      0.000    0.000 ^ input external delay
              -2.293   slack (VIOLATED)

With the same database, the shift SDC alone had read +0.928 ns at ss. The run was stopped before its hold repair, and the stage keeps one mode. The shift mode's hold is repaired in its own stage after the tree, now with a 0.3 ns margin in place of 0.1 ns, since it is not repaired again after global routing. P4's shift stage went from -0.638, -0.307 and -0.442 ns at ss, ff and tt to +0.928, +0.238 and +0.434 ns, with no failing endpoint.

Slew repair after the diodes
----------------------------

The second try estimated the parasitics afresh from the incremental route after the diodes, then ran ``repair_design`` again. Global routing had no overflow (met1 46.9%, met2 44.3% of the derated tracks), and before repair the stage read -2.157 ns on ``core_clk``, +2.650 ns on ``cfg_clk`` and hold -0.092 ns on ``cfg_clk`` at ff. Five antenna rounds put in 8,548 diodes. The second repair then stopped as in run V3b, although the estimate had just been made:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

This is the third attempt at repairing slew after the diodes: V3b (repair right after the diodes), V3c (50% margins on the first repair, stopped after 25 minutes on one thread) and this one. The stage keeps its single ``repair_design`` ahead of the diodes, and the diode nets' slew stays open.

Run P4c
-------

P4c is the committed global route stage (one mode, one ``repair_design`` ahead of the diodes) on P4's tree and shift stage, which took 2,401 s. Global routing had no overflow. After repair and five antenna rounds (8,548 diodes) the stage reads, with the calibre figures:

.. list-table:: Global route of P4c against V2 and W13
   :header-rows: 1

   * - Figure
     - V2 (``980d86b``)
     - W13 (``route_9_tree.rst``)
     - P4c
   * - ``core_clk`` setup at ss (ns)
     - -0.587
     - -0.591
     - -1.176 (504 endpoints)
   * - ``cfg_clk`` setup at ss (ns)
     - -0.695
     - -0.785
     - +1.016
   * - Hold at ff (ns)
     - -0.136
     - -0.039
     - -0.013 (2 endpoints, ``cfg_clk``)
   * - Hold at tt (ns)
     - 
     - 
     - +0.058
   * - Antenna nets left
     - 38
     - 36
     - 21

V2 and W13 used the platform's estimates, P4c the calibre rules, which read about 1 ns worse on the same route (``rc_1_correlation.rst``). The worst setup paths are inside the interpolator, from ``u_interp.coefficient`` to ``u_interp.tap_product`` (-1.176 ns), and inside the SSS detector, from ``u_sss.slot_first_negative`` to ``u_sss.half_sum`` (-0.883 ns). The readback path no longer appears among them. Of the 3,993 slew misses in the stage's report, 1,557 are on the test enable pins of the leaf gate copies (up to 4.03 ns), which the tree stage of ``188ae02`` buffers again; P4's tree came from the earlier ``43493fc``.

The stage is still 1.0 ns from the 0.2 ns at which detailed routing should start, so no detailed route was started. The interpolator's coefficient registers drive their multipliers directly, and repair did not close that path.

Run P6
------

P6 is main at ``3e61b87`` (the synthesis that keeps register bits apart, the south band weighting, the tree stage of W18 with the test enables buffered again) through ``make place cts shift grt`` at 8 threads, in a build folder of its own.

- Placement: ``core_clk`` -0.361 ns and ``cfg_clk`` +3.478 ns after repair; north 53.6%, west 49.0%, south 54.0%, field 8.3%; 14 bins over 60% (worst 65%) and 21 beside a macro over 50%.
- Tree, at placement estimates and ss: insertion 2.972 to 3.330 ns on ``core_clk``, 3.006 to 3.276 ns on ``cfg_clk`` and 2.414 to 2.687 ns on ``smp_clk``, skews 0.358, 0.271 and 0.273 ns, 0.325 ns between ``core_clk`` and ``cfg_clk``.
- Shift hold: from -1.952, -0.677 and -1.069 ns at ss, ff and tt to +0.512, +0.125 and +0.185 ns.
- Global route: no overflow (met1 47.3%, met2 44.0%); ``core_clk`` -2.172 ns at ss before repair (653 endpoints). After repair and the antenna rounds, in 3,027 s: ``core_clk`` -1.224 ns (507 endpoints), ``cfg_clk`` +2.314 ns, hold met in every corner (worst +0.018 ns at ff, +0.097 ns at tt), 19 antenna nets, and 2,426 slew and capacitance misses in the stage's report, 151 of them on test enable pins against 1,557 in P4c. The worst setup paths are again inside the interpolator (``u_interp.coefficient[29]`` to ``u_interp.tap_product[144]``) and the SSS detector (-1.144 ns). Like P4c it is outside the 0.2 ns at which detailed routing should start.
