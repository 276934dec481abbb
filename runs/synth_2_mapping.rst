Mapping for delay in the slow units
===================================

Run P6 (commit ``3e61b87``) ended global route with ``core_clk`` at -1.224 ns at ss after repair, on 507 endpoints. Timed at placement estimates on that database, every endpoint under 0.3 ns lay on one of two path families:

.. code-block:: text

      69  -0.854 u_interp.coefficient -> u_interp.tap_product
      17  -0.460 u_sss.slot_first_negative -> u_sss.half_sum
      12   0.248 u_interp.tap_product -> u_interp.buffer
       1   0.133 u_spread.phase_quadrature_reg/Q -> u_spread.term_correlation

The worst path ran from ``u_interp.coefficient[29]`` through the Booth encoders, two levels of full adders (``xor3_1`` at 1.127 ns, ``maj3_2`` at 0.767 ns) and the final adder into ``tap_product[144]``: 12.79 ns of data path at ss. The coefficient register drove a ``buf_16`` at x = 368 um and a second one at x = 1,200 um, beside its loads, which cost 0.92 ns. The SSS path is a chain of ``xnor2_1`` and ``maj3_1`` cells through four levels of 13-bit adders.

Run M1 synthesized commit ``7f9ca6d`` with the ABC script of ``flow/synth.tcl`` swapped, in scratch folders, and timed each netlist with ``scripts/synth_slack.tcl`` (ss, the functional constraints, ideal clocks, no wires, register-to-register paths). The classic ``map`` maps for delay; ``&nf`` recovers area under the best delay it finds, using the kit's complex gates.

.. list-table::
   :header-rows: 1

   * - Variant
     - ABC script
     - Cells
     - Area (um2)
     - ``u_interp``
     - ``u_sss``
     - ``u_spread``
     - ``u_pss``
   * - M1a (main)
     - ``&nf`` on every unit
     - 59,487
     - 742,475
     - 1.024
     - 1.541
     - 2.032
     - 8.923
   * - M1b
     - ``map -B 0.9`` on every unit
     - 99,462
     - 820,728
     - 4.278
     - 4.749
     - 4.929
     - 10.522
   * - M1c
     - ``map -B 0.9`` on ``u_interp``, ``u_sss``, ``u_spread``; ``&nf`` on the rest
     - 81,778
     - 788,399
     - 4.278
     - 4.749
     - 4.929
     - 8.923

Into ``tap_product`` alone, M1a leaves 2.60 ns and M1c 5.09 ns. M1c doubles the interpolator's cells (13,416 to 28,523) and adds 22% to its area, mostly ``nand2_1`` and inverters. Three more variants of M1c changed nothing worth taking: ``map -D 9000`` and ``map -D 7000`` gave the same netlist as M1c, and ``&nf -R 20`` or ``-R 50`` on the other units saved under 0.5% of the area. The platform's speed script (``&syn2``, ``&if``, ``&synch2`` and ``&nf`` five times over) had not finished the SSS detector after 20 minutes and was stopped.

M1c went into ``flow/synth.tcl`` at commit ``e3f1c61``, together with a placement step that moves each ``u_interp.coefficient`` register to the centre of its loads after global placement (``pull_to_loads`` in ``flow/fanout.tcl``). Those registers load once a subframe from the register file's coefficient bank, so their inputs have a whole cycle from the bank.

The cost is area in the bands. The floorplan sizes the bands from the units' synthesized area, so the extra 46,000 um2 raise the planned density of the south band and the west strip. Run P7 takes M1c through placement and global route (``route_10_grt.rst``).

Not checked here: the scratch synthesis used a copy of ``flow/synth.tcl`` with the script read from the environment. M1c's figures equal those of P7's synthesis from the committed script.
