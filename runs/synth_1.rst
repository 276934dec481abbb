First synthesis and the filter length
=====================================

The first synthesis of the whole design ran on 2026-12-22 from commit ``fcc69de`` with ``FREQ_TAPS`` = 11 and the mapping script that ``flow/synth.tcl`` had then (``map -B 0.9`` followed by buffering and sizing in ABC). It gave 82,790 cells, more than twice the plan's estimate of 41,000 and above every length that the specification allows to reach 38,000.

.. code-block:: text

   instance                           module          cells    flops  gates
   u_interp                           est_interp      29172     1626     23
   u_pss                              pss_search      24355     8878     12
   u_sss                              sss_detect      11224     2273     20
   total                                              82790    16593    224
      Chip area for module '\csce': 3047348.531200

The cell list showed why the count was high for its area. The netlist was made almost entirely of two-input gates and inverters (21,340 ``nand2_1``, 8,721 ``clkinv_1`` and 8,287 ``nor2_1``), because the classic mapper with these settings chose no complex gates. Two variants were synthesized in a scratch folder from the same commit to find the cause. Removing the buffering and sizing steps saved only 2,289 cells. Mapping with ``&nf``, which uses the kit's AOI, OAI, majority and mux cells, gave 54,243 cells for 7% less area.

``FREQ_TAPS`` was then set to 9, the allowed length nearest 38,000 cells, and ``&nf`` was adopted in ``flow/synth.tcl``. The model's two-path check gives -35.9 dB at 9 taps against the -28 dB bound of the specification, so the shorter filter costs no accuracy in that case.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``FREQ_TAPS``
     - ABC mapping
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - first, ``fcc69de``
     - 11
     - ``map -B 0.9``, buffering and sizing
     - 82,790
     - 16,593
     - 770,861
   * - scratch variant
     - 11
     - ``map -B 0.9`` alone
     - 80,501
     - 16,593
     - 736,728
   * - scratch variant
     - 11
     - ``&nf``, buffering and sizing
     - 54,243
     - 16,593
     - 713,365
   * - second, ``6453196``
     - 9
     - ``&nf``, buffering and sizing
     - 51,837
     - 16,325
     - 689,539

The design stays at 1.36 times the requirement's 38,000 cells. The PSS bank (18,119 cells, 8,878 of them flops, most in the sample history, accumulators and their snapshot) and the interpolator (13,084 cells, ten multipliers of 17 by 12 bits for the folded filter) are the largest units. The timing effect of the new mapping was not measured at synthesis, and is judged at the first placement.
