Runs R11 and R12: antenna guards at global route, and the layout of the port repairs
====================================================================================

Two runs started from synthesis on a new machine. R11 ran the RTL of ``f92d236`` with the flow of ``1964c53``, in which ``flow/grt_finish.tcl`` puts its diodes in with five iterations at a 30% ratio margin. R12 carries the five port repairs (sample FIFO words without a reset and its read pointer on the free core clock, the SSS record copied from the PSS history, the estimator stop that waits for a stored subframe's first estimate, and the AXI handshakes gated by a ``cfg_clk`` copy of core ready), with the flow of ``03cf4e0``.

RTL checks of the repairs
-------------------------

On the merged RTL (``3dbea1a``), ``signoff run --only lock,design,bench,mutants,coverage`` passed all five checks: 11 bench runs, 28 of 30 mutants and 20 of 20 in control caught (survivors 15 and 19, as before), 99.5% of lines and 97.9% of branches. ``bench_restart_cycles_max`` reads 2. A gate-level run of sign-off's ``gatesim`` on R12's synthesized netlist passed every run from all four starts. Its item for the final netlist failed, since the database given (``5_2_shift.odb``) still holds the tree's clashing cell and net names that the route stage renames, so no gate-level run of a routed netlist was made. Each new testbench case was seen to fail on the RTL of ``f92d236``:

.. code-block:: text

   +test=search +case=overlap  BENCH FAIL window 2: SSS_INDEX 500, expected 266
   +test=reset (smp_rst_n)     BENCH FAIL smp_rst_n 40 core periods after the peak's group: PSS_METRIC 135399 PSS_INDEX 135, expected 136433 and 135
   +test=reset (FIFO wake)     BENCH FAIL search with 6 words after smp_rst_n and the wake at 7: STATUS reads 0x0000003d after 110 cycles
   +test=stall                 BENCH FAIL estimator not ready 8 cycles after the start request at edge 10266
   +test=reset (AXI)           BENCH FAIL write of SCHEDULE: awready 1 wready 1 arready 0 0.5 ns after core_rst_n fell

Synthesis of the repaired RTL gives 59,621 cells and 17,205 flip-flops, against 59,689 and 17,226 (``runs/cells_by_unit.txt``).

Diodes at global route (R11)
----------------------------

R10's single diode iteration at a 10% ratio margin left 104 nets over the ratio on the estimate and 203 on the detailed route. R11 put them in with five iterations at a 30% margin. Scratch reruns of R11's ``grt_finish`` then tried guard buffers on every pin over twice its limit, SRAM inputs included, and a single diode iteration at 30% (R11b). The first try placed the guards before any legalization in the session and stopped OpenROAD:

.. code-block:: text

   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

With the guards after the slew repair's legalization (``03cf4e0``) it ran through.

.. code-block:: text

                                      R10 (1 x 10%)   R11 (5 x 30%)   R11b (guards, 1 x 30%)
   guard buffers                          0               0               240
   diodes                              2,273           6,570             2,462
   jumpers (this stage)                  -              363               322
   nets over the antenna ratio           104              14                51
   slew misses (R11: pins)              103             350                80
   setup at ss, ns (failing)         -0.281 (11)    -1.118 (30)      -1.185 (27)

R11's diodes sat on 903 nets, 1,011 of them on 40 nets with an SRAM input, up to 55 on one net, and 154 nets took 16 or more. The guards take most of those nets off the diodes. Neither setup figure comes from the diodes: the worst path of both runs is the same interpolator multiplier path (``u_interp.coefficient[27]`` to ``tap_product[144]``), with no diode on any of its nets, and its nets' slews of 0.6 to 0.8 ns come from the routes of its nets after the repairs.

The estimate is not stable across routes of one database. A fresh global route of R11b's database read -1.060 ns. A setup repair on that route took it to -0.373 ns, and the legalization and incremental route of its 142 buffers and 269 resized cells took it back to -0.932 ns with 104 failing endpoints (scratch, not in the flow).

Layout of the port repairs (R12)
--------------------------------

R12 ran on 8 threads through global route, and its detailed route on 14.

.. code-block:: text

   stage            time (s)   figure
   synthesis            96     59,621 cells
   placement           510
   clock trees         381     insertion at placement estimates: core 3.481, cfg 3.615, smp 2.869 ns (worst)
   shift hold          110     shift hold +0.485 (ss), +0.146 (ff)
   global route       1,252    -0.531 ns after repair, 560 antenna nets after guards and jumpers
   grt_repair         1,489    -0.977 ns (94 failing), 550 antenna nets
   grt_finish                  4,133 slew misses at the margin (3,897 resized, 266 buffers), 234 guards,
                               151 setup buffers, 2,788 diodes, 333 jumpers: 68 antenna nets, 149 slew pins,
                               -2.319 ns (60 failing, the interpolator multipliers)

100 um bins over 60% (scratch bins, taps counted, so higher than the figures of earlier records): 30 at placement, 91 after the tree stage, 124 at the end of global route.

The south band's upper row of bins (y 100 to 200 um) fills most at the global route stages. Its bins at x 500, 1,200 and 1,300 um read:

.. code-block:: text

   stage (R12)            x 500   x 1,200   x 1,300
   placement               64%      63%       56%
   after the tree stage    75%      71%       63%
   end of global route     88%      94%       85%

The cells of that densest bin (x 1,200 to 1,300 um, y 100 to 200 um), by stage and kind (scratch count of cell area; timing buffers are the repairs' ``rebuffer``, ``clone`` and ``split`` cells):

.. code-block:: text

   kind (um2)              after shift hold   after grt_repair   after grt_finish
   logic and registers          5,659              6,292              6,331
   timing buffers                 148                875              1,045
   slew and fanout buffers        717                744                802
   hold buffers                   160                160                160
   tree cells and gates           683                683                683
   guard buffers                    0                105                135
   diodes                           0                  0                295
   total                        7,367              8,860              9,452

Most of the growth comes from the setup repairs of the interpolator's multipliers at global route (727 um2 of new timing buffers and 633 um2 of upsized logic in the first two global route stages), not from the diodes.

R12's worst path runs from ``u_interp.coefficient[27]`` through about 25 cells in the south band between x 1,190 and 1,380 um and y 73 to 193 um. Its nets span 20 to 190 um of half perimeter, yet ``_49478_`` (``nor3_4``) drives 0.074 pF into one load 93 um away at 1.216 ns of slew, so the router's estimate detours these nets through the full south band.

Detailed route of R12
---------------------

The route stage started at -2.319 ns on the estimate, beyond the flow's aim of 0.2 ns before routing, since another global route stage and a route would not both have fitted in the session. Violations after each pass, against R10's:

.. code-block:: text

   pass   R12       R10
   0      67,257    63,283
   3      11,762     9,320
   6       2,765     1,711
   9       1,237     1,004
   12        279       202
   16        110        19
   20         62         -
   24         27         -
   28          5         5
   32          3         0
   36          2         -
   40          0         -

After pass 15, 65 of the 139 violations lay in one 100 um bin of the south band (x 1,249 to 1,285 um, y 136 to 172 um), the bin at 94% where the worst setup path runs, and 67 in the west strip at x 100 to 300 um, y 600 to 800 um, where R10's stubborn shorts also were. They are met1 shorts (76) and met1 and met2 spacing misses (48). From pass 32 to 39 the last 3 to 1 violations were met1 shorts in that south band bin (nets ``_12474_`` and ``net4908`` at x 1,282 um, ``net4904`` and ``net9020`` at x 1,254 um). The route reached 0 violations after pass 40, 2 h 16 min after the stage started (pin access about 5 minutes), and the antenna checker read 171 nets over the ratio on it (R10's route: 203).

The routing session was then stopped before its first repair round, so that the final stage and a whole sign-off run could read the route within the session, and the route before repair (``6_2_1_route.odb``) went through ``make final gds`` as the route stage's output.

Sign-off of R12
---------------

``signoff run signoff/csce.toml -j 14`` on R12's final database (route before repair), from 22:27 for about 45 minutes:

.. code-block:: text

   PASS  design, size, bench, structure, grid, placement, coverage, crossings, equiv,
         macros, parasitics, corners, exceptions, constrained, sdc, routing, mutants,
         gatesim (22 of 22), power, ir, rtl, lvs
   FAIL  slack    setup/func/ss_100C_1v60: -2.7023 ns, u_interp.coefficient[27]_reg/Q to
                  u_interp.tap_product[138]_reg/D; 16 of 36117 endpoints miss, by 33.25 ns in all
   FAIL  clocks   port_skew/shift/ss_100C_1v60/scan_clk: 1.2019 ns (at most 1.2), 8 of 16438 port registers over
   OPEN  antenna  171 nets break an antenna rule: _05706_ on met3 at u_interp.tap_product[258]_reg/D (ratio 848.39, at most 400.00), ...
   OPEN  electrical  slew/func/ss_100C_1v60: 145 pins over; worst _49480_/A1 1.31 ns (at most 0.75)
   ERROR rebuilt  (no views of R12 were written)
   FAIL  drc      rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (106.80, 781.80)
   SIGNOFF FAIL csce (not signed off): 23 passed; failed: drc, slack, clocks, rebuilt; open: antenna, electrical, record

The npc.2 spacing lies where ``_74049_`` (``o21ai_0``, x 104.88 to 106.72 um) abuts ``_74032_`` (``and2_0``, from x 106.72 um) in the west strip. R7s's DRC had no such spacing. Hold is met at every corner in both modes. The rtl check notes that 900 of its 52,292 compare points rest on 20,000 random cycles (``u_extract.c_init`` among them) rather than a proof. The own checks (``make checks``) did not run on R12.

What the runs show
------------------

- Guards on the worst antenna runs and one diode iteration at a 30% margin leave 51 to 68 nets over the ratio at global route with about 2,500 diodes, against 14 nets for 6,570 diodes with five iterations.
- Setup at the end of global route is set by the interpolator multipliers in the south band, whose routes the estimate detours after each repair's incremental route. A repair that reads -0.373 ns before its reroute reads -0.932 ns after it. The density of the south band and the west strip, not the repair, is the cause to fix.
- The port repairs cost no area (59,621 cells against 59,689), and sign-off on their layout passes rtl, gatesim on the final netlist, crossings, LVS and routing. Its failures are the layout's: setup on the interpolator, one npc.2 spacing, the shift port skew of ``scan_clk``, and the antenna and slew misses of a route that had no repair round.
- The route converges more slowly where the global route stages packed the south band (0 violations after pass 40, against R7f's 19), so the density fix comes before another repair round.
