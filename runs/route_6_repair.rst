Repair and antennas at global route
===================================

Repair inside incremental routing
---------------------------------

Runs R1 and R2 stopped in the global route stage's repair with DPL-0036 on 29 ``wire*`` and ``rebuffer*`` buffers. Their logs show where: the stage ran ``repair_design`` and ``repair_timing`` between ``global_route -start_incremental`` and ``-end_incremental``, and in that mode the resizer legalizes its own changes before it reroutes them. That legalization uses the placer's default reach and runs before the stage's own ``fence_buffers``:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.190 |     -418.3 |  ...
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:         29

The buffers that ``repair_design`` put on long nets over the SRAMs found no row within 230 um across and 272 um up or down outside the fenced row channels. The stage now repairs outside incremental routing, on the routed estimates, and after each repair step it moves the new buffers out of the field or into the store's group (``fence_buffers``), legalizes with a 600 um reach and reroutes the changed nets incrementally.

Run S1 repeated the stage on the tree of R1 (commit ``78200fa`` with the new stage). Legalization after ``repair_design`` placed every cell (8 buffers joined the store's group, 29 cells were moved out of the field), and setup repair took ``core_clk`` from -1.333 ns (562 endpoints) to -0.316 ns (24 endpoints), with the worst endpoint still a macro read address register:

.. code-block:: text

       final |      92 |    1017 |      344 |     22 |   455 |    +0.2% |   -0.316 |     -324.2 |       -1.5 |     24 | u_est_store.macro_read_address\[41\]_reg/D

Antenna repair then stopped on the reset trees, which the tree stage marks ``dont_touch``:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net est_rst_n

The stage and the detailed route stage now free those nets for antenna repair alone. With that, the rerun (S1b) reached antenna repair, which found 1,375 violations, inserted 570 jumpers and then stopped in its own legalization with 236 diodes unplaced:

.. code-block:: text

   [INFO GRT-0012] Found 977 antenna violations.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:        236

These diodes sit at SRAM pins, where the only rows within reach are in the exclusive channel region. Antenna repair now runs with the channel fence lifted (``lift_channel_fence`` in ``flow/legalize.tcl``). The fence is then restored with its members, diodes join it as buffers do, the rest leave the field, and the stage legalizes again.

Read address
------------

The endpoints left after repair in run S1 were the eight macro read address registers. Their data path took 11.6 ns of the 12.7 ns period at ss: the interpolator's ``read_word`` register in the south band, the piece and offset arithmetic, and the spread to eight registers up to 2 mm apart beside their macros, mostly wire buffers. Commit ``04381d6`` stages the four piece addresses and the eight targets in a register of their own, so each half of the old path gets a cycle. Read data now arrive five cycles after the request (``STORE_LATENCY`` of 5, and one more entry in the interpolator's output buffer). The top-level testbench (15 of 15 runs), the estimator unit tests (35 of 35), coverage and mutants (27 of 30, the same survivors) passed on it, with 24,000 cycles a subframe and a restart latency of 2 cycles.
