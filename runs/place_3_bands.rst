Placement in bands
==================

These runs place the RTL of commit ``096f1ed``, whose store gives each SRAM its own write and read registers, on the outline that the 45% placed utilization gives (1,767 x 2,650.5 um). Each ends with a global route probe (``make probe``: ten congestion iterations on ``4_place.odb`` with the clock nets left out) and was run with ``make place probe`` in a scratch copy of the working tree at 8 threads. Slack is at ss_100C_1v60 with ideal clocks, from ``flow/place_report.tcl``.

Earlier runs on the previous outline showed that global placement split the SSS detector and the PSS bank's back end between the north and south bands. Their paths then ran across the SRAM field, and in one run the SSS sums missed by 4.1 ns. These runs keep every unit in its region with groups (``flow/fence.tcl``).

Failed tries
------------

- One region of two rectangles for the north band and the west strip: global placement spread the group over the region's bounding box, over the macros (``u_fifo`` cells at 919, 1011 um, on ``sram_a1_b0``), and legalization then did not finish.
- One group for each band: the south band stopped global placement with ``[ERROR GPL-0301] Utilization 115.546 % exceeds 100%``. The placer counts every fixed cell and hard blockage of the core against each region (``Fixed instances area: 226704.928 um^2`` for all three regions), and the three channel blockages alone hold 195,000 um2. The blockages are now removed once the store's registers are fixed, since the groups then keep every other cell out of the field.
- The south band's cells left in no group: they spread over the whole core, the field included (63,000 um2 in the field).
- The timing-driven pass with its repair buffers kept: the placer's buffers join no group and all lay on the south band's top edge (``place49539`` at 207.4, 260.7 um, ``place46633`` at 451.1, 260.7 um), and repair then added 42,211 buffers. With its repair virtual (``-keep_resize_below_overflow 0.0``, run E1) it gave -2.896 ns on ``core_clk`` after repair, against -2.279 ns without the timing-driven pass (run E3), and took 407 s against 137 s, so the second pass is now plain.
- The store's logic in no group: the top-level region held only 1,216 cells and diverged (``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``).

Runs
----

E3 has one group for each band. F1 adds the exclusive region over the row channels from repair onwards (``flow/legalize.tcl``) and a tie cell for each constant pin. G1 splits the west strip between the SSS detector above and the estimator units below. H1 puts the store's logic with the SSS detector, and H2 also moves the register file from the south band to the lower west strip.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` WNS, TNS (ns)
     - ``cfg_clk`` WNS (ns)
     - North, west, south, field (%)
     - Probe overflow
   * - E3
     - -2.279, -30.3
     - -2.564
     - 50.6, 39.5, 51.8, 17.8
     - 34,107, clock nets included
   * - F1
     - -2.785, -34.1
     - -5.048
     - 50.9, 41.8, 53.1, 8.3
     - 24,572
   * - G1
     - -3.033, -29.4
     - -4.624
     - 50.9, 42.2, 53.2, 8.3
     - 27,940
   * - H1
     - -2.936, -25.6
     - -4.620
     - 50.9, 43.6, 49.9, 9.4
     - not run
   * - H2
     - -0.517, -8.9
     - -0.374
     - 50.7, 51.6, 40.8, 9.0
     - 16,083

Utilization by the specification's definition was 44.8% to 45.2% in every run. In E3 the worst ``core_clk`` path ran from the PSS bank to the SSS detector's countdown through 14 repeaters, and in F1 to H1 the worst ``cfg_clk`` paths ran from the FIFO and the PSS bank in the north band to ``axi_rdata`` in the south band:

.. code-block:: text

   u_fifo.read_pointer[2]_reg -> u_regs.axi_rdata[20]_reg  -4.624 (G1)
   u_pss.best_index0[7]_reg   -> u_regs.axi_rdata[7]_reg   -4.454 (G1)

In E3 the probe's worst nets were repair buffer chains whose buffers lay in the channels, with wires straight across the macros, and the tie net of every constant pin (``web0`` and ``wmask0`` of each SRAM at 2.2 to 3.0 ns of slew). F1 cut the field's cell area from 36,746 to 17,090 um2 and the probe overflow of the field's east half to almost nothing. In F1 the read multiplexer of the store lay in the south band under row 4, between capture registers in the read channels and selection registers at the write channel's mouth. H1 and H2 took it to the upper west strip, and H2's register file in the lower west strip, between the PSS results and the AXI4-Lite pins, shortened the ``cfg_clk`` paths.

H2's probe overflow lies in the west strip at 700 to 1,250 um (up to 500 a 100 um tile, vertical) and where nets from the south band cross row 4 and row 3 of the west column. The worst nets are still two-pin repeater links from the south band at x 600 to 1,400 um to the west strip at 900 to 1,250 um, and the address nets of ``sram_a1_b1`` from the west strip to the centre channel. Metal 2 carries 9,292 of the 16,083.

Not run: the region check of ``make check-floorplan`` on these runs.

Channel mouths
--------------

H2 went through the tree stage and a full global route (commit ``7c61f3f``). The route stopped after its 50 congestion iterations with 73,816 overflow, four and a half times the probe's, almost all of it over the west SRAM column and in the west strip beside it. Nets into the field can enter a row channel only at its west mouth or from the centre channel, and in the tree database 727 nets joined a pin inside the field to one outside it, among them 134 to SRAM pins and 330 that carry a scan link.

Runs I1 and I2 then removed the synthesis buffers before the store's registers are pinned, pinned those whose SRAM pin lies up to 100 um along a macro end (600 against 560), and let nets of up to 200 pins vote in the band labels. In H2 a decoder with two inputs from the register file stayed in the south band and drove 52 mux selects of the PSS bank 2.2 mm away, since only nets of up to 24 pins voted. I2 also counts the register file and the store's logic in the west strip when sizing the bands. J1 and J2 widened the three row channels to 90 and 70 um, and K1 ordered the scan flops of each channel as a loop from its mouth.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` WNS, TNS (ns)
     - ``cfg_clk`` WNS (ns)
     - North, west, south, field (%)
     - Probe overflow
   * - I1
     - -1.583
     - -1.567
     - 50.8, 50.9, 41.1, 9.4
     - 12,523
   * - I2
     - -1.457, -10.6
     - -1.668
     - 47.2, 50.6, 50.9, 8.8
     - 12,292
   * - J1 (90 um)
     - -1.861, -12.0
     - -0.053
     - 57.1, 47.4, 58.6, 4.9
     - 7,778
   * - J2 (70 um)
     - -1.667, -13.1
     - -2.240
     - 52.8, 48.8, 54.7, 6.0
     - 9,397
   * - K1 (I2 with scan loops)
     - -1.592
     - -1.645
     - not read
     - 12,298

The full global route of I2 ended at 50,527. K1 changed nothing in the probe, so the scan loops were dropped. J1 breaks the 55% region limit, and J2, at 70 um, is the floorplan of commit ``6824556``. In I2 and J2 the worst ``core_clk`` paths run from ``u_interp.read_word`` to the read address registers of the east column, now pinned at the east end of the channels, and the worst ``cfg_clk`` path from ``u_pss.best_index0`` to ``u_regs.axi_rdata``. J2's probe overflow lies at the mouths of the southern read channel and the write channel and in the west strip beside them (x 200 to 500 um, y 700 to 1,100 um).

Read multiplexer by antenna
---------------------------

In J2 the store's fixed registers all voted for the upper west strip, so the read multiplexer of the southern read channel's antenna lay above the write channel, and its 128 capture nets ran up the west strip beside row 3, where J2's global route overflowed. Run M2 (commit ``0243bf4``) labels each fixed register by its side of the field's mid-height, so each antenna's multiplexer lies at its own channel's mouth. Commit ``2502243`` then snaps the fixed registers to rows (placement N1), with which the power grid check of ``make ci-check`` passes again.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` WNS, TNS (ns)
     - ``cfg_clk`` WNS (ns)
     - North, west, south, field (%)
     - Probe overflow, adjustments 0.30, 0.20, 0.05, 0.05
   * - J2
     - -1.667, -13.1
     - -2.240
     - 52.8, 48.8, 54.7, 6.0
     - 1,580
   * - M2
     - -0.587, -27.2
     - -0.384
     - 52.7, 48.6, 54.0, 6.2
     - 1,103
   * - N1
     - -0.431, -13.3
     - -0.415
     - 52.9, 48.4, 54.4, 6.2
     - 73 at 0.25, 0.15, 0, 0
   * - R1
     - -0.308, -8.6
     - -0.093
     - 52.9, 48.1, 54.2, 6.2
     - 1 at 0.25, 0.15, 0, 0

Run R1 (commit ``78200fa``) fixes the read selection registers at the southern read channel's mouth instead of the write channel's, so neither the southern antenna's read data nor the selected data for the interpolator pass the west strip beside row 3. Its probe left one unit of overflow.
