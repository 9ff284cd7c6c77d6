Equivalence of the final netlists
=================================

Both levels are now proved equal to their RTL from the synthesized netlist through every layout
stage to the final netlist. The proofs ran on the partition laid out from the sources of commit
``baacb1c`` and on the top laid out from the same sources through global routing, whose detailed
routing and final stage ran with the pins, the flow's make include and the detailed route hook as
they stand from commit ``2ad9008`` on. Each proof holds with ``scan_en`` held low, which is
functional mode.

How the proof runs
------------------

A netlist is written from the flow's database at the end of each stage by
``flow/scripts/stage_netlist.tcl``, without fill, decap and tap cells. Every job then compares
functional copies (``scripts/functional_netlist.py``), in which the scan outputs are taken off
and, from the stitching on, the lockup latches are tied low. The copy refuses a latch whose
output reaches anything but the SI pin of a scan flop, through buffers and inverters, because only
then is the latch never seen while ``scan_en`` is low.

=========================================  =======================================================
Command                                    What it proves
=========================================  =======================================================
``make check-equivalence-LEVEL``           the RTL against the final netlist, in three jobs: the
                                           RTL against the synthesized netlist from reset, guided
                                           by the synthesis stages, then the synthesized netlist
                                           against the scan swap and the scan swap against the
                                           final netlist, with registers paired by name
``make check-equivalence-stages-LEVEL``    each stage netlist against the one before, with
                                           registers paired by name
``make check-equivalence-case``            must fail: the scan swap against a final partition
                                           with one AND2 made an OR2
``make check-lockup-case``                 must fail: the functional copy of a netlist whose
                                           lockup latch also drives an output
=========================================  =======================================================

Only a proof passes. A difference, no answer within the budget, a refused job or a job that left
no result fails the target. The job from the RTL has 300 s and each job between netlists 120 s.
CI runs ``check-equivalence-LEVEL`` at both levels once their layouts are built.

Results
-------

Each pair is one job with three threads. The figures come from single runs of
``make check-equivalence-stages-LEVEL`` and ``make check-equivalence-LEVEL`` on the layouts named
above.

==================================================  ==============  ==============
Stage pair                                          Partition       Top
==================================================  ==============  ==============
synthesis to scan swap (``2_floorplan``)            proved, 6 s     proved, 5 s
scan swap to stitched (``3_1_place_gp_skip_io``)    proved, 10 s    proved, 9 s
stitched to placed (``3_place``)                    proved, 7 s     proved, 7 s
placed to clock tree (``4_cts``)                    proved, 15 s    proved, 8 s
clock tree to global route (``5_1_grt``)            proved, 9 s     proved, 8 s
global route to detailed route (``5_route``)        proved, 6 s     proved, 6 s
detailed route to final (``6_final``)               proved, 7 s     proved, 6 s
==================================================  ==============  ==============

==================================  ==============  ==============
RTL to final, job                   Partition       Top
==================================  ==============  ==============
RTL to synthesis                    proved, 41 s    proved, 38 s
synthesis to scan swap              proved, 5 s     proved, 4 s
scan swap to final                  proved, 12 s    proved, 9 s
whole target, reference included    71 s            63 s
==================================  ==============  ==============

The top's partitions are compared at their pins, through the partition's slow timing view, and
each is proved at its own level. The partition's stitching adds 3 lockup latches and the top's 2.

The top with its register stages
--------------------------------

The same targets ran on the top whose RTL has the register stages of commit ``c733145``, laid out
from the sources of commit ``b7ff2f1`` through global routing and routed with the constraints,
routed repair and detailed route hook of commit ``8d6217a``. Its partitions are those above.

==================================================  ==============
Job                                                 Top
==================================================  ==============
synthesis to scan swap (``2_floorplan``)            proved, 5 s
scan swap to stitched (``3_1_place_gp_skip_io``)    proved, 8 s
stitched to placed (``3_place``)                    proved, 4 s
placed to clock tree (``4_cts``)                    proved, 7 s
clock tree to global route (``5_1_grt``)            proved, 7 s
global route to detailed route (``5_route``)        proved, 5 s
detailed route to final (``6_final``)               proved, 6 s
RTL to synthesis                                    proved, 40 s
synthesis to scan swap                              proved, 5 s
scan swap to final                                  proved, 10 s
==================================================  ==============

The stage targets and the RTL-to-final target together took 174 s.

The stage that lost the proof
-----------------------------

The scan swap keeps every register by name and gives it a scan flop whose SI pin takes its own D
net, and the synthesized netlist is proved equal to it register by register in 6 s. The stitching
adds a lockup latch wherever a chain passes from one clock net to another, which in the partition
means between the branches behind its clock gates. Those latches have no partner in the swap
netlist, and with registers paired the job from the swap to the stitched partition stopped after
44 s without an answer, naming the three latches as registers without a partner. With registers
free, as in the former check from the RTL, the diagnosis named the same latches and the search
ran out of time (1,001 s on an earlier final partition, in `own-checks`_). The checker's setting
that lets unread registers go needs registers free, so it was no way out.

Note that the stitched netlist is proved only from the scan swap. Straight from the synthesized
netlist, the job stopped on the control guard at ``u_host_port.poison_q``, whose output gains a
reader at the next flop's SI pin that the synthesized netlist lacks. The swap netlist already has
an SI pin on every flop, so the RTL-to-final proof goes through it.

The fix
-------

The lockup latches are tied low in the functional copy once the copy has checked that each latch
feeds scan inputs alone. That made the swap-to-stitched job pass in 10 s. The proof from the RTL
is now split at the synthesized netlist, because the synthesis stages guide the search only as
far as that netlist. The job from the RTL is guided by every synthesis stage and its ladder of
register fates, where it first took only the three stages that the synthesis hints name. With
three stages the top's job took 166 s, and the top of commit ``c733145``, whose RTL has the new
register stages, had no answer within 1,500 s (exit 2 at 1,232 s). With every stage the two took
38 s and 41 s. A single job from the RTL to the final partition with the latches tied low
still had no answer when its 600 s ran out (exit 2 at 579 s), and neither had one with the
latches replaced by buffers (588 s).

The figures before the fix come from jobs run by hand with the same settings on the same stage
netlists, and the former figure of the top is that of its item on the pending list, which was
not run again.

=======================================  ====================================  ========================
Check                                    Before                                After
=======================================  ====================================  ========================
partition, scan swap to stitched         no answer in 44 s (3 latches          proved in 10 s
                                         without a partner)
partition, RTL to final                  no answer at 1,001 s (one job), and   proved in 58 s of jobs
                                         at 579 s with the latches tied low    (three jobs)
top, RTL to final                        no answer within 1,500 s (one job)    proved in 51 s of jobs
                                                                               (three jobs)
top of ``c733145``, RTL to synthesis     no answer at 1,232 s (three stages    proved in 41 s (every
                                         as hints)                             stage as hints)
=======================================  ====================================  ========================

Failures seen
-------------

``make check-equivalence-case`` turned the ``AND2x2`` instance ``_071433_`` of the final partition
into an ``OR2x2``. The job found the difference in 12 s at the data input of
``u_core.u_copy_window.entry_window_wait[14]`` and the target failed.

The job from the RTL was run by hand against the synthesized partition with the same instance made
an ``OR2x2``. With the three stages as hints it gave no answer within 600 s (exit 2 at 595 s).
With every stage it gave no answer within its 300 s either (exit 2 at 296 s), although its
diagnosis named one register input that differs and a list of suspect gates. Either way the target
fails, but a gate that synthesis got wrong shows as an undecided proof, not as a difference.

``make check-lockup-case`` failed on ``tests/cases/lockup_misused.v``, because its latch reaches
``u_flag/A`` beside the scan input.

In the first run of the top's RTL-to-final target the job script was changed while its first job
ran, that job left no result, and the table counted it as failed, so the target failed although
the other two jobs passed. The figures above come from later runs.

What is not checked
-------------------

- The scan path is not part of any proof, because the lockup latches are tied and ``scan_en`` is
  held low. The chains are checked by the scan shift check.
- At the top, with two clocks, glitches on clocks and resets and crossings between ``ck_core``
  and ``ck_scan`` are not looked for. In the jobs between netlists the control guard is a
  best-effort one and makes no claim about clock crossings at either level.
- The top's job from the RTL starts from its resets without counting a clock tick, where the
  partition's counts 8 ticks of ``ck_core``. Why the two differ was not traced.
- A difference that synthesis makes shows as no answer from the job from the RTL, not as a
  difference.
- The top's stage netlists were written from its layout as built, without the detailed route
  that make would have run again for the later routing files.

.. _own-checks: own-checks.rst
