Hand-off views on run R5p's routed database
===========================================

The hand-off views were built with ``make views`` from run R5p's final database (``6_final.odb``, whose detailed route was stopped after its third pass with its shorts left, through the final stage and GDS) and read back with ``make views-check``. No flow stage ran again. Every run used 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Models checked
     - Result
   * - VR1
     - ``c8af7c6``
     - the committed ``handoff/``
     - abstract fails on the supply pins, models fail on every window at every corner
   * - VR2
     - ``c8af7c6``
     - VR1's views of R5p
     - models fail at every corner on ``axi_irq`` and ``smp_clk_valid``, everything else passes
   * - VR3
     - ``0823c26``
     - VR3's views of R5p, with the early models
     - every step passes at ss, tt and ff

VR1 is ``make BUILD_DIR=build/R5p THREADS=2 views views-check`` as it stands, run from an export of ``c8af7c6`` with ``-o`` on the final database, the GDS and the SRAM views. VR2 and VR3 set ``VIEWS_CHECK_LIB_DIR`` and ``VIEWS_CHECK_LEF`` to the views just built. VR3 took VR1's netlist, SPEF and constraints, whose scripts it does not change, and wrote its own abstract and models.

Views of the routed database
----------------------------

VR1's netlist and SPEF were written by a first start of the same command, stopped in the constraints step. Extraction took 59 to 73 s per corner. The netlist step read each SPEF without a warning and found every driver with loads annotated (349 drivers without parasitics, none with loads), at every corner and in both modes. The abstract keeps 524 strap ends, two pins at each end of each strap, as the database holds them.

In VR1 the committed abstract and models, built from the placed database of ``ec02dfc``, do not match this layout:

.. code-block:: text

   views_check: FAIL supply pin VSS has 132 shapes, the layout 264 strap ends on the west and east edges
   views_check: FAIL supply pin VDD has 130 shapes, the layout 260 strap ends on the west and east edges
   views_check: FAIL axi_araddr[10] max: block 26.3561 ns on cfg_clk, model 23.3890 ns on cfg_clk
   views_check: 495 port windows compared at ss, largest difference 6.1178 ns, 0.0000 ns where they agree

All 495 windows fail at each corner, and 137 to 144 input capacitances (``smp_clk`` 0.4655 pF in the model, 0.0087 pF in the block). These are the ideal clocks and placement estimates of ``handoff/``, which only a final run replaces.

Model faults
------------

In VR2 the model step failed at each corner on two windows:

.. code-block:: text

   views_check: FAIL smp_clk_valid max: block 9.6760 ns on core_clk, model 12.4148 ns on smp_clk
   views_check: FAIL axi_irq min: block 6.6912 ns on cfg_clk, model 8.7767 ns on cfg_clk

These are the two faults of ``write_timing_model`` that ``tests/views/writer.sh`` shows on its 11-cell case (Hand-off views on run P6's placement and global route). The writer keeps one arc for each output edge, from the latest path, so the earliest arrival of ``axi_irq`` is late by 2.086 ns at ss on this route (0.562 ns on P6's global route). It also takes the capturing register's clock insertion off every setup arc, including those of inputs under ``set_max_delay -ignore_clock_latency``, whose bound does not count it. ``smp_clk_valid`` has a setup arc to each of ``core_clk`` and ``smp_clk``, and each lacked its own clock's insertion (3.050 and 2.554 ns at ss), so the block's worst path and the model's ended on different clocks. ``scan_in[0]`` and ``scan_in[1]``, which failed on P6's global route, are now timed on ``smp_clk`` with an ordinary setup check, and they agreed in VR2.

Fix
---

``flow/views_model.tcl`` corrects the writer's model in the same session, and ``flow/views_lib.tcl`` writes two models per corner:

* Each setup arc under a max delay that ignores clock latency gets back the target clock delay of the block's worst path to the arc's clock, edge by edge. The bounds are read from the constraints as the timer holds them, and a bound of another form stops the script.
* ``csce_ss_early.lib`` is the corrected model with each output arc's delay tables moved by the difference between the earliest and the latest arrival of the same clock edge and output edge in the block. The writer builds each table from the latest arrival plus the driver's change of delay with load, so the early table keeps that change. An output without a hold path keeps its table.

The top reads the early model with ``read_liberty -min`` after the late one. ``make views-check`` now reads both in that way, fails if the reader warns that the two do not pair, and keeps its tolerance of 0.01 ns. The SDC is unchanged. ``make views`` and ``make handoff`` now include the three early models.

On the small case the writer's own model still differs and the corrected pair agrees (ss, ns):

.. list-table::
   :header-rows: 1

   * - Window
     - Block
     - Writer's model
     - Corrected pair
   * - ``y`` earliest rise
     - 1.2870
     - 1.6573
     - 1.2865
   * - ``y`` earliest fall
     - 1.5381
     - 1.9006
     - 1.5369
   * - ``c`` latest, under ``set_max_delay -ignore_clock_latency``
     - 4.6381
     - 4.9270
     - 4.6381

Before and after
----------------

.. list-table:: Block against model on R5p, ns
   :header-rows: 1

   * - Window
     - ss
     - tt
     - ff
   * - ``axi_irq`` earliest, VR2
     - 6.6912 / 8.7767
     - 3.6126 / 4.6279
     - 2.3692 / 3.0656
   * - ``smp_clk_valid`` latest, VR2
     - 9.6760 / 12.4148
     - 10.9841 / 12.5481
     - 11.5647 / 12.6156
   * - Largest difference of the other 493 windows, VR2
     - 0.0043
     - 0.0015
     - 0.0010
   * - Largest difference of all 495 windows, VR3
     - 0.0016
     - 0.0010
     - 0.0010
   * - Largest input capacitance difference, VR2 and VR3 (pF)
     - 0.00005
     - 0.00005
     - 0.00005

In VR3 the ports, abstract, netlist (both modes), block and model steps pass at every corner. The largest difference at ss falls from 4.3 to 1.6 ps, since every earliest window now comes from the block's earliest arrival.

The models list the corrected arcs and the outputs with an earlier early path in comments at their top. At ss:

.. code-block:: text

   views: 7 setup arcs given back the capture insertion: cfg_rst_n rise to cfg_clk +3.765 ns, core_rst_n rise to core_clk +2.932 ns, smp_clk_valid rise to core_clk +3.050 ns, smp_clk_valid fall to core_clk +3.050 ns, smp_clk_valid rise to smp_clk +2.554 ns, smp_clk_valid fall to smp_clk +2.554 ns, smp_rst_n rise to smp_clk +2.518 ns
   views: 1 outputs whose earliest arrival lies over 0.01 ns before the latest: axi_irq (2.086 ns)

Checks seen failing
-------------------

``tests/views/writer.sh`` passes only when the writer's own model differs on ``y``'s earliest rise and on ``c`` and the corrected pair agrees on all 13 windows, and it did so. ``tests/views/run_tests.sh --db build/R5p/6_final.odb --views build/R5p/views_out --models build/R5p/views_out`` passed the abstract, the ss models and the netlist step, and failed all 13 bad cases as expected. Four of them are new:

.. list-table::
   :header-rows: 1

   * - Case
     - Failure
   * - no early model
     - ``cannot read .../csce_ss_early.lib``
   * - the late model given as the early one
     - ``axi_irq min: block 6.6912 ns on cfg_clk, model 8.7767 ns on cfg_clk``
   * - early model without the pin ``fft_ready``
     - ``reading the models: Warning 1110: cell csce_ss/csce port fft_ready not found in cell csce_ss_early/csce.``
   * - ``smp_clk_valid``'s setup arcs less 3.050 ns
     - ``smp_clk_valid max: block 9.6760 ns on core_clk, model 12.7260 ns on core_clk``

In the first run of these tests on R5p the two SPEF cases did not fail. An extracted SPEF names its nets through a name map (``fft_valid`` is ``*2637``), so the cases' edits matched nothing and the check read an unchanged file. The cases now look the net up in the name map, and a case that leaves its file unchanged counts as a miss. Both then failed as expected, on ``driver fft_valid has loads but no parasitics`` and on ``Warning 1652: ... pin hold17412:13 not found``.

The model step on the committed ``handoff/`` at ss stops on ``cannot read handoff/csce_ss_early.lib``.

Not checked
-----------

The resets' setup arcs are corrected like ``smp_clk_valid``'s, but the block gives them no input delay, so the check compares none of them. The early tables are compared only at the constraints' load of 0.020 pF, and they keep the latest path's change of delay with load. No timer other than OpenSTA has read the pair. ``handoff/`` was not rebuilt, since R5p is not a final run, so sign-off's ``rebuilt`` check was not run and ``make views-check`` on the committed files fails for want of their early models.
