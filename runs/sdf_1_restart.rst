Restart test with SDF timing on P6's global route
=================================================

Run sdf-1 ran the testbench's restart test on a netlist with SDF delays in Icarus, at ss and at ff, with ``make sdf-ss`` and ``make sdf-ff`` at commit ``cbb4cb1``. No routed database exists yet, so the netlist is that of run P6's global route (``6_1_grt.odb``, the current floorplan with the previous synthesis), and its wires are estimated from placement. Every figure below is therefore a trial figure. The netlist will differ from the final one, and the delays from those of an extracted route.

How sign-off runs the bench on a netlist
----------------------------------------

The restart test is among the runs that sign-off gives the netlists, but without delays. ``design.json`` lists it twice under ``bench.plusargs``::

   "+test=restart +seed=1",
   "+test=restart +seed=2",

and ``signoff help function``, section gatesim, runs every listed run on both netlists in Verilator with cells taken from Liberty::

   Every run passes on files.synth and on the final netlist, from three random starts and from all ones.
   ...
   Cells come from Liberty, with no delay.

``signoff/csce.toml`` names the netlists (``synth = "build/csce/1_synth.v"``, ``odb = "build/csce/$stage.odb"`` with ``stage = "6_final"``) and has no ``[sim]`` section, so no cell gets a delay there either. ``signoff help levels`` has nothing on simulation with delays. In the Makefile only ``check-xcheck`` and ``check-scan-flush`` simulate the final netlist in Icarus, both with ``-DFUNCTIONAL``, and neither runs the restart test. Before this run no part of the project simulated a netlist with SDF delays.

Runs
----

Both short runs took 5 restarts of each domain (``SDF_RESTARTS=5``, seed 1) and passed. The restart phase took 1,936 core cycles, as it does in the RTL with the same plusargs, and the run ended on the testbench's count checks, which always ask for 100.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (late values)
     - ff (early values)
   * - Verdict
     - ``SDF_SIM SHORT PASS``
     - ``SDF_SIM SHORT PASS``
   * - Core cycles, restart phase of them
     - 2,553, 1,936
     - 2,553, 1,936
   * - Timing misses (setup, hold, recovery, removal, width)
     - 0
     - 0
   * - Misses at synchronizers, not counted
     - 2 setup
     - 0
   * - Unknown values taken
     - 0
     - 0
   * - Clock-to-output delays equal to the SDF
     - 908,402 of 908,402
     - 908,402 of 908,402
   * - SDF and simulator messages
     - none
     - none
   * - Wall time: compile, load and annotation, simulation
     - 142 s, 92 s, 574 s
     - 138 s, 92 s, 563 s

The two synchronizer misses at ss::

   sdf_checks: setup miss at a synchronizer sdf_checks.u_ctrl_smp_running_sync_stage1_reg: data fell at 16359.7663 ns, clock at 16360.1407 ns, limit 0.6905 ns
   sdf_checks: setup miss at a synchronizer sdf_checks.u_fifo_read_pointer_sync_stage1__1___reg: data fell at 17822.1761 ns, clock at 17822.3734 ns, limit 0.6929 ns

Both are first stages of a ``sync_2ff`` that take a level from the sample domain, which is what the synchronizer is there for.

The hour
--------

The whole restart test cannot finish within an hour. In the RTL the run of seed 1 takes 114,373 core cycles (40,345 of them restarts), and seed 2 takes 113,803 (Verilator build of ``tb/csce_tb.sv`` at ``cbb4cb1``). The netlist simulated 4.45 core cycles a second at ss and 4.53 at ff with the monitors, and about 15 a second without them (the same netlist at ss, 1,936 cycles in 127 s, with another simulation beside it).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles a second
     - Seed 1 whole
   * - ss with monitors
     - 4.45
     - about 7.1 h
   * - ff with monitors
     - 4.53
     - about 7.0 h
   * - ss without monitors
     - about 15
     - about 2.1 h

An attempt at the whole test (``SDF_RESTARTS=100``, ss) was stopped by the limit of 3,600 s. It had loaded and annotated in 97 s, and in the remaining 3,503 s it reached about core cycle 11,200 (its last synchronizer report came at 142,705 ns), still inside the restart phase, which ends at cycle 40,962 in the RTL. That is 3.2 cycles a second, slower than the short runs, and at that rate seed 1 would take about 10 hours. Up to the limit it had no timing miss and no unknown value, 16,367,680 clock-to-output delays matched the SDF, and 16 misses at synchronizers were counted apart::

   [3600 s] sdf_checks: 0 timing violations, 0 unknown values taken
   [3600 s] sdf_checks: 16367680 clock-to-output delays matched the SDF, 0 did not
   [3600 s] sdf_checks: 16 misses at synchronizers, not counted
   sdf_sim: vvp ended with status 124 after 3600 s
   sdf_sim: MISS the run timed out

The script gave 0.18 cycles a second for this run, because it counted only to the last cycle that the testbench had printed (617). It now also reads the progress lines.

Causes and fixes on the way
---------------------------

A probe showed that Icarus splits an SDF instance name at each escaped dot and bracket (``u_capture\.accepting_reg``), so an SDF with the flow's names finds none of the cells that carry one. The openroad session now gives every cell a plain name, 17,220 cells on P6. Each session took under a minute (54 and 56 s for ss and ff, measured apart from these runs).

With plain names Icarus still needed hours. It looks up every cell and every interconnect end by a linear search of the design's cells, and on P6's flat netlist it annotated about 45 interconnect lines a second (line 224 to line 7,062 of 229,472 in 150 s), which puts the whole SDF near 85 minutes before the first clock edge. ``scripts/sdf_icarus.py`` now writes one SDF file for each of the 87,401 cells with paths, whose scope is the cell itself, and adds each wire delay to the paths from the pin that it feeds. The files annotate in 5 s.

Icarus runs no timing check, neither the cells' own nor the SDF's. A probe flop with a 0.5 ns setup limit took data that changed 0.1 ns before its clock edge, and Icarus printed only that ``TIMINGCHECK`` is not supported. The monitors of ``scripts/sdf_icarus.py`` now run the SDF's limits. Their first version called a task with a formatted message for every clock-to-output delay and every unknown value, and had not reached core cycle 2,000 after about 5 minutes of simulation when it was stopped. The version used here formats a message only for a miss, and the run goes at about a third of the speed of the netlist alone.

The kit's SRAM model drives ``dout`` unknown from 1 ns after each clock edge until a read, and the estimate store takes ``dout`` on every edge. In the first ss attempt 454 registers took unknown values from 7,598 ns on (core cycle 598), once the estimator had been configured and started: 256 of ``u_est_store.capture``, 32 each of ``read_early_data`` and ``read_late_data``, and 134 in the interpolator's ``split_base``, ``split_difference``, ``weighted_base`` and ``weighted_product``. The copy of the model now keeps the last word read, and both short runs took no unknown value. This hides a design that would use ``dout`` without a read.

The second ss attempt failed on the two synchronizer misses above. The monitors now count misses at the first stage of every ``sync_2ff`` and at both stages of every ``reset_sync`` (49 registers on P6) apart, and fail only on the others.

.. list-table:: Attempts at ss with 5 restarts
   :header-rows: 1

   * - Attempt
     - Change before it
     - Result
   * - whole SDF
     - 
     - annotation at line 7,062 of 229,472 after 150 s, stopped
   * - cell files
     - one SDF file a cell, first monitors, the kit's SRAM model
     - 454 registers took unknown values, cycle 2,000 not reached after about 5 minutes, stopped
   * - SRAM copy
     - monitors that format only misses, the SRAM model's outputs kept between reads
     - ``SDF_SIM FAIL`` on 2 setup misses at synchronizers (ff: ``SDF_SIM SHORT PASS``)
   * - sdf-1
     - synchronizer misses counted apart
     - ``SDF_SIM SHORT PASS`` at ss and ff

Bad inputs
----------

``tests/sdf/run_tests.sh`` made each bad input from the ss netlist and SDF of this run and ran ``scripts/sdf_sim.sh`` on it with one restart, at commit ``d0aa504``. Every case failed as expected and the script ended with ``SDF_TESTS PASS``. It had ended the same way at ``53b692e``, where the script still let messages about antenna diodes and tie cells through and the ``unmatched_path`` case failed on ``MISS an SDF or simulator message that the script does not explain``. The driver of ``u_ctrl_est_enable_reg/D`` is the buffer ``wire6544``.

.. list-table::
   :header-rows: 1

   * - Case
     - First failure
   * - ``missing_sdf``
     - ``sdf_sim: missing SDF build/sdf_tests/none.sdf``
   * - ``escaped_name``
     - ``instance name u_ctrl\.est_enable_reg is not plain, which Icarus cannot annotate``
   * - ``unknown_cell``
     - ``Icarus could not build the testbench``, after ``Unable to bind wire/reg/memory `csce_tb.dut.u_ctrl_est_enable_reg_x'``
   * - ``unmatched_path``
     - ``SDF ERROR: ...: Unable to match ModPath B -> X in csce_tb.dut.wire6544``, then ``MISS an SDF or simulator message``
   * - ``setup_limit``
     - ``MISS 3 timing violations``, each a rise of the enable 9.48 ns ahead of its clock edge
   * - ``setup_delay``
     - ``wire6544`` 9.3035 ns slower, then three setup violations, the first ``data rose at 7560.1539 ns, clock at 7560.3273 ns, limit 0.3478 ns``

In the ``unmatched_path`` case the run of one restart ended only on its count checks, with no timing miss, and all 98,658 clock-to-output delays matched, because the buffer's missing delay moved no data into a window. Only the message showed that the SDF had not annotated whole. Note that Icarus counts SDF lines on across the cell files, so the line number in such a message does not point into one file.

What was not checked
--------------------

- No run of 100 restarts finished, at either corner, and seed 2 was not run. The hour's attempt at ss covered about a quarter of the restart phase.
- The database is not detail-routed, so the extraction branch of ``scripts/sdf_corner.tcl`` has not run.
- Wire delays are folded into the cell paths, so each cell takes a wire delay of one value for both edges. The flop models take data at the clock edge without the last wire to the clock and data pins, and the monitors judge the pins with those wires.
- The wires to block outputs and SRAM inputs are not simulated, and the SRAM's read delay is its model's own.
- Negative hold and recovery limits are judged as 0, which is stricter than the cells.
- Scan data checks are not run in the functional mode, and the SDF's period limit of the SRAM clocks (1.956 ns) is not checked.
