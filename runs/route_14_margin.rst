Runs R4d and R5: the gate for detailed routing met with a repair margin, and the first detailed route of the region plan
=======================================================================================================================

Run R4 (``route_13_guards.rst``) ended global route at -0.557 ns on ``core_clk`` at ss, and a fresh route of the same cells read -0.315 ns. Its second stage's setup repairs had ended within 0.02 ns of zero each time; what they won, the legalization and incremental reroute after them took back. These runs aim the repairs above zero by about what the reroute costs, and take the result through detailed routing.

Run R4d: a detailed route probe on R4's database
------------------------------------------------

R4's ``6_1_grt.odb`` was given to ``make route`` on 8 threads (``ROUTE_THREADS=8``) while R5's second global route stage ran on 7. Pin access took 12 min 21 s and the first pass 17 min 29 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75822.

It was stopped in its second pass, once R5 had met the gate, to give R5's route 14 threads.

Run R5: setup repairs with a 0.3 ns margin (``09fb516``)
----------------------------------------------------------

R5 took R4's first-stage database (``6_1_1_grt.odb``, commit ``3d3a12d``; the first stage is unchanged since) through the second stage with both setup repairs at ``-setup_margin 0.3`` (``SETUP_REPAIR_MARGIN`` in ``flow/config.mk``), 7 threads, in 2,097 s. The margin is the loss that the reroute after a repair caused in R3 (0.33 ns) and R4 (0.54 ns).

.. list-table:: R5's second stage at ss (setup) and ff (hold), ns
   :header-rows: 1

   * - Point
     - ``core_clk`` setup
     - TNS
     - failing
     - ``cfg_clk`` hold at ff
     - ``cfg_clk`` setup
   * - fresh route before repair
     - -0.569
     - -31.990
     - 288
     - -0.161
     - +1.615
   * - first repair (323 buffers, 679 resized, 26 clones, 19 hold buffers) and its reroute
     - -0.258
     - -2.731
     - 26
     - +0.031
     - +2.183
   * - second repair (125 buffers, 390 resized, 7 clones) and its reroute
     - -0.153
     - -0.825
     - 21
     - +0.031
     - +2.238
   * - end of the stage, after 125 jumpers
     - -0.153
     - -0.826
     - 21
     - +0.031
     - +2.238

The repairs' own tables ended at +0.044 ns and +0.003 ns (``RSZ-0062``: they did not reach the margin), and the reroutes took 0.30 and 0.16 ns back, against 0.33 and 0.54 ns in R3 and R4 without the margin. Hold is met at ff and tt on every clock (``core_clk`` +0.178 ns at ff, ``cfg_clk`` +0.131 ns at tt), there is no overflow, and 609 nets are left over the antenna ratio for the ECO's diodes. The worst paths are the interpolator's multipliers (``u_interp.coefficient[21]`` to ``u_interp.tap_product[85]``). ``core_clk`` at -0.153 ns is within the 0.2 ns gate for detailed routing, the first run of the current region plan that is.

The stage's limit report holds 290 pins over their slew or capacitance limit at ss. Most are tree lines and reset branches, which repair leaves alone: ``cfg_clk_line18_1/A`` and its three sibling inverters at 1.15 ns (limit 0.75), ``core_free_reset_branch1_*`` at 1.03 to 1.10 ns, ``est_reset_rst_line47_1/A`` at 0.98 ns.

R5's detailed route
-------------------

``make route`` on R5's database, 14 threads (``ROUTE_THREADS``), passes 0 to 16 (``DETAIL_ROUTE_ITERATIONS``). Pin access took 8 min 12 s.

.. list-table:: Violations after each pass, and the pass's time
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 0
     - 76,543
     - 11.5
   * - 1
     - 42,404
     - 10.2
   * - 2
     - 40,860
     - 10.3
   * - 3
     - 15,332
     - 10.4
   * - 4
     - 8,229
     - 8.9
   * - 5
     - 5,175
     - 7.9
   * - 6
     - 4,300
     - 10.5
   * - 7
     - 3,583
     - 9.5
   * - 8
     - 3,350
     - 14.7
   * - 9
     - 3,012
     - 15.5
   * - 10
     - 2,047
     - 24.1
   * - 11
     - 1,698
     - 21
   * - 12
     - 1,477
     - 31.6
   * - 13
     - 1,142
     - 50.3

After pass 3 the violations were met1 shorts (8,141) and spacing (3,214), met2 shorts (2,195) and spacing (1,136), and a few hundred on met3 and met4; after pass 7, 1,761 met1 shorts, 645 met1 spacing, 691 met2 shorts, 379 met2 spacing, 83 on met3 and met4. From pass 8 on the passes used fewer than three of the 14 threads (pass 10: 40 min of CPU in 24 min; pass 13: 58 min of CPU in 50 min), so the time goes to a few crowded places that one thread works through.

The route could not end within the session: it was stopped in pass 14, at the session's end, so no database was written. Pass 13 ended at 3 h 19 min after the stage's start.

Run R5p: the same route bounded at pass 3, for its violation map
-----------------------------------------------------------------

The passes of R5's route grew long, so a second route of R5's database ran beside it on 12 threads with ``DETAIL_ROUTE_ITERATIONS=3``, to get a database and the router's violation report within the session (3,262 s with pin access). It gave the same counts as the 14-thread route at every pass (76,543, 42,404, 40,860, 15,332), so the route repeats across thread counts. ``scripts/overflow_map.py --drc`` on its ``6_2_route_drc.rpt`` read 14,629 boxes (the router counted 15,332): 7,542 met1 shorts, 3,214 met1 spacing, 2,100 met2 shorts, 1,136 met2 spacing, 586 on met3 and met4. By 100 um tile:

.. code-block:: text

   violations per 100 um tile, north at the top, x from 0
     2600     .     .     .     .    28     .     2     .    24     2     .     .     .     .     .     .     .     .
     2500     .     .     3     .    11    20    11    48     5     7    27     .     2     .     .     .     1     .
     2400     6     5    37     .     5     2   123    77    23    80    61    95    79    14     .     .     .     .
     2300     9    25    32    81    65    13   128   464    67    16    49     2    44     2     .     .     .     .
     2200    29    23    28     .   121     8     .    31    59     6    17    26    45    18    64     .     .     .
     2100     3     .    70    60   289    71    16    39    25     1     .    22     .     7     .     .     .     .
     2000     1    36     1     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1900     7    19    11     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1800    23    10     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1700    52    80     5     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1600    53    57     8     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1500    34    95    55     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1400    26    18    31     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1300   525   118    37     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1200   915    77   158     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1100    23   112    59     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
     1000     9   389    88     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      900   131    43    20     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      800     1   171    99     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      700   347   469   520     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      600    62   898   300     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      500     .    93    65     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      400    35   239   371     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      300     2   116   313     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
      200   133   325   381     .     .     .     .     .    12     .     .     .     2     .     .     .     .     .
      100    25   173   333   189    69   598   127   213   100    31     5    15    99    60    50    86     8     .
        0    39    30    17    34    17    91   164   520   256     7     .    35    25    16    42     1     .     1

Every violation lies in the west strip (x 0 to 300 um), the south band (y 0 to 200 um) or the north band (y 2,100 to 2,600 um); none inside the macro field, channels included. A scratch session summed the cell area (fill and taps left out) of three of the worst places in R5's database: 73% at x 0 to 100, y 1,200 to 1,400 um (the west clock ports: I/O buffers, 164 hold buffers, the search and free core tree roots, and part of ``u_sss``), 57% at x 100 to 300, y 600 to 800 um (the estimator tree and ``u_est_store`` and ``u_spread`` logic), and 67% at x 500 to 900, y 0 to 200 um (``u_interp`` with its repair buffers). The region plan's aims are 50% beside a macro and 60% anywhere.

R5p's route went through the final stage (fill, names, extraction of each corner with its calibre rules, ``flow/finish.tcl``; 329 s) and the GDS, with ``6_3_eco.odb`` a link to the route, since the ECO stage needs a route that it can finish. The timer's figures on that extraction, functional mode, in ns:

.. list-table:: R5p's final stage (route bounded at pass 3, shorts and no diodes)
   :header-rows: 1

   * - Corner
     - ``core_clk`` setup
     - ``cfg_clk`` setup
     - hold, worst clock
   * - ss
     - +0.072 (``u_interp.coefficient[39]`` to ``u_interp.tap_product[226]``)
     - +2.630
     - +0.503 (``cfg_clk``)
   * - tt
     - +3.412
     - +4.464
     - +0.046 (``cfg_clk``)
   * - ff
     - +4.300
     - +4.908
     - -0.026 (``cfg_clk``, 3 endpoints: ``u_sss.n_id1`` to ``u_regs.read_sss``, a ``core_clk`` to ``cfg_clk`` crossing)

Setup is met at every corner, 0.225 ns better than R5's global route estimate at ss. The route still has its 15,332 violations, most of them shorts between nets that a clean route would part, and none of the ECO's diodes, so these figures say that the gate's estimate was not pessimistic, not what a clean route will give. The limit report lists 530 slew misses at ss (no capacitance miss), the worst a long ``xor2_1`` net in the south band (``_59090_``, 1.22 ns against 0.75 ns) and then the tree lines and reset branches (``core_free_reset_branch1_5/A`` 1.18 ns, ``cfg_clk_line24_1/A`` 1.17 ns).

Sign-off's timing checks on R5p
-------------------------------

``signoff run signoff/csce.toml --only slack,clocks,electrical -j 6`` on R5p's final database, with ``build/csce`` linked to R5p (sign-off's own extraction, both modes, three corners). The verdict is PARTIAL, since the other checks were left out, and the route is not clean, so none of this is signed off:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 275 s
           fail slew/func/ss_100C_1v60: 530 pins over; worst _59091_/A 1.22 ns (at most 0.75), _59116_/B 1.22 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 5 pins over; worst cfg_clk_line24_1/A 0.8226 ns (at most 0.75), cfg_clk_line18_1/A 0.8219 ns (at most 0.75)
           (the same two in shift)
   OPEN  slack        46 of 48 items passed, 276 s
           fail hold/func/ff_n40C_1v95: -0.025885 ns (at least 0), u_sss.n_id1[5]_reg/Q to u_regs.read_sss[24]_reg/D; 3 of 36141 endpoints miss, by 0.05252 ns in all
           fail hold/shift/ff_n40C_1v95: -0.000104 ns (at least 0), u_regs.coefficients[587]_reg/Q to u_interp.coefficient[59]_reg/D; 1 of 36178 endpoints miss, by 0.000104 ns in all
   OPEN  clocks       14 of 16 items passed, 598 s
           fail port_skew/func/ss_100C_1v60/cfg_clk: 0.87258 ns (at most 0.76188), u_regs.read_pss[20]_reg/CLK at 4.157, mean 3.285; 1 of 87 port registers over
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3819 ns (at most 1.2), u_regs.coefficients[589]_reg/CLK at 3.609, mean 4.991; 557 of 17226 port registers over

Against V2b: setup is met in both modes at every corner (V2b: -2.099 ns in func at ss), shift hold misses by 0.1 ps on one endpoint (V2b: -0.592 ns), func hold at ff by 0.026 ns on three ``core_clk`` to ``cfg_clk`` crossings (V2b: -0.135 ns at SRAM pins, and -0.162 ns at tt, now met), and the clock pin slew at tt passes at 143 ps (V2b: 298 ps, 5,332 pins over). The slew misses at ss fell from 5,221 to 530; at tt five remain, all on ``cfg_clk`` tree line inverters. Two port skew items fail: one ``cfg_clk`` port register (``u_regs.read_pss[20]``) is clocked 0.87 ns after the mean, and in shift mode 557 port registers lie outside 1.2 ns of the scan clock's mean arrival.

The own tree and reset scripts on the same database and sign-off's ss SPEF (``make check-clock-tree check-reset-release`` with ``SIGNOFF_RUN`` set to this run; the reset script notes 349 drivers without parasitics, from the unfinished route):

.. code-block:: text

   clock_tree: FAIL core_clk latency 3.898 ns, above 3.5 ns
   clock_tree: FAIL core_clk skew 0.904 ns, above 0.6 ns
   clock_tree: FAIL cfg_clk latency 4.367 ns, above 3.5 ns
   clock_tree: FAIL cfg_clk skew 1.171 ns, above 0.6 ns
   clock_tree: FAIL smp_clk latency 3.222 ns, above 3.0 ns
   clock_tree: FAIL smp_clk skew 0.878 ns, above 0.6 ns
   clock_tree: FAIL crossing skew -1.016 ns, beyond 0.6 ns
   clock_tree: FAIL crossing skew +1.241 ns, beyond 0.6 ns
   reset_release: FAIL u_ctrl.est_reset_sync spread 1.551 ns, from u_est_store.macro_write_data[61]_reg/RESET_B to u_est_store.capture[209]_reg/RESET_B, above 1.5 ns

The trees miss by more than V2b's on ``cfg_clk`` (4.367 ns against 3.615 ns; its latest register, ``u_regs.read_pss[20]``, is the one that fails sign-off's port skew) and on the crossings (-1.016 and +1.241 ns against -0.604 and +0.650 ns), and by less on ``core_clk`` (3.898 ns) and ``smp_clk`` (3.222 ns). The ``cfg_clk`` line inverters are the ones over the slew limit above, and ``cfg_clk_line14_1``, which feeds four of them, runs on met2 up the channel between the macro columns (next section). The estimator reset spreads over 1.551 ns (V2b: 1.681 ns).

Tree and reset lines in the macro field's channels
--------------------------------------------------

A scratch session read the global route guides of R5's ``6_1_grt.odb`` for the 991 tree and reset nets (lines, nodes, roots, feeds and branches). 273 of them run more than 100 um on met1 and met2, led by the estimator reset lines (``est_reset_rst_line46_1``: 1,337 um on met1 and met2), the free reset root of the core (985 um) and clock lines (``est_clk_line70_1``: 970 um; ``cfg_clk_line14_1``: 679 um). The SRAMs block met1 to met4 over their whole outline, and met5 holds only the supply straps, so a line from one side of an SRAM to the other goes round it: ``est_reset_rst_line46_1`` runs from (592, 190) to (606, 690) um by way of the channel between the macro columns (x 984 to 1,045 um, 469 um up on met2) and the channel between SRAM rows (y 635 to 709 um, 386 um west on met1). The flow asks for clock nets on met3 and met4 (``flow/route_layers.tcl``), and the guides of these clock lines still lie on met2 and met1 in those channels. The lines' slew and delay grow with the met1 and met2 resistance (the slew misses above). The channels themselves are not where the router's violations are: after pass 3 of R5p none lay inside the macro field.

A fresh global route of R5's tree database (``5_2_shift.odb``) in a scratch session, with the flow's ``flow/route_layers.tcl`` and nothing else, gave the same picture: ``est_clk_line70_1`` 1,034 um on met1 and met2, ``core_free_clk_line2_1`` 702 um, ``est_clk_line127_1`` 679 um. The router reports 4,736 clock nets (``GRT-0019``), the count of nets whose signal type is CLOCK, so it does see them; why their layer range does not hold in the channels was not found.

What the runs decide
--------------------

1. The repair margin stays (``09fb516``): it met the gate, and the unfinished route's extraction read setup 0.225 ns better than the gate's estimate.
2. The route, not timing, is now what keeps the design from sign-off. Its violations are in the west strip and the bands, in tiles filled to 57 to 73%, above the region plan's aims; the 100 x 200 um area at the west clock ports alone has 1,440 of the 14,629 after pass 3. The next placement has to take cells out of those places (the field's channels have room), and the clock and reset lines have to get off met1 and met2, which also serves the ``cfg_clk`` tree and the slew misses. Both are judged at placement and global route before the next detailed route.
3. A detailed route of this design takes longer than a session leaves after the stages before it: a route starts at the beginning of a session, on the database of the session before.
