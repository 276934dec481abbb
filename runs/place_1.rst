First placements at 78.75 MHz
=============================

Five placements of the whole design decided the RTL and floorplan changes below. Each ran ``make place`` from a clean build with 8 threads, and was timed by ``flow/place_report.tcl`` at ss_100C_1v60 with the functional constraints: 5% derates early and late (10% on the SRAMs), 3% setup uncertainty, ideal clocks, scan flops and clock gates in, and placement-estimated parasitics. The trial target is a worst setup slack no worse than 5% of the period, -0.63 ns on ``core_clk``. ``cfg_clk`` and ``smp_clk`` met theirs in every run after the first, with at least 3.6 ns and 9.8 ns of slack.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Floorplan
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - A
     - ``6453196``
     - field 30 um from the east edge
     - -3.99
     - -1008.4
     - 730
     - ``pss_search`` tap sign into a 19-bit accumulator, 17 ripple stages
   * - B
     - ``789da5b``
     - as A
     - -6.49
     - -206.0
     - 70
     - ``sss_detect`` ``search_odd`` to ``correlation``, 20 logic cells and 31 buffers
   * - C
     - ``0138a81``
     - field flush east, no rows in the centre channel
     - -1.22
     - -36.1
     - 145
     - ``sss_detect`` ``search_odd`` to ``half_sum``, 24 logic cells
   * - D
     - ``46d1ab6``
     - as C
     - -0.32
     - -1.6
     - 14
     - ``est_store`` ``read_late_data`` to ``est_interp`` ``weighted_product``
   * - E
     - ``28c9e93``
     - as C
     - -0.13
     - -0.4
     - 5
     - ``est_interp`` ``coefficient`` to ``tap_product``

Run A. The search and capture units added through a function that spelled out a ripple carry bit by bit, so synthesis saw no adder to restructure. Every failing path ended in 14 to 21 ``maj3`` cells at 0.5 to 1.0 ns each. The sums were rewritten with ``+``.

Run B. With fast adders the worst path became the SSS correlation, 17 signed terms summed in one cycle behind the slot sign select. The placer had strung its cells along the 30 um channel east of the field and through the write channel, and repair added 17 ``buf_2`` at one spot::

   Startpoint: u_sss.search_odd_reg
   Endpoint: u_sss.correlation[38]_reg
    18.121   data arrival time
   -6.491   slack (VIOLATED)

The field was moved flush with the east edge and the rows of the centre channel were removed, so that no narrow channel runs the height of the field, and the correlation was registered as two half sums.

Run C. The remaining miss was the slot sign select and a half sum in one cycle (48 endpoints at -1.22 ns, 10.5 ns of logic). The slot signs and the negation count were registered a stage earlier.

Run D. The worst path crossed from the read capture registers in the field to the interpolator's weight multiply in the south band. The subtract was given a cycle of its own.

Run E meets the trial target. Its worst path is the folded tap times the class coefficient inside the interpolator, which clock tree synthesis and repair are expected to close. The floorplan check passed with every region under 55% (north 53.7%, west 54.0%, field 28.5%, south 49.8%), and the design had 58,769 cells and 16,590 flops at synthesis, 937,732 um2 of cells at placement and 50.8% utilization (45.9% from the synthesized cells with scan flops).

Not measured at placement: the global-route overflow, because the congestion estimate stops on the unbuilt clock nets (GRT-0229, ``search_clk`` has 8,749 pins), and hold at the fast corner. 159 slew and 2 capacitance violations remain for repair after the tree.
