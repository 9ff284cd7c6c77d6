Checks for the mutants that survived the sharpened testbench
============================================================

The mutant check of sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts one as caught when a testbench run fails or hangs on it. On commit ``baacb1c`` the
testbench caught 21 of 30 and 13 of 20 at the partition, and 22 of 30 and 13 of 20 at the top,
against the specification's 26 of 30 and 14 of 20. Each level was run with ``signoff run
signoff/NAME.toml --only mutants -j 3 --out build/sig-mut-NAME`` (runs ``sig-mut-dmc_subchannel``
and ``sig-mut-okehampton_dmc``, before and after the change). The RTL was not changed, and the
draw did not move, so the same 50 mutants were judged at each level before and after.

Cause
-----

Each survivor's change was followed from the sign-off's ``mutants.csv`` through the RTL to the
ports that the testbench sees. Three of the partition's survivors break a rule of the
specification in a case that no run reached:

* Mutant 22 lets the partition's TIMING0 copy load whenever ``cfg_addr`` is 0, valid or not. The
  top keeps the last ``cfg_`` address and data after a ``ck_quarter`` reset, so the copy takes
  back the last TIMING0 written, where it must return to its reset value. The ``ck_quarter``
  reset run wrote TIMING0 before PPR, so the address held was never 0. This is the mutant that
  the partition lost when the testbench began holding the design's assertions off.
* Mutant 31 drops bit 4 of the address of remap way 1, so way 1 of set ``s`` and of set
  ``s ^ 0x10`` are one entry. The copy run used way 1 in one set only.
* Mutant 106 lets the refresh controller count a refresh as served when it is granted in the
  first cycle of a warm reset, a command that the reset keeps off the DFI. The refresh due is
  then lost, and the next REFab comes a whole tREFI late. No run placed a warm reset on that
  cycle.

At the top, mutant 94 lets ``u_sub3`` send PPR_DONE before its repair sequence has ended, so the
job moves to its write-back early. The write-back waits for the sequence inside the partition,
so no data goes wrong, but JOB_STATUS shows the write-back phase where the sequence still runs.
No run read JOB_STATUS around the end of a repair. Two more top survivors change outcomes that
the specification fixes: mutant 10 changes the age order of one pair of queue entries of
``u_sub3`` (the scheduler picks the oldest row hit first), and mutant 1 picks a wrong
read-return line of ``u_sub2`` after the pick wraps. No run measured the age order or held
enough responses to fill the read buffers, so checks for both were added, though neither
mutant fails them.

Fix
---

The checks below come from the specification and the interface document. Each is a task of its
own, called at the end of an existing run. No run was added, renamed or moved.

=========================================================  ========================  ===================================
Check                                                      Run                       Mutant that fails it
=========================================================  ========================  ===================================
Every partition keeps a tRCD of 160 written last, and      ``test=reset_quarter``    partition 22, RD 164 DRAM clocks
drops it at the next ``ck_quarter`` reset                                            after its ACT after the reset
Two spare jobs in remap set 0x1B of partition 0, then no   ``test=copy``             partition 31, a RD of row 0x0202
access to any of the four spared rows of sets 0x0B and                               of bank 11 after the jobs
0x1B
Warm resets 4, 3 and 2 cycles before a REFab of partition  ``test=reset_core``       partition 106, the REFab due at
0, with every due refresh served within 512 cycles                                   cycle 37019 not issued
64 reads of one row on each partition from one lane, with  ``test=latency``          no drawn mutant (an age pick that
every RD in arrival order                                                            takes the youngest candidate, on a
                                                                                     copy of the RTL)
JOB_STATUS read back to back through repairs on            ``test=repair``           top 94, the write-back phase 389
partitions 0 and 3, with no write-back phase within 16                               cycles before the exit MRW
cycles of the exit MRW
Every lane holds its responses for 800 cycles under        ``test=random``           no drawn mutant (384 requests open
random traffic, then takes half and then all of them                                 at the hold, all answered)
=========================================================  ========================  ===================================

The partition's mutants were first run one at a time on sign-off's mutant model with the new
testbench, and each failed as listed, as it did in the run after the change. Top mutant 94
failed in that run. The repair exit check was also seen to fail on a copy of the RTL outside the
repository in which PPR_DONE comes in each of the 15 cycles after the exit MRW, with the
write-back shown 13 and 14 cycles after it. The age check was seen to fail on a copy whose age
pick takes the youngest candidate (59 of 64 RDs out of order on each partition). Every run
passes on the RTL in Verilator and on both mutant models with no mutant switched on.

The tRCD of 160 DRAM clocks is longer than the reset value, so the DRAM model's timing rules
hold with either value. The refresh check predicts the next REFab of partition 0 from its last
one, because an idle partition with every bank closed issues each REFab a fixed time after its
due. A REFab that followed a PREab is taken from the PREab's cycle, where a REFab alone would
have been. The repair exit check also fails when no JOB_STATUS read fell in the 16 cycles after
the exit MRW, so it cannot pass without reading the phase there.

Results
-------

The runs before the change are on commit ``baacb1c`` and those after it on commit ``c7fd1f6``,
each named after its level as above.

=================================  =================  =================  ================
Figure                             Before             After              Required
=================================  =================  =================  ================
Partition, all modules             21 of 30 (70%)     23 of 30 (76.7%)   26 of 30 (85%)
Partition, control logic           13 of 20 (65%)     14 of 20 (70%)     14 of 20 (70%)
Top, all modules                   22 of 30 (73.3%)   22 of 30 (73.3%)   26 of 30 (85%)
Top, control logic                 13 of 20 (65%)     14 of 20 (70%)     14 of 20 (70%)
=================================  =================  =================  ================

The sign-off reports of the runs after the change::

    dmc_subchannel  OPEN  mutants  1 of 2 items passed, 1505 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    okehampton_dmc  OPEN  mutants  1 of 2 items passed, 1593 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

Control logic passes at both levels, and all modules miss at both. At the partition, the two
checks that were added only for the top (age order and held responses) catch nothing new, and
of the top's survivors only mutant 94 was caught.

Sign-off's bench check of the top was run after the change (``signoff run
signoff/okehampton_dmc.toml --only design,bench -j 3``, run ``sig-bench-okehampton_dmc``). It
passes 16 of 16 items, with the read rate of 1,000 and the activate latency of 4 unchanged. Its
twelve runs took 36.8 s of Verilator CPU time together, against the specification's 40 s, on a
machine loaded by other jobs. The six runs that did not change took 13.8 s of that, where the
record of the first sharpening gives 13.5 s for all twelve, so the machine ran about twice as
slow. The longest runs are ``test=reset_core`` (7.3 s) and ``test=copy`` (6.5 s), and the three
warm resets at a REFab and the two spare jobs in set 0x1B take most of what was added.

Not caught
----------

Each survivor below was followed to the ports. Those marked "no test yet" may still break a rule
of the specification in a case that no run makes. The others are equal to the RTL in legal use,
or change only speed, priority or power, for the reason given. Those marked "proved" were shown
equal to the RTL by ``scripts/mutant_proofs.py`` (see below). For the others the argument given
is all there is.

At the partition:

======  =====================  ================================================================================
Mutant  Module                 What it changes, and why no legal test tells it apart
======  =====================  ================================================================================
0       ``dmc_bank_timers``    The precharge wait of bank 23 runs down from 1,020 and starts again, so a PRE
                               of that bank, and a PREab, waits up to 241 cycles. Outside a repair the refresh
                               stays inside its 512 cycles, and the specification bounds no precharge. Inside a
                               repair of partition 0 with a tPGM of 256 cycles, the PREpb after tPGM waits too,
                               and a refresh that falls due after the entry MRW could then miss its 512 cycles.
                               No run repairs partition 0 with that tPGM and a refresh due (no test yet).
1       ``dmc_scheduler``      Writes are activated early too. The specification gives early activate to reads
                               and bounds no write latency, so this is speed only.
7       ``dmc_find_first``     The write-completion pick sees slots 40 to 47 as holding a completion when none
                               of them does. No run, the held responses with 384 requests open among them,
                               showed a wrong or lost completion. Not followed further (no test yet).
9       ``dmc_core``           The ``ck_work`` enable loses the table write term. The tables and the sparing port
                               run on ``ck_core``, and ``table_busy`` raises the enable from the next cycle, so
                               this is power only.
13      ``dmc_dfi_data``       The read buffer's half 1 write follows ``decode_half_q`` alone. That flag is set
                               only in the cycle after a first half was taken, when the second half always
                               follows, because a burst fills two whole cycles. Equal in legal use.
21      ``dmc_host_port``      Bit 3 of the pending reserved-credit count is held at 0. At most four reserved
                               entries exist and the top holds four credits, so the count never reaches 8.
                               Equal in legal use.
25      ``dmc_subchannel``     ``sts_summary[2]``, which the top never reads (as top mutant 26 shows).
======  =====================  ================================================================================

======  =====================  ================================================================================
Mutant  Module                 What it changes, and why no legal test tells it apart
======  =====================  ================================================================================
93      ``dmc_request_queue``  Requests to one line index of different rows are linked as one line, so they
                               keep their arrival order. Speed only.
96      ``dmc_dfi_command``    The copy line register keeps its value over a reset. It is shifted from a reset
                               register and leaves the partition only with a COPY_LINE_DONE, whose valid bit is
                               reset. Equal in legal use at the top's ports.
98      ``dmc_request_queue``  A host entry of a row under copy is not marked moved, so it waits for the window
                               to close once its line is copied, in place of going to the spare row at once.
                               The specification lets requests to a row under copy wait longer. Speed only.
103     ``dmc_scheduler``      The repair drain no longer waits for the command pipeline. The drain counts four
                               cycles under ``hold`` first, which empties the pipeline. Equal in legal use.
104     ``dmc_refresh``        The ``ck_work`` enable is always held by refresh. Power only.
107     ``dmc_scheduler``      A pick is taken while maintenance is valid. Every maintenance request comes with
                               ``hold``, under which no pick is ready (proved).
======  =====================  ================================================================================

At the top:

======  ==========================  ==========================================================================
Mutant  Module                      What it changes, and why no legal test tells it apart
======  ==========================  ==========================================================================
1       ``dmc_find_first``          After the read pick of ``u_sub2`` wraps, one group of eight lines gives an
                                    odd line for the even one below it. No run, the held responses among them,
                                    showed a wrong or lost response. Not followed further (no test yet).
6       ``dmc_scheduler``           A speculative row of ``u_sub3`` may be picked for closing in the cycle its
                                    bank is picked. The close is checked again at issue, where a bank used in
                                    the last two cycles waits, so it can only close a row too early. Speed only.
7       ``okh_egress_fifo``         Lane 1 counts 2 partitions more or fewer that want it when it gives room to
                                    those that do not. A partition that did not want the lane at an edge holds
                                    no response for it at the next, so that room is never used. Equal in legal
                                    use.
10      ``dmc_age_matrix``          One age bit of ``u_sub3`` takes the inverse of its next value in every
                                    cycle outside reset. The age check, with up to 43 entries queued, saw every
                                    RD in order, so that pair is not held there, or not in the wrong phase.
                                    Not followed further (no test yet).
15      ``dmc_dfi_data``            A term of the ``ck_work`` enable of ``u_sub3`` that the write burst's other
                                    terms also hold. Power only.
22      ``okh_arbiter``             A host capacity of -1 in place of 0 while the controller is forced, which
                                    grants no lane either (proved).
23      ``okehampton_dmc``          ``rsp_room[4]`` of ``u_sub3`` is 1 during ``rst_core`` too. The partition
                                    synchronizes the same pin in two ``ck_core`` stages of its own, so its
                                    return logic is in reset then and sends nothing. Equal in legal use.
26      ``okh_partition_stage``     The reset value of bit 0 of ``u_stage2``'s status summary. The registers
                                    read only bit 3 of each summary, so bits 0 to 2 drive nothing. Equal at
                                    every port.
======  ==========================  ==========================================================================

======  ==========================  ==========================================================================
Mutant  Module                      What it changes, and why no legal test tells it apart
======  ==========================  ==========================================================================
90      ``dmc_refresh``             The ``ck_work`` enable of ``u_sub1`` waits one cycle longer when a refresh
                                    falls due. The refresh controller runs on ``ck_core``. Power only.
98      ``dmc_bank_timers``         The CAS wait of one bank of ``u_sub3`` no longer stops at 0 when stepped.
                                    As followed in the record of the first sharpening, this is the step of the
                                    tRCD load, which differs only for a tRCD below 4 DRAM clocks, far below any
                                    DDR5 part. Not followed again.
100     ``dmc_return_scheduler``    The write-completion pick of ``u_sub0`` always starts at slot 0. Every
                                    completion is still sent, and the specification orders no responses.
                                    Priority only.
103     ``dmc_copy_window``         The block row of ``u_sub1`` follows the row of every sparing command. Every
                                    command of a job carries the job's row, and REMAP_WRITE and REBUILD_DONE
                                    leave the row field as it was, so the block row does not change while the
                                    block is set. Equal in legal use.
104     ``dmc_bank_timers``         The precharge wait of ``u_sub2`` takes the new wait in place of the longer
                                    one. As followed in the record of the first sharpening, this is the load at
                                    an ACT, whose tRAS is always the longer. Not followed again.
108     ``okh_sparing_controller``  The way choice reads a log word of the cycle before. It matches the job's row
                                    only if the row already has a remap entry, and the interface forbids a
                                    spare job for such a row. Equal in legal use.
======  ==========================  ==========================================================================

Proofs
------

``scripts/mutant_proofs.py`` makes each mutant as a text change in a copy of its RTL file outside
the repository, reads the RTL and the copy in Yosys, and proves them equal over the named module
with ``equiv_make``, ``equiv_simple`` and ``equiv_induct``. Only a proof passes. A time-out or a
failed proof fails.

Signals that the mutant changes by design, such as the arbiter's host capacity, are hidden in
the copy, so only what they drive is compared. ``make check-mutant-proofs`` runs the proofs, and
on commit ``23bd0ad`` it took about four minutes, most of it on ``dmc_core``::

    dmc_subchannel mutant 107: proved, exit 0; Equivalence successfully proven!
    okehampton_dmc mutant 22: proved, exit 0; Equivalence successfully proven!
    2 passed, 0 failed

``make check-mutant-proofs-case`` runs the script on ``tests/cases/mutant_proof_unequal.json``,
an arbiter that gives a partition with room for three requests one lane in place of two, and
fails as it must, with 8 equivalences left unproven. With ``--expect-fail`` that case passes,
and only a case that Yosys finds unequal passes that way, not one that stops with an error.

A proof of top mutant 26 over the whole top, with the partitions and SRAMs as black boxes, was
tried and dropped. ``equiv_simple`` proved 32,559 of 32,563 equivalences. The other four stay
open, because the stage register keeps its unused bits, and ``equiv_induct`` then stops on the
SRAM black boxes. Mutant 26 therefore rests on the argument in its row.

Not checked
-----------

The new checks were run on the RTL and on the mutant models in Verilator with seed 1, not on a
netlist, so gate-level simulation of them was not run, and the runs are longer now. Sign-off's
gatesim check was not run, nor its bench check at the partition. The reasons given for the unproved
survivors are arguments over the RTL, not proofs. Partition survivors 0 and 7 and top survivors
1 and 10 may still break the specification in a case that no run makes. The top's own check
did not look for survivors that change only unused outputs, because the design is too large.
