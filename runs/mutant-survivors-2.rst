Checks for the mutants that survived on the RTL with the idle gates
===================================================================

The idle-power change (merge ``2e246e9``) moved the top's draw, so the top's mutant check was first
run again on the frozen RTL of ``d2dbca4`` with the testbench of ``2673165`` (run
``sig-mut-top-0``). It caught 20 of 30 over all modules and 15 of 20 in control logic. The
partition's figures before the change, 22 of 30 and 14 of 20, are those of its whole sign-off run
on the same RTL (``runs/signoff.csv``). Each level was run with ``signoff run signoff/NAME.toml
--only design,bench,mutants``, with ``-j 3`` before the change and ``-j 2`` for the two levels run
together after it, each with its own ``--out`` folder. The RTL was not changed, so the same
50 mutants were judged at each level before and after.

Cause
-----

Each survivor's change was taken from the run's ``mutants.csv``, or for the partition from its
mutant model, where the selected bit names the gate it drives, and followed through the RTL to the
top's ports. Five of them break a rule of the specification or the interface in a case that no run
reached:

* Top mutants 8 and 29 lose the remap entries of ``u_sub1``. Mutant 8 writes every remap entry
  into the repair table and the other way round, and mutant 29 holds bit 0 of the table set at 0,
  so an entry of an odd set lands in the even set below it. The copy of ``test=errors`` spares row
  0x0220 of bank 3 of partition 1, whose remap set is 0x21. Its lookups then miss, and every later
  access goes to the old row, which still holds the right data, so nothing that the run read was
  wrong. No run checked that the old row was left.
* Top mutant 22 drops ``host_rsp1_poison`` to 0 at the first ck_half edge at which lane 1 holds its
  response without a handshake. The sender must hold the payload until the transfer. No poisoned
  response ever waited in a lane's egress register.
* Partition mutant 1 lets a host write be activated early, in the row it names before the lookup.
  A write to a spared row with its bank closed then opens the old row. No document said that only
  reads are activated early, so no run looked.
* Partition mutant 7 forces group 5 (slots 40 to 47) into the write-completion pick's search above
  its start. Once the pick has passed slot 47 with completions still held in slots 48 and above,
  it takes slot 40, which is empty by then, and sends that slot's last completion again. Slots past
  47 fill only when more than 48 completions wait in one partition, which needs a lane that holds
  its responses under writes alone. The held responses of ``test=random`` mixed reads into traffic
  on all lanes and never reached them.

Fix
---

The specification now states, in the partition's early activate step, that writes are never
activated early, so that a write to a moved row opens only the spare row. The other checks come
from rules already written. Each is added to an existing run, and no run was added, renamed or
moved.

==========================================================  ========================  ===================================
Check                                                       Run                       Mutant that fails it
==========================================================  ========================  ===================================
Every lane holds its responses while the single and         ``test=errors``           top 22, lane 1's poisoned read
double error reads return, double errors first                                        returned clean with wrong data
Neither RD nor WR of row 0x0220 of partition 1 after its    ``test=errors``           top 8 and 29, a RD of the old row
spare job                                                                             957 cycles after the job
A write to spared row 0x0230 of partition 0 after the idle  ``test=reset_core``       partition 1, an ACT of the old row
warm reset opens no ACT of that row                                                   7 cycles after the write
Lane 0 holds the completions of 60 writes to partition 0    ``test=random``           partition 7, a completion with tag
for 800 cycles, then takes them, each exactly once                                    78 sent again in every ck_half cycle
==========================================================  ========================  ===================================

Each check was first seen to fail on sign-off's mutant model of its level, built from the mutant
check's own files with the new testbench, with the mutant switched on by ``+signoff_mutant=N``, and
to pass with no mutant on and on the RTL. The runs after the change repeat this. The double errors
of ``test=errors`` are now placed in the order 11 down to 0, so the first response that each lane
holds is a poisoned one.

Results
-------

The run before the change at the top is ``sig-mut-top-0``, on commit ``2673165``. The runs after
it are ``sig-mut-top-1`` and ``sig-mut-sub-1``, on commit ``af52e62``.

=================================  =================  =================  ================
Figure                             Before             After              Required
=================================  =================  =================  ================
Partition, all modules             22 of 30 (73.3%)   24 of 30 (80%)     26 of 30 (85%)
Partition, control logic           14 of 20 (70%)     14 of 20 (70%)     14 of 20 (70%)
Top, all modules                   20 of 30 (66.7%)   23 of 30 (76.7%)   26 of 30 (85%)
Top, control logic                 15 of 20 (75%)     15 of 20 (75%)     14 of 20 (70%)
=================================  =================  =================  ================

The sign-off reports of the runs after the change::

    dmc_subchannel  OPEN  mutants  1 of 2 items passed, 2314 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    okehampton_dmc  OPEN  mutants  1 of 2 items passed, 2283 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

Both levels miss the bar over all modules, and control logic passes at both. Mutants 1 and 7 were
caught at the partition, and 8, 22 and 29 at the top.

The design and bench checks passed in the same runs, 14 of 14 and 15 of 15 items at the partition
and 14 of 14 and 16 of 16 at the top, with the read rate of 1,000 and the activate latency of 4
unchanged. The twelve runs took 34.0 s of Verilator CPU time together at the top and 38.1 s at the
partition, against the 40 s allowed, on a machine loaded by other jobs, where the top's run before
the change took 42 s. The longest runs are ``test=reset_core`` (6.1 s and 9.4 s) and ``test=copy``
(7.2 s and 7.6 s). The held write completions add about 1,500 cycles to ``test=random`` and the
held error reads about 300 to ``test=errors``.

Not caught
----------

Each survivor was followed to the ports. None is marked "no test yet" below unless it may still
break a rule in a case that no run makes.

At the partition:

======  =====================  ================================================================================
Mutant  Module                 What it changes, and why no legal test tells it apart
======  =====================  ================================================================================
0       ``dmc_bank_timers``    An ACT of bank 23 whose precharge wait has run out loads that wait with 1,020
                               DRAM clocks in place of tRAS, because the step of the old wait wraps below
                               zero and the longer of the two is kept. The next PRE of bank 23, and a PREab
                               or REFab that needs every bank closable, then waits about 255 cycles. The
                               documents bound no precharge. A refresh then waits at most about 280 cycles,
                               within its 512, and in a repair the PREpb after tPGM is no later while tPGM
                               is at least 256. The second full-load job of ``test=copy`` was tried on bank
                               23 and ended in the same 3,169 ``ck_half`` cycles, because under load its rows
                               stay open longer than that anyway. Speed only.
2       ``dmc_scheduler``      In the pick of activates and precharges, entry 18 no longer ranks ahead of
                               entry 13. That matters only when entry 13 was freed and taken again while
                               entry 18 waited, and both then need an ACT or a PRE with no older request
                               needing one. Both are then picked, and the command goes to the OR of their
                               banks and rows. A row hit that frees entry 13 quickly is taken again by the
                               third request after it, before entry 18 is filled, and bursts with a tRCD of
                               150 DRAM clocks, tried on a copy of the testbench, did not place the two
                               there (no test yet).
9       ``dmc_core``           The ``ck_work`` enable loses the table write term. The tables and the
                               sparing port run on ``ck_core``. Power only.
13      ``dmc_dfi_data``       The read buffer's half 1 write follows ``decode_half_q`` alone, which is set
                               only in the cycle after a first half was taken, when the second half always
                               follows. Equal in legal use.
21      ``dmc_host_port``      Bit 3 of the pending reserved-credit count is held at 0. Four reserved
                               entries and four credits keep the count below 8. Equal in legal use.
25      ``dmc_clocking``       The ``ck_work`` enable is held on. Power only.
======  =====================  ================================================================================

At the top:

======  ==========================  ==========================================================================
Mutant  Module                      What it changes, and why no legal test tells it apart
======  ==========================  ==========================================================================
1       ``dmc_find_first``          In ``u_sub2``'s read pick, when the pick wraps and group 5 (lines 40 to
                                    47) holds the lowest ready line, an even line 44 or 46 with lines 40 to
                                    43 not ready gives the odd line above it. Lines are taken lowest free and
                                    freed only by the pick, which moves up from its start, so line 44 holds a
                                    read only while lines 0 to 43 are all taken. At most about a dozen of
                                    those can wait for their burst, so the pick must pass some 30 ready lines,
                                    one a ``ck_half`` cycle, before it reaches line 44, whose burst has
                                    returned by then. The pick cannot pass line 44 unready, so group 5 is
                                    never the lowest ready group at a wrap. Equal in legal use.
6       ``dmc_scheduler``           A speculative row of ``u_sub3`` may be picked for closing in the cycle its
                                    bank is picked. The close is checked again at issue. Speed only.
9       ``okh_egress_fifo``         One term of the thermometer sum in lane 0's room decision is held at 1, so
                                    one partition is refused room in a state where the free entries equal that
                                    sum. The room never exceeds the free entries, no response is lost or sent
                                    twice, and the read rate stays at 1,000. Speed only.
10      ``dmc_age_matrix``          The age bit between entries 8 and 12 of ``u_sub3`` is inverted in every
                                    cycle after the younger one is written, so it is wrong at odd cycles
                                    from that write. Entries are written at ck_half edges, and a RD is picked
                                    in the cycle before its slot, which falls at an even cycle from them, so
                                    the row-hit order is never wrong. The activate pick can be, but a check of
                                    it was not kept (see Not checked). No test yet.
15      ``dmc_dfi_data``            A term of ``u_sub3``'s ``ck_work`` enable that the burst's other terms
                                    also hold. Power only.
23      ``okehampton_dmc``          ``rsp_room[4]`` of ``u_sub3`` is 1 during ``rst_core`` too, when the
                                    partition's return logic is in reset and sends nothing. Equal in legal
                                    use.
25      ``okh_partition_stage``     The reset value of bit 0 of ``u_stage2``'s status summary. The registers
                                    read only bit 3 of each summary. Equal at every port.
======  ==========================  ==========================================================================

The top's control survivors (97, 99, 102, 103 and 109) were not followed, because control logic
passes. Three of them match earlier survivors: the tRCD step of a CAS wait, the round-robin start
of write completions, and the block row that follows every command of a job.

Not checked
-----------

An activate-order check was tried on a copy of the testbench with early activate off and a tFAW
of 255 DRAM clocks, so that reads wait in the queue for the four-activate window. On the RTL,
partition 3 then gave a window slot to bank 25 while older reads of banks 6 and 24 waited, so the
check failed without any mutant and was not kept. Whether the RTL breaks the rule that the
oldest request needing an activate goes first, or whether those reads were held by a timing rule
that the testbench does not see, was not settled.

A first version of that copy used a tRCD of 160 DRAM clocks with the reset tRAS of 135. The RTL
then never answered two reads that needed a precharge of the bank whose row an older read still
waited to read: the younger read closed the row once tRAS had passed, and the older one opened it
again, without end. The documents do not require tRAS to be longer than tRCD, as every DDR5 speed
bin has it.

The mutant models were built from the mutant check's files of ``sig-mut-top-0`` and of a
partition run that was stopped once its model had been written. The new checks were run with seed
1 only, and not on a netlist. Sign-off's gatesim and coverage checks were not run.
