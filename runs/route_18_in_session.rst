Run R8: R7's global route, routed and then repaired in the routing session
=========================================================================

A route read back from disk does not route again in this OpenROAD version (``route_17_converged.rst``, runs R7f to R7h), so the ECO stage could never put diodes or slew repair on a clean route. From ``3962579`` the route stage does both in its own session: ``flow/detail_route.tcl`` routes, keeps the route as ``6_2_1_route.odb`` for the record, and sources ``flow/route_repair.tcl``, which repairs in rounds and routes each round's changes with ``detailed_route`` in the same session. The eco stage is gone; the final stage reads ``6_2_route.odb``.

Checks ahead of the run
-----------------------

- ORFS's gcd, in one session: detailed route (0 violations), an extraction, ``repair_design`` under a fan-out limit of 10 (6 buffers), ``detailed_placement`` (78 cells moved), ``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route`` again. It ended with 0 violations, 0 signal nets without a wire and 0 antenna nets, both with the moved cells' nets' wires taken off first (137 nets) and without. A first form with a slew limit of 0.12 ns on every net ran ``repair_design`` on wire-load models up to 39 GB and was stopped.
- A dry run of ``flow/route_repair.tcl`` on R7f's route read from disk, with ``detailed_route`` replaced by a stub (scratch script, not in the repository). Its extraction gave R7s's sign-off figures (setup +0.128 ns at ss, hold +0.014 ns at ff, 357 slew misses, 586 antenna nets), which shows that the renaming ahead of extraction works. It found two faults, both fixed before run R8's last start:

  - ``repair_design`` stopped the session on RSZ-3006: it inserts no buffer ahead of a dont_touch load, and the freed reset root nets' loads were the held branch buffers.
  - In round 3, the net that round 1 had made on the root of ``cfg_domain_reset`` (``net9293``) met the held ``cfg_domain_reset_branch2_2`` with the same error. Since ``bf983fb`` every dont_touch mark comes off for ``repair_design`` alone and goes back on by name after it (4,120 of 4,120 in run R8).

Run R8
------

R7's ``6_1_grt.odb`` (``8bf23bf``) with ``bf983fb``'s route stage, 14 threads, ``DETAIL_ROUTE_ITERATIONS=64``. Two earlier starts are not counted: the first was stopped in pass 2 by a mistaken process kill, and the second was stopped in its first repair round once the dry run had found the RSZ-3006 fault of round 3.

The route repeats R7f's counts at every pass (62,659 after pass 0, 0 after pass 19), in 5,146 s with pin access (5:16) on 14 threads, against R7f's 5,560 s on 11.

Round 1 read R7s's sign-off figures on its extraction: 0 failing endpoints, 357 slew misses, 586 antenna nets. It put:

- 25 guard buffers on pins more than 5 times over the antenna ratio, among them the SRAM inputs;
- the slew repair at a 10% margin: 551 slew misses found, 467 cells resized, 66 buffers on 163 nets, the reset roots among them;
- 2 hold buffers at a 0.02 ns margin; no setup repair was needed.

Then 1,789 nets were routed again in the session: pin access 6:33, then the passes below (from the stage log).

.. code-block:: text

   pass  violations   elapsed   cpu
   0         23,744      3:58   46:45
   1          8,809      3:44   40:56
   2          7,315      2:56   27:12
   3          3,084      4:26   40:24
   4          2,140      4:35   19:47
   5          1,775      4:51   17:06
   6          1,559      5:19   13:32
   7          1,412      5:13   11:31
   8          1,309      9:09   17:23
   9          1,024     11:10   18:43
   10           522      7:32   10:27
   11           347     12:34   14:12
   12           209     12:35   13:02
   13           209

After pass 0 the violations were met1 and met2 shorts in the main (8,810 and 6,756). After pass 9 they were 531 met1 and 261 met2 shorts, with 99 met1 and 108 met2 spacing misses. From pass 8 on, a pass used under two threads' worth of cpu for its elapsed time, and passes 11 and 12 about one: a few workers hold the violations. The round writes its violation report only at its end, so where they sit was not read.

Pass 13 also ended at 209. Pass 14 was running when this record was written, so run R8 has no final database, no antenna or slew figure after the repair and no sign-off. The run was left going.

What the next run should weigh
------------------------------

- Round 1 changes far more than the antennas and the reset roots need. 467 resized cells take every one of their nets off (``unroute_changes``), and those make most of the 1,789 nets. Keeping the wires of a resized cell's nets (same pins, new shapes) leaves the router less to do. On gcd, the round ended at 0 violations either way.
- The diodes get a round and a route of their own (round 2). Putting them in round 1 with the repair saves a route of the whole die's pin access (6:33) and its passes.
- The slew misses that round 1 repairs (551 at a 10% margin) could be repaired at global route with a larger margin, so that the routed design needs less.
- The route of the first round must start early in a session: R7's global route takes 1 h 26 min to route, and this first round was still running after 1 h 40 min.
