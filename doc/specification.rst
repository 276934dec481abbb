BEAMISH-CSCE specification
==========================

BEAMISH-CSCE is the MBSFN cell-search and channel-estimator block of a receive-only LTE and 5G broadcast receiver for vehicle telematics. Samples from the RF front end arrive on ``smp_clk`` at 30.72 Msps, are decimated to 1.92 Msps and cross into ``core_clk`` through an asynchronous FIFO. A primary-sync matched-filter bank then finds the timing and N_ID2 of the strongest cell, and a secondary-sync detector finds its cell group and half frame. Separately, subcarriers of MBSFN subframes arrive from the FFT, and the estimator turns their reference signals into one channel estimate for each resource element of symbols 2 to 11 on both antennas. Software configures the block and reads its results through AXI4-Lite.

The ports, link rules and register map are in the interface document. This document defines the arithmetic of every unit bit by bit, so that the reference model (``model/``) and the RTL can be compared word by word, and then derives the clocking, floorplan and power plan.

Notation
--------

All values are two's complement unless called unsigned. ``x >>> n`` is an arithmetic shift right (rounding towards minus infinity). ``sat_w(x)`` clips x to the range of a w-bit signed value. ``mag(a, b)`` is ``max(|a|, |b|) + (min(|a|, |b|) >> 1)``, an estimate of the complex magnitude that needs no multiplier. Complex values are written (I, Q).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock domain
   * - Sample capture
     - ``smp_capture``
     - sample (``smp_clk`` behind ``smp_gate``)
   * - Sample FIFO
     - ``smp_fifo``
     - sample write, core free read
   * - PSS matched-filter bank
     - ``pss_search``
     - search (``core_clk`` behind ``search_gate``)
   * - SSS detector
     - ``sss_detect``
     - search
   * - RS extractor
     - ``est_extract``
     - estimator (``core_clk`` behind ``est_gate``)
   * - Delay-spread estimator
     - ``est_spread``
     - estimator
   * - Interpolator
     - ``est_interp``
     - estimator
   * - Estimate store
     - ``est_store``
     - estimator
   * - Link buffers
     - ``link_rx``, ``link_tx``
     - estimator
   * - Register file
     - ``axil_regs``
     - cfg
   * - Control
     - ``csce_ctrl``
     - core free and sample free
   * - Wrappers
     - ``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     -

Size
~~~~

The block was first estimated at 38,000 cells. The design's own estimate is the synthesis below, at the smallest allowed ``FREQ_TAPS`` of 9 (run R12, ``flow/synth.tcl``, cells of the sky130hd library without the SRAM macros). The PSS bank and the interpolator hold 60% of the cells. No function is cut to meet the first estimate. Of the 59,621 cells, 58,429 are logic cells once buffers and ties are left out. Scan flops add 14% to the synthesized area, and placement's port, tie and repair buffers another 13% (run U3b's placement of the frozen RTL).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Sample capture
     - 3,680
     - 987
     - 41,546
   * - Sample FIFO
     - 1,661
     - 832
     - 23,141
   * - PSS matched-filter bank
     - 22,607
     - 8,871
     - 317,764
   * - SSS detector
     - 10,174
     - 2,523
     - 116,206
   * - RS extractor
     - 1,470
     - 298
     - 15,646
   * - Delay-spread estimator
     - 2,521
     - 171
     - 20,089
   * - Interpolator
     - 13,390
     - 1,603
     - 140,410
   * - Estimate store
     - 1,368
     - 800
     - 26,150
   * - Link buffers
     - 285
     - 169
     - 5,850
   * - Register file
     - 1,902
     - 744
     - 26,666
   * - Control
     - 557
     - 207
     - 7,596
   * - Total
     - 59,621
     - 17,205
     - 741,176

Sample capture
~~~~~~~~~~~~~~

Capture runs four identical channels (antenna 0 I and Q, antenna 1 I and Q) on each accepted input sample.

Each channel is a third-order CIC decimator by 16 with a differential delay of one, followed by a five-tap compensation filter at the output rate. The integrators and combs are 24 bits wide and wrap modulo 2^24, which is exact for a 12-bit input because the CIC gain is 16^3 = 2^12.

#. Integrators, for every accepted input x: ``i1 += x``, ``i2 += i1``, ``i3 += i2``. All three update together, so ``i2`` adds the value that ``i1`` held before this sample, and ``i3`` likewise.
#. A decimation group is 16 accepted samples. After the 16th sample of a group (the counter wraps from 15 to 0) the comb input is the new ``i3``: ``c0 = i3``, ``c1 = c0 - c0_prev``, ``c2 = c1 - c1_prev``, ``c3 = c2 - c2_prev``, where each ``_prev`` is the value of the previous group.
#. ``v = c3 >>> 12``, with c3 read as a signed 24-bit value, which brings it back to the input scale (12 bits).
#. Compensation filter on the decimated sequence v[n]: ``y[n] = sat_12((18 v[n-2] - v[n] - v[n-4]) >>> 4)``. Before the first outputs, the missing v values are 0.

All CIC registers, the group counter and the filter history reset to 0. The decimated sample word is ``{ant1_q, ant1_i, ant0_q, ant0_i}``, 12 bits each (48 bits, ``ant0_i`` in bits [11:0]), and is offered to the FIFO once for each group. The word is written into the FIFO 8 ``smp_clk`` cycles after the group's 16th sample.

The compensation filter raises the response at the edge of the synchronization signals (0.465 MHz) by about 1.9 dB against a CIC droop of about 2.5 dB.

Sample FIFO
~~~~~~~~~~~

The FIFO has 16 words of 48 bits in flip-flops, with Gray-coded 5-bit pointers. The words have no reset, so a reset of one side never changes a word that the other side may be reading. The read side runs on the free core clock, so that the FIFO level seen by control keeps counting while the search domain is stopped, and its read pointer advances only in cycles in which the search clock runs and the search engine is ready. The search engine holds its ready low until the first search clock edge after its domain's reset synchronizer releases it, so the words read are exactly those that the engine takes, also when a start or the FIFO wake first opens the search clock after a reset. The write pointer is synchronized into ``core_clk`` by three flip-flops, and the read pointer into the sample domain by three flip-flops.

Either reset empties the FIFO without disturbing the other side asynchronously. Each side keeps a flush request that is set by its own reset (and on the read side also by a flush command from the search engine) and is passed to the other side through ``sync_2ff``. The other side clears its own pointer synchronously and answers with an acknowledge through ``sync_2ff``. A side with a request or an acknowledge outstanding neither reads nor writes, and the read side reports the FIFO as empty. The pointer synchronizers have one stage more than the request synchronizers, so a pointer that was cleared before the acknowledge was sent is seen as cleared by the time the acknowledge arrives.

The read side answers on the free core clock whether the search runs or not, so the flush of ``smp_rst_n`` completes a few cycles after the sample domain leaves reset. Words that the search has not taken by the time the request reaches the read side are lost, and the words of the restarted capture are written as usual. The write side answers on the gated sample clock, so a read side flush that finds the sample domain stopped completes once that domain runs again. No word can arrive in the meantime.

A write is dropped when the write side sees the FIFO full, when a flush is outstanding, or when control has disabled FIFO writes (search stopped with the wake disabled). Each dropped word toggles an event signal that control counts in ``OVERFLOW``.

PSS matched-filter bank
~~~~~~~~~~~~~~~~~~~~~~~

The bank correlates both antennas against the time-domain primary synchronization signals of the three roots u = 25, 29 and 34 (N_ID2 = 0, 1, 2). Taps are sign-quantized, so each tap is one of (±1, ±1) and a multiply is an add or subtract of I and Q.

The tap sequence of root u is built from the 62-element Zadoff-Chu sequence d_u(n) of 3GPP TS 36.211, section 6.11.1.1, placed on subcarriers -31 to -1 (n = 0 to 30) and 1 to 31 (n = 31 to 61) of a 128-point inverse DFT with DC empty. For t = 0 to 127 and p_u(t) the inverse DFT output, ``sI_u(t) = +1`` if ``Re p_u(t) >= 0`` and -1 otherwise, and ``sQ_u(t)`` likewise from ``Im p_u(t)``. The generated table ``rtl/pss_taps_pkg.sv`` holds the signs, and ``model/tables.py`` generates it.

The bank keeps the last 128 decimated samples x_a of each antenna a. For sample n, with the 128 samples x_a[n-127] to x_a[n], and t counting from the oldest:

* each of the four segments s = 0 to 3 covers t = 32 s to 32 s + 31;
* ``A_aus = sum over t in segment s of (xI sI + xQ sQ, xQ sI - xI sQ)``, with x = x_a[n-127+t] and the signs of root u at t (19 bits each, exact);
* ``M_u[n] = sum over a and s of mag(A_aus)`` (unsigned, 23 bits, exact).

Multiplying by (sI - j sQ) correlates against the conjugate tap. The segment magnitudes are summed without their phase, which is what makes the metric tolerate a frequency offset: a segment spans 16.7 us, so an offset of 7.5 kHz turns the phase by only 45 degrees within one segment.

After a reset or a new window start the 128-sample history holds zeros. Candidates start each window at metric 0 and index 0. The search window has W samples (register ``WINDOW``, clamped to 128 to 9600). Samples are numbered i = 0 to W - 1 within the window, and i of the sample that completes the correlation (n) is its index. For each root, the window keeps the largest ``M_u`` and its index. A later sample replaces the kept one only if its metric is strictly larger. When sample W - 1 has been processed, the three best metrics and indices are copied to ``PSS_METRIC`` and ``PSS_INDEX``, the best root is the u with the largest metric (the smallest u on a tie), the window done event is raised, and the next window starts at the next sample with cleared candidates. The history is not cleared between windows.

Each sample takes at most 34 core cycles: 32 cycles for the 32 taps of every segment, in which all 24 accumulators (2 antennas, 3 roots, 4 segments) work in parallel, then one cycle to copy the accumulators into a snapshot, and one cycle to start the next sample. Magnitudes, sums and the candidate compare run on the snapshot while the next sample's taps run. At 41.02 core cycles for each decimated sample, this leaves 7 cycles for each sample to drain the FIFO after a search stop. A word that the reader sees is taken within 31 core cycles, once the previous sample's taps have run, or, for a word that waited while the search was stopped, within 31 cycles of the first search clock edge after the start.

SSS detector
~~~~~~~~~~~~

At the end of each window the detector takes the best root u* and its index i*, and in the next cycle starts its count to the recording from that stored index. The SSS symbol of that cell lies D samples before the PSS symbol, with D = 137 for the normal cyclic prefix and D = 160 for the extended one (``CTRL.cp_extended``). The detector waits for the next occurrence, one window later, and records the 128 samples starting at global sample g = n* - 127 - D + W, where n* is the global number of the sample with index i*. If g is already past when the window ends, the detector adds W until the sample is still to come. Only the sign bits of I and Q of each antenna are recorded (128 x 4 bits).

Then, for each antenna, it computes the 62 DFT bins of the recorded symbol at subcarriers k = -31 to -1 and 1 to 31:

* ``Y_a(k) = sum over t of (qI(t), qQ(t)) * (C(k t mod 128), -S(k t mod 128))``, with q = +1 for a clear sign bit and -1 for a set one, and ``C(m) = round(127 cos(2 pi m / 128))``, ``S(m) = round(127 sin(2 pi m / 128))``. Sums are exact (16 bits).
* Each bin is kept as ``Y_a(k) >>> 8`` (8 bits each of I and Q).

The SSS elements n = 0 to 61 sit on the same subcarriers as the PSS elements. With c0, c1, s and z the sequences of 3GPP TS 36.211, section 6.11.2.1, for N_ID2 = u*:

#. Even elements e_a(m) = Y_a of element 2m, m = 0 to 30. For each shift a = 0 to 30: ``E(a) = sum over antennas of mag(sum over m of e_a(m) c0(m) s((m + a) mod 31))``. The first shift with the largest E is â.
#. Odd elements o_a(m) = Y_a of element 2m + 1. For each shift b: ``O(b) = sum over antennas of mag(sum over m of o_a(m) c1(m) z((m + (â mod 8)) mod 31) s((m + b) mod 31))``. The first shift with the largest O is b̂.
#. If â < b̂, the symbol came from subframe 0 with m0 = â and m1 = b̂. Otherwise it came from subframe 5 with m0 = b̂ and m1 = â.
#. N_ID1 is the value 0 to 167 whose (m0, m1) of that section's table equals the result. If no value matches, the result is marked not valid.

If no N_ID1 matches, which includes â = b̂, the result is not valid. N_ID1 reads 0, and N_ID2, the half-frame bit and ``SSS_INDEX`` are still written, so the cell identity reads N_ID2, and the SSS done event is raised.

The detector takes one job at a time. A job for window w starts at the end of window w, unless the last sample of the earlier job's recording (g + 127) comes after window w's last sample, in which case window w gets no SSS decode and the SSS registers keep their values. Every job that starts is decoded, even when its recording starts one sample after the earlier one ends.

The recording is copied from the history of the PSS bank once it is complete. In step p of sample n, position 0 of history segment s holds sample n - 127 + 32 s + p, so during the 32 steps of sample g + 127 the detector copies the sign bits of the four segments into the four quarters of its record. The bank strobes each sample to the detector 48 cycles after taking it, when the next sample may already be stepping. The detector therefore arms at the strobe of sample g + 125 and notes whether g + 126 is stepping at that moment, which is exact for any strobe latency from 33 to 65 cycles.

Decoding starts when the copy ends. It runs 31 DFT rounds of 128 cycles, with four accumulations in each cycle (two bins on each antenna), and one shift of both antennas in each cycle of the two searches. The SSS registers are written 4,042 core cycles after the first copy step. Recordings end at least 128 samples apart, because a job starts only after the earlier recording has ended, and the bank takes at most one sample in 33 cycles. Copies therefore start at least 4,224 cycles apart, and every decode is complete before the next copy. A new window start (after a stop with FIFO writes disabled) abandons the job in progress at any stage, from the wait for the recording to the last decoding step, so no result is written for it and the SSS registers keep their values.

``SSS_RESULT`` then holds N_ID1, N_ID2 = u*, the half-frame bit and the cell identity, and the SSS done event is raised. ``SSS_INDEX`` holds i*. Software derives the frame timing from i* and the half-frame bit.

RS extractor
~~~~~~~~~~~~

For an MBSFN subframe (15 kHz, extended prefix), the reference signals of 3GPP TS 36.211, section 6.10.2, sit on symbols 2, 6 and 10 of the subframe. Symbol 2 is l = 2 of slot 2 sf, symbol 6 is l = 0 of slot 2 sf + 1, and symbol 10 is l = 4 of slot 2 sf + 1, where sf is ``fft_subframe``. Pilots of symbols 2 and 10 sit on even subcarriers k = 2m, and those of symbol 6 on odd subcarriers k = 2m + 1, m = 0 to 599.

For each RS row:

* ``c_init = 2^9 (7 (ns + 1) + l + 1) (2 N + 1) + N``, with ns the slot and N the MBSFN area identity (``MBSFN_ID``);
* c(n) is the Gold sequence of that standard's section 7.2 with Nc = 1600;
* for pilot m the reference symbol uses m' = m + 30 (N_RB max 110, N_RB 100): ``a = 1 - 2 c(2 m')`` and ``b = 1 - 2 c(2 m' + 1)``;
* ``LS(m) = (sat_16((a YI + b YQ) >>> 1), sat_16((a YQ - b YI) >>> 1))``, where Y is the received subcarrier.

This is Y times the conjugate of (a + jb), divided by 2, so it is the channel seen by a reference symbol with components of plus or minus 1 (the standard's symbol scaled by the square root of 2).

Rows of other symbols are accepted and discarded. The extractor takes ``MBSFN_ID`` with the first word of each RS row, and a change within a few cycles of that word may or may not apply to that row. The RTL evaluates the 1,660-step advance of the second Gold register by a fixed 31-by-31 binary matrix applied to c_init, and the first register's state after 1,660 steps is a constant. Both come from ``model/tables.py``.

Estimate store
~~~~~~~~~~~~~~

Each antenna has three slots of 600 words, one for each RS symbol (slot 0 for symbol 2, slot 1 for symbol 6, slot 2 for symbol 10), in four ``sram_512x32`` macros. Antenna 0 uses macros 0 to 3 and antenna 1 macros 4 to 7. Word m of slot s is kept in:

* macro ``(s + q) mod 4``, with ``q = floor(m / 150)``,
* at address ``150 s + (m mod 150)``.

Each macro therefore holds three pieces of 150 words (addresses 0 to 449), one from each slot. Any two slots at the same m lie in different macros, so the two reads that one time-interpolated value needs take one cycle. Port 0 of every macro is written by the extractor and port 1 is read by the interpolator. The word format is I in [15:0] and Q in [31:16].

The macro gives read data after the falling edge of its clock, so the capture register after ``dout1`` has half a cycle and is placed next to the macro's data pins.

Delay-spread estimator
~~~~~~~~~~~~~~~~~~~~~~

The estimator measures the frequency correlation of the LS estimates of RS symbols 2 and 6 of both antennas (four rows) as they are written. For each row, with h(m) = LS(m) >>> 8 (8 bits each of I and Q):

* ``R += sum over m = 0 to 598 of h(m) conj(h(m + 1))``, that is ``RI += hI(m) hI(m+1) + hQ(m) hQ(m+1)`` and ``RQ += hQ(m) hI(m+1) - hI(m) hQ(m+1)``;
* ``P += sum over m = 0 to 599 of hI(m)^2 + hQ(m)^2``.

R and P start at 0 for each subframe, and the sums are exact. Adjacent pilots are two subcarriers (30 kHz) apart, so ``|R| / P`` falls as the delay spread grows. After the last of the four rows the class is the number of i in 1 to 7 for which ``8 mag(RI, RQ) < (8 - i) P``, a value of 0 (flat channel) to 7 (long delay spread). The class is kept for the output of that subframe and shown in ``STATUS``.

Interpolator
~~~~~~~~~~~~

Output starts once the six RS rows of a subframe are stored. The class and that class's ``COEF`` values are taken at that time. For each output row (symbol l = 2 to 11, antenna a) and subcarrier k = 0 to 1199:

* time interpolation uses only pilots on the same subcarrier. For even k = 2m: ``T(k) = sat_16((H2(m) (10 - l) + H10(m) (l - 2)) >>> 3)``, which is linear between symbols 2 and 10 and extrapolates to symbol 11. For odd k = 2m + 1: ``T(k) = H6(m)``. H2, H6 and H10 are the stored LS values of antenna a, and I and Q are treated alike;
* the frequency filter is symmetric with an odd number of taps ``FREQ_TAPS`` = 2J + 1 (9, 11 or 13), centred on k: ``y(k) = sat_16((sum over j = -J to J of C(|j|) T(clamp(k + j, 0, 1199))) >>> 10)``, where C(j) = ``COEF[class][j]`` and clamp repeats the edge value. A class whose coefficients sum to 1024 has unit gain.

An even number of taps cannot be centred on k, and would shift every estimate by half a subcarrier (45 degrees for a path delayed by the extended prefix), so ``FREQ_TAPS`` is odd. It is set from the first synthesis to the value whose cell count is nearest 38,000. That synthesis, at 11 taps, gave 82,790 cells, so every allowed value lies above 38,000 and the design uses 9 taps, the smallest.

Rows follow each other without a gap, so with ``est_ready`` high the 24,000 estimates of a subframe leave in 24,000 consecutive cycles. The filter takes its window across row edges and replaces the values beyond an edge by the edge value. At the end of a subframe the pipeline runs J more cycles without reading.

The coefficients of a subframe load as the interpolator starts it, which it does only once the previous subframe's pipeline has drained, so no filter product is summed at the edge after a load. The functional constraints therefore give the paths from the coefficient registers to the tap products two core periods, and the estimator unit bench checks at every edge that the coefficients never change while a filter input is valid.

A slot's writer stores word m of a new subframe only after the reader of the previous subframe has passed every use of m in that antenna's last row (symbol 11), that is once it reads subcarrier 2m + 2 or later of that row, or once the previous subframe's output has ended. While it waits, ``fft_ready`` is low.

Coefficient classes
~~~~~~~~~~~~~~~~~~~

The coefficient registers reset to the identity filter. The classes below are the ones that the reference model designs for ``FREQ_TAPS`` = 9 (``model/gen_cases.py``), and the testbench loads them. Each is a least-squares low-pass filter, flat up to the largest two-path delay that the delay-spread estimator can map to that class, and each sums to 1024 over its nine taps.

.. list-table::
   :header-rows: 1

   * - Class
     - C(0)
     - C(1)
     - C(2)
     - C(3)
     - C(4)
   * - 0
     - 384
     - 300
     - 102
     - -61
     - -21
   * - 1
     - 448
     - 322
     - 54
     - -116
     - 28
   * - 2
     - 474
     - 328
     - 29
     - -127
     - 45
   * - 3
     - 500
     - 327
     - 3
     - -118
     - 50
   * - 4
     - 542
     - 321
     - -38
     - -88
     - 46
   * - 5
     - 596
     - 309
     - -89
     - -37
     - 31
   * - 6
     - 648
     - 295
     - -132
     - 13
     - 12
   * - 7
     - 1024
     - 0
     - 0
     - 0
     - 0

With these classes, a static channel of two equal paths 10 us apart at 45 dB SNR must be estimated with a normalized mean-square error of at most -28 dB over symbols 2 to 11 of both antennas, and at most -25 dB in any one output row. ``model/check_dr1.py`` checks this bound on the model. The class statistic cannot tell a weak late path from a strong early one, so a path 6 dB down at 15 us gets class 2 and about -12 dB of error. Software that expects such channels should load wider filters into the low classes.

Link buffers
~~~~~~~~~~~~

``link_rx`` is a two-entry registered skid buffer between the FFT port and the extractor, so ``fft_ready`` comes from a register. ``link_tx`` is a two-entry registered skid buffer between the interpolator and the estimate port, so ``est_valid``, ``est_data`` and the sideband come from registers. The interpolator's read pipeline issues reads only when its output buffer has room for every read in flight, so back-pressure from ``est_ready`` never loses an estimate.

``link_tx`` also answers the estimator's stop request, and offers no new estimate while the request stands. It acknowledges once ``fft_ready`` and ``est_valid`` are both low and, while a subframe whose six RS rows are all stored has estimates left to send, only once an estimate is held in its first entry. A subframe whose rows are only partly stored does not hold the acknowledge, so a register stop never waits for rows on the link that it has stopped. A stop that arrives while the interpolator fills its pipeline for a subframe's first estimate therefore lets the fill finish, and a restart offers that estimate on the first edge of the estimator clock.

Register file
~~~~~~~~~~~~~

``axil_regs`` holds the register map of the interface document and runs on ``cfg_clk``. Configuration values cross into ``core_clk`` as timed synchronous paths and are used as they are. Commands and events follow the cfg phase rule below.

A read passes two register stages. At the ``cfg_clk`` edge that ends the ``axi_arready`` cycle, each source group below loads one word, which is the addressed register if it belongs to that group and 0 otherwise. At the next edge ``axi_rdata`` loads the OR of the five group words, and ``axi_rvalid`` rises with it. A group word takes only its own group's inputs and the read address, so it can be placed beside its source. The core-to-cfg paths of the results therefore end at the group words, within one core period, and the long wires to ``axi_rdata`` start at cfg registers and have a whole cfg period.

.. list-table::
   :header-rows: 1

   * - Group word
     - Registers
     - Source
   * - ``read_pss``
     - ``PSS_METRIC``, ``PSS_INDEX``, ``PSS_BEST``
     - ``pss_search``
   * - ``read_sss``
     - ``SSS_RESULT``, ``SSS_INDEX``
     - ``sss_detect``
   * - ``read_control``
     - ``STATUS``, ``SUBFRAME``, ``REFUSED``, ``OVERFLOW``, ``EST_COUNT``
     - ``csce_ctrl``, with the FIFO level and the class and pending bits of the estimator in ``STATUS``
   * - ``read_config``
     - ``ID``, ``CTRL``, ``EVENTS``, ``IRQ_ENABLE``, ``WINDOW``, ``MBSFN_ID``, ``SCHEDULE``, ``FIFO_MAX``
     - ``axil_regs``
   * - ``read_coefficient``
     - ``COEF``
     - ``axil_regs``

Every bit of the returned word is sampled at that one edge, so the word is a value that the register held. A write accepted in the ``axi_arready`` cycle takes effect at the same edge, after the sample, so the read returns the value from before the write.

The write and read ready registers load core ready at a ``cfg_clk`` edge and keep it until the next one. The AXI ready signals, the write strobes and the read's pending stage are therefore also gated with ``core_ready_cfg``, a ``cfg_clk`` copy of core ready that the core free reset clears asynchronously, so that no handshake completes while ``core_rst_n`` is low. A read refused by this gate still loads the group words, which the next accepted read loads again.

Control
~~~~~~~

``csce_ctrl`` holds the root-gate enable registers, the stop and restart handshakes, the FIFO wake, the subframe timer and schedule, the event counters, and the reset synchronizers of every domain.

cfg phase. ``cfg_clk`` rising edges coincide with every other ``core_clk`` rising edge. The register file toggles a register on every ``cfg_clk`` edge. Control samples it on every ``core_clk`` edge and so knows which core edges are also cfg edges. A one-cfg-cycle command strobe is therefore seen by the core on two core edges, and control acts on it only at the first of them. An event from the core is held in a core register until a cfg edge has sampled it, and is then cleared, so that no event is lost or taken twice. Control reports core ready to the register file only after its reset has been released and it has seen the toggle change.

Stop and restart. Each gated domain has an enable register on its free clock, placed next to its root gate, with no logic between the register and the gate. A stop request is passed to the domain, which answers with a stop acknowledge once it is at its clean point. The enable register then clears. A start request sets the enable register in the next cycle and withdraws any pending stop request. The enable of the sample domain is also cleared, synchronously on the free ``smp_clk``, at the third edge after ``smp_clk_valid`` falls (two synchronizer stages and the enable register), and the clear is held off in test mode. On the way back the enable sets at the third edge after ``smp_clk_valid`` rises and the first gated edge comes at the fourth, within the 8 guard cycles. Capture's stop acknowledge resets to 1, so the sample domain stays stopped after reset until the first start.

Commands and events. Commands and ``SUBFRAME`` loads are taken only at the first core edge of their cfg cycle. Held events are cleared at core edges that coincide with cfg edges. A schedule stop waits while the estimator has output pending, from the acceptance at the FFT port of a subframe's first RS word until its last estimate is accepted, and any start cancels it. The FIFO wake acts only when the search is stopped and no flush is pending, and it counts only words written since the last flush. The new-window pulse is given on the first search start after a stop during which FIFO writes were disabled.

Reset synchronizers. Each reset port drives a ``reset_sync`` for every domain that it resets: ``core_rst_n`` for core free, search and estimator; ``smp_rst_n`` for sample free and sample; ``cfg_rst_n`` for cfg. Each is clocked by its own domain's clock, behind the root gate for a gated domain, so a gated domain leaves reset only once its clock runs. In test mode ``reset_sync`` passes the port straight through. The core free reset also clears ``core_ready_cfg`` in the register file, a ``cfg_clk`` register whose release is timed as a core-to-cfg path.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Insertion limit (ns)
   * - ``core_clk``
     - 12.698
     - 0.381
     - 0.05
     - 3.5
   * - ``cfg_clk``
     - 25.396
     - 0.762
     - 0.05
     - 3.5
   * - ``smp_clk``
     - 32.552
     - 0.977
     - 0.05
     - 3.0
   * - ``scan_clk``
     - 40.0
     - 1.2
     - 0.05
     -

Setup uncertainty is 3% of each period. Timing is signed off at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for hold, with 5% on-chip variation on cells and nets and 10% on the SRAM macros, whose only timing view is typical.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, a ``clock_mux`` at each of the three functional clock ports selects ``scan_clk`` ahead of the root gates, every clock gate is open through its test input, and every reset synchronizer passes its port straight through.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Root gate
     - Reset
     - Contents
   * - sample free
     - ``smp_clk``
     - none
     - ``smp_rst_n``
     - sample enable register, synchronizers into the sample side, refused-sample counter
   * - sample
     - ``smp_clk`` gated
     - ``smp_gate``
     - ``smp_rst_n``
     - capture, FIFO write side
   * - core free
     - ``core_clk``
     - none
     - ``core_rst_n``
     - control, schedule, root-gate enables, FIFO read side
   * - search
     - ``core_clk`` gated
     - ``search_gate``
     - ``core_rst_n``
     - PSS bank, SSS detector
   * - estimator
     - ``core_clk`` gated
     - ``est_gate``
     - ``core_rst_n``
     - links, extractor, delay spread, store, interpolator
   * - cfg
     - ``cfg_clk``
     - leaf gates only
     - ``cfg_rst_n``
     - AXI4-Lite slave, registers

Leaf clock gates come from synthesis on every register group with an enable, so that at least 90% of flip-flops sit behind a gate.

Each root gate sits ahead of nearly its whole tree, so its enable loses most of the insertion delay. The enable register therefore drives the gate with no logic between them and is placed beside it. With 3.5 ns of insertion the enable path still has about 8 ns of slack.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - sample to core free, sample words
     - asynchronous FIFO, Gray pointers through three flops
   * - FIFO flush requests and acknowledges, both ways
     - ``sync_2ff``
   * - core free to sample free, run request and FIFO write enable
     - ``sync_2ff``
   * - sample to core, running state, refused count (Gray), overflow toggle, ``smp_clk_valid``
     - ``sync_2ff``
   * - cfg and core, both ways
     - synchronous, timed with one core period, cfg phase rule for commands and events
   * - cfg to sample, none
     -

The core tree reaches about 2,300 um from the ``core_clk`` pin to the far corners. Its insertion budget at ss is 0.25 ns for the port buffer, 0.3 ns for the test mux, 0.35 ns for the root gate, 1.5 ns for a trunk of ``clkbuf_16`` stages and 0.4 ns for a leaf gate of at most 8 flip-flops, 2.8 ns in all against the 3.5 ns limit. The ``cfg_clk`` tree is padded to within 0.6 ns of the core tree so that the synchronous crossing keeps its skew limit.

The trees are built by ``flow/cts.tcl``. Each clock port drives its test mux (``mux2_8``) directly, without the budgeted port buffer, and the mux and root gates sit at the port. Each leaf gate is split into copies of at most 8 flip-flops within 100 um, each a ``sdlclkp_4`` at the centre of its flip-flops, which keeps the clock pin slew at tt under 150 ps, and the test enable nets of the gates are then buffered again for their new loads. Below each root, registers are grouped by 16 under a ``clkbuf_16`` leaf buffer, and leaf buffers and leaf gates are grouped by up to 16 within 300 um under a ``clkinv_16`` bottom node. Each bottom node is fed from the root by a line of its own, ``clkinv_16`` stages at most 1,000 um apart (``repeater_span``; 2,000 um before run R3) along whichever L-shaped path crosses less of the SRAM field, since the macros block ``met1`` to ``met4``. No tree cell drives more than one long wire. A feed cell beside the root drives the first cells of the lines: a ``clkinv_4`` where the mux also drives root gates, a ``clkinv_8`` where most bottom nodes would otherwise need an extra line cell to see the clock upright, and a ``clkbuf_16`` behind a root gate otherwise. The shallower domains are then padded at their roots with ``clkbuf_16`` stages to the deepest, and early leaves get up to two delay cells. At ss the test mux takes about 0.50 ns, a root gate 0.45 ns and a leaf gate 0.38 ns, and the worst arrival right after the tree is 3.19 ns on ``core_clk``, 3.11 ns on ``cfg_clk`` and 2.62 ns on ``smp_clk`` with placement parasitics (run record "Clock trees and the estimator reset on placement U3b", run W13). Routed insertion has read about 1.15 times these estimates (run V2b).

The reset trees start at their synchronizers. The estimator's reset, whose pins reach from the west strip through the row channels to the south band, is planted like a clock tree from its synchronizer at the free spot nearest the centre of its flip-flops, and its early leaves get delay cells as the clock leaves do. The other five are trees of buffers with every pin the same number of stages from the synchronizer. No repair touches a reset tree.

Hold is repaired in both modes. The tree stage repairs it with the functional constraints at ss and ff, with scan enable freed so that shift paths within a domain are seen. In shift mode ``scan_clk`` drives all three trees, so the paths between cfg and core registers, which are crossings in the functional mode, have a hold check too: ``flow/shift_hold.tcl`` reads the shift constraints alone after the tree and repairs hold at ss, ff and tt with a 0.1 ns margin. The global route stage repairs hold again at ss, ff and tt, tt because the SRAMs have a typical view only.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, with its long west edge towards the FFT and the equalizer. Its size follows from the 45% starting utilization, counted as the placed standard-cell area with scan flops over the core area outside the macros and their 10 um halos. Placement adds port, tie and repair buffers to the synthesized cells, so the outline is sized for the synthesized and scan cell area times a growth of 1.14, the ratio that placement gave on earlier outlines. The synthesis of commit ``04381d6`` gives 845,590 um2 of cells with scan flops, and with 2,455,450 um2 of macros and halos this sets a die of 1,768 x 2,652 um with a 10 um margin to the core. The outline joins the limits at RTL freeze.

The eight SRAMs form a field of two columns and four rows against the east edge, flush with the core edge less its halo, because rows narrower than 14 um beside a macro get no tap cell. Antenna 0 takes the two northern rows and antenna 1 the two southern rows, with banks 0 and 1 in the upper row of each antenna and banks 2 and 3 in the lower one. Rows 1 and 3 are mirrored, so that the port 1 data pins of rows 1 and 2 face each other across a read channel, and likewise rows 3 and 4, while the port 0 data pins of rows 2 and 3 share the write channel. Each macro's top edge lies 0.8 um above a multiple of 6.9 um, the offset at which its top pins route, and each row snaps to that offset from its own planned place, so that no row moves by more than 3.45 um and the south band keeps its planned height to within that. The macros block met1 to met4, so every route between the north and south bands runs through the west strip or the centre and east channels, and every route into a row channel through its west mouth or the centre channel.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value (um)
     - Derivation
   * - Centre channel
     - 60
     - control pins on both facing macro edges, and rows for the repeaters of nets between the bands
   * - East channel
     - 30
     - port 1 control pins of the east column, and rows for repeaters
   * - Read and write channels
     - 70 planned; 66.5 (read) and 73.4 (write) as placed
     - 32 data pins a macro on one edge, the read capture registers, and every net into the field at the west mouth; each macro then moves by at most 3.45 um to the pin offset below
   * - West strip
     - 281.2
     - what is left of the core width beside the field
   * - North band
     - 546.5
     - the capture, FIFO and PSS areas, split with the south band by unit area
   * - South band
     - 191.3
     - the rest of the core height after the field, split with the north band by unit area

Samples and ``smp_clk_valid`` enter on the north edge above the capture unit, the FFT and estimate links on the west edge with ``core_clk`` at mid-height, and AXI4-Lite, ``cfg_clk``, the resets and the scan ports on the south edge.

Placement keeps each unit in its region with a group for each region (``flow/fence.tcl``). Registers join the group of their unit, and every other cell joins the group that most of its neighbours have. The north band takes the capture unit, the FIFO and the PSS bank. The west strip is split by area: its upper part takes the SSS detector, next to the PSS bank, and its lower part the extractor, the spread estimator, the link buffers and the register file, which sits there between the PSS results and the AXI4-Lite pins. The store's logic goes with the fixed register beside it, above or below the field's mid-height, so each antenna's read multiplexer lies at the mouth of its own read channel. The south band takes the interpolator and the control unit. The register file's read words of the PSS and SSS results (``read_pss``, ``read_sss``) join the groups of their sources, so that only ``cfg_clk`` paths run from them to ``axi_rdata``. The groups of the west strip and the north band stop 20 um short of the field's halo, which keeps global placement off the macros' pin edges and leaves that strip to repair and tree buffers. Without the groups, global placement split the SSS detector and the PSS bank's back end between the north and south bands, and their paths crossed the field. The groups hold through global placement only, so that repair and legalization move cells freely.

Ahead of global placement each ``est_store`` register whose data or address reaches an SRAM pin is fixed on the row nearest to the mean position of those pins, in the channel or band edge nearest to them (within 100 um of a macro end), so the capture registers sit at the ``dout1`` pins with half a cycle to capture. The read selection registers are fixed 30 um west of the write channel's mouth. From repair onwards the three row channels are an exclusive region for these registers and the buffers and ties that serve them or an SRAM (``flow/legalize.tcl``), and every other cell is moved out of the field, so that no repair buffer of a long net lands in a channel. Soft blockages keep global placement out of the channel mouths.

The SRAM's LEF gives its input pins no gate area, so antenna checks would pass any net into them. The flow's run-time copy of the LEF gives each input pin 0.06 um2, about one minimum-size transistor gate of the kit (0.42 x 0.15 um). That is the smallest gate that such a pin can drive, so it gives the largest antenna ratio, and antenna repair then protects every net into the macros.

Signals route on met1 to met4 and clocks on met3 and met4. Global routing leaves 25% of the met1 tracks and 15% of the met2 tracks to detailed routing for pin access, and counts every track of met3 and met4 (``runs/route_5_bands.rst``).

Power
-----

The grid uses met1 rails on every row, vertical met4 straps 1.6 um wide at a 54.4 um pitch that stop at the macro halos, and horizontal met5 straps 3.2 um wide at a 40 um pitch across the whole die. The met5 straps cross every SRAM and join its met4 ``vccd1`` and ``vssd1`` pins through via4. The block's supply pins are the met5 straps where they meet the west and east edges.

The static drop must stay within 3% (54 mV at 1.8 V) on each rail, with 5 mW for each SRAM, which is an estimate, and the standard-cell power of the workload run.
