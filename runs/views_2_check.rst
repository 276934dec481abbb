Hand-off views on run P6's placement and global route
=====================================================

The hand-off views were built with ``make views`` and read back with ``make views-check`` on two databases of run P6: its placement (``4_place.odb``, ideal clocks) and its global route (``6_1_grt.odb``, built trees, parasitics estimated from global routing). Sign-off's ir check was then tried on the global route. Every run used 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Flow
     - Result
   * - VC1
     - ``4_place.odb``
     - ``e3f1c61``
     - models fail at every corner on ``axi_irq``, everything else passes
   * - VC2
     - ``6_1_grt.odb``
     - ``e3f1c61``
     - stopped by hand in the tt model, after the SPEF reader's 1,000 warnings in each session
   * - VC3
     - ``6_1_grt.odb``
     - ``a9e8216``
     - models fail at every corner on four windows, everything else passes
   * - VC4
     - ``4_place.odb``
     - ``a9e8216``
     - as VC1, with each corner's layer RC
   * - IR1, IR2
     - ``6_1_grt.odb``, renamed copy
     - sign-off 1.6d
     - ir check stopped, no figure

Earliest arrival of axi_irq
---------------------------

On the placement (VC1) the model step failed at each corner on the earliest arrival of ``axi_irq``, and the other 494 windows agreed within 0.5 ps:

.. code-block:: text

   views_check: FAIL axi_irq min: block 2.1102 ns on cfg_clk, model 2.7111 ns on cfg_clk
   views_check: 495 port windows compared at ss, largest difference 0.6009 ns, 0.0005 ns where they agree

``axi_irq`` is the OR of the enabled events. In the block the earliest path runs from ``u_regs.irq_enable[0]_reg`` through an ``a22oi_1`` (rise at 2.110 ns, ss, ideal clock), and the latest from ``u_regs.events[3]_reg`` through an ``a222oi_1`` and a ``clkdlybuf4s18_1`` (2.712 ns). Both end in the same ``nand2_4`` and three buffers. The model has one ``rising_edge`` arc from ``cfg_clk`` with one table for each output edge, and its report gives the same 2.7111 ns to ``axi_irq`` for the earliest and the latest path. The writer therefore takes the latest path to each output edge and drops the earliest. The model is wrong and the check is right, since a top that times hold with this model would be 0.601 ns optimistic.

The fault lies in ``write_timing_model`` itself. ``tests/views/writer.sh`` shows it on a case of eleven cells (``tests/cases/views_writer``), where output ``y`` is the OR of a register and of a register behind three buffers:

.. list-table:: Small case at ss, ns
   :header-rows: 1

   * - Window
     - Block
     - Model
   * - ``y`` earliest rise
     - 1.2870
     - 1.6573
   * - ``y`` earliest fall
     - 1.5381
     - 1.9006
   * - ``y`` latest rise and fall
     - 1.6578, 1.9018
     - 1.6573, 1.9006
   * - ``z`` (one path), every window
     - 
     - agrees
   * - ``c`` latest, under ``set_max_delay -ignore_clock_latency``
     - 4.6381
     - 4.9270

Two ways of carrying both arrivals in the model were tried by hand on the first form of the small case, before ``z``, ``c`` and the clock buffers were added. A second ``timing()`` group with the earliest tables was ignored by OpenSTA's reader, whose ``report_edges`` still gave one arc at 1.31:1.31 ns. A second library with the earliest tables, read with ``read_liberty -min``, gave the block's figures (0.904 against 0.905 ns rising). That would add a model for each corner and a reading rule for the top, so it is not adopted. The check keeps failing on ``axi_irq``, and each model now lists, in a comment at its top, the outputs whose earliest arrival it gives more than 0.01 ns late. In VC4, where the estimated SPEF takes each corner's layer RC (below), ``axi_irq`` is the only output listed and the only window that fails:

.. list-table:: Earliest arrival of ``axi_irq``, block against model, ns
   :header-rows: 1

   * - Run
     - ss
     - tt
     - ff
   * - VC1, platform RC
     - 2.1102 / 2.7111
     - 1.1330 / 1.4941
     - 0.7593 / 0.9929
   * - VC4, each corner's layer RC
     - 2.2294 / 2.8578
     - 1.1530 / 1.5167
     - 0.7420 / 0.9702

Global route
------------

VC2 showed that the tree stage names 5,635 nets like their buffers, which only the final stage renames. The SPEF reader took the nodes of such nets for pins of the buffer and dropped them, and the netlist step read the SPEF with most tree nets bare:

.. code-block:: text

   Warning 1652: build/P6/views_grt/csce_ss.spef line 92204, pin core_free_clk_leaf_0:7 not found.
   views_check: FAIL 323756 more warnings reading csce_ss.spef
   views_check: 349 drivers without parasitics, 42337 of them with loads

Every views session and the check's block step now apply the final stage's renames (``rename_for_readers``) after reading the database, and the netlist step fails on any warning of the SPEF reader. The output above is that step's on VC2's views, and ``tests/views/run_tests.sh`` has a new case of a SPEF whose nodes carry their buffer's name. Its nine cases failed as expected on VC4's views. The estimated SPEF also took the platform's ``setRC.tcl``, while the flow's stages use the calibre-derived layer RC of ``flow/layer_rc.tcl``. It now takes the figures of its own corner, and ``make views`` ends with the source of each corner's parasitics:

.. code-block:: text

   views: parasitics of ss estimated from global routing with the max rules' layer RC of flow/layer_rc.tcl, not extracted

In VC3 the ports, abstract, netlist and block steps pass at every corner and in both modes. The model step fails at each corner on four windows:

.. list-table:: Model against block, VC3, ns
   :header-rows: 1

   * - Window
     - ss
     - tt
     - ff
   * - ``axi_irq`` earliest
     - 5.6145 / 6.1756
     - 2.9992 / 3.3518
     - 1.9575 / 2.1916
   * - ``smp_clk_valid`` latest
     - 8.3387 / 10.8901
     - 10.3691 / 11.7968
     - 11.1647 / 12.1127
   * - ``scan_in[0]`` latest
     - 10.3073 / 12.8420
     - 11.5224 / 12.9172
     - 11.9565 / 12.8720
   * - ``scan_in[1]`` latest
     - 9.7797 / 12.0446
     - 11.0822 / 12.3229
     - 11.6751 / 12.5031
   * - Largest difference of the other 489 windows
     - 0.0095
     - 0.0052
     - 0.0028

``smp_clk_valid`` is the small case's input ``c``. The block bounds it by ``set_max_delay 12.698 -ignore_clock_latency``, and the model's setup arc takes off the clock insertion of the synchronizer's first register, 2.551 ns at ss, which the bound does not count. With ideal clocks (VC1) the two agreed. ``scan_in[0]`` and ``scan_in[1]`` are timed in the block from ``core_clk`` and fall under the same kind of bound. Their chains start on the sample tree, but the shift stage's hold repair put a delay cell between each port and its buffer (``hold7133``, a ``dlygate4sd3_1``, and ``hold7689``, a ``dlymetal6s2s_1``), and the functional constraints' ``chain_head`` follows buffers only. Their earliest windows also left the comparison (493 windows against 495), since ``core_clk`` to ``smp_clk`` has no hold check. The constraints were left as they are.

The 9.5 ps at ss are earliest arrivals of ``est_data`` and ``fft_ready``, where the model takes the late clock arrival too. They pass the check's 0.01 ns, but with little room.

IR at the strap-end feed
------------------------

Sign-off's ir check feeds each supply net at its block pins, here the met5 strap ends, and takes the power of its workload run with parasitics that it extracts from the routes. On ``6_1_grt.odb`` (IR1) it stopped before the workload, where the written netlist holds a cell and a net of one name:

.. code-block:: text

   ERROR: Cannot add cell `\_42901__copy25_skew0' because a signal with the same name was already created

On a copy with the final stage's renames (IR2, ``6_1_grt_named.odb``) the workload ran, and the check stopped after 560 s:

.. code-block:: text

   [WARNING RCX-0107] Nothing is extracted out of 87915 nets!
   ERROR ir           0 of 1 items passed, 560 s
           error run: extraction found no routed net

The check therefore accepts only a detailed-routed database, and none exists with the strap-end pins. The drop per rail against the specification's 3% is not measured.

Not checked
-----------

No view was built from a routed database, so extraction of each corner's SPEF and sign-off's ``rebuilt`` check were not run, and ``handoff/`` was not rebuilt. P6's database holds two pins at each strap end, 3.2 um long from the power grid stage and 1.6 um long inside them, and the abstract passes on both.
