Top-level testbench
===================

The testbench ``tb/csce_tb.sv`` drives ``csce`` through its ports only. It generates ``core_clk`` and ``cfg_clk`` from one process, so that every other core edge is a cfg edge, and ``smp_clk`` from a second process that can be stopped. It loads its stimulus and expected results from ``tests/cases/``, which the reference model writes, and checks every estimate, every PSS window and every SSS result word by word. A run passes when its last line is ``BENCH PASS``. Every failed check prints ``BENCH FAIL`` with the reason and ends the run, and a watchdog ends a run that stops making progress.

Runs
----

The sign-off command runs the testbench once for each entry of ``bench.plusargs`` in ``design.json`` and adds ``+period_ns`` last. You can run them all outside sign-off with ``bash scripts/run_bench.sh``. The times below are the Verilator wall-clock times of one run of that script at commit ``b6e5807``, beside a routing session and a sign-off preview, 28.2 s in all. Sign-off's design check allows at most 12 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Time
   * - ``+test=workload``
     - three subframes at symbol timing with the search at full load, ``est_subframe_cycles``, the schedule stop
     - 3.36 s
   * - ``+test=search``
     - every window and SSS result of the cell case, then a new window start on the last decoding step of an SSS job
     - 2.09 s
   * - ``+test=search +case=edge``
     - the same for the edge case (a second cell, an SSS that matches no N_ID1)
     - 1.17 s
   * - ``+test=search +case=near``
     - the same for the near case (two cells in antiphase whose best even-search shifts lie close)
     - 1.18 s
   * - ``+test=search +case=overlap``
     - the same for the overlap case (SSS recordings that start 6 and 1 samples after the one before ends)
     - 1.75 s
   * - ``+test=restart +seed=1``, ``+seed=2``
     - 100 stops and restarts of each domain against the others, the estimator restart latency, the search restarted with stale FIFO words
     - 1.52 s, 1.30 s
   * - ``+test=reset``
     - each reset alone in mid-traffic, ``core_rst_n`` just after the AXI ready signals rise, ``smp_rst_n`` swept across the search's read of a PSS peak's word, the FIFO wake after ``smp_rst_n`` and after ``core_rst_n``, and the first window after that wake, which must begin with the first word of the restarted capture
     - 2.27 s
   * - ``+test=stall``
     - long ``est_ready`` stalls across the next subframe's symbol 2, the schedule stop during a stalled output, an estimator stop and restart before a stored subframe's first estimate, refused samples
     - 1.32 s
   * - ``+test=dr1``
     - the static two-path channel case
     - 0.35 s
   * - ``+test=regs``
     - reset values, strobes, unmapped addresses, accesses at both cfg phases, FIFO wake and resets
     - 0.08 s
   * - ``+test=boundary``
     - a schedule stop at a subframe boundary with the subframe's RS rows partly taken: the estimator keeps running with ``STATUS[5]`` high, takes the rest of the rows, sends all 24,000 estimates within 40,000 cycles of the boundary, then stops. Then, on the same reset, a subframe's six RS rows offered back to back so that the first word is accepted at each edge from 6 before a schedule stop's boundary to 3 after it, one subframe for each edge: either the stop waits, with ``STATUS[5]`` high, the first word accepted at that edge, the rows at one word a cycle and all 24,000 estimates sent within 40,000 cycles of the boundary, or no word is accepted before the stop acts; a stop that acts over accepted words is a miss (``+test=rowstart`` runs these leads alone, outside ``design.json``)
     - 11.79 s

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

The lead of 47 edges comes from the RTL latencies. The interrupt rises on the first cfg edge after the result, which is 43 or 44 core edges after the last decoding step, and a stop request 4 edges before the last step freezes the job on step 126. Requests are handed over only on the edge after a cfg edge, so a lead of 47 hits only when the last step came 43 edges before the interrupt. For this reason two streams are replayed, starting one decimated sample apart (groups 277 and 278 of the cell case, which put the PSS peak at index 127 and 126). Their recordings end one sample apart, and the search takes its samples 33 or 65 cycles apart, so the two decodes end on edges of opposite parity. In the current RTL the stream from group 277 freezes the job on step 126, and the one from group 278 on step 127. If a later RTL change moves these latencies, the run still passes but may no longer freeze the job on step 126, so repeat the mutant check after any change to the SSS detector, the search stop or the event path.

::

   [161149] stream from group 277: SSS done at replay edge 19564, SSS_RESULT 0x00010100, SSS_INDEX 127
   [181145] stream from group 277: stop at replay edge 19517, new window start, no SSS result
   [200777] stream from group 278: SSS done at replay edge 19532, SSS_RESULT 0x00010100, SSS_INDEX 126
   [220741] stream from group 278: stop at replay edge 19485, new window start, no SSS result

The run also fails if a stop request is not handed over on the edge meant for it, or if the SSS done interrupt comes before the new window start.

Checks seen failing
-------------------

One check of the boundary run judges the stimulus: at the boundary the rows must be partly taken. A scratch copy of the testbench of commit ``2eb5ca3`` that offers the rows 100 to 200 cycles before the boundary failed on it with ``BENCH FAIL 122 of 9600 FFT words taken at the boundary, expected the rows partly stored``; ``tests/bench_checks/run.sh`` does not run that case.

Three checks of the restart and stall runs judge the stimulus rather than the design: the length of the restart phase (at most 50,000 core cycles), the restart counts of each domain, and the cycles that an RS 2 row of the next subframe waits on the slot guard while ``est_ready`` is low. A correct design passes them on every seed, so ``tests/bench_checks/run.sh`` gives each a bad input and expects the run to fail on that check first, with its own message. It builds the testbench with Verilator from the files of ``design.json`` into ``build/bench_checks``, runs every case from the root of the repository, and runs the passing counterpart of each bad input as well. You run it with ``PDK_ROOT`` set::

   bash tests/bench_checks/run.sh

It ends with ``BENCH_CHECKS PASS`` and status 0 only when every passing run passes and every bad input fails on the expected line. A bad input that passes, or that fails on another check first, is printed as a ``MISS``, and the script then ends with ``BENCH_CHECKS FAIL`` and status 1. The bounds of the tight cases are read from the passing runs, so they follow the design.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - First failure
   * - ``phase_limit_tight``
     - ``+test=restart +seed=1`` with ``+restart_phase_limit`` one below the phase of the passing run
     - ``restarts took 41533 core cycles, more than 41532``
   * - ``restart_counts_99``
     - ``+test=restart +seed=2 +restarts=99``, one restart short in each domain
     - the sample, search and estimator counts at 99, then ``3 restart counts short``
   * - ``restart_counts_1``
     - ``+test=restart +seed=2 +restarts=1``
     - all six count checks, then ``6 restart counts short``
   * - ``stall_count_tight``
     - ``+test=stall`` with ``+rs2_stall_min`` one above the count of the passing run
     - ``RS 2 rows of the next subframe waited 6474 cycles with est_ready low, expected at least 6475``
   * - ``stall_count_zero``
     - ``+test=stall`` on a copy of the testbench in which each FFT row waits until every estimate of the earlier subframes has been taken, and the schedule stop of the last subframe is left out, because it needs that subframe's rows before the timer reaches its start
     - ``RS 2 rows of the next subframe waited 0 cycles with est_ready low, expected at least 1``

In the runs at commits ``bccabba`` and ``b64dd37`` every case ended as expected and the script passed. The passing runs took 41,533 and 38,779 core cycles for the restarts of seeds 1 and 2, and the stall run counted 6,474 cycles. The zero case shows that the counter reads 0 when no RS 2 row meets a stalled output, so the check cannot pass on a stimulus without the stall::

   bench_checks: held_rows +test=stall
   bench_checks: stall_count_zero failed as expected: BENCH FAIL RS 2 rows of the next subframe waited 0 cycles with est_ready low, expected at least 1
   BENCH_CHECKS PASS

The script was also seen to fail. On a copy of the repository in a scratch folder whose testbench skipped the comparison with the restart bound, it printed ``MISS phase_limit_tight gave status 0 and no BENCH FAIL``, then ``1 cases missed`` and ``BENCH_CHECKS FAIL``, with status 1.

The sign-off build of the testbench gives the same figures (``$B`` is ``bench/obj/bench`` in the folder of the sign-off run, commit ``ec02dfc``)::

   $ $B +verilator+seed+1 +test=restart +seed=1 +period_ns=12.698 +restart_phase_limit=40000
   [42144] restarts done in 41533 core cycles: sample 100, search 100, estimator 100
   BENCH FAIL restarts took 41533 core cycles, more than 40000
   $ $B +verilator+seed+1 +test=stall +period_ns=12.698 +rs2_stall_min=6477
   BENCH FAIL RS 2 rows of the next subframe waited 6474 cycles with est_ready low, expected at least 6477

With ``+restarts=1`` it printed the same six count lines as the script's case. An earlier version of this section gave 6,476 stall cycles, and both builds now count 6,474.

The restart bound is shown failing with the plusarg alone. Copies of ``csce_ctrl`` that held back every estimator stop acknowledge by 60, 100 or 150 cycles were run five times (seeds 1 and 2 with 60 and 100 cycles, seed 1 with 150). The one run that passed, seed 2 with 100 cycles, took 40,929 cycles, because the run shortens its waits between stops when it falls behind. The other four failed first on ``search after search_stop``. In the one that was traced (60 cycles, seed 1) the FIFO had reached the wake level of 8 words, so the wake started the search again on the edge after it stopped. Note that the restart run can therefore fail on that check after any change that moves its timing, without a fault in the stop path.

Restart run with SDF timing
---------------------------

Sign-off runs the testbench on the final netlist without delays. You run the restart test on a netlist with the delays of one corner in Icarus with ``make sdf-ss`` or ``make sdf-ff``. The target reads ``SDF_DB`` (by default ``build/csce/6_final.odb``), ``SDF_RESTARTS`` (100), ``SDF_SEED`` (1), ``SDF_TIMEOUT`` (3,600 s) and ``SDF_WORK`` (``build/sdf``), and ends with ``SDF_SIM PASS`` or ``SDF_SIM FAIL``. A run with fewer than 100 restarts ends with ``SDF_SIM SHORT PASS`` when only the testbench's count checks failed, since those always ask for 100.

``scripts/sdf_corner.tcl`` opens the database in an openroad session of its own for the corner, takes the final stage's renames and gives every cell a plain name. A detail-routed database is extracted with the corner's calibre rules, as the final stage does. Any other database is estimated from placement with the corner's layer RC, because a database read from disk keeps no global route. The session then writes the netlist and the SDF. ``scripts/sdf_icarus.py`` turns the SDF into one file for each cell and writes a monitor for every flop, clock gate and SRAM. ``scripts/sdf_sim.sh`` compiles the testbench with the netlist, the kit's cell models with their specify blocks (``FUNCTIONAL`` and ``USE_POWER_PINS`` left undefined), the SRAM model and the annotation, and runs ``+test=restart``. The slow corner takes the late value of each SDF triple and the fast corner the early one.

What Icarus does with the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - What Icarus 13 does
     - What the run does about it
   * - Specify path delays of the cells
     - annotated from the SDF with ``-gspecify``
     - used as they are
   * - Timing checks of the cells and the SDF's ``TIMINGCHECK`` entries
     - parsed and never run, and the delayed data and clock signals of a negative limit become plain copies, so a flop takes its data exactly at its clock edge
     - the monitors run every setup, hold, recovery, removal and width limit of the SDF at the pins, and judge a negative limit as 0
   * - ``COND`` entries
     - ignored without a message
     - none are written, since OpenSTA writes the sky130 arcs without conditions. Of two entries for the same pins the later sets every conditional path of the model
   * - ``INTERCONNECT`` entries
     - annotated with ``-ginterconnect``, but every name is found by a linear search of the design's cells
     - each wire delay is added to the paths of the cell that it feeds, the larger of its rise and fall at ss and the smaller at ff
   * - ``PORT`` entries
     - refused as a syntax error
     - not used

The linear search makes an SDF of a flat netlist impractical. On P6's netlist Icarus annotated about 45 interconnect lines a second, which puts the 229,472 lines near 85 minutes. Each cell file therefore names its own cell as the scope, and all 87,401 files annotate in about 5 s.

The wires that end at block outputs and at SRAM inputs are not simulated, and the SRAM model keeps its own fixed read delay (3 ns after the falling clock edge), so the SDF's 512 SRAM output paths are left out. The monitors still time the SRAM inputs with their wire delays.

What fails the run
~~~~~~~~~~~~~~~~~~

- a setup, hold, recovery, removal or width miss at any flop, clock gate or SRAM input, after the first release of ``core_rst_n``
- an unknown value taken by a flop out of reset, by a clock gate or by a selected SRAM port, and scan enable high at a flop
- a flop whose clock-to-output delay in the simulation differs from its SDF entry by 1.5 ps or more, or no such delay measured at all, which is how an SDF that did not annotate shows
- any SDF or simulator message
- any ``BENCH FAIL`` other than the count checks of a short run, a restart phase that did not end, or the time limit

Misses at the first stage of a ``sync_2ff`` and at both stages of a ``reset_sync`` are counted and printed, but fail nothing, because those registers take data from another clock by design. The scan data checks are left out, since the cells check scan data only with scan enable high, which fails the run by itself.

The SRAM model is copied as for the other Icarus runs, with one change more. The kit's model drives ``dout`` unknown from 1 ns after every clock edge until the next read, and the estimate store takes ``dout`` on every edge whether it read or not. The copy keeps the last word read (0 before the first). Without that change 454 registers of the estimate store and the interpolator took unknown values as soon as the estimator started (run sdf-1). Note that a design that used ``dout`` in a cycle without a read would not be caught by this run.

Bad inputs
~~~~~~~~~~

``tests/sdf/run_tests.sh --netlist FILE --sdf FILE`` makes each bad input from a good SDF, runs the script on it with one restart and expects ``SDF_SIM FAIL`` with the reason below.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Reason
   * - ``missing_sdf``
     - a path that does not exist
     - ``missing SDF``
   * - ``escaped_name``
     - ``u_ctrl_est_enable_reg`` written as ``u_ctrl\.est_enable_reg``, as the flow names it
     - ``is not plain``
   * - ``unknown_cell``
     - a cell that the netlist lacks
     - ``Icarus could not build the testbench``
   * - ``unmatched_path``
     - the buffer that drives ``u_ctrl_est_enable_reg/D`` given a path from ``B``, which its model lacks
     - ``MISS an SDF or simulator message``
   * - ``setup_limit``
     - a setup limit of 12 ns at ``u_ctrl_est_enable_reg/D``
     - ``MISS N timing violations``
   * - ``setup_delay``
     - the same buffer's delay lengthened so that the enable's rise reaches the pin half its setup limit before the clock, with the rise's place taken from the ``setup_limit`` case
     - ``setup violation sdf_checks.u_ctrl_est_enable_reg: data rose``

Run time
~~~~~~~~

A short run of 5 restarts takes about 15 minutes: under a minute in openroad, 2.5 minutes to compile, 1.5 minutes to load and annotate, and 9.5 minutes for its 2,553 core cycles. With the monitors the netlist simulates about 4.5 core cycles a second, and without them about 15 (run sdf-1). The whole restart run of seed 1 takes 114,373 core cycles in the RTL, so 100 restarts take 7 to 10 hours and end on the default limit of 3,600 s. An attempt at ss reached about cycle 11,200 in that time. You raise ``SDF_TIMEOUT`` for a whole run. Icarus runs on one thread, so you can run ss and ff side by side, with about 3 GB of memory each.

Mutants
-------

``signoff run signoff/csce.toml --only design,bench,mutants -j 2`` at commit ``ec02dfc`` passed, with 27 of 30 mutants caught (26 needed) and 20 of 20 control mutants. Control mutant 104 was proved equivalent and replaced. The draw follows the RTL text and moves when the RTL changes. Its survivors and mutants 17 and 104 are those of an earlier run with coverage, which reached 99.5% of lines and 97.7% of branches. The numbers below are those of this draw.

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
   * - 21
     - ``take`` of ``pss_search`` stuck at 0 in the logic of ``step_last``
     - caught by 7 of the 10 runs, each run that starts the search
   * - 23
     - the 0 taken for an absent slot in ``half_sum_next`` of ``sss_detect`` becomes 32
     - survives, no output can show it
   * - 24
     - bit 15 of ``refused_binary_core`` in ``csce_ctrl`` stuck at 1
     - caught by 9 of the 10 runs (``REFUSED`` reads 0x00008000), all but ``+test=dr1``

The run counts of mutants 21 and 24 come from repeating each run alone on the mutant testbench of that sign-off run.

The SSS sums in four groups (commit ``020c3b9``) moved the draw. ``make ci`` at commit ``0972fb1`` ran ``signoff run --only lock,design,bench,mutants,coverage`` in a clean clone and passed, with 28 of 30 mutants caught and 20 of 20 control mutants. Mutant 27 and control mutants 93 and 105 were proved equivalent and replaced. The two survivors are the changes of mutants 15 and 19 above, under the same numbers; the absent-slot change of the old mutant 23 is not in this draw, whose mutants 21, 23 and 24 are caught (``u_pss.take`` stuck at 0 in ``step_last``, bit 15 of ``refused_binary_core`` stuck at 1, and a bit of ``u_pss.pair_difference`` stuck at 1). The per-run counts in the table above were not repeated on this draw.

The schedule stop's repair (commit ``8a83c7d``) moved the draw again. The whole sign-off run of R15 (``runs/route_23_row_start.rst``) passed mutants with 28 of 30 caught and 20 of 20 control mutants. Its survivors are the changes of mutants 15 and 19 above, now numbered 15 and 20 (``u_sss.record_ring`` never reset). The draw's mutant 16 inverts ``est_rows_pending || rs_word_held`` in the new ``est_pending`` of ``csce``, and ``+test=regs`` catches it.

Mutant 15 selects port 0 of ``sram_a0_b0`` in every cycle. Because ``web0`` is tied to 0, every select is a write of the address and data that the SRAM's own write registers hold. These registers are loaded only when that SRAM is written, so after its first write the SRAM stores the last written value again at the same address, and every read returns what it would without the mutant. Between a core reset and the first write the registers hold 0, and address 0 is cleared. After an estimator reset the extractor waits for a row of symbol 2, antenna 0 (the interface, section Where requests meet), whose word 0 is the first value stored, and the specification (section Estimate store) places that word at address 0 of macro 0. The cleared word is therefore overwritten before any output can read it. What remains is an SRAM write in every cycle, which costs power and collides with reads of the last written address. The SRAM model reports such a collision only as a warning and returns the stored value.

Only a check inside the design can see ``csb0``, and the design check forbids that for the testbench (item ``bench/inside``). The mutant and gate-level netlists also name the macros differently from the RTL. For these reasons the testbench has no such check, and mutant 15 stays a survivor. As evidence, a copy of the RTL in a scratch folder had ``csb0`` tied low in all eight SRAMs, and the testbench passed all nine runs on it. A copy of the testbench that counted the cycles with ``csb0`` low and compared the count with half the RS row words taken failed all nine runs on that RTL. On the clean RTL its count matched in every run that has estimator traffic without abandoned rows (workload, stall and dr1, and 0 in the search and regs runs). It did not match in the reset and restart runs, which abandon rows. The design check failed that copy of the testbench with 8 places where it reaches inside the design.

Mutant 19 changes nothing that an output can show, because a decode reads only ring positions that its own copy has written. A copy shifts one sample into each quarter of the ring in each of its 32 steps, so it writes all 128 positions, and the decode starts only when the copy has ended. The decode then rotates the ring 128 positions a round, so it reads the copied samples and nothing older. The sign-off proof for this mutant did not finish within its time limit, so it stays a survivor. As evidence from simulation on the RTL of that draw, which recorded one sample at each strobe, a copy of ``sss_detect`` in a scratch folder was given a shadow register of 128 bits, cleared by reset, set at each record step and rotated with the ring, which prints a line for each decoding read of a position not written since reset. In all nine runs it printed none, over 134,400 decoding reads. In the same copy with recordings cut to 121 steps it printed 210 such reads in ``+test=search``, and that run failed.

Mutant 23 changes the value taken for an absent slot, but only in slot 10 of one antenna and part, and slot 10 is present in both searches. ``slot_present`` is loaded from ``slot_present_next`` on every edge, and bit 10 of that is 1 in the even and in the odd search. The mutated 32 is therefore selected only on the first edge after reset, while ``slot_present`` still holds its reset value. No valid flag of the correlation pipeline is set on that edge, so the sum never reaches a score. The sign-off proof did not show the mutant equivalent within its time limit, so it stays a survivor.

As evidence from simulation, a copy of ``sss_detect`` in a scratch folder counted, at each falling edge with the search domain out of reset, the edges on which ``slot_present[10]`` was 0, and among them the edges on which ``sign_valid`` was set. Over the ten runs slot 10 was absent on 13 edges, one after each release of the search reset, and never with ``sign_valid`` set. As a contrast, the same count for slot 15, which is absent in every even search, found it absent with ``sign_valid`` set on 1,271 edges. All ten runs passed on that copy, and the mutant testbench of the sign-off run passed all ten runs with mutant 23 on.

The fault that the mutant points at, a 32 taken for slot 15, which is absent only in the even search, adds 32 to every even-search correlation of both antennas. It can change a result only where the bias reorders the best shifts of the even search, and the near case (``+test=search +case=near``) is made for it. It sends a second cell (N_ID1 140) with the same N_ID2 and power as the cell (N_ID1 88), in antiphase, so the correlations at the two cells' shifts have opposite signs. In every window the two best even scores belong to the two cells and are between 12 and 66 apart. The case generator checks that an offset of 32 on every correlation reverses their order. The windows decode to the two cells in turn. As evidence, a copy of the RTL in a scratch folder took 32 for slot 15 only. ``+test=search`` and ``+test=search +case=edge`` passed on it, and the near case failed on the first SSS result::

   BENCH FAIL window 0: SSS_RESULT 0x81080458, expected 0x81a4048c

In a sign-off mutant run with the near case added, the testbench passed all ten runs on mutant 23, and 27 of 30 mutants and 20 of 20 control mutants were caught.
