Runs R9 and R10: diodes in the first repair round, and diodes and slew margin at global route
============================================================================================

Run R8's first repair round on the routed design (``route_18_in_session.rst``) changed about 560 cells, routed 1,789 nets again and still had 209 violations after 14 passes, with the diodes left for a second round. Two changes were tried side by side in this session, each in a run of its own.

- ``3e1bfc6``: the first round of ``flow/route_repair.tcl`` puts the diodes in right after the guard buffers, so that one route serves guards, diodes and repair. Each round's route writes its violation report after every pass. Run R9 routes R7's global route with it.
- ``7eca348``: the global route stage adds the diodes and a last slew repair with a 20% margin (``GRT_SLEW_MARGIN``), so that the routed design needs fewer changes. Run R10 routes the result with the same route stage.

Neither run reached a final database in the session, so neither has a sign-off.

Dry run of the first round
--------------------------

A dry run of the new round on R8's route read from disk, with ``detailed_route`` stubbed (scratch script, not in the repository), ended without error. It put 25 guard buffers, then 2,037 diodes on 662 violating pins, then resized 465 cells and added 74 slew buffers and 2 hold buffers, and left 2,421 nets to route.

Global route stage (R10)
------------------------

The first try put the diodes and the last ``repair_design`` in ``flow/grt_repair.tcl``. It inserted 2,316 diodes, which moved no setup or hold figure, and then stopped on EST-0104 (inconsistent parasitics state) at ``repair_design``, although the global route's estimate had been made afresh between them. This is the stop of runs V3b, V3c and P4b. Since ``7eca348``, ``flow/grt_repair.tcl`` ends after its guard buffers and jumpers (``6_1_2_grt.odb``), and a new stage, ``flow/grt_finish.tcl``, opens that database in a new session, routes it afresh, repairs slew and capacitance with the margin and the dont_touch trees freed, repairs setup and hold, and puts the diodes in last.

R10's first try repeated R7's stage to the digit up to its guard buffers and jumpers (setup -0.069 ns at ss, 41 guard buffers, 689 to 564 nets over the ratio), so R7's ``6_1_grt.odb`` stands as R10's ``6_1_2_grt.odb``. ``grt_finish`` ran on 3 threads in 1,787 s.

.. code-block:: text

   step (R10, grt_finish)          setup ss   failing   hold ff (core / cfg)
   fresh global route              -0.067        1       +0.019 / -0.001
   after slew repair (20%)         -0.335       38       +0.035 / -0.062
   after timing repair, diodes     -0.281       11       +0.035 / +0.025
   R7's stage end, for comparison  -0.069        3       +0.084 / +0.021

The slew repair at the margin found 4,264 slew misses, resized 3,980 cells and added 303 buffers on 349 nets. Setup repair added 86 buffers and hold repair 4. ``repair_antennas`` then put 2,273 diodes on 615 violating pins. The stage ended with 104 nets over the antenna ratio (R7: 564) and 103 slew misses (R7: 143), with no overflow in the fresh route. The detailed route was started at -0.281 ns, beyond the 0.2 ns that the flow aims at before routing, because the repair in the routing session repairs setup on the extraction, and R7's route read 0.2 ns better than its global route.

Detailed route of R10
---------------------

14 threads, beside run R9's repair round (niced) and a CI run (niced) for most of the route.

.. code-block:: text

   pass   R10       R7f/R8
   0      63,283    62,659
   3       9,320     8,001
   6       1,711     1,176
   9       1,004       602
   12        202        96
   16         19         6
   19         12         0
   22          6         -
   28          5         -
   32          0         -

The route reached 0 violations after pass 32, in 2 h 06 min of detailed routing after 4:51 of pin access. From pass 20 to pass 31, 5 or 6 met1 shorts stayed in one spot of the west strip, at x 193 to 217 um and y 701 to 716 um, mostly against the VDD and VSS rails. There the rows are full: the global route stage's slew repair put ``load_slew3004`` and ``load_slew3007`` (clkbuf_8), ``wire4287`` and ``wire4900`` (buf_12) and several buf_6 between the estimator's reset tree leaves, clock gate copies and the diodes of ``u_est_store.read_late_data``.

The route, on the flow's own extraction at the start of the first repair round, against R7's route (R8's first round, which gave R7s's sign-off figures):

.. code-block:: text

                                   R10       R7 (R8 round 1)
   setup, core_clk at ss          +0.105     +0.128
   hold, core_clk at ff           +0.003     +0.070
   hold, cfg_clk at ff            -0.007     +0.014
   slew and capacitance misses        91        357
   nets over the antenna ratio       203        586

The first round then put 13 guard buffers, 953 diodes on 258 violating pins, resized 36 cells, added 46 slew buffers and 5 hold buffers, and left 469 nets to route again (R9's first round: 2,423). Its route, from the per-pass reports:

.. code-block:: text

   pass   R10 round 1   R8 round 1
   1          9,033        8,809
   2          7,983        7,315
   3          4,466        3,084
   4          3,093        2,140
   5          2,503        1,775
   6          2,294        1,559
   7          2,252        1,412
   8          2,140        1,309

After pass 8, 2,041 of the 2,140 violations lay at x 200 to 300 um, beside the field's west face, 1,507 of them at y 600 to 800 um, where the route's own stubborn shorts also were. They are 1,766 shorts and 372 spacing misses. The round had not converged when this record was written, and the run ends with the session.

First repair round of R9
------------------------

R9 repeated R8's route exactly (0 violations after pass 19). Its first round read R7s's sign-off figures on its own extraction (setup +0.128 ns, 357 slew misses, 586 antenna nets) and made the changes of the dry run: 25 guard buffers, 2,038 diodes, 465 resized cells, 74 slew and 2 hold buffers, 2,423 nets to route again. The round's route, niced beside R10's route from pass 0 on:

.. code-block:: text

   pass   R9 round 1 (with diodes)   R8 round 1 (no diodes)
   0      70,524                     23,744
   1      33,930                      8,809
   2      29,449                      7,315
   3      21,872                      3,084
   4      12,875                      2,140

R9 was stopped in pass 5 to free the cores for R10. After pass 4, 12,741 of the 12,875 violations lay at x 100 to 300 um, 2,795 of them in the one 100 um bin at (200, 200). They are met1 and met2 shorts and spacing misses (779 with VDD and 811 with VSS). The diodes and buffers that the round adds in the west strip find only the few free sites between locked cells there, and the router cannot reach their pins. The diodes make the round three times harder to route than R8's round without them.

Placement probe D1
------------------

With the register file moved from the lower west strip to the south band, as the plan has it (branch only, placement from R7's netlist on 4 threads), the west strip's bins fell to 30 to 50% at placement, but the south band rose to 60 to 78%: 36 bins over 60% against R7's 10 at the same stage. R7's west strip reads 42 to 61% at placement and 72 to 75% at global route, so most of its excess comes from the cells added after placement (tree leaves and delay cells, shift hold buffers and repair buffers), not from the region plan alone.

Density by stage
----------------

The 100 um bins of R7's databases, stage by stage (scratch script, the same bins as the region review), show where the rows fill:

.. code-block:: text

   stage                        bins over 60%   west strip (x 0-200)   field's west edge (x 200-300)
   placement (4_place)                10          42 to 57%              32 to 61%
   clock trees (5_cts)                74          47 to 71%              36 to 71%
   shift hold (5_2_shift)             81          47 to 72%              36 to 73%
   global route (6_1_1_grt)           91          47 to 72%              37 to 73%
   repair (6_1_grt)                   96          47 to 72%              37 to 74%
   R10's grt_finish (6_1_grt)        111          49 to 73%              37 to 74%

The north band goes from 61% at most at placement to 78% after the tree stage and 85% at global route, and the south band from 62% to 71% and 77%.

The tree stage adds most of it: 1,144 leaf gate copies, 2,555 delay cells that even out the leaves, and the trees' inverter lines and leaf buffers (66,514 to 70,667 cells in its log). Placement comes near the region plan's aims (10 bins over 60%, 12 beside a macro over 50%, against 0 for both), the tree stage moves far from them, and every later stage's cells land in rows that the tree has already filled.

Placement probe D2
------------------

With a site of padding on each side of every register at global and detailed placement (branch only, R7's floorplan, 4 threads), to leave room beside the registers for their tree cells, the bins over 60% read 12 at placement and 76 after the tree stage, against R7's 10 and 74. The regions' areas bound the density, and the padding only rearranges the cells inside each region, so the tree's cells still fill the same bands. The fix needs more area for the bands that the tree fills, such as the field's channels (7 to 24%), or fewer tree cells.

What the runs show
------------------

- Every change to the routed design that lands in the west strip is hard to route, and both stubborn spots of these runs lie there. Its density after the tree stage is the cause to fix: room for the tree's cells where the registers are dense, or fewer and smaller evening cells, with a new run from placement.
- Diodes and the slew margin at global route take most of the repair off the routed design: 203 antenna nets and 91 slew misses on R10's route against 586 and 357 on R7's, at a similar setup figure.
- The 20% slew margin resizes 3,980 cells and adds 303 buffers, which fills the full rows further. A smaller margin, or one kept to nets over their limit on the estimate, should be weighed with the density fix.
