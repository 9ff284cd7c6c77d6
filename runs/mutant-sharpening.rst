Sharper bench checks for the surviving mutants
==============================================

The mutant check of sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts one as caught when a bench run fails or hangs on it. On commit ``a8d075a`` the bench caught
17 of 30 and 12 of 20 at the top, and 18 of 30 and 11 of 20 at the partition, against the
specification's 26 of 30 and 14 of 20. The RTL was not changed. Each survivor's change was read in
``mutants.csv`` and run again on the mutant model, in each bench run, to see what it breaks at
the ports.

Cause
-----

Most survivors broke something that the bench saw but did not judge. The workload run printed its
read rate and never failed on it, so a bank timer that lets a RD be picked before it may issue
(top mutant 2) cut the rate to 710 without a failure. The register run read only bit 0 of each
PSTATUS word, and nothing read ``LOG_STATUS`` after the log was written. The DRAM model allowed a
refresh between the guard keys and the ACT of a repair, waited only 32 DRAM clocks after an MRW,
and did not check the restart at all. The error run flipped random bits, so a decoder that
corrects one bit position wrongly was reached only by chance.

The other survivors are listed under Not caught.

Fix
---

Each check below comes from the specification or the interface document. The table names the
mutant on which it was seen to fail, run on the mutant model with that mutant switched on.

=================================================================================  ==================================  =========================================================
Check                                                                              Run                                 Mutant that fails it
=================================================================================  ==================================  =========================================================
Read rate at least 1,000 lines per 1,000 ck_half cycles                            ``test=workload``                   top 2 (710), partition 12, 24, 95 and 111 (758 to 803)
No RD or WR from 5 to 100 cycles after ``div_sync``                                every run                           top 27, a RD 59 cycles after ``div_sync``
PSTATUS read whole after a cold start                                              ``test=registers``                  top 20, ``00800081`` for ``00000081``
``LOG_STATUS`` stays 0 after log reads                                             ``test=copy``, ``test=reset_core``  top 28 in ``test=reset_core``, ``08020000``
A second spare job in the first job's remap set                                    ``test=copy``                       top 28, a read of the first job's row returned other data
Single errors at all 39 positions of all eight beat lanes                          ``test=errors``                     partition 4, data bit 9 left uncorrected
A clean copy reads lines 0 to 31 before its first copy write                       ``test=errors``                     top 106, two lines outside the batch
A refresh due inside a repair is served before the exit MRW                        ``test=repair``                     top 8, due near cycle 13957 and no REFab
A row keeps only its moved log entry                                               ``test=copy``, ``test=reset_core``  not seen failing
64 DRAM clocks after every MRW, and a refresh in repair mode only before the exit  every run                           not seen failing
=================================================================================  ==================================  =========================================================

The partition's mutant 2, a lost term of the age pick, now hangs the copy drain of
``test=errors``, whose timing the error sweep has moved. The PSTATUS check takes the bits that
status word 3 does not list as 0. The quiet repair takes its due times from a REFab of the idle
partition, because a changed tREFI takes effect at no known phase, and it fails when no refresh
fell due inside the sequence, so it can't pass without testing anything. The 64 DRAM clocks after
an MRW are the figure of the Interface (DFI), which covers tMRW and tMRD of the JEDEC DDR5 SDRAM
standard (timing parameter tables).

Results
-------

Both levels were run with ``signoff run CONFIG --only lock,design,bench,mutants -j 3`` on commit
``e820442``. All twelve runs pass on the RTL at both levels, in 13.5 s of Verilator CPU time together
at the top.

=================================  ==============================  ==============
Figure                             Before                          After
=================================  ==============================  ==============
Top, all modules                   17 of 30 (57%)                  22 of 30 (73%)
Top, control logic                 12 of 20 (60%)                  13 of 20 (65%)
Partition, all modules             18 of 30 (60%)                  22 of 30 (73%)
Partition, control logic           11 of 20 (55%)                  13 of 20 (65%)
Required                           26 of 30 (85%), 14 of 20 (70%)
=================================  ==============================  ==============

The sign-off reports of the runs after the change (``sig-top-after`` and ``sig-sub-after``)::

    okehampton_dmc  fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    okehampton_dmc  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    dmc_subchannel  fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
    dmc_subchannel  fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The draw did not move, so the same 50 mutants were judged before and after. Both levels miss
both bars, and the mutant rows stay in the pending list.

Not caught
----------

The survivors are below, with what each change does as far as it was followed. Those marked
"no test yet" may break an outcome that the specification fixes; the others were judged
equivalent in legal use, or to change only speed, priority or power.

At the top:

======  ==========================  ==========================================================================================
Mutant  Module                      What it changes
======  ==========================  ==========================================================================================
1       ``dmc_find_first``          the read pick of partition 2 after a wrap, for an even lowest slot (no test yet)
6       ``dmc_scheduler``           a speculative row may close in the cycle its bank is picked (no test yet)
7       ``okh_egress_fifo``         the count of partitions that want lane 1, and so the room left to the others (no test yet)
10      ``dmc_age_matrix``          the age order of two queue entries, priority only
15      ``dmc_dfi_data``            a term of the ``ck_work`` enable that the bank timers also hold, power only
22      ``okh_arbiter``             the lanes' share while the controller is forced, nothing either way without room
23      ``okehampton_dmc``          ``rsp_room[4]`` of partition 3 during ``rst_core``, when it sends nothing
26      ``okh_partition_stage``     the reset value of ``sts_summary[0]`` of partition 2, which the top does not use
90      ``dmc_refresh``             the ``ck_work`` enable one cycle later when a refresh falls due, power only
94      ``dmc_ppr_sequencer``       PPR_DONE right after the exit MRW, not 16 cycles later (no test yet)
98      ``dmc_bank_timers``         the tRCD load of one bank, which differs only below 4 DRAM clocks
100     ``dmc_return_scheduler``    the round-robin start of write completions, priority only
103     ``dmc_copy_window``         the block row of partition 1 follows every command of a job (no test yet)
104     ``dmc_bank_timers``         the longer of two precharge waits, where the new one is always longer
108     ``okh_sparing_controller``  the way choice when the row already has a log entry, which a new job may not have
======  ==========================  ==========================================================================================

At the partition:

======  =====================  ===============================================================================
Mutant  Module                 What it changes
======  =====================  ===============================================================================
0       ``dmc_bank_timers``    the precharge wait of bank 23 never settles at 0 (no test yet)
1       ``dmc_scheduler``      early activate also for writes, speed only
7       ``dmc_find_first``     the write-completion pick sees slot 44's group as busy (no test yet)
9       ``dmc_core``           a term of the ``ck_work`` enable that others also hold, power only
13      ``dmc_dfi_data``       read-buffer accesses in idle cycles (no test yet)
21      ``dmc_host_port``      the reset value of the reserved-credit count (no test yet)
25      ``dmc_subchannel``     ``sts_summary[2]``, which the top does not use
31      ``dmc_sram_256x32``    remap way 1 folds sets 16 apart, seen only with two way 1 entries (no test yet)
93      ``dmc_request_queue``  requests to one line index of different rows are ordered, speed only
96      ``dmc_dfi_command``    no reset of a copy line register that is loaded before use
98      ``dmc_request_queue``  every queue entry takes the moved flag of each lookup (no test yet)
103     ``dmc_scheduler``      the repair drain does not wait for the command pipeline (no test yet)
104     ``dmc_refresh``        the ``ck_work`` enable held by refresh, power only
106     ``dmc_refresh``        the served toggle may flip in ``rst_core``, when no REFab is granted
107     ``dmc_scheduler``      a pick is taken while maintenance is valid, which waits for an idle pipeline
======  =====================  ===============================================================================

Two checks have not been seen to fail, because no drawn mutant reaches them: a second log
entry for a spared row, and the MRW gap with the refresh position in repair mode. The new checks
were run on the RTL and on the mutant model in Verilator, not on a netlist, with seed 1 only.
