Runs R0 to R2: guard buffers, no diodes at global route, and the SSS sums in four groups
========================================================================================

Run Q3 (``route_12_diodes.rst``) left ``core_clk`` at -1.368 ns at ss after the second global route stage, with the SSS detector's half sums (``u_sss.slot_first_negative`` to ``u_sss.half_sum``) at the top. These runs try the receiving buffer that Q3's record proposed, read what the diodes cost once more, and change the two causes found: the diodes at global route and the depth of the half sums.

Run R0: guard buffers on P8's tree database
--------------------------------------------

A scratch OpenROAD session (7 threads) routed P8's ``5_2_shift.odb`` without repair and ran ``guard_antennas`` (``flow/antennas.tcl``) once. It reads the antenna checker's own report, takes each violating input pin of a kit cell whose worst ratio is over five times its limit, and puts a ``buf_8`` (``buf_16`` for the longest runs) beside it, with the violating pins of one net within 25 um on one buffer. The first try stopped in the placer's code (a floating point exception in ``dpl::Opendp::pointOffMacro`` under ``insert_buffer``) because no legalization had run in the session; the flow's stages always legalize a repair before this step. The parser's first form also matched no violated line (a greedy pattern) and reported 0 pins while the checker found 759 nets; it was fixed before the run below.

.. code-block:: text

   [INFO ANT-0002] Found 759 net violations.
   antennas: 64 guard buffers for 68 pins over 5 times their limit; 803 violating pins left to jumpers and diodes
   [INFO ANT-0002] Found 719 net violations.

Of the 871 violating pins, 560 were under twice their limit and 803 under five times; one ``diode_2`` raises the metal side-area limit from 400 to 2,774, so most pins need one or a few diodes, and the guards are for the few dozen that no diode count mends.

Run R1: P8's tree database through both global route stages (``1fd9758``)
--------------------------------------------------------------------------

R1 took P8's ``5_2_shift.odb`` through the first stage with the guard buffers ahead of the diodes, 8 threads, in 2,511 s, and on into the second stage of that commit.

.. list-table:: R1 at ss, ``core_clk``, ns
   :header-rows: 1

   * - Point
     - Worst slack
     - Failing endpoints
   * - first stage, before setup repair
     - -2.811
     - 634
   * - first stage, after setup repair
     - -0.135
     - 9 (``RSZ-0062``)
   * - first stage, after 63 guard buffers, 353 jumpers and 7,714 diodes in five rounds
     - -1.551
     - 365
   * - second stage, fresh route before repair
     - -1.055
     - 474

The guards took 65 pins and changed little: the diode rounds still put in 3,655, 1,674, 1,063, 737 and 585 diodes, as in P8d (8,271), and the setup lost after them is the same. The worst paths after the diodes are again the SSS half sums (``u_sss.slot_first_negative[1]`` to ``u_sss.half_sum[35]``), which carry no diode.

Decisions
---------

1. No diodes at global route (``b16e4ad``). The first stage keeps the guard buffers and adds the router's jumpers (``repair_antennas -jumper_only``), which place no cell; the second stage does the same after its repair. The diodes go in on the routed design, in the ECO stage, ahead of its timing repair on the extracted figures, and up to two more rounds follow for the nets that the repair reroutes (``aafdb28``).
2. The SSS detector sums its 17 terms in four registered groups of four or five, instead of two halves of nine and eight (``020c3b9``). The latency is unchanged, since the stage after the sums took one add and now takes the add of four; every sum stays modulo 2^13, so the correlation is bit for bit the same. Synthesis of that commit gives ``u_sss`` an ideal-clock slack of 5.764 ns at ss (``make synth-slack``), against 4.749 ns in M1c. The search unit tests (115 checks) and the ten bench runs passed on it.

Run R2: the four-group sums from synthesis (``d617532`` and ``42f2563``)
------------------------------------------------------------------------

R2 synthesized ``020c3b9`` and took it through placement, the tree and shift hold (7 threads; synthesis 97 s, placement 454 s, tree 850 s, shift hold 250 s). Its first global route stage ran at ``d617532`` (guard buffers and jumpers, no diodes) in 1,912 s. That commit still made the guards dont_touch, which stopped the second stage of R1 on a net into one of them:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'antenna_guard_guards_322402/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en_tree0_225

So the flag was cleared on R2's 62 guards in a scratch session (the only change to the database; nothing after the guards in the first stage depends on it), and the second stage ran at ``42f2563``, which no longer sets it, in 1,298 s. Both global routes ended without overflow (second stage: met1 49.4%, met2 45.8%, met3 35.2%, met4 23.6% of the derated tracks).

.. list-table:: R2 at ss (setup) and ff (hold), ns
   :header-rows: 1

   * - Point
     - ``core_clk`` setup
     - failing
     - ``core_clk`` hold at ff
     - ``cfg_clk`` setup
   * - first stage, before setup repair
     - -2.401
     - 657
     - 
     - 
   * - first stage, after setup repair (``RSZ-0062``)
     - -0.805
     - 322
     - 
     - 
   * - first stage, after 62 guard buffers and 330 jumpers
     - -1.004
     - 522
     - +0.039
     - +1.824
   * - second stage, fresh route before repair
     - -0.832
     - 299
     - +0.155
     - +1.996
   * - second stage, after repair, 25 guard buffers and jumpers
     - -0.426
     - 132
     - +0.155
     - +2.191

The half sums are gone from the top: the first stage's repair ended on ``u_sss.quarter_sum[60]`` and the second on the interpolator's multipliers (``u_interp.coefficient[17]`` to ``u_interp.tap_product[114]``, 11.8 ns of data path and 0.76 ns of setup time at ss). 591 nets stay over the antenna ratio for the ECO's diodes. ``report_check_types`` lists 180 pins over their slew or capacitance limit: 39 on tree lines, nodes and reset branches (worst ``est_reset_rst_line81_1/A``, 1.92 ns against 0.75), the other 141 on logic nets.

The first stage's worst path after its guards (-1.004 ns, ``u_interp.tap_product[90]`` to ``u_interp.buffer[232]``) launched 1.1 ns late, through one estimator tree line stage, ``est_clk_line55_1``: 0.709 ns in the inverter and 1.234 ns in the next, for one clkinv_16 driving 1,808 um to four loads. A scratch session routed R2's first-stage database again and read that net:

.. code-block:: text

   [INFO GRT-0237] Net est_clk_line55_1 global route wire length: 1807.80um
   	Layer met1 : 96.60um
   	Layer met2 : 455.40um
   	Layer met3 : 1200.60um
   	Layer met4 : 55.20um

The tree's lines take one inverter every 2,000 um (``repeater_span`` in ``flow/cts.tcl``), which the tree stage times on met3 and met4; the router put 552 um of this one on met2 and met1, whose resistance is several times higher. Run R3 puts a repeater every 1,000 um.

A detailed route probe (R1dr)
-----------------------------

R1's first-stage database (P8's netlist with its 7,714 diodes) was given to ``detailed_route`` on 7 threads while the runs above went on, to see how the region plan routes. Pin access took 11 min 42 s and the first pass 20 min 50 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 83356.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    138      0      2      0      7      0      0      0
   Metal Spacing        0      0   9740      0   2925      0   1610      0     32
   Min Hole             0      0     71      0      2      0      0      0      0
   NS Metal             0      0      1      0      0      0      0      0      0
   Recheck            215      0   6379      0   3083      0   1549      0    638
   Short                0      3  36721     91  11669      0   6495      7   1978

It was stopped early in the second pass, to free its threads for R3. A second probe (R2dr) on R2's final database read 74,646 violations after its first pass and 59,365 at 70% of its second, where it was stopped for run R4. A first pass of this size is in line with run U3b's (80,293, ``route_10_grt.rst``); whether the passes after it converge inside the 2 hours aimed at is still not known.

Run R3: tree lines with a repeater every 1,000 um (``0972fb1``)
----------------------------------------------------------------

R3 took R2's placement through the tree (361 s), shift hold (356 s) and both global route stages (2,026 s and 1,139 s), 7 threads. The trees got 37 more line cells (est_reset 136 against 128, est 154 against 141, search 127 against 121). At placement estimates the padded trees read a worst insertion of 3.471 ns on ``core_clk`` (R2: 3.311) and 3.388 ns on ``cfg_clk`` (3.246), skews 0.426 and 0.232 ns, core/cfg skew 0.343 ns.

.. list-table:: R3 at ss (setup) and ff (hold), ns
   :header-rows: 1

   * - Point
     - ``core_clk`` setup
     - TNS
     - failing
     - ``core_clk`` hold at ff
     - ``cfg_clk`` setup
   * - first stage, before setup repair
     - -2.672
     - -365.0
     - 651
     - 
     - 
   * - first stage, after setup repair (``RSZ-0062``)
     - -0.251
     - 
     - 23
     - 
     - 
   * - first stage, after 58 guard buffers and jumpers (740 to 627 antenna nets)
     - -1.766
     - -26.4
     - 144
     - +0.194
     - +1.996
   * - second stage, fresh route before repair
     - -0.569
     - -32.0
     - 288
     - +0.178
     - +1.615
   * - second stage, setup repair's last line
     - -0.004
     - 
     - 1
     - 
     - 
   * - second stage, after hold repair and the reroute of the changes
     - -0.335
     - -5.59
     - 54
     - +0.178
     - +2.216
   * - second stage, after 37 guard buffers and jumpers (``6_1_grt.odb``)
     - -0.335
     - -5.59
     - 54
     - +0.178
     - +2.215

The first stage's figure after its guards is one net's: ``_95144_`` (``o21ai_1``) drove 0.072 pF at a 2.191 ns slew on the incrementally rerouted path from ``u_sss.slot_first_negative[7]`` to ``u_sss.quarter_sum[22]``; the second stage's fresh route and repair took it back. In the second stage the setup repair ended at -0.004 ns, and the legalization and incremental reroute of its cells and of the hold buffers took 0.33 ns of it again, on ``u_interp.weighted_base[1]`` to ``u_interp.last_value[23]``. The route has no overflow (met1 49.7%, met2 45.8%, met3 35.2%, met4 23.8%), 607 nets over the antenna ratio for the ECO's diodes and 109 pins over their slew or capacitance limit (R2: 180); hold is met at ff and tt.

Run R4: a second setup repair after the reroute (``3d3a12d``)
--------------------------------------------------------------

R4 ran R3's second stage again on R3's first-stage database, with one more setup repair after the legalization and reroute of the first repair and the hold buffers, 7 threads, 1,429 s. Up to that point its figures equal R3's (-0.569 ns before repair, -0.335 ns after the reroute). The second repair changed few cells and ended at -0.017 ns on one endpoint:

.. code-block:: text

       final |       1 |      35 |       27 |      1 |    42 |    +0.0% |   -0.017 |     -320.8 |       -0.0 |      1 | u_interp.tap_product\[229\]_reg/D

After its own legalization and incremental reroute ``core_clk`` read -0.557 ns at ss, with TNS -3.765 ns on 20 endpoints (R3: -0.335 ns, -5.588 ns, 54). The worst path is again the SSS path of R3's first stage, through a ``nor3_4`` (``_95148_``) that drives 0.070 pF at a 1.152 ns slew. The total and the count fall with each repair, while the worst endpoint moves with each incremental reroute.

A scratch session (7 threads) then routed R4's final database afresh and estimated from that route, without any change to the cells. ``core_clk`` read -0.315 ns at ss, TNS -7.409 ns on 106 endpoints, worst ``u_interp.coefficient[53]`` to ``u_interp.tap_product[258]``; the SSS path of the incremental route was gone from the top, and hold was met at ff (+0.170 ns) and tt (+0.312 ns). The global route estimates of this design thus move by about 0.2 ns on the worst endpoint between one route and another of the same cells, and all of R2 to R4 sit at -0.3 to -0.6 ns on them.

What this leaves
----------------

R3 and R4 are the best global routes so far: -0.335 ns on 54 endpoints in R3 and -0.557 ns on 20 in R4 on their incremental routes, -0.315 ns on a fresh route of R4's database, against -0.426 ns in R2 and -1.368 ns in Q3. They still miss the 0.2 ns gate by 0.1 to 0.35 ns, and the rest comes from the estimate of the reroutes after each repair rather than from a path that repair cannot mend: the second stage's setup repairs in R3 and R4 ended within 0.02 ns. The detailed route does not start in this session: the probes put pin access and the first pass at 33 and 38 minutes on 7 threads, V2's route took 4 h 18 min on 14, and a route that cannot finish before the session's hand-off waits for the start of the next. R4's database (``3d3a12d``) is the one to route, with the ECO stage after it, which puts the diodes in and repairs on the extraction and has not yet run.
