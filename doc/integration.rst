BEAMISH-CSCE integration
========================

BEAMISH-CSCE is delivered to the receiver top as a hard block of 1,768 x 2,652 um in sky130hd. You place it with its long west edge towards the FFT and the equalizer, feed its supplies at the ends of its met5 straps on the west and east edges, and time it either with its Liberty models or with its netlist and parasitics. This guide gives what you need for each of these, and says which figures are still open.

Note that the views in ``handoff/`` come from run R17's final database: ``make signoff`` in a clean clone of ``12cf545`` (the RTL of ``8a83c7d``), routed to 0 violations with the global route stage's guard buffers and diodes and with no repair of the routed design, so 135 nets stay over the antenna ratio, 41 pins over the slew limit at ss, and hold in shift misses by 0.078 ns at tt on 9 paths and by 0.105 ns at ff on 47. Setup and functional hold are met at every corner. A second clean clone of that commit built the same views, byte for byte. Its parasitics are extracted from that route, and a repaired route will move them, so the figures below that come from it say so.

Views
-----

``make views`` builds the views from the final routed database (``build/csce/6_final.odb``) into ``build/csce/views_out``. ``make handoff`` copies the abstract, the timing models and the constraints into ``handoff/``, where they are committed, and sign-off compares the committed copies with freshly built ones.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``csce.gds``
     - the layout that sign-off judges, a link to ``6_final.gds``
   * - ``csce.v``, ``csce_pg.v``
     - the final netlist without and with supply pins
   * - ``csce_ss.spef``, ``csce_tt.spef``, ``csce_ff.spef``
     - parasitics extracted once for each corner, with the maximum, nominal and minimum RC rules of the kit
   * - ``csce_func.sdc``, ``csce_shift.sdc``
     - constraints of the functional and scan shift modes, with clocks and budgets at the block's ports
   * - ``csce.lef``
     - the abstract: outline, pins, supply strap ends and obstructions
   * - ``csce_ss.lib``, ``csce_tt.lib``, ``csce_ff.lib``
     - timing models of the functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the latest output arrivals
   * - ``csce_ss_early.lib``, ``csce_tt_early.lib``, ``csce_ff_early.lib``
     - the earliest output arrivals of each corner, read as the minimum library beside the model of that corner

Each generated file names its generator and the database that it came from in its first lines. The first line of a Liberty model also says whether its parasitics were extracted or estimated, and ``make views`` ends with the same statement for each corner. A database without detailed routes gets parasitics estimated from placement or global routing, with each corner's layer RC taken from the kit's maximum, nominal or minimum rules, and such a SPEF is no substitute for the extracted one. On a database from before the final stage, the views take the final stage's renames first, because the tree stage gives some nets the names of their buffers.

Pins
----

Every signal pin lies on the die edge, on met2 on the north and south edges and on met3 on the west edge. No signal pin lies on the east edge, which faces the SRAM field. The exact shapes are in the abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - met2
     - 52
     - ``smp_clk``, ``smp_rst_n``, ``smp_clk_valid``, ``smp_valid``, ``smp_ant0_i``, ``smp_ant0_q``, ``smp_ant1_i``, ``smp_ant1_q``
   * - west
     - met3
     - 86
     - ``core_clk``, ``fft_valid``, ``fft_ready``, ``fft_data``, ``fft_first``, ``fft_ant``, ``fft_sym``, ``fft_subframe``, ``est_valid``, ``est_ready``, ``est_data``, ``est_first``, ``est_last``, ``est_ant``, ``est_sym``
   * - south
     - met2
     - 145
     - ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, every ``axi_*`` port with ``axi_irq``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west and east
     - met5
     - 262
     - ``VDD`` and ``VSS`` strap ends

In the placed database of this revision the north pins lie between x = 836 and 884 um, the west pins between y = 1,238 and 1,354 um, and the south pins between x = 10 and 884 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Mean insertion, ss (ns)
     - Mean insertion, ff (ns)
   * - ``core_clk``
     - 12.698
     - 0.381
     - not yet measured
     - not yet measured
   * - ``cfg_clk``
     - 25.396
     - 0.762
     - not yet measured
     - not yet measured
   * - ``smp_clk``
     - 32.552
     - 0.977
     - not yet measured
     - not yet measured
   * - ``scan_clk``
     - 40.0
     - 1.2
     - not yet measured
     - not yet measured

Hold uncertainty is 0.05 ns on every clock. The specification's limit on insertion is 3.5 ns for ``core_clk`` and ``cfg_clk`` and 3.0 ns for ``smp_clk`` at ss. On run R17's route, the layout of these views, the latest register arrivals at ss are 3.925 ns on ``core_clk``, 3.994 ns on ``cfg_clk`` and 3.354 ns on ``smp_clk``, over those limits (``scripts/clock_tree.tcl`` on sign-off's ss SPEF); on run R16's route they were 3.833, 4.109 and 3.372 ns, and on run R15's 3.933, 3.848 and 3.204 ns.

Each clock pin of the timing models carries the block's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, and the constraints list the mean register arrival of each clock at each corner in a comment. You balance the top's tree so that it reaches the block's clock pin earlier than the top's own sinks by the block's mean insertion at that corner. A register of the top that talks to the block then sees the block's registers at the same clock edge as its own.

On run R17's route, from which ``handoff/`` comes, the constraints give mean register arrivals of 3.213 ns (``core_clk``), 3.270 ns (``cfg_clk``) and 2.562 ns (``smp_clk``) at ss, and 1.227, 1.229 and 0.955 ns at ff. On run R16's route they were 3.200, 3.399 and 2.558 ns at ss, and 1.222, 1.296 and 0.954 ns at ff. On run R15's route they were 3.199, 3.344 and 2.558 ns at ss, and 1.223, 1.266 and 0.954 ns at ff. On run R14's route they were 3.042, 3.081 and 2.529 ns at ss, and 1.173, 1.162 and 0.946 ns at ff. On run R13's route they were 3.109, 3.205 and 2.498 ns at ss, and 1.190, 1.206 and 0.928 ns at ff. On run R7s's clean route they were 3.077, 3.192 and 2.368 ns at ss, and 1.174, 1.201 and 0.883 ns at ff. On run P6's global route the hand-off constraints give mean register arrivals of 3.121 ns (``core_clk``), 3.071 ns (``cfg_clk``) and 2.453 ns (``smp_clk``) at ss, and 1.162, 1.147 and 0.902 ns at ff. These rest on estimated parasitics and are not the figures to balance against. On run R5p's unfinished route, with extracted parasitics, they are 3.091, 3.285 and 2.348 ns at ss, and 1.175, 1.237 and 0.876 ns at ff.

cfg_clk and core_clk
~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` runs at half the rate of ``core_clk`` from the same source, and each rising edge of ``cfg_clk`` coincides with every other rising edge of ``core_clk``. The block times the paths between the two domains as synchronous paths of one core period, and its constraints define both clocks at phase 0 at the ports. You must therefore deliver the two clocks with their rising edges aligned at the block's pins. Any skew between them at the pins comes off the slack of these crossings, which is not yet measured on the final layout.

``smp_clk`` is asynchronous to both and may stop in standby. ``scan_clk`` is used only in scan shift.

Reset and clock valid
---------------------

Each of ``core_rst_n``, ``cfg_rst_n`` and ``smp_rst_n`` asserts asynchronously and is released inside the block through a two-flop synchronizer on the clock of each domain that it resets. You must hold a reset low for at least 4 cycles of each clock that runs, and for at least 4 cycles of ``smp_clk`` when ``smp_rst_n`` is used. A gated domain leaves reset only once its clock runs.

After ``core_rst_n`` rises, the AXI ready signals stay low for 4 or 5 core cycles while the core finds the ``cfg_clk`` phase. After ``cfg_rst_n`` rises, they rise after the third ``cfg_clk`` edge. An access offered before then waits and is accepted.

The sample front end drives ``smp_clk_valid`` high while ``smp_clk`` runs and is stable. Around standby it must keep these rules:

* ``smp_valid`` is low from the cycle in which ``smp_clk_valid`` falls.
* ``smp_clk`` runs for at least 4 more cycles after ``smp_clk_valid`` falls.
* ``smp_clk`` runs for at least 4 cycles before ``smp_clk_valid`` rises.
* ``smp_valid`` stays low for at least 8 ``smp_clk`` cycles after ``smp_clk_valid`` rises.

``smp_clk_valid`` is sampled by a synchronizer, so its edges need no timing relation to ``smp_clk``.

Port budgets
------------

The block was signed off with the budgets below, each counted from the mean clock arrival at the block's registers. A minimum budget of 0 ns applies to every port in the table.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - func
     - ``smp_valid``, ``smp_ant*``
     - ``smp_clk``
     - 14.6
     -
   * - func
     - ``fft_*``, ``est_*``
     - ``core_clk``
     - 5.1
     - 5.7
   * - func
     - ``axi_*``
     - ``cfg_clk``
     - 12.7
     - 12.7
   * - func
     - ``scan_in``, ``scan_out``
     - ``smp_clk`` for an input whose chain starts on the sample tree, otherwise ``core_clk``
     - 6.3
     - 6.3
   * - shift
     - ``scan_in``, ``scan_out``, resets
     - ``scan_clk``
     - 10.0
     - 10.0
   * - shift
     - every other signal port
     - ``scan_clk``
     - 20.0
     - 20.0

The hand-off constraints give the same budgets against the clock at the block's port, since your tools cannot see the block's registers. An input's maximum delay adds the smallest mean arrival of its clock over the three corners, and its minimum delay the largest. An output's maximum delay takes off the largest mean arrival, and its minimum delay the smallest. Each delay in those files therefore holds at every corner, at the price of the spread of insertion between ss and ff.

The resets and ``smp_clk_valid`` are asynchronous in the functional mode. They keep a maximum delay of one core period (12.698 ns) and no hold check, and the paths between the sample domain and the core and cfg domains inside the block carry the same exception. Inside the core domain, the paths from the interpolator's coefficient registers to its tap products have two core periods (a multicycle exception, with hold on the launching edge), since the coefficients load only while the filter pipeline is empty. Each exception in the constraints has its reason above it. If you time the block flat from its netlist and parasitics, you apply these exceptions to the block's instance.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. In scan shift ``test_mode`` and ``scan_en`` are both high, a clock mux at each functional clock port selects ``scan_clk``, every clock gate is open and every reset synchronizer passes its port straight through, so the tester drives the resets on ``scan_clk``. In the functional mode both must be low. ``scan_out`` then carries the chains' last registers, which switch with the functional clocks, so you must not use it as a functional signal.

.. list-table::
   :header-rows: 1

   * - Chains
     - Functional clock
     - Registers
   * - 0, 1
     - ``smp_clk``
     - 915, 914
   * - 2
     - ``cfg_clk``
     - 637
   * - 3 to 14
     - ``core_clk``
     - 1,119 each
   * - 15
     - ``core_clk``
     - 1,110

The lengths are those of the scan stitching of this revision's placed database. Only shift is constrained, and the block has no constraints for a capture cycle.

Supply
------

The block's grid ends in horizontal met5 straps 3.2 um wide at a 40 um pitch, which cross the whole die and end on the west and east edges. ``VDD`` and ``VSS`` alternate 20 um apart, starting with ``VSS`` at y = 29.28 um. The abstract gives the last 3.2 um of each strap at each edge as the supply pin, 65 straps of ``VDD`` and 66 of ``VSS``, and obstructs the rest of met5. You connect the top's met5 supply to these strap ends on both edges.

The specification limits the static drop to 3% (54 mV at 1.8 V) on each rail, with 5 mW for each SRAM. Sign-off's ir check feeds each rail at the block's supply pins, here the strap ends, and takes the power of its workload run with parasitics extracted from the detailed routes. On run R5p's final database it read 0.327% (5.89 mV) on ``VDD`` and 0.314% (5.64 mV) on ``VSS`` (run R5p-ir, ``signoff run --only ir``). That database holds two pin shapes at each strap end, 3.2 um from the grid stage and 1.6 um inside them, 260 of ``VDD`` and 264 of ``VSS``. Its grid is whole, but its signal route is unfinished. On run R7s's final database, whose route is clean, sign-off's ir check reads 0.303% (5.46 mV) on ``VDD`` and 0.291% (5.25 mV) on ``VSS``; that run is not signed off, since it has no antenna diodes yet. On run R14's final database it read 0.320% (5.77 mV) on ``VDD`` and 0.304% (5.47 mV) on ``VSS``, on run R15's 0.317% (5.71 mV) on ``VDD`` and 0.304% (5.47 mV) on ``VSS``, and on run R16's and on run R17's, the layout of ``handoff/``, the same.

SRAM timing
-----------

The eight SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) have a typical timing view only. The block's sign-off reads that view at every corner with a 10% derate on the macros. The ss and ff models are therefore estimates wherever a path passes an SRAM, and each says so in a comment at its top. In the models of this revision no port's worst path passes an SRAM.

Timing models
-------------

The models are written by OpenSTA from the block's functional constraints, one corner to a session, without the driving cell, so that each setup and hold value is that of an ideal input edge. Each corner has two files. ``csce_ss.lib`` gives the latest arrival at every output and all setup and hold arcs, and ``csce_ss_early.lib`` gives the earliest arrival at every output. The two differ only in the delay tables of the output arcs, and both hold the cell ``csce``.

You read the early model as the minimum library of its corner, after the late one. In OpenSTA:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss handoff/csce_ss.lib
   read_liberty -corner ss -min handoff/csce_ss_early.lib
   read_liberty -corner ff handoff/csce_ff.lib
   read_liberty -corner ff -min handoff/csce_ff_early.lib

A timer that takes a separate minimum library for each operating condition reads the pair the same way. If you read the late model alone, every early path out of the block starts at the latest arrival of its output, and hold at the top is optimistic. On run R5p's routed database this is 2.086 ns at ss on ``axi_irq``, the OR of the enabled events. Each late model lists the outputs whose earliest arrival lies more than 0.01 ns before the latest in a comment at its top. The reader warns when the early model does not match the late one pin for pin and arc for arc, and you must treat such a warning as an error.

Note these limits of the models:

* The writer leaves out the block's derates (5% early and late on cells and nets, 10% on the SRAMs). You apply your own derates to the block's instance.
* ``smp_clk_valid`` and the resets are bounded in the block by a maximum delay of one core period that ignores clock latency. The setup arcs of these inputs include the clock insertion of the capturing register, because the block's bound does not count it, and they are correct only under the same exception, which the hand-off constraints carry. Without it the top would time these ports pessimistically by that insertion. Each model lists these arcs with the insertion in a comment at its top. The resets have no input delay in the block's constraints, so ``make views-check`` does not compare them.
* The models cover the functional mode only. Scan shift is given by its constraints alone.

``make views-check`` reads every view back. It places the abstract in a wrapper die and compares its pins and obstructions with the layout, reads the netlist with each corner's SPEF and both modes' constraints, and times a wrapper of both models of each corner with the committed constraints against the block's own timing, without derates. A model's window must agree with the block's within 0.01 ns. On run R5p's routed database (a detailed route stopped after its third pass) every step passes at ss, tt and ff with the views built from it, and the largest difference of the 495 windows is 1.6 ps at ss.

On run R7n's views every step passed at every corner too, with the largest window difference 1.8 ps at ss, and so it did on run R7s's views (1.8 ps at ss, 1.1 ps at tt, 1.0 ps at ff). On run R14's views every step passed at every corner, with the largest window difference 1.6 ps at ss, 1.0 ps at tt and 0.9 ps at ff. On run R15's views every step passed at every corner, with the largest of 495 window differences 1.7 ps at ss, 1.8 ps at tt and 1.0 ps at ff. On run R16's views every step passed at every corner, with the largest of 495 window differences 1.4 ps at ss, 1.0 ps at tt and 0.9 ps at ff, and 184 input capacitances within 0.05 fF. On run R17's views, which ``handoff/`` holds, every step passed at every corner, with the largest of 495 window differences 1.4 ps at ss, 1.9 ps at tt and 0.9 ps at ff, and 184 input capacitances within 0.05 fF. ``make views-check`` did not run on run R13's views.

Not yet checked
---------------

* Every view of the final routed database. The views in ``handoff/`` come from the placed database, with ideal clocks and parasitics estimated from placement at the same RC for every corner, those of run P6 from its global route, and those of run R5p from a detailed route with shorts and without antenna diodes.
* Extraction of each corner's SPEF with the kit's rules on a clean route. On R5p it ran at every corner and the netlist step read each SPEF without a warning.
* The insertion delays at ss and ff, and the skew between ``cfg_clk`` and ``core_clk`` at the block's pins.
* The IR drop with the supply fed at the west and east strap ends, which sign-off measures only on a routed database.
* Antenna figures of the signal pins, which the abstract does not give.
* Sign-off's comparison of the committed abstract and models with rebuilt ones, which fails until they come from a final routed run.
