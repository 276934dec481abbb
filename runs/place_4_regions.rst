Placement of the west strip
===========================

Run V2's detailed route left 1,458 of its 1,511 violations between x = 100 and 300 um, in the west strip beside the SRAM field. These runs look for the cause at placement and change the region plan. Each is ``make place`` at 6 threads on the outline fixed at RTL freeze (1,768 x 2,652 um). Slack is at ss_100C_1v60 with ideal clocks, from ``flow/place_report.tcl``. Bin figures come from the 100 um density map that the same script writes (``reports/4_place_density.txt``); a bin counts as beside a macro when a macro bin lies next to it on one of its four sides.

Cause
-----

In the baseline placement (the frozen RTL rebuilt at ``ec02dfc``), the bins of the column x = 200 to 300 um along the whole field read 53 to 68%, and those of x = 0 to 200 um only 17 to 55%. That column held 15,358 um2 of ``wire`` repair buffers, which repair puts along the long nets that run north and south beside the field, and the register file's read selection (``u_regs.read_value``) and coefficient bank. The strip's groups reached to the field's halo, so global placement drew every cell with a pin in the field against it.

The SRAM rows were snapped to whole placement rows, taking the least pin offset within four rows of the plan. That chained the offsets from row to row, and in the first try of this session all three channels came out at 59.5 um against the planned 70 um.

Runs
----

P1 follows the plan's region for the register file, the south band beside the AXI4-Lite pins and the interpolator, and moves the FIFO to the upper west strip to keep the bands' share. Partial blockages (35% within 40 um of the field) first stopped global placement: the placer counts their area against every group's region, and the south band failed with ``[ERROR GPL-0301] Utilization 101.861 % exceeds 100%``. With 20 um strips, the lower west region read ``Utilization: -553.658 %`` and the placer's overflow stayed at 1,269% for over 600 iterations, so that run was stopped. The keep-out now holds the groups' rectangles 20 um back from the field's west and north faces instead. P1 with that keep-out placed the south band at 58.3%, with bins up to 90% along the field's south face, where the store's write registers are fixed. The FIFO in the upper west strip pushed the SSS detector south, and its paths from the PSS bank missed by 4.121 ns.

P3 keeps the register file and the FIFO where the plan of run H2 had them (lower west strip, north band), adds the keep-out, snaps each SRAM row to the 6.9 um pin offset from its own planned place (channels 66.5, 73.4 and 66.5 um), and takes the pipelined read of commit ``b457fb5``, whose PSS and SSS read words join their sources' groups.

.. list-table:: Placement, ``make place``
   :header-rows: 1

   * - Run
     - ``core_clk`` WNS (ns)
     - ``cfg_clk`` WNS (ns)
     - North, west, south, field (%)
     - Bins over 60%, worst
     - Bins beside a macro over 50%, worst
   * - baseline (``ec02dfc``)
     - -1.077
     - -0.569
     - 52.3, 47.9, 53.6, 7.6
     - 10, 68%
     - 38, 68%
   * - P1 (register file south)
     - -4.121
     - -4.392
     - 51.8, 46.3, 58.3, 7.9
     - 21, 90%
     - 17, 90%
   * - P3
     - -0.143
     - +3.295
     - 52.1, 47.2, 53.7, 7.8
     - 8, 65%
     - 22, 65%

In P3 the field-side column of the west strip reads 24 to 62%, mostly 43 to 54%. Of the bins beside a macro over 50%, 12 lie along the field's south face, where the south band (53.7%) holds the interpolator, the control unit and the write registers of row 4. The others lie in the north band's lowest row and in the west column at the southern read channel's mouth (62%), beside the fixed read selection registers.

Run P5
------

With the calibre figures (run P4), placement grew the south band's cells 1.179 times their synthesized area against 1.109 times in the north band, and the floorplan check failed on the south band at 55.7% against its 55%. The band split now weights the south band's cells by the ratio of the two. P5 (``812687b``, the synthesis that keeps register bits apart) gave the north band 53.8% and the south band 53.7%, and the floorplan check passed, with 9 bins over 60% (worst 66%) and 21 beside a macro over 50%. Its worst setup path, -1.049 ns on ``core_clk``, lies inside the interpolator, from ``u_interp.coefficient`` to ``u_interp.tap_product``, against -0.248 ns in P4, so the interpolator's coefficient fanout moves with each placement.

What is open
------------

The targets of at most 50% beside a macro and 60% anywhere are not met: the bands hold 640,000 um2 of synthesized cells in 1,265,000 um2, which leaves them at 52 to 54% after repair, and only the west strip (47%) and the field's channels (8%) have room. The field's channels can take more of the store's logic, but one region of several rectangles spread its cells over the macros in an earlier run (``place_3_bands.rst``), so that needs a group for each channel. P3 has not been routed.
