Delay mapping, coefficient registers and locked legalization
============================================================

Runs P7 and P8 take the fixes of run M1 (``synth_2_mapping.rst``) through placement, the trees, shift hold and global route. Both move the interpolator's 60 coefficient registers to the centre of their loads after global placement (``pull_to_loads``). P7 maps the interpolator, the SSS detector and the spread estimator for delay (commit ``e3f1c61``). P8 keeps the interpolator on ``&nf`` and maps only the other two for delay, which ``cef1f4f`` then adopted. P7 ran on 8 threads and P8 on 6, side by side.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Area (um2)
     - North / south / west (%)
     - Bins over 60%
     - Bins beside a macro over 50%
     - ``core_clk`` at placement
     - ``core_clk`` after the tree
   * - P6 (``3e61b87``)
     - 59,487
     - 742,475
     - 53.6 / 54.0 / 49.0
     - 14 (worst 65%)
     - 23
     - -0.361
     - -0.156
   * - P7
     - 81,778
     - 788,399
     - 56.5 / 54.9 / 51.4
     - 41 (worst 87%)
     - 21
     - -0.134
     - +0.021
   * - P8
     - 66,671
     - 756,901
     - 53.6 / 53.5 / 51.1
     - 12 (worst 68%)
     - 25
     - -0.302
     - -0.115

Bins are the 100 um bins of ``reports/4_place_density.txt``; a bin is beside a macro when one of its eight neighbours lies under one. P7's interpolator doubled in cells, the floorplan gave the south band more of the bands' height, and the north band, whose units did not change, went from 48.7% to 51.4% planned and 56.5% placed. P7's worst bin (87%) lies under SRAM row 4 at x = 500 to 600 um, where 88 ``nand2_1``, 31 ``nand3_1`` and 31 ``inv_1`` of the delay-mapped interpolator and 51 ``wire`` buffers sit in the free strip below the macro. P7 failed the floorplan check on the north region (56.5% against 55%).

Global route
------------

P7's first global route stage was stopped after 82 minutes. The legalization after the first ``repair_design`` had moved every cell::

   Total cells:                  107264
   total displacement      23486.5 u
   max displacement          130.2 u

and the incremental reroute after it ran on one thread for over an hour, in ``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``. Commit ``12dfbba`` locks every cell that kept its master before each legalization of the stage (``legalize_changes`` in ``flow/legalize.tcl``). P8's first try with it stopped on ``[WARNING DPL-0011] Padding check failed (26)``: the tie cells beside new buffers could not move to keep their padding. Commit ``a14e44b`` leaves the ties free, and both runs restarted from their shift hold databases. The legalization then moved 1,567 cells in P8 (9,296 um in all) and the stage went on.

Before repair, the global route estimates read -4.618 ns (P7) and -3.400 ns (P8) on ``core_clk`` at ss. P7's worst path before repair ran from ``u_interp.tap_product[59]`` into ``u_interp.buffer[116]``, with one ``nand2_4`` at x = 908 um driving 0.635 pF to the next at x = 443 um (1.466 ns, then 3.156 ns at a 2.69 ns slew): the output buffer's registers sit towards the link buffers in the west strip, 465 um from the sum that feeds them. Timed at the global route estimates on P7's shift database, the 722 failing endpoints were:

.. code-block:: text

   392 u_interp.tap_product_reg/Q -> u_interp.buffer_reg/D
   168 u_interp.coefficient_reg/Q -> u_interp.tap_product_reg/D
    74 u_sss.slot_first_negative_reg/Q -> u_sss.half_sum_reg/D
    17 u_interp.split_weight_reg/Q -> u_interp.weighted_product_reg/D
    17 u_interp.clamp_left_reg/Q -> u_interp.folded_reg/D

Setup repair on the global route ended at:

.. code-block:: text

   P7  final |  24 | 2964 | 462 | 67 | 277 | +0.5% | -0.148 | -313.4 | -0.3 | 6 | u_interp.tap_product\[110\]_reg/D
   P8  final |  41 | 1304 | 434 | 31 | 455 | +0.3% | -0.135 | -303.0 | -0.6 | 9 | u_interp.tap_product\[84\]_reg/D

against -1.224 ns in P6 after the whole stage. The delay mapping of the interpolator bought nothing at global route that P8 lacks, for twice the cells and the north band's density, so P8's mapping is the one kept, and P7 was stopped after its setup repair.

P8's stage then stopped in its antenna repair. ``repair_antennas`` legalizes its diodes on its own, and each round moved every cell of the design: 4,099 diodes in the first round and 2,044 in the second, then::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total cells:                  100529
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Commit ``bb5ce34`` locks the placed cells while ``repair_antennas`` runs, so that its legalization moves only the diodes, and P8's stage ran again from its shift hold database on 8 threads (P8d).

P8d's stage ran in 3,016 s. The legalizations after repair moved 1,729 and 1,829 cells, and each antenna round moved only its diodes. Five rounds put in 8,271 diodes and left 38 nets over the ratio, with no overflow (40.1% of the derated tracks, 6.94 m of wire). The stage's figures after the diodes, at ss:

.. code-block:: text

   core_clk u_sss.slot_first_negative[1]_reg -> u_sss.half_sum[35]_reg -1.564
   core_clk u_sss.slot_first_negative[1]_reg -> u_sss.half_sum[38]_reg -1.221
   core_clk u_interp.tap_product[82]_reg -> u_interp.buffer[279]_reg   -0.758

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` after setup repair
     - ``core_clk`` after the diodes (endpoints)
     - ``cfg_clk``
     - Hold, worst corner
     - Antenna nets left
     - Stage time
   * - P6
     - 
     - -1.224 (507)
     - +2.314
     - +0.018 (ff)
     - 19
     - 3,027 s
   * - P8d
     - -0.135 (9)
     - -1.564 (403)
     - +1.889
     - +0.033 (ff, ``cfg_clk``)
     - 38
     - 3,016 s

The diodes cost 1.4 ns. The worst path now runs through the delay-mapped SSS detector, whose chain of six ``xor2_2`` cells reads 0.59 to 1.00 ns each at output slews of 0.46 to 0.99 ns, against 1,850 slew and capacitance violators in the stage's report. The flow repairs slew only ahead of the diodes, since a second repair after them stopped on EST-0104 in three earlier attempts (``route_10_grt.rst``). So the gate for detailed routing (setup within 0.2 ns at ss) is not met, and the cost of the diodes is the next limit.

Not done
--------

No detailed route was started. P8d misses the gate for it, and its stage ended too late for a route to finish within the session. The ECO stage (``flow/eco.tcl``) has not run, since no routed database exists.
