Top-level testbench
===================

The testbench ``tb/csce_tb.sv`` drives ``csce`` through its ports only. It generates ``core_clk`` and ``cfg_clk`` from one process, so that every other core edge is a cfg edge, and ``smp_clk`` from a second process that can be stopped. It loads its stimulus and expected results from ``tests/cases/``, which the reference model writes, and checks every estimate, every PSS window and every SSS result word by word. A run passes when its last line is ``BENCH PASS``. Every failed check prints ``BENCH FAIL`` with the reason and ends the run, and a watchdog ends a run that stops making progress.

Runs
----

The sign-off command runs the testbench once for each entry of ``bench.plusargs`` in ``design.json`` and adds ``+period_ns`` last. You can run them all outside sign-off with ``bash scripts/run_bench.sh``. The times below are the Verilator wall-clock times of one sign-off run, 13.0 s in all. The near case's time comes from a later run than the others.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Time
   * - ``+test=workload``
     - three subframes at symbol timing with the search at full load, ``est_subframe_cycles``, the schedule stop
     - 2.68 s
   * - ``+test=search``
     - every window and SSS result of the cell case, then a new window start on the last decoding step of an SSS job
     - 1.59 s
   * - ``+test=search +case=edge``
     - the same for the edge case (a second cell, an SSS that matches no N_ID1)
     - 1.15 s
   * - ``+test=search +case=near``
     - the same for the near case (two cells in antiphase whose best even-search shifts lie close)
     - 1.97 s
   * - ``+test=restart +seed=1``, ``+seed=2``
     - 100 stops and restarts of each domain against the others, the estimator restart latency, the search restarted with stale FIFO words
     - 1.36 s, 1.26 s
   * - ``+test=reset``
     - each reset alone in mid-traffic
     - 1.39 s
   * - ``+test=stall``
     - long ``est_ready`` stalls across the next subframe's symbol 2, the schedule stop during a stalled output, refused samples
     - 1.10 s
   * - ``+test=dr1``
     - the static two-path channel case
     - 0.43 s
   * - ``+test=regs``
     - reset values, strobes, unmapped addresses, accesses at both cfg phases, FIFO wake and resets
     - 0.08 s

Plusargs
--------

Besides ``+test``, ``+seed`` and ``+case``, the testbench reads three plusargs that exist so that you can see a check fail on a design that passes. Each can only make its run harder to pass, and a value that would loosen a bound ends the run with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+restarts=N``
     - 100
     - stops and restarts of each domain in ``+test=restart``; the count checks still ask for 100
   * - ``+restart_phase_limit=N``
     - 50000
     - core cycles allowed for the restarts of ``+test=restart``, at most 50000
   * - ``+rs2_stall_min=N``
     - 1
     - cycles that a symbol 2 row of the next subframe must wait with ``est_ready`` low in ``+test=stall``, at least 1

New window start on the last decoding step
------------------------------------------

The specification (section SSS detector) requires that a new window start abandons the SSS job in progress at any stage, up to the last decoding step, so that no result is written and the SSS registers keep their values. The start reaches the detector only when the search domain restarts, so the job must be frozen by a search stop exactly when it holds step 126 of round 30. The new window then arrives on the second search edge after the start, together with the last step.

The testbench finds that moment by replay. At the end of ``+test=search`` with the cell case, it resets the whole block, stops ``smp_clk`` and starts it again on a fixed core edge, so that each replay of a stream takes exactly the same course in core cycles. It sets a 128-sample window with the FIFO wake off and enables only the SSS done interrupt. A first replay of a stream runs to the SSS done interrupt and notes its edge. A second replay hands a search stop to the core 47 edges before that edge, starts the search again, and then expects no interrupt for 400 cycles, no SSS done event, and ``SSS_RESULT`` and ``SSS_INDEX`` still at 0.

The lead of 47 edges comes from the RTL latencies. The interrupt rises on the first cfg edge after the result, which is 43 or 44 core edges after the last decoding step, and a stop request 4 edges before the last step freezes the job on step 126. Requests are handed over only on the edge after a cfg edge, so a lead of 47 hits only when the last step came 43 edges before the interrupt. For this reason two streams are replayed, starting one decimated sample apart (groups 277 and 278 of the cell case, which put the PSS peak at index 127 and 126). Their recordings end one sample apart, and the search takes its samples 33 or 65 cycles apart, so the two decodes end on edges of opposite parity. In the current RTL the stream from group 278 freezes the job on step 126, and the one from group 277 on step 127. If a later RTL change moves these latencies, the run still passes but may no longer freeze the job on step 126, so repeat the mutant check after any change to the SSS detector, the search stop or the event path.

::

   [19565] stream from group 277: SSS done at replay edge 19450, SSS_RESULT 0x00010100, SSS_INDEX 127
   [39437] stream from group 277: stop at replay edge 19403, new window start, no SSS result
   [58859] stream from group 278: SSS done at replay edge 19384, SSS_RESULT 0x00010100, SSS_INDEX 126
   [78665] stream from group 278: stop at replay edge 19337, new window start, no SSS result

The run also fails if a stop request is not handed over on the edge meant for it, or if the SSS done interrupt comes before the new window start.

Checks seen failing
-------------------

Three checks of the restart and stall runs were each run once on a bad input, with the testbench that sign-off builds (``$B`` is ``bench/obj/bench`` in the log folder of a sign-off run of the bench), from the root of the repository. Each run below exited with status 1.

The 50,000-cycle limit on the restarts, with the limit tightened below the 41,533 cycles that seed 1 takes::

   $ $B +verilator+seed+1 +test=restart +seed=1 +period_ns=12.698 +restart_phase_limit=40000
   [42144] restarts done in 41533 core cycles: sample 100, search 100, estimator 100
   BENCH FAIL restarts took 41533 core cycles, more than 40000

The restart counts, with one stop of each domain instead of 100. All six count checks fail in this run::

   $ $B +verilator+seed+1 +test=restart +seed=2 +period_ns=12.698 +restarts=1
   [1003] restarts done in 392 core cycles: sample 1, search 1, estimator 1
   BENCH FAIL sample domain stopped and restarted 1 times, fewer than 100
   BENCH FAIL search domain stopped and restarted 1 times, fewer than 100
   BENCH FAIL estimator stopped and restarted 1 times, fewer than 100
   BENCH FAIL only 1 estimator restart latencies measured
   BENCH FAIL no estimator restart with a stop pending
   BENCH FAIL no standby period in mid-group
   BENCH FAIL 6 restart counts short

The DR2 stall counter, with the bound raised one above the 6,476 cycles that the passing run counts::

   $ $B +verilator+seed+1 +test=stall +period_ns=12.698 +rs2_stall_min=6477
   BENCH FAIL RS 2 rows of the next subframe waited 6476 cycles with est_ready low, expected at least 6477

These runs show that each comparison is reached and fails the run. They do not show the stall counter reading 0 on a design or a stimulus without such a stall, which was not tried.

Mutants
-------

``signoff run signoff/csce.toml --only lock,design,bench,coverage,mutants -j 4`` passed, with 27 of 30 mutants caught (26 needed) and 20 of 20 control mutants. Coverage was 99.5% of lines and 97.7% of branches. Mutant 104 was proved equivalent and replaced. The numbers below are those of that draw, which follows the RTL text and moves when the RTL changes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 15
     - ``'!write_enable'`` stuck at 0 in ``sram_512x32``, so ``csb0`` of ``sram_a0_b0`` stays low
     - survives, no output can show it
   * - 17
     - ``'!restart'`` stuck at 1 in ``lookup_valid`` of ``sss_detect``
     - caught by ``+test=search`` (the stream from group 278 gives an SSS done at replay edge 19398)
   * - 19
     - ``record_ring`` of ``sss_detect`` never reset
     - survives, no output can show it
   * - 23
     - the 0 taken for an absent slot in ``half_sum_next`` of ``sss_detect`` becomes 32
     - survives, no output can show it

Mutant 15 selects port 0 of ``sram_a0_b0`` in every cycle. Because ``web0`` is tied to 0, every select is a write of the address and data that the SRAM's own write registers hold. These registers are loaded only when that SRAM is written, so after its first write the SRAM stores the last written value again at the same address, and every read returns what it would without the mutant. Between a core reset and the first write the registers hold 0, and address 0 is cleared. After an estimator reset the extractor waits for a row of symbol 2, antenna 0 (the interface, section Where requests meet), whose word 0 is the first value stored, and the specification (section Estimate store) places that word at address 0 of macro 0. The cleared word is therefore overwritten before any output can read it. What remains is an SRAM write in every cycle, which costs power and collides with reads of the last written address. The SRAM model reports such a collision only as a warning and returns the stored value.

Only a check inside the design can see ``csb0``, and the design check forbids that for the testbench (item ``bench/inside``). The mutant and gate-level netlists also name the macros differently from the RTL. For these reasons the testbench has no such check, and mutant 15 stays a survivor. As evidence, a copy of the RTL in a scratch folder had ``csb0`` tied low in all eight SRAMs, and the testbench passed all nine runs on it. A copy of the testbench that counted the cycles with ``csb0`` low and compared the count with half the RS row words taken failed all nine runs on that RTL. On the clean RTL its count matched in every run that has estimator traffic without abandoned rows (workload, stall and dr1, and 0 in the search and regs runs). It did not match in the reset and restart runs, which abandon rows. The design check failed that copy of the testbench with 8 places where it reaches inside the design.

Mutant 19 changes nothing that an output can show, because a decode reads only ring positions that its own recording has written. Recording starts with ``record_count`` at 0, which reset, a new window start and the end of the last recording all leave behind, and ends after exactly 128 record steps, each of which shifts one sample into the ring. While it records, no decode runs, because a recording starts only when no decode is busy. The decode then rotates the ring 128 positions a round, so it reads the 128 recorded samples and nothing older. The sign-off proof for this mutant did not finish within its time limit, so it stays a survivor. As evidence from simulation, a copy of ``sss_detect`` in a scratch folder was given a shadow register of 128 bits, cleared by reset, set at each record step and rotated with the ring, which prints a line for each decoding read of a position not written since reset. In all nine runs it printed none, over 134,400 decoding reads. In the same copy with recordings cut to 121 steps it printed 210 such reads in ``+test=search``, and that run failed.

Mutant 23 changes the value taken for an absent slot, but only in slot 10 of one antenna and part, and slot 10 is present in both searches. ``slot_present`` is loaded from ``slot_present_next`` on every edge, and bit 10 of that is 1 in the even and in the odd search. The mutated 32 is therefore selected only on the first edge after reset, while ``slot_present`` still holds its reset value. No valid flag of the correlation pipeline is set on that edge, so the sum never reaches a score. The sign-off proof did not show the mutant equivalent within its time limit, so it stays a survivor.

The fault that the mutant points at, a 32 taken for slot 15, which is absent only in the even search, adds 32 to every even-search correlation of both antennas. It can change a result only where the bias reorders the best shifts of the even search, and the near case (``+test=search +case=near``) is made for it. It sends a second cell (N_ID1 140) with the same N_ID2 and power as the cell (N_ID1 88), in antiphase, so the correlations at the two cells' shifts have opposite signs. In every window the two best even scores belong to the two cells and are between 12 and 66 apart. The case generator checks that an offset of 32 on every correlation reverses their order. The windows decode to the two cells in turn. As evidence, a copy of the RTL in a scratch folder took 32 for slot 15 only. ``+test=search`` and ``+test=search +case=edge`` passed on it, and the near case failed on the first SSS result::

   BENCH FAIL window 0: SSS_RESULT 0x81080458, expected 0x81a4048c

In a sign-off mutant run with the near case added, the testbench passed all ten runs on mutant 23, and 27 of 30 mutants and 20 of 20 control mutants were caught.
