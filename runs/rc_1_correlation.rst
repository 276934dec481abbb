Parasitics of the flow against sign-off's extraction
====================================================

Sign-off extracts the routed layout again at each corner with OpenRCX and the sky130A calibre rules (max at ss, nom at tt, min at ff) and the kit's via resistances. Before these runs the flow estimated every corner with the platform's one set of figures (``setRC.tcl``), and its final stage extracted all corners at once with ``rcx_patterns.rules``, with the via resistances that ``setRC.tcl`` had left in the database. On run V2b sign-off's ss extraction gave 5.4% more wire capacitance and 20% more wire resistance than the flow's own, and ``cfg_clk`` read -2.099 ns in sign-off against -1.263 ns in the flow's final report (Whole sign-off of run V2 at 1243ad1, What the figures point at). The flow therefore repaired against figures that were too kind.

Cause
-----

Two differences account for the gap:

- The calibre rules give met1 and met2 1.665 ohm/um at max, 1.238 at nom and 0.937 at min. ``setRC.tcl`` gives 0.893 at every corner, which is the technology LEF's 0.125 ohm a square over the 0.14 um width.
- The kit gives via2 and via3 3.41 ohm a cut (Magic's nominal extraction section), and ``setRC.tcl`` gives via3 0.377 ohm and via4 0.0058 ohm.

Capacitance differs less. ``rcx_patterns.rules`` lies close to the nom rules (1.028 of the calibre nom capacitance on gcd, table below), and one set of figures for all corners is optimistic at ss and pessimistic at ff.

Fix
---

``flow/layer_rc.tcl`` now holds the procedure ``set_layer_parasitics``, which ``scripts/layer_rc.py`` generates from the three rule files, the technology LEF and the kit's Magic technology file. Every stage that sourced ``setRC.tcl`` calls it. The two placement stages and the placement report run with one corner and get the ss figures, since they repair setup. The tree, shift hold and global route stages get each corner's own figures, including the clock wires on met3 and met4 (``set_tree_wires``). The final stage extracts once per corner with that corner's calibre rules and reads each SPEF with ``read_spef -corner``. tt joins ss and ff in its report, as in sign-off.

A wire's resistance is the rule table's (the ``RESOVER`` table, which OpenRCX uses, at the router's width). Its capacitance is twice the sum of coupling and fringe from the table of the layer over the layer below, with a neighbour on each side at 1.5 track pitches, centre to centre. OpenRCX counts coupling and fringe once for each side of a wire and interpolates linearly in edge spacing. This was checked on a scratch DEF of three parallel 100 um met2 wires at spacings from 0.14 to 0.84 um, where the extracted coupling was within 0.2% of the table.

.. list-table:: Figures of ``flow/layer_rc.tcl`` against ``setRC.tcl``
   :header-rows: 1

   * - Layer
     - Spacing (um)
     - C ss, tt, ff (fF/um)
     - C setRC
     - R ss, tt, ff (ohm/um)
     - R setRC
   * - met1
     - 0.37
     - 0.198, 0.176, 0.157
     - 0.172
     - 1.665, 1.238, 0.937
     - 0.893
   * - met2
     - 0.55
     - 0.184, 0.156, 0.140
     - 0.136
     - 1.665, 1.238, 0.937
     - 0.893
   * - met3
     - 0.72
     - 0.217, 0.200, 0.172
     - 0.215
     - 0.232, 0.171, 0.127
     - 0.157
   * - met4
     - 1.08
     - 0.199, 0.173, 0.152
     - 0.148
     - 0.232, 0.171, 0.127
     - 0.157

The vias are the same at every corner: mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm. The procedure also writes them into the database, where OpenRCX reads them. OpenRCX gives each via the resistance of its cuts at its first extraction and then keeps that value, so the final stage clears the technology vias' resistance before it extracts.

The spacing of 1.5 pitches lies between two measures taken in run RC1 below. On gcd's routed met1 to met4, 34 to 51% of the wire sides had a wire of another net on the next track, 11 to 23% one track further, and 14 to 34% nothing within reach of the tables. Averaged over that spread, the max tables give the same capacitance as one spacing of 1.40 (met2) to 1.85 (met1) pitches. A least-squares fit of OpenRCX's calibre capacitance per net against each net's routed length by layer gave 0.200, 0.189, 0.230 and 0.223 fF/um at ss for met1 to met4, which also holds the vias' and pins' share. At 1.5 pitches the tables give 0.198 and 0.184 for met1 and met2, which carry 77% of gcd's wire. You regenerate the file with ``python3 scripts/layer_rc.py --tracks N``.

Run RC1: gcd routed
-------------------

No routed database of csce exists on this machine, so the comparison uses OpenROAD-flow-scripts' gcd design (502 nets, 15,012 um of wire, 3,394 vias), routed in a scratch folder at 2 threads with the project's layer settings (``MAX_ROUTING_LAYER=met4`` and ``FASTROUTE_TCL=flow/route_layers.tcl``, so clocks run on met3 and met4). Detailed routing ended with no violations. ``signoff run`` cannot run on that design, so the reference is OpenRCX with the calibre rules of each corner and the kit's vias, which is what sign-off does by ``signoff help timing``. Whether sign-off passes other options to OpenRCX has not been checked.

``scripts/rc_correlate.tcl`` extracted ``5_route.odb`` as the old final stage did and with the calibre rules, and estimated ``5_1_grt.odb`` (the same netlist) with ``setRC.tcl`` and with ``flow/layer_rc.tcl``. ``scripts/rc_correlate.py`` then summed each net's capacitance and resistance. The table gives each kind's ratio to the calibre extraction of the same corner, as sums over the 502 nets and as the median of the per-net ratios. The calibre sums at ss are 3.067 pF and 42.23 kohm.

.. list-table:: Run RC1, ratio to the calibre extraction of each corner (ss, tt, ff)
   :header-rows: 1

   * - Parasitics
     - Sum of C
     - Sum of R
     - Median net C
     - Median net R
   * - Final stage before, ``rcx_patterns.rules``
     - 0.929, 1.028, 1.160
     - 0.859, 0.983, 1.094
     - 0.916, 1.023, 1.155
     - 0.869, 0.990, 1.091
   * - Final stage after, calibre by corner
     - 1, 1, 1
     - 1, 1, 1
     - 1, 1, 1
     - 1, 1, 1
   * - Global route estimate before, ``setRC.tcl``
     - 1.006, 1.112, 1.255
     - 1.066, 1.220, 1.358
     - 1.066, 1.175, 1.328
     - 1.135, 1.271, 1.409
   * - Global route estimate after
     - 1.193, 1.161, 1.165
     - 1.374, 1.382, 1.389
     - 1.254, 1.220, 1.233
     - 1.429, 1.431, 1.440
   * - Placement estimate before, ``setRC.tcl``
     - 0.804, 0.890, 1.004
     - 0.609, 0.697, 0.775
     - 0.837, 0.932, 1.050
     - 0.615, 0.694, 0.765
   * - Placement estimate after
     - 0.924, 0.908, 0.914
     - 0.869, 0.831, 0.796
     - 0.963, 0.952, 0.957
     - 0.829, 0.805, 0.783

The old final stage was 7% short of the calibre capacitance and 14% short of its resistance at ss, which is close to V2b's 5.4% and 20%. ``flow/finish.tcl`` was run on gcd's routed database and gave the calibre extraction's slack at every corner:

.. list-table:: Run RC1, worst setup slack (ns) of gcd at a 1.1 ns period
   :header-rows: 1

   * - Parasitics
     - ss
     - tt
     - ff
   * - Final stage before
     - -5.095
     - -2.026
     - -0.866
   * - Final stage after (``flow/finish.tcl``), and the calibre extraction
     - -5.295
     - -2.007
     - -0.775
   * - Global route estimate before, after
     - -5.187, -5.454
     - -2.099, -2.112
     - -0.949, -0.889
   * - Placement estimate before, after
     - -4.867, -5.070
     - -1.937, -1.956
     - -0.854, -0.804

After the change every estimate has the same ratio to the extraction at each corner, so the corners no longer differ by the figures alone. The global route estimate still overstates both. In its SPEF each pin has a via stack from li1 to its guide's layer, and the per-net resistance of short nets reaches three to five times the extracted one (``net290``, 1.4 um of met1, 70 ohm against 21). Because that lies in the estimator and not in the figures, it is left as it is. A global route estimate at ss now reads about 19% more capacitance and 37% more resistance than sign-off's extraction would, so repair at global route will be somewhat pessimistic.

Runs W0 and W1: csce at placement
---------------------------------

Run W0 is the placed database ``4_place.odb`` of the current main branch (``ec02dfc``, repaired with ``setRC.tcl``), timed again with the new ss figures. Run W1 is ``make place`` at 2 threads in the worktree of these commits, which repairs with the new figures. Slack is at ss_100C_1v60 with ideal clocks and placement estimates, from ``scripts/rc_correlate.tcl`` (the same figures as ``flow/place_report.tcl`` for the old ones).

.. list-table:: Runs W0 and W1, placement estimates at ss
   :header-rows: 1

   * - Placement, estimated with
     - ``core_clk`` WNS (ns)
     - ``cfg_clk`` WNS (ns)
     - Slew misses
     - Cell area (um2)
   * - W0, ``setRC.tcl``
     - -1.077
     - -0.569
     - 816
     - 953,028
   * - W0, ``flow/layer_rc.tcl``
     - -1.829
     - -1.374
     - 4,009
     - 953,028
   * - W1, ``setRC.tcl``
     - -0.411
     - -1.706
     - 350
     - 975,501
   * - W1, ``flow/layer_rc.tcl``
     - -1.065
     - -2.458
     - 1,295
     - 975,501

The worst paths of W0 stay the same under both figures (``u_pss.best_root[1]_reg`` to ``u_sss.countdown[13]_reg`` on ``core_clk``, ``u_pss.best_index0[5]_reg`` to ``u_regs.axi_rdata[5]_reg`` on ``cfg_clk``), and the data arrival of the first grows from 12.67 to 13.42 ns. With the new figures the placement stage's repair started at -10.957 ns and ended at -2.366 ns on ``u_regs.axi_rdata[4]_reg``, where legalization left -2.458 ns:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -10.957 |     -697.2 |     -853.6 |    661 | u_regs.axi_rdata\[5\]_reg/D
    final |     322 |    1269 |      366 |     35 |   287 |    +0.2% |   -2.366 |     -252.8 |       -6.0 |      8 | u_regs.axi_rdata\[4\]_reg/D

W1's worst ``cfg_clk`` path runs from ``u_ctrl.est_count[4]_reg`` through an ``a222oi_1`` and a chain of 24 ``clkbuf_1`` and ``clkbuf_2`` repeaters from ``repair_design`` into the readback mux. It is the same kind of path as sign-off's worst in V2b, which now shows at placement. The placement stage took 977 s at 2 threads, and the cell area grew by 2.4%.

Both placements then went through the tree, shift hold and global route stages at 2 threads, W1 with the flow of these commits and W0 with the flow of ``ec02dfc`` in a scratch copy under ``build/``. Slack is at ss with propagated clocks, hold at ff.

.. list-table:: Runs W0 and W1 after placement
   :header-rows: 1

   * - Stage, figure
     - W0, ``setRC.tcl``
     - W1, ``flow/layer_rc.tcl``
   * - Tree stage after repair, ``core_clk`` and ``cfg_clk`` setup (ns)
     - -0.057, +0.123
     - -0.925 (6 endpoints), -0.849 (1)
   * - Tree stage after repair, hold at ff (ns)
     - +0.063
     - +0.066
   * - Shift hold stage, hold at ss before repair (ns)
     - -0.138 (5 endpoints)
     - -0.894 (155)
   * - Shift hold stage, hold at ss, ff, tt after repair (ns)
     - +0.283, +0.100, +0.174
     - +0.361, +0.100, +0.147
   * - Global route overflow
     - 0
     - 171 (met3 104, met4 66, met2 1)
   * - Global route demand on met2 and met3 (tracks)
     - 238,154, 169,828
     - 251,343, 176,317
   * - Global route estimate before repair, ``core_clk`` and ``cfg_clk`` (ns)
     - -1.019, -2.050
     - -1.644, -2.293 (-0.634, -1.247 with ``setRC.tcl``)

W1's global route stage stopped on the overflow (``[ERROR GRT-0116] Global routing finished with congestion``), in two cells of the west strip between x = 200 and 300 um and y = 400 and 600 um. Its estimates in the table come from a scratch session that routed the same database with ``-allow_congestion`` and estimated it with both sets of figures. On that route the new figures cost 1.0 ns on both clocks, about what V2b's final report lacked against sign-off on ``cfg_clk`` (0.84 ns). W0's stage was stopped by hand in its first repair, since its estimates before repair were all that the comparison needed.

The overflow is a miss of W1. Its repair at placement added 366 buffers and resized 1,269 cells against W0's 188 and 873, and the readback chains in the west strip carry more repeaters, which raised met2 and met3 demand by 5.5% and 3.8%. Whether the tree and global route stages now need more room or a different repair in the strip has not been tried.

What was not checked
--------------------

- csce has not been routed in detail with these figures, so neither the final stage nor sign-off has run on it, and the V2b gap has not been measured again. The global route stage of W1 stopped on overflow.
- ``signoff run`` was not run, since there is no routed database. The gcd reference stands for sign-off's extraction only as far as ``signoff help timing`` describes it.
- Placement estimates still put every signal wire on met1, as ``setRC.tcl`` did. At ss that is now 1.665 ohm/um, while routed signals also use met3 and met4 at 0.232.
- ``scripts/read_timing.tcl`` still sources ``setRC.tcl`` for its placement mode.
- ``scripts/layer_rc.py`` stops with a message on a rule file cut short (``table 'Metal 4 RESOVER 0' has no END DIST``), and ``scripts/rc_correlate.py`` on a SPEF without units. Both were run once on such inputs made under ``build/``.

To repeat the gcd comparison, you route gcd into ``build/gcd`` as above and run, from the root of the repository::

   RC_MODE=routed RC_DB=build/gcd/results/sky130hd/gcd/base/5_route.odb \
     RC_SDC=build/gcd/results/sky130hd/gcd/base/5_route.sdc RC_OUT=build/gcd/rc \
     openroad -no_init -no_splash -exit -threads 2 scripts/rc_correlate.tcl
   RC_MODE=global RC_DB=build/gcd/results/sky130hd/gcd/base/5_1_grt.odb \
     RC_SDC=build/gcd/results/sky130hd/gcd/base/5_route.sdc RC_OUT=build/gcd/rc \
     openroad -no_init -no_splash -exit -threads 2 scripts/rc_correlate.tcl
   python3 scripts/rc_correlate.py --def build/gcd/rc/routed.def \
     --spacing $PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
     --reference build/gcd/rc/calibre_{ss,tt,ff}.spef --compare flow=build/gcd/rc/flow_rcx.spef

For csce's placed database you also set ``RC_TREE=0``, ``RC_KINDS=placement`` and ``RC_EXTRA_LIB`` to the SRAM view in ``build/csce/views``.
