Registers against the RTL at placement
======================================

Run equiv-1a
------------

Run V2b left 1,186 of 16,889 registers of the final netlist not shown equal to the RTL, and its list of points was not kept. Run equiv-1a rebuilt commit ``ec02dfc`` through placement (``make place THREADS=3``) and ran sign-off's rtl, equiv, crossings, sdc, constrained and exceptions checks on ``4_place.odb`` with 3 jobs (``build/signoff-names``). The rtl check took 1,481 s and gave the same count as V2b:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1481 s
           fail registers: 1186 of 16889 registers' next states differ from the RTL: u_ctrl.core_events[3], ...
           note: 129 registers of the RTL have no partner: u_sss.second_shift[0], u_sss.second_shift[1], ...
           note: 99 registers of the final netlist have no partner: u_sss.best_shift[0], u_sss.best_shift[1], ...

Flip-flop names were not the cause. ``flow/synth.tcl`` already ran ``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``, and every one of the 17,004 flops was named after a register bit (``u_sss.best_shift[0]_reg``). Every point that was not proved lay in the fan-out of a register bit that synthesis had merged into another one of equal inputs (``opt``) or of a state register that it had recoded (``fsm``). The points list sorts them as follows:

.. list-table:: Points not proved in run equiv-1a
   :header-rows: 1

   * - Registers
     - Differ
     - Unmatched
     - Register that synthesis removed or recoded
   * - ``u_ctrl.overflow_count``, ``core_events[3]``, ``core_events[4]``
     - 19
     - 1
     - ``settle[0]``, merged into ``phase_primed``; ``refused_gray_sample[15]``, merged into ``refused_binary_sample[15]``
   * - ``u_interp.split_base``, ``split_odd``, then ``buffer`` and 24 bits of ``tap_product``
     - 34
     - 440
     - ``tag_odd[5]`` (the flattened bit of the RTL's ``tag_odd[0]``), merged into ``read_odd``
   * - ``u_sss``, most of the decoder from ``record_count`` and ``decode_round`` to the bins, sums and scores
     - 10
     - 370
     - ``record_state``, recoded from 2 to 3 bits; 14 bits of ``slot_present`` and 2 of ``lookup_sum``, merged
   * - ``u_pss.accumulator_i`` and ``accumulator_q`` of the third root
     - 0
     - 304
     - ``tap_negative_i[8]`` to ``[11]``, merged
   * - ``u_est_store.macro_read_address``
     - 0
     - 6
     - ``stage_address[9]``, ``[18]`` and ``[27]``, merged
   * - ``u_fifo`` pointer synchronizers, first stage of bit 4
     - 0
     - 2
     - the top Gray bit of each pointer, merged into the binary pointer
   * - Total
     - 63
     - 1,123
     -

The check's own help counts merged and recoded registers among those that it handles, but here it did not partner them. The lines of ``points.txt`` for the recoded state register and one merged bit read:

.. code-block:: text

   unmatched registers u_sss.record_state
   only in the RTL: u_sss.record_state[0]
   only in the RTL: u_sss.record_state[1]
   only in the final netlist: u_sss.record_state[0]
   only in the final netlist: u_sss.record_state[1]
   only in the final netlist: u_sss.record_state[2]_reg
   differs registers u_ctrl.settle
   differs registers u_interp.tag_odd

The merges are sound in the RTL: ``settle[0]`` and ``phase_primed`` both reset to 0 on ``core_free_rst_n`` and load 1, and ``tag_odd[0]`` and ``read_odd`` both load ``subcarrier[0]`` on the estimator clock. None of the 63 is therefore taken as a design fault, but the old netlist was not proved equal to the RTL either. A scratch run of the equiv check with the old placed netlist against the new synthesized one (a copy of the configuration under ``build/``) failed in the same way, at the reset bits of the one-hot codes:

.. code-block:: text

   fail registers: 880 of 17031 registers' next states differ from the synthesised netlist: u_interp.coefficient[0]_reg, ...
   fail resets: 2 of 17028 registers' resets and sets differ from the synthesised netlist: u_interp.phase[0]_reg, u_sss.record_state[0]_reg
   note: 3 registers of the final netlist have no partner: u_interp.phase[2]_reg, u_interp.phase[3]_reg, u_sss.record_state[2]_reg

V2b's gatesim (20 of 20) is the only evidence that the old netlist behaves as the RTL.

Fix and run equiv-1b
--------------------

Commit ``32fada2`` runs the steps of ``synth`` one by one in ``flow/synth.tcl``, without ``fsm``, and with a procedure ``opt_apart`` in place of ``opt`` that runs the same passes with ``opt_merge -keepdc``. No register has an initial value, so ``-keepdc`` keeps every register apart, while other cells merge as before. The RTL is unchanged. Run equiv-1b is the same build and sign-off run on that commit (``build/signoff-names-2``):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 936 s
           fail pending/*: nothing fails under the pending row csce:rtl: remove the row
           note: not a full proof: 845 of 51662 compare points rest on 20000 random cycles (u_extract.c_init[13], ...)

Every register is proved or rests on the random cycles, none differs, and the pending row is removed. The rtl check passed without the row in run equiv-1c (``build/signoff-names-3``, 1,422 s), which also ran gatesim, size and structure.

.. list-table:: Before and after, on the placed database
   :header-rows: 1

   * - Figure
     - equiv-1a, ``ec02dfc``
     - equiv-1b, ``32fada2``
   * - Registers not shown equal (differ, unmatched)
     - 1,186 (63, 1,123)
     - 0
   * - Registers without a partner, RTL and netlist
     - 129 and 99
     - 0 and 0
   * - Undecided compare points, left to random cycles
     - 303 registers
     - 845 points
   * - rtl check time
     - 1,481 s
     - 936 s
   * - Flops at synthesis
     - 17,004
     - 17,030
   * - Cells at synthesis
     - 59,355
     - 59,326
   * - Cell area at synthesis, um2
     - 738,971
     - 739,561
   * - Setup WNS and TNS at placement, ``core_clk``, ns
     - -1.077, -11.093
     - -0.289, -14.988
   * - Setup WNS at placement, ``cfg_clk``, ns
     - -0.569
     - -0.067
   * - Cell area and utilization at placement
     - 953,028 um2, 44.5%
     - 954,245 um2, 44.6%

The undecided points all pass through a multiplier or a wide sum: the interpolator's products, weighted products and filter total into ``buffer``, the delay-spread terms, the product that forms ``c_init``, and the SSS half sums, carry count and scores. Synthesis maps these with Booth encoding and Kogge-Stone adders, and the check's help names a restructured multiplier as the usual undecided point. They rest on the check's random cycles, as in V2b.

Cells by unit at synthesis (``cells_by_unit.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - ``u_capture``
     - 3,680
     - 3,680
     - 987
     - 987
   * - ``u_ctrl``
     - 551
     - 557
     - 205
     - 207
   * - ``u_est_store``
     - 1,369
     - 1,368
     - 797
     - 800
   * - ``u_extract``
     - 1,488
     - 1,470
     - 298
     - 298
   * - ``u_fifo``
     - 1,689
     - 1,699
     - 830
     - 832
   * - ``u_interp``
     - 13,391
     - 13,382
     - 1,604
     - 1,603
   * - ``u_link_rx``, ``u_link_tx``
     - 284
     - 284
     - 169
     - 169
   * - ``u_pss``
     - 22,661
     - 22,638
     - 8,878
     - 8,883
   * - ``u_regs``
     - 1,809
     - 1,809
     - 635
     - 635
   * - ``u_spread``
     - 2,521
     - 2,521
     - 171
     - 171
   * - ``u_sss``
     - 9,906
     - 9,912
     - 2,430
     - 2,445

A first try gave every ``opt`` the ``-keepdc`` option instead. It kept the registers apart as well, but it also kept the don't-care values of the RTL from simplifying logic, and the interpolator grew by 1,530 cells (14,921). It was not taken.

Consumers of names
------------------

Two entries of the sign-off configuration followed from the old netlist. The sample FIFO crossing listed ``u_fifo.write_pointer[4]``, ``u_fifo.read_pointer[4]`` and ``u_ctrl.refused_binary_sample[15]``, which fed the synchronizers only while the Gray bits were merged into them, and they are taken out. The entry for the scan chains that end on a sample-domain flop named the two last flops of V2b's placement, and equiv-1b's stitching ended the chains on ``u_capture.history4[45]`` and ``u_capture.integrator1[91]``, so crossings failed on both. It now names ``u_capture.*_reg`` and passes (``build/signoff-crossings-2``). The SDC files name ports and the scan chain nets only. The flow scripts, the own scripts and the test fixtures match names by unit, by the ``_reg`` suffix, by synchronizer stage (``release_stage2_reg``) or by a register that was never merged (``u_regs.axi_rdata[18]_reg``), and every such name is in the new netlist.

Scan chain ends and run equiv-1d
--------------------------------

In run equiv-1c the regs run of gatesim failed on the placed netlist from all four starts, and passed on the synthesized one:

.. code-block:: text

   FAIL  gatesim      19 of 20 items passed, 884 s
           fail final/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL after reset: axi_irq 0 fft_ready 0 est_valid 0 scan_out 0x0004, ...

Stitching had ended chain 2 on ``u_regs.window_length[13]``, a set flop, because ``WINDOW`` resets to 9,600, so ``scan_out[2]`` read 1 after reset, while the RTL ties ``scan_out`` low and the bench checks it. The cause is in stitching, not in the design: which flop ends a chain follows from placement, and V2b's ended on flops that reset to 0. Commit ``e4b8323`` lets ``flow/scan.tcl`` end a chain only on a flop that resets to 0 and is no synchronizer stage, and ``scripts/check_floorplan.tcl`` now fails a chain that ends otherwise. On the database of equiv-1c it failed:

.. code-block:: text

   check_floorplan: FAIL chain 2 ends on u_regs.window_length\[13\]_reg (sky130_fd_sc_hd__sdfstp_4), which does not reset to 0

Run equiv-1d stitched and placed again from the same global placement (chain 2 now ends on ``window_length[3]``), and the floorplan check passed. Sign-off on its ``4_place.odb`` (``build/signoff-names-5``): rtl, equiv, crossings, gatesim (20 of 20), size and structure passed, with ``synth_cells`` 59,351. Setup at placement was -0.289 ns on ``core_clk`` (TNS -14.949 ns) and -0.067 ns on ``cfg_clk``, and the cell area 954,234 um2 (44.6%).

Not checked
-----------

The sdc, constrained and exceptions checks did not run in equiv-1a or equiv-1b: they need routed nets (``extraction found no routed net``), so they wait for the next routed run. Their early form (``signoff run --early`` on equiv-1d's ``4_2_scan.odb``, ideal clocks and no parasitics, ``build/signoff-early``) passed, as did placement and ``make ci-check`` in both modes. The new netlist has not been through the clock tree, routing or ``make checks``. Global placement moves with any change of the netlist, so the placement figures of the two runs do not measure the synthesis change.
