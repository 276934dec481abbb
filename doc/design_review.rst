Design review
=============

The plan was reviewed before design work by engineers who had no part in it and were given only the requirements and the plan. Each worked concrete cases through it, recomputed its budgets and reported only faults that a failing case could show. A second reading of the plan and the requirements added cases R2-1 to R2-6. Every fault below changed the plan, and the last column names the testbench run or flow run that covers it. A run named ``+test=...`` is a run of the top-level testbench (``tb/csce_tb.sv``). Where the cover is not yet in place, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Time interpolation at one grid index mixed RS symbol 6 (odd subcarriers) with RS symbols 2 and 10 (even ones). With a second path 10 us late, neighbouring subcarriers differ by 0.94 rad, and symbols 4 and 8 showed about -7 dB of estimate error.
     - serious
     - Time interpolation combines only pilots of one subcarrier: even subcarriers between RS 2 and RS 10, odd subcarriers from RS 6. The merged grid then passes the frequency filter.
     - ``+test=dr1`` (estimates against the model, bit-exact) and ``model/check_dr1.py`` (model against the true channel, with the old mixing shown to fail the bound)
   * - DR2
     - Every output row reads all three slots, so output of a subframe ends about 150 cycles after the next subframe's RS 2 starts to arrive, and an equalizer stall lengthens the overlap. A plain writer overwrote RS 2 while the last rows still read it.
     - serious
     - The writer of a slot stores word m only after the last reader has passed m, and ``fft_ready`` falls while it waits.
     - ``+test=workload`` (back-to-back subframes at full rate) and ``+test=stall`` (equalizer stalled across the next RS 2), both checked estimate by estimate
   * - DR3
     - The PSS bank took 41 cycles for each sample against an arrival every 41.02 cycles, so the samples queued by a 2,000-cycle search stop drained only after more than 1 ms, and later stops overflowed the FIFO.
     - serious
     - Magnitudes and the candidate compare run on a snapshot while the next sample's taps run, so a sample takes at most 34 cycles. The FIFO depth covers the longest stop plus the restart.
     - ``+test=restart`` (search stops with the wake on, every window's results exact, highest FIFO fill printed)
   * - DR4
     - ``smp_rst_n`` alone cleared only the FIFO write pointer. The read side then saw 13 stale words (21 with ``core_rst_n`` alone), delivered old samples twice and dropped new ones.
     - serious
     - Either reset empties the FIFO through a flush handshake on each side, and each side releases through its own reset synchronizer.
     - ``+test=reset`` (each reset alone in mid-traffic, with sample accounting)
   * - DR5
     - In shift, Yosys tied the test input of every ``sdlclkp`` low, so gated flops kept their state and the root enables cut whole trees. ``smp_clk_valid`` low held the sample tree off on the tester.
     - serious
     - Every ``sdlclkp`` test input is driven by ``scan_en``. The ``smp_clk_valid`` clear is held off in test mode.
     - Scan shift simulation through every chain on the final netlist (not yet in place)
   * - DR6
     - The sample port has no ready, so a register stop of the sample domain at random phase dropped every sample offered while the gate was shut, and a standby exit lost its first two samples.
     - serious
     - The sample domain stops only with the front end idle. A register stop acts at a decimation boundary and counts refused samples. The front end keeps ``smp_valid`` low for 8 cycles after ``smp_clk_valid`` rises.
     - ``+test=restart`` (standby cycles at random phase, register stops at group boundaries, exact sample accounting)
   * - DR7
     - A stop was requested while ``est_valid`` was high and the equalizer stalled for 500 cycles. A restart requested at cycle 50 found the enable still set, and ``fft_ready`` returned about 450 cycles after the request.
     - serious
     - A restart request before the stop acknowledge cancels the stop, and the 7-cycle latency counts from that request.
     - ``+test=restart`` (stalls and restarts during pending stops, ``restart_cycles_max`` printed) and ``+test=stall`` (a stop and restart before a stored subframe's first estimate). Not met for a start that arrives while a stored subframe waits for its first estimate: the estimator is ready only when that estimate is offered, up to 18 cycles after the request at 9 taps
   * - DR8
     - The north band was about 300 um tall and had to hold the PSS bank, capture, SSS detector and FIFO, about 0.38 mm2 of cells, which is about 80% at the first placement of a design that starts at 45%.
     - serious
     - Region heights and channel widths come from the unit areas of the first synthesis, with no region above about 55%. The SSS detector moves to the west strip.
     - First placement, with a density map for each region and the utilization figure in the run record
   * - DR9
     - Recovery and removal were not timed in shift, because the reset ports had no input delay in either mode.
     - moderate
     - The shift constraints give the reset ports input delays against ``scan_clk``.
     - Sign-off slack in shift mode, recovery and removal on the reset pins (not yet run)
   * - DR10
     - ``cfg_clk`` edges fall on every other core edge. A one-cycle core strobe at a core edge that is also a cfg edge was missed by cfg, and a cfg write strobe was seen on two core edges and acted twice.
     - moderate
     - Core samples a cfg toggle register for the cfg phase. A core event is held until cfg has taken it, and a cfg strobe acts in core only in the marked cycle.
     - ``+test=regs`` (``SUBFRAME`` loads at both cfg phases checked to the exact cycle, so a load taken twice fails, and every ``CMD`` bit at both phases checked for its effect). A command acting twice is seen only through the ``SUBFRAME`` load.
   * - DR11
     - The core tree reaches about 2,300 um, and a stock tree with 500 um stages gave about 4.0 ns of insertion at ss against the 3.5 ns limit.
     - moderate
     - An insertion budget by stage, the ``core_clk`` pin at mid-height on the west edge, long ``clkbuf_16`` trunk stages and small leaf gates. The worst latency is read right after clock tree synthesis.
     - Post-CTS latency report at ss and the insertion script on the routed database (not yet run)
   * - R2-1
     - An even-length symmetric frequency filter cannot be centred on the output subcarrier. With ten taps every estimate sits half a subcarrier off, which rotates it by 45 degrees for a single path at the extended prefix delay. A model written from the same plan shares the shift, so a bit-exact comparison passes.
     - serious
     - ``FREQ_TAPS`` is odd (9, 11 or 13) and the filter is centred on the output subcarrier. The requirement accepts 8 to 14 taps after trial synthesis.
     - ``model/check_dr1.py`` (estimates against the true channel) and ``+test=dr1``
   * - R2-2
     - The fall of ``smp_clk_valid`` cleared the sample root-gate enable asynchronously. A clear close to a rising ``smp_clk`` edge could give the gated clock a short pulse that some capture and FIFO flops take and others miss, and the damaged state survives standby.
     - serious
     - The fall passes a ``sync_2ff`` on the free ``smp_clk`` and clears the enable synchronously. The front end keeps ``smp_clk`` running for 4 cycles after the fall.
     - Sign-off crossings check (``smp_clk_valid`` listed as a synchronizer crossing) and ``+test=restart`` standby cycles
   * - R2-3
     - A reset of one side cleared the other side's FIFO pointer and synchronizers asynchronously while that side kept running. The empty flag could be false for a moment, and the PSS bank could take a sample that does not exist.
     - serious
     - The other domain's reset reaches a side only as a flush request through a synchronizer. The side blocks transfers and clears its pointer synchronously, and the pointer synchronizers are one stage longer than the request.
     - Sign-off crossings and reset structure checks, and ``+test=reset``
   * - R2-4
     - The defined idle state keeps capture on, stops search and disables the FIFO wake. After 3 ms of idle the FIFO held 64 samples that were 3 ms old, which the search then joined to current ones, so the reported timing was wrong.
     - serious
     - While search is stopped with the wake disabled, decimated samples are not written into the FIFO and are counted. The next start empties the FIFO and begins a new window with the first fresh sample.
     - ``+test=restart`` (search stopped with stale words in the FIFO and the wake disabled: ``OVERFLOW`` exact, FIFO level unchanged, and the next two windows exact for a window that starts at the first fresh sample; seed 1 restarts by command, seed 2 by the wake)
   * - R2-5
     - A schedule stop at the end of a broadcast subframe froze the estimator while about 13,000 of the subframe's estimates were still unsent, possibly for many milliseconds.
     - serious
     - A register stop acts after the link transfer in progress. A schedule stop acts only once the last estimate of the subframe being sent has been accepted, and waits from the acceptance of a subframe's first RS word at the FFT port.
     - ``+test=stall`` (a schedule stop during a stalled output leaves the estimator running until the subframe's last estimate is accepted, then stops it) and ``+test=boundary`` (a schedule stop at a boundary that cuts a subframe whose RS rows are partly stored waits for the rest of the rows and the subframe's last estimate, and then, in the same run, a subframe's first RS word accepted at each edge from 6 before the boundary to 3 after it: the stop waits for the whole subframe, or no word is accepted before it acts)
   * - R2-6
     - The AXI slave accepted a restart command while ``core_rst_n`` held control in reset, and the command was lost.
     - serious
     - The AXI ready signals stay low until the core has left reset and found the cfg phase.
     - ``+test=reset`` (a read and a restart ``CMD`` write held through ``core_rst_n``: ready stays low, the request is accepted at the third or fourth cfg edge after the release, and the command acts)

Review of the region plan of placement P3
-----------------------------------------

The region plan of placement P3 (``runs/place_4_regions.rst``) changed three things: each SRAM row snaps to the 6.9 um pin offset from its own planned place, the groups of the west strip and the north band stop 20 um short of the field's halo, and the register file's PSS and SSS read words join their sources' groups. One reviewer with no part in the change was given only the specification, the placed picture and the density map of P3, and reported the faults below. Not every fault has changed the plan yet, and the last column says so where the cover is missing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP1
     - The ``read_pss`` words are ``cfg_clk`` flops in the north band, over 2,085 um from the south edge, where every other ``cfg_clk`` flop lies. On the stage delays that the specification gives, the ``cfg_clk`` tree may not reach the band's east half within its 3.5 ns insertion limit, and a late leaf makes hold harder on the short core-to-cfg paths into those words.
     - serious
     - None needed so far: the tree of run P4 reaches them at placement estimates with ``cfg_clk`` insertion 3.008 to 3.283 ns at ss and 0.358 ns of core-to-cfg skew, against 2.978 to 3.366 ns on ``core_clk``.
     - Tree stage report of each run (``cts:`` lines), ``scripts/clock_tree.tcl`` on the routed database, and hold in both modes at the global route stage
   * - FP2
     - The offset rule snaps each macro's top edge. Rows 1 and 3 are mirrored, so their port 1 read pins lie on the bottom edge, about 5 um off the offset that the facing rows' pins take.
     - serious if the offset matters for those pins
     - Open. The rule was taken over from the earlier plan unchanged, and routed runs have not yet shown pin access faults at these pins.
     - Not yet in place: pin access and DRC at the ``dout1`` pins of rows 1 and 3 after detailed routing
   * - FP3
     - The specification said the south band keeps its planned height exactly. With channels of 66.5, 73.4 and 66.5 um and moves of at most 3.45 um a row, it keeps it only to within 3.45 um.
     - minor
     - The specification now says within 3.45 um.
     - The floorplan stage's printed macro origins
   * - FP4
     - Row 4's south edge carries port 0 pins like row 1's north edge, but the south band's group reaches its halo, and the bins in front of it read 60 to 65%, the densest of the map.
     - minor
     - Open. A 20 um stop there raises the south band's group to about 59% during global placement.
     - Not yet in place: global route congestion in front of row 4 against row 1
