BEAMISH-CSCE interface
======================

This document describes what you see at the ports and registers of ``csce``. It is written so that a testbench can be built from it alone. Arithmetic inside the block is defined in the specification (section Units), and the numbers below are not repeated there.

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled on the rising edge of the clock named in the table. Outputs change only after the rising edge of that clock, or when a reset asserts.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``smp_clk``
     - in
     - 1
     -
     - north
     - Sample clock, 30.72 MHz, from the RF front end. It may stop in standby.
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - north
     - Sample domain reset, active low.
   * - ``smp_clk_valid``
     - in
     - 1
     - async
     - north
     - High while ``smp_clk`` runs and is stable.
   * - ``smp_valid``
     - in
     - 1
     - ``smp_clk``
     - north
     - A sample pair is offered in this cycle.
   * - ``smp_ant0_i``, ``smp_ant0_q``, ``smp_ant1_i``, ``smp_ant1_q``
     - in
     - 12 each
     - ``smp_clk``
     - north
     - Two's complement I and Q of antennas 0 and 1.
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 78.75 MHz.
   * - ``fft_valid``, ``fft_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - west
     - FFT link handshake.
   * - ``fft_data``
     - in
     - 32
     - ``core_clk``
     - west
     - Subcarrier, I in [15:0] and Q in [31:16], two's complement.
   * - ``fft_first``
     - in
     - 1
     - ``core_clk``
     - west
     - Marks subcarrier 0 of a row.
   * - ``fft_ant``
     - in
     - 1
     - ``core_clk``
     - west
     - Antenna of the row.
   * - ``fft_sym``
     - in
     - 4
     - ``core_clk``
     - west
     - OFDM symbol of the row within the subframe, 0 to 11.
   * - ``fft_subframe``
     - in
     - 4
     - ``core_clk``
     - west
     - Subframe number within the radio frame, 0 to 9.
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - west
     - Estimate link handshake.
   * - ``est_data``
     - out
     - 32
     - ``core_clk``
     - west
     - Channel estimate, I in [15:0] and Q in [31:16].
   * - ``est_first``
     - out
     - 1
     - ``core_clk``
     - west
     - Marks subcarrier 0 of an output row.
   * - ``est_last``
     - out
     - 1
     - ``core_clk``
     - west
     - Marks the last estimate of a subframe (symbol 11, antenna 1, subcarrier 1199).
   * - ``est_ant``, ``est_sym``
     - out
     - 1, 4
     - ``core_clk``
     - west
     - Antenna and symbol (2 to 11) of the output row.
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - Configuration clock, 39.375 MHz, rising edges aligned with every other ``core_clk`` edge.
   * - ``cfg_rst_n``, ``core_rst_n``
     - in
     - 1 each
     - async
     - south
     - Configuration and core resets, active low.
   * - ``axi_*``
     - in/out
     -
     - ``cfg_clk``
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data, no protection signals.
   * - ``axi_irq``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Interrupt, high while any enabled event is pending.
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - Scan shift clock, 25 MHz.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - south
     - Both low in functional mode, both high in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - south
     - Scan chains. ``scan_out`` is low in functional mode on the RTL, and carries the chains after scan insertion.

Sample port
-----------

A sample pair is taken on each rising edge of ``smp_clk`` at which ``smp_valid`` is high and capture is accepting. The front end normally streams at 30.72 Msps, so ``smp_valid`` is high in every cycle. The port has no ready signal.

Capture accepts samples only while the sample domain runs. A sample offered while capture does not accept it is refused, and the count of refused samples is kept in the ``REFUSED`` register.

The front end must keep these rules around standby:

* ``smp_valid`` is low from the cycle in which ``smp_clk_valid`` falls.
* ``smp_clk`` runs for at least 4 more cycles after ``smp_clk_valid`` falls.
* ``smp_clk`` runs for at least 4 cycles before ``smp_clk_valid`` rises.
* ``smp_valid`` stays low for at least 8 ``smp_clk`` cycles after ``smp_clk_valid`` rises.

The 8 guard cycles cover the two-flop synchronizer, the enable register and the first edge through the sample root gate, so that no sample is offered before the sample tree runs. Because ``smp_clk_valid`` is sampled by a synchronizer, its changes need no timing relation to ``smp_clk``.

Links
-----

Both core links use valid and ready. A transfer takes place on a rising edge of ``core_clk`` at which valid and ready are both high. Once valid is high it stays high, with data and sideband unchanged, until the transfer takes place. Ready may change at any time. The block never accepts a transfer while the estimator is stopped or in reset: ``fft_ready`` is low then, and ``est_valid`` is low.

The FFT delivers rows of 1,200 subcarriers in order 0 to 1199, and ``fft_first`` is high with subcarrier 0 only. Within an MBSFN subframe the rows arrive in order of symbol, then antenna. The estimator uses the rows of symbols 2, 6 and 10 and accepts and discards rows of every other symbol. Within one subframe the six rows of symbols 2, 6 and 10 must all arrive, and their ``fft_subframe`` must be equal. A row whose first word lacks ``fft_first`` is not defined.

The estimator sends 24,000 estimates for each subframe, in order of symbol (2 to 11), antenna (0, 1) and subcarrier (0 to 1199). Output of a subframe starts once its row of symbol 10, antenna 1, is stored, and never waits on the FFT link after that. With no earlier output in progress, its first estimate is offered at most 22, 23 or 24 ``core_clk`` cycles after the last word of that row is accepted, for ``FREQ_TAPS`` of 9, 11 or 13. With ``est_ready`` held high, one estimate leaves in every cycle, so the first and last estimates of a subframe are exactly 23,999 cycles apart.

``fft_ready`` also falls while a write would overwrite a stored value that the output of the previous subframe still has to read. It rises again as soon as that value has been read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 78.75 MHz
     - reference
   * - ``cfg_clk``
     - 39.375 MHz
     - same source, rising edges aligned with every other ``core_clk`` rising edge
   * - ``smp_clk``
     - 30.72 MHz
     - asynchronous, stops in standby
   * - ``scan_clk``
     - 25 MHz
     - used in scan shift only, in place of the other three

Each reset asserts asynchronously and is released inside the block through a two-flop synchronizer on the clock of each domain that it resets. A domain whose clock is stopped stays in reset until its clock runs. You must hold a reset low for at least 4 cycles of each clock that runs, and for at least 4 cycles of ``smp_clk`` when ``smp_rst_n`` is used.

What each reset does when it is used alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Returns to the reset state
     - Keeps
     - Seen at the ports
   * - ``smp_rst_n``
     - capture and decimator, the sample FIFO (both sides), ``REFUSED``
     - all core and configuration state, the search window and candidates
     - samples are refused until the sample domain runs again, which it does by itself from the ninth or tenth ``smp_clk`` edge after the release if ``smp_start`` was the last sample command. Words that the search has not yet taken are lost, and the search window goes on with the words of the restarted capture. A word dropped within 4 ``core_clk`` cycles before the reset asserts may go uncounted.
   * - ``core_rst_n``
     - control, the search and estimator domains, the sample FIFO (both sides), result registers of search and estimator, ``OVERFLOW``, ``EST_COUNT``
     - configuration registers, capture's decimator state
     - ``fft_ready``, ``est_valid`` and the AXI ready signals fall asynchronously with it and stay low while it is low. All three domains end stopped, so capture stops at its next decimation boundary. The word of the decimation group in progress may be dropped and counted in ``OVERFLOW`` after the release.
   * - ``cfg_rst_n``
     - ``CTRL``, ``EVENTS``, ``IRQ_ENABLE``, ``WINDOW``, ``MBSFN_ID``, ``SCHEDULE``, ``FIFO_MAX`` and ``COEF``, the AXI slave, ``axi_irq``
     - ``SUBFRAME``, ``REFUSED``, ``OVERFLOW``, ``EST_COUNT`` and the search and estimator results, the running state of the three domains
     - the AXI ready signals are low while it is low. An outstanding AXI transaction is dropped. Coefficient classes return to their reset values, which the estimator uses from then on.

After ``core_rst_n`` rises, the AXI ready signals stay low until the core has left reset and found the ``cfg_clk`` phase, which takes 4 or 5 core cycles depending on the phase. An AXI access that arrives in the first cycle after that is accepted and acts normally. After ``cfg_rst_n`` rises, the AXI ready signals rise after the third ``cfg_clk`` edge (two synchronizer edges and the ready register), and an access offered from the release on is accepted then.

Domains, stop and restart
-------------------------

The sample, search and estimator domains each run behind their own clock gate at the root of their tree. A domain stops only at a clean point and keeps all its state while stopped.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clean point
     - Started by
     - Stopped by
   * - sample
     - the end of a decimation group of 16 samples
     - ``CMD.smp_start``
     - ``CMD.smp_stop``, or ``smp_clk_valid`` low
   * - search
     - the search engine waits for the next sample, between two samples even with words left in the FIFO, and no event is pending
     - ``CMD.search_start``, or the FIFO wake
     - ``CMD.search_stop``
   * - estimator
     - no transfer is in progress on either link, and no stored subframe waits for its first estimate
     - ``CMD.est_start``, or the schedule
     - ``CMD.est_stop``, or the schedule

A search stop takes effect within 49 ``core_clk`` cycles of the request. A register stop of the estimator takes effect after the link transfer in progress and, while ``est_ready`` is high, within 20 ``core_clk`` cycles of the request. If it arrives after a subframe has been stored and before that subframe's first estimate has been computed, it takes effect once the estimate is computed, and the estimator offers that estimate as soon as it restarts. A schedule stop takes effect only once the last estimate of the subframe being stored or sent has been accepted. A subframe is being stored from the acceptance of its first RS word at the FFT port. With nothing pending when a schedule stop falls due, the FFT link can still accept words up to the second ``core_clk`` edge after the edge that begins the unscheduled subframe, and a subframe whose first RS word is accepted at one of those edges holds the stop too. Otherwise ``fft_ready`` is low from the third edge until the next start. A start request that arrives before a stop has taken effect cancels the stop, and a start and a stop of one domain in one cycle leave the domain running. A register start and a schedule stop in one cycle also leave the estimator running.

From a start request to the estimator being ready takes at most 7 ``core_clk`` cycles. The request is the ``core_clk`` edge at which the write of ``CMD.est_start`` is handed to the core, which is the first ``core_clk`` edge after the ``cfg_clk`` edge that completes the AXI write data handshake, or the first cycle of a scheduled subframe. Ready is ``fft_ready`` high, or ``est_valid`` high where the stored values still wait to be read, at the latest from the seventh ``core_clk`` edge after the request. The bound holds at whatever point the stop took effect. A start request can also arrive while a stored subframe waits for its first estimate, with or without a stop waiting for that estimate. If the FFT link then offers words that would overwrite stored values, ``fft_ready`` stays low, and the estimator is ready only when the estimate is offered.

The FIFO wake (``CTRL.fifo_wake_en``) starts a stopped search domain when the sample FIFO holds ``CTRL.wake_level`` words or more. After a reset the wake counts the words written since that reset, so with the search stopped it comes once ``CTRL.wake_level`` words of the restarted capture have arrived, and none of them is dropped. With the wake disabled and the search stopped, decimated samples are not written into the FIFO and are counted in ``OVERFLOW`` from the third ``smp_clk`` edge after the search stops (the fourth if the stop falls just before an edge). Words written before then are emptied, uncounted, by the next start. That start, by command or by the FIFO wake, empties the FIFO and begins a new search window, so that no stale sample is joined to new ones. The window begins with the first word written after the flush. Words that arrive within 36 ``core_clk`` cycles of the start may be dropped and counted in ``OVERFLOW``, or emptied uncounted.

The schedule (``CTRL.sched_en``) uses the subframe timer, which counts 78,750 ``core_clk`` cycles for each subframe and 10 subframes for each frame. At the first cycle of a subframe whose bit is set in ``SCHEDULE`` the estimator is started, and at the first cycle of a subframe whose bit is clear it is given a schedule stop.

Register map
------------

Addresses are byte addresses, and address bits [1:0] are ignored. Every register is 32 bits wide, and bits not listed read as 0. A write honours ``axi_wstrb`` byte by byte. An address that is not listed reads as 0, ignores writes and responds OKAY. No access responds with an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43534345
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000080
     - [0] ``sched_en``, [1] ``fifo_wake_en``, [2] ``cp_extended``, [7:4] ``wake_level`` (1 to 15, 0 acts as 1)
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - [0] ``smp_start``, [1] ``smp_stop``, [2] ``search_start``, [3] ``search_stop``, [4] ``est_start``, [5] ``est_stop``. Each bit written as 1 is one request. Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [0] sample running, [1] search running, [2] estimator running, [3] core ready, [4] ``smp_clk_valid`` (synchronized), [5] estimator output pending, high from the acceptance at the FFT port of a subframe's first RS word (a word of symbol 2, 6 or 10) until its last estimate is accepted, [10:8] last delay-spread class, [20:16] FIFO level
   * - 0x010
     - ``EVENTS``
     - W1C
     - 0
     - [0] search window done, [1] SSS done, [2] subframe output done, [3] FIFO overflow, [4] sample refused
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``EVENTS``
   * - 0x018
     - ``WINDOW``
     - RW
     - 9600
     - [13:0] search window in decimated samples, 128 to 9600. Smaller values act as 128, larger ones as 9600. A change, by a write or by ``cfg_rst_n``, applies at once. A window whose index has reached the new size ends with the next sample, a change within two samples of a window's end may end it at either size, and the SSS job of that window is not defined.
   * - 0x01C
     - ``MBSFN_ID``
     - RW
     - 0
     - [7:0] MBSFN area identity
   * - 0x020
     - ``SCHEDULE``
     - RW
     - 0
     - [9:0] one bit for each subframe, set for an MBSFN subframe
   * - 0x024
     - ``SUBFRAME``
     - RW
     - 0
     - read: [16:0] cycle within the subframe, [31:28] subframe. Write: [31:28] sets the subframe and restarts it at cycle 0.
   * - 0x028
     - ``REFUSED``
     - RO
     - 0
     - [15:0] samples refused by capture, wrapping
   * - 0x02C
     - ``OVERFLOW``
     - RO
     - 0
     - [15:0] decimated samples not written into the FIFO, wrapping
   * - 0x030
     - ``FIFO_MAX``
     - RW
     - 0
     - [4:0] highest FIFO level seen. A write of any value clears it.
   * - 0x040 + 8u
     - ``PSS_METRIC[u]``
     - RO
     - 0
     - [22:0] best metric of root u (0, 1, 2) in the last completed window
   * - 0x044 + 8u
     - ``PSS_INDEX[u]``
     - RO
     - 0
     - [13:0] window index of that metric
   * - 0x058
     - ``PSS_BEST``
     - RO
     - 0
     - [1:0] best root, which is N_ID2; [31] a window has completed
   * - 0x05C
     - ``SSS_RESULT``
     - RO
     - 0
     - [7:0] N_ID1, [9:8] N_ID2, [10] second half frame (subframe 5), [24:16] cell identity 3 N_ID1 + N_ID2, [31] valid
   * - 0x060
     - ``SSS_INDEX``
     - RO
     - 0
     - [13:0] PSS window index for which the SSS was decoded
   * - 0x064
     - ``EST_COUNT``
     - RO
     - 0
     - [15:0] subframes whose output has finished, wrapping
   * - 0x100 + 32c + 4j
     - ``COEF[c][j]``
     - RW
     - j = 0: 1024, else 0
     - [11:0] two's complement coefficient j of class c (c = 0 to 7, j = 0 to 7). Only j up to (``FREQ_TAPS`` - 1)/2 is stored, and the others read as 0.

Every completed search window raises the window done event. Each window whose SSS job starts (Specification, section SSS detector) later writes ``SSS_RESULT`` and ``SSS_INDEX`` and raises the SSS done event once, a decode time after the last sample of its recording, so the SSS results come in the order of their windows.

The AXI4-Lite slave handles one transaction at a time for each direction. A write is accepted when ``axi_awvalid`` and ``axi_wvalid`` are both high, and ``axi_awready`` and ``axi_wready`` then rise together for one cycle. ``axi_bvalid`` follows in the next cycle and stays high until ``axi_bready``. A read is accepted with ``axi_arready`` high for one cycle, and ``axi_rvalid`` rises two cycles later and stays high until ``axi_rready``. A new write is not accepted while ``axi_bvalid`` is high, nor a new read before the response of the last one has been taken.

A read takes these ``cfg_clk`` cycles, counted from the first cycle in which ``axi_arvalid`` is high and the slave is free:

.. list-table::
   :header-rows: 1

   * - Cycle
     - What you see
     - What the slave does at the end of the cycle
   * - 0
     - ``axi_arvalid`` high
     - takes the address
   * - 1
     - ``axi_arready`` high
     - samples the addressed register
   * - 2
     - nothing
     - loads ``axi_rdata``
   * - 3 and later
     - ``axi_rvalid`` high, ``axi_rdata`` held
     - ends the response at the first edge with ``axi_rready`` high

The word returned is the value of the register at the ``cfg_clk`` edge that ends cycle 1, taken from all its bits at that one edge. With ``axi_rready`` held high, a read takes four cycles from ``axi_arvalid`` to the end of the response, and a master that keeps a read offered gets ``axi_arready`` every fourth cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write of one register accepted in one cycle
     - The read returns the value from before the write.
   * - W1C write to ``EVENTS`` in the cycle in which that event is set
     - The event stays set.
   * - ``CMD`` start and stop of one domain in one write
     - The domain runs. A pending stop is cancelled.
   * - Register start of the estimator and schedule stop in one cycle
     - The estimator runs.
   * - Restart request while a stop waits for its clean point
     - The stop is cancelled. The estimator is ready within 7 cycles of that request, or, if the stop waits for a subframe's first estimate, at the latest when that estimate is offered.
   * - FIFO write when the write side sees it full
     - The sample is dropped and counted in ``OVERFLOW``, even if a read takes place in the same cycle, because the write side sees reads only after synchronization.
   * - FIFO read when empty
     - No read takes place. A word written into an empty FIFO is seen by the reader after 3 or 4 ``core_clk`` cycles.
   * - ``smp_rst_n`` while the search reads from the FIFO
     - The search takes each word as capture wrote it, or not at all. A word not yet taken when the reset reaches the read side is lost.
   * - Estimate write and read of one stored value in one cycle
     - Never happens. The write waits, with ``fft_ready`` low, until the read has passed that value.
   * - Reset during a link transfer
     - The transfer is abandoned. ``fft_ready`` and ``est_valid`` fall asynchronously with the reset. After an estimator reset the extractor waits for a row of symbol 2, antenna 0, and output restarts with the next complete subframe.
   * - Reset during an AXI transaction
     - ``core_rst_n``: the AXI ready signals fall asynchronously with the reset, so no address or data handshake completes at a ``cfg_clk`` edge while it is low. An access that is still offered is accepted once the core is ready again. The response to an access accepted before the reset is still given, because the slave runs on ``cfg_clk``. ``cfg_rst_n``: the transaction is dropped.
   * - ``smp_clk_valid`` falls while capture is in the middle of a decimation group
     - Capture stops at once, keeps the partial group and completes it after standby.
