Consecutive read rate
=====================

The ``test=workload`` run gained a third read stream (``1ea5e03``). Lane ``n`` reads host line
``n * 0x800 + ((k + n) mod 0x800)`` at step ``k``, and presents its next read only while no lane has had
fewer accepted, so the lanes stay in step and each partition takes one line of one bank group from
the four lanes at four edges running. The window is 2,000 ``ck_half`` cycles from 1,200 ``ck_core``
cycles after the lanes open, with refresh off. On the RTL of ``501d730`` it fails::

    partition 0: 1713 consecutive read lines in 4000 cycles, 856 per 1000 ck_half cycles
    partition 1: 1704 consecutive read lines in 4000 cycles, 852 per 1000 ck_half cycles
    [16903] lanes refused at 85 87 63 55 edges in the window
    ERROR at cycle 16903: consecutive stream: slowest partition returned 852 read lines per 1000
    ck_half cycles, less than the one line per ck_half cycle of a partition

The turns of the partitions at the lanes (section Turns at the lanes, below) mend it. Until then
the rate was not met, and the top kept the RTL and layout of its last sign-off. The stream stays in
the bench as a failing check. In ``test=workload`` it also stopped sign-off's power and IR checks,
which take their activity from that run, and the goal on its read rate, so both streams that cross
the partitions now close ``test=random``, whose rate sets the FIFO depths. There the crossing stream
still gives 1,000 and the consecutive stream fails at 846, from the state that the random traffic
leaves::

    FIGURE crossing_lines_per_kcycle 1000
    FIGURE consecutive_lines_per_kcycle 846
    ERROR at cycle 26339: consecutive stream: slowest partition returned 846 read lines per 1000
    ck_half cycles, less than the one line per ck_half cycle of a partition

The figures below were taken with the stream at the end of ``test=workload``.

Cause
-----

tCCD_L spaces the four RDs of one bank group, so a partition returns other bank groups' lines first
and no longer serves the lanes in turn. A partition offers one of its two output entries at an edge,
and ``rsp_want`` does not say which. Two partitions then often offer one lane at the same edge while
another lane's response waits in a younger entry, and a lane with one free entry gives it to one of
them. Runs of the bench on RTL copies separate the rank from the depth:

==========================================================  =======  =======
Egress FIFO                                                 Entries  Rate
==========================================================  =======  =======
As signed off                                               4        852
Room only to the partitions whose offered entry is known    4        887
Same                                                        5        935
As signed off                                               5        912
As signed off                                               6        1,000
==========================================================  =======  =======

The room decision that knows the offered entry follows each partition's two entries from
``rsp_want`` and the launches; a check in the bench compared its prediction with the partitions'
own choice at 21,961 offers and found no difference. Even that rank leaves 887, so the lane needs
entries for two arrivals in one edge beyond the one it drains, which six give. Six entries also
give 1,000 on the other two streams and 306 on ``test=random``, and all twelve runs pass
(``d90833e``). With six entries a partition delivered 1,999 to 2,001 lines in the window, because a
line can fall either side of each end of it, so the check rounds the rate to the nearest line.

Area and layout
---------------

Six entries with the one gate of each lane need a hold multiplexer on every entry bit, and
synthesis gives 100,468 cells and 143,681 um2 with scan flops (84,218 and 140,749 um2 with four). A
clock gate per entry, enabled by a response stage for the lane with the write pointer at that entry,
removes the multiplexers (``0ef5e20``): 87,128 cells and 142,190 um2, with unchanged bench figures.
The top's strip is sized from that area, and its die keeps the 230,000 um2 limit only at 62.5%
utilization or more. Four layouts were tried:

==============================  =========  ========  ==========================  ===================
Run                             Strip      WNS at    Global route overflow       Outcome
                                           global    (tracks over margin,
                                           route     edges short)
==============================  =========  ========  ==========================  ===================
six entries, 63.5%              117 um     -228 ps   53,321, 1,074 short         routed, 0 violations;
                                                                                 slew ECO left 27
gate per entry, 63%             117 um     -140 ps   127,193, 3,463 short        detailed route did not
                                                                                 converge (80 to 440)
gate per entry, FIFO regions    117 um     failed    8,916 nets for 8,530        stopped at global
                                                     tracks across u_sub1        route
gate per entry, 62.5%           118.8 um   -34 ps    98,269, 2,052 short         stopped at global
                                                                                 route
four entries, 62% (signed off)  118 um     -143 ps   7,180, none short           routed and signed off
==============================  =========  ========  ==========================  ===================

The first layout routed without a violation, and its ECO took setup from -21.2 ps to -7.7 ps with 16
swaps. Its slew stage found 67 pins over 300 ps on 60 nets, up to 579 ps, and after 126 new or
resized cells the router left 27 violations at x 212 to 228 um, y 194 to 202 um, where partitions
0 and 1 meet the strip. Routing the slew stage before the hold pads still left 21. A placement density
of 0.55 or 0.45 in place of 0.65 left the overflow at 55,731 and 57,877 tracks.

The overflow lies along the partitions' north edge over partitions 0 to 2. Of the 300 nets that cross
that corner most often, 36 run from ``u_request_fifo0`` to partition 0's ``req_`` pins: the placer
puts request FIFO 0 over partitions 1 and 2 (median x 279 to 366 um, partition 0 spans 56 to 215 um),
near the lane bus and the arbiter, so its 590 wires run west along the strip's lowest tracks. Bands of
8 um that held each request FIFO's registers above its own partition drew the arbiter's slot selects
out to the far FIFOs (placed worst slack -439.5 ps against -197.7 ps) and the global router then
counted more nets across partition 1's column than the strip has tracks.

Three different attempts did not lay out the six entries within the die area limit, so the top's RTL
is that of ``501d730`` again (``e8ce68f``). Its layout rebuilt to the one signed off before: the same
global route, 93 SLVT swaps, 2,971 hold pads and 108 slew cells on 45 nets. Moving the request FIFOs
beside their partitions needs local copies of the arbiter's slot selects in the RTL, which was not
tried. Not run on the six-entry RTL: equivalence, scan, gate-level simulation and sign-off.

Sign-off of this state
----------------------

The top's whole sign-off run at ``e8ce68f``, the first of the top in one run, passed 21 checks, with
setup at +7.5 ps and hold at +9.5 ps as on the layout it repeats, and DRC on 474 windows::

    SIGNOFF FAIL okehampton_dmc (not signed off): 21 passed; failed: bench, coverage, gatesim,
    power, ir, levels, goals; open: mutants

Every failure but levels came from the consecutive stream at the end of ``test=workload``: power and
IR take their activity from that run, and the goal its read rate. After the move to ``test=random``
(``07a284c``), runs of ``--only`` passed power (386.1 mW for the block, 69.3 mW for the partition),
IR (1.14% and 0.53% on the worst rail) and the top's goals, and left bench (15 of 16 items, 14 of
15 for the partition), gate-level simulation (22 of 24) and coverage and mutants open at both
levels. The levels check failed because the partition's whole run of this state was stopped for
memory after its layout, timing, equivalence and RTL checks had passed. The project's flat timing,
clock, scan, floorplan, route and hand-off checks gave the earlier figures on the rebuilt top; its
idle-power check was not run.

Turns at the lanes
------------------

The mend is in the partition's pick, not in the top's storage. Each partition counts the ``ck_half``
edges since the last restart and picks first a ready line of the lane whose turn it is, partition
``p`` lane ``(p - k) mod 4`` at the edge counted ``k``, so the four partitions pick for four different
lanes at every edge, whatever order tCCD_L gives the lines (``be494e4``). The partition gains the
input ``rsp_index``, which the top ties, and a flag registered a cycle ahead keeps the 64-bit OR out
of the pick path. All twelve runs passed, and the consecutive stream rose from 846 to 1,000.

An independent review of the turns (design review X1 to X4) then showed in a copy of the bench that
a lane taking a response at one edge in four starves the other lanes of its partition. Only the pick
before the slow lane's edge is kept, and a turn pick at another edge moved the round-robin order past
lane 1's line at every round. The spare job stalled the same way, because the controller's requests
carry lane 0. The probes ran on RTL copies with the reviewer's bench (lane 1's read after 1,500
cycles of the slow lane, four reads a phase):

====================================================  ===========  ==========  ================  ==============
Pick                                                  Consecutive  Lanes 0     Lane 1 beside a   Spare job
                                                      stream       and 2 only  slow lane 0       beside a slow
                                                                               (worst phase)     lane 2
====================================================  ===========  ==========  ================  ==============
No turns (``8c8bbb0``)                                846          971         848 cycles        4,688 cycles
Turns at every pick (``be494e4``)                     1,000        874         none in 30,000    stalled at 3
                                                                                                 phases
Turns only while an output entry is free              1,000        943         none at phase 2   stalled at
                                                                                                 phase 3
Same, order moved by kept picks only                  1,000        950         none at phase 3   3,728 cycles
Same as the third row, and 7 picks after a cancel     883          970         848 cycles        4,688 cycles
Same as the third row, and 4 picks after a cancel     1,000        963         848 cycles        4,778 cycles
(``110ecc9``)
====================================================  ===========  ==========  ================  ==============

Moving the order only at kept picks did not help, because a cancelled pick's line is ready again
only after the next pick, so the kept pick passes over it, and the line stays locked to the edges
whose picks are cancelled. Suspending the turns for four picks after a cancel leaves them out for
as long as a slow lane cancels three picks in four, and lets them back within a few edges of a
transient clash, where the consecutive stream needs them. The bench now runs the case at the end of
``test=random`` with one read of lane 1 a phase after 600 cycles of the slow lane and a bound of
2,000 ``ck_core`` cycles, and a spare job beside a slow lane 2. On the RTL of ``be494e4`` it fails::

    ERROR at cycle 30325: lane 1 read unanswered for 2000 cycles while lane 0 takes one response in four edges at phase 1
    ERROR at cycle 42533: job made no progress for 4020 cycles (JOB_STATUS 00000180)

On ``110ecc9`` the reads are answered in 790, 334, 332 and 1,248 cycles, the job ends, and all twelve
runs pass with the consecutive and crossing streams at 1,000, random traffic at 306 and
``test=workload`` at 1,000. ``test=random`` takes 7.4 s of simulation in place of 5.3 s.

Layouts with the turns
----------------------

The partition of ``be494e4`` laid out in five minutes and passed sign-off's slack (setup +12.4 ps,
hold +4.2 ps), but its pins moved by 11 um on average, 30 um for the sparing, configuration and status
groups, and its clock tree came out 13 ps later on average, with 38.3 ps of skew inside it. The top
built on it failed three times before it met its limits:

======================================================  ====================================================
Top run                                                 Outcome
======================================================  ====================================================
Flow of ``8c8bbb0``                                     routed clean; the hold ECO's 1,722 pads moved up to
                                                        27 um from the packed lane registers and left 3,894
                                                        router violations at x 225 to 250 um, y 275 to 300
                                                        um
Logic cells free to shift for the pads (``19bef1e``)    6,878 cells shifted, 0 violations; boundary skew
                                                        145.1 ps against 120 ps (partitions' outputs
                                                        launched at 615 ps, captured at 469 ps)
Top's tree led by 38 ps at global route                 boundary skew 116.2 ps, top's insertion 630.4 ps;
                                                        flat timing missed hold by 25.6 ps on the lanes'
                                                        inputs in shift mode and by 3.9 ps on div_sync
======================================================  ====================================================

The global route's wires time the top's tree about 36 ps later than extraction does, and the
partition's mean latency is taken with no driver on its clock pin, about 19 ps under what the top
sees, so a top balanced there ends well before the partitions' registers. With the partition of
``110ecc9`` (setup +4.3 ps, hold +4.1 ps, 295.8 ps of insertion and 29.2 ps of skew inside it), a
lead of 50 ps gave 107.3 ps of boundary skew on the top's launches, but sign-off's setup read
-142.6 ps on a net of the slew ECO that had detoured after routing to 747 ps of slew. The flow of ``971d8a1`` leads by 15 ps,
lets registers with 35 ps of setup take hold pads, and checks the slew ECO again after each route.
Its pads aimed at 35 ps still left a lane input 3.1 ps short of hold in flat timing, which counts the
inputs from the whole block's mean clock arrival, so ``bb335e3`` aims them at 50 ps:

=========================  ===============  ===============  ===============
Figure                     Lead 50 ps,      Lead 15 ps,      Lead 15 ps,
                           pads at 22 ps    pads at 35 ps    pads at 50 ps
=========================  ===============  ===============  ===============
Boundary skew              107.3 ps         102.5 ps         102.5 ps
Top's ck_core insertion    640.2 ps         605.4 ps         605.4 ps
Flow's setup after swaps   -8.2 ps          +5.0 ps          +5.0 ps
Hold pads                  1,886            4,164            7,438
Slew ECO                   4 pins over      none over        none over
                           320 ps left      300 ps           300 ps
Flat timing, setup         not run          +8.4 ps          +8.5 ps
Flat timing, hold          not run          -3.1 ps          +10.8 ps
=========================  ===============  ===============  ===============

The top's own sign-off read -41.4 ps of setup on 31 endpoints of this layout, on paths from lane 0's
registers to the request FIFOs of partitions 2 and 3 and from the core reset into lane 0's registers,
where the flow had read +5.0 ps after its swaps: the pads and the cells that shifted for them came
after the swaps. ``75a92be`` runs the swaps once more on the final wires (392 cells, the flow's worst
from -73.7 to -8.6 ps).

Sign-off of the turns
---------------------

The partition's whole run on the RTL of ``110ecc9`` gives SIGNOFF OPEN with 27 checks passed and only
mutants open, 25 of 30 caught (83.3%, against 85%), one more than before because the slow-lane case
catches survivor 24::

    OPEN  mutants      1 of 2 items passed, 3224 s
    SIGNOFF OPEN dmc_subchannel (not signed off): 27 passed; open: mutants

Its bench passes 15 of 15 items in 34.2 s of simulation, with ``bench_consecutive_lines_per_kcycle``
at 1,000, gate-level simulation 24 of 24, coverage 98.5% of lines and 95.0% of branches, setup +4.3 ps,
hold +4.1 ps, 69.6 mW and 0.75% of drop.

The top's whole run with ``--record`` on the layout of ``75a92be`` passes 26 checks, DRC on 474
windows and LVS among them, and fails only on slack, where one DFI input of ``u_sub3`` misses setup
by 2.2 ps; mutants (24 of 30) and levels are open. The slack row of ``signoff/pending`` was written
while the run went on, so the run reads it as a failure::

    FAIL  slack        35 of 36 items passed, 2032 s
            fail setup/func/SS: -0.00221 ns (at least 0), dfi3_rddata[158] to u_sub3/dfi_rddata[158]; 1 of 48072 endpoints miss
    SIGNOFF FAIL okehampton_dmc (not signed off): 26 passed; failed: slack; open: mutants, levels

Its bench passes 16 of 16 items in 27.9 s, coverage is 98.2% of lines and 94.8% of branches, hold
+6.9 ps, and the block draws 382.9 mW with 1.11% of drop on the worst rail.

The DFI's 380 ps count from the mean clock arrival at the top's registers, which the top's tree now
reaches after the partitions' registers, and flat timing meets the same inputs by 10.8 ps. The
project's checks on the same
layouts pass: flat timing (setup +8.5 ps, hold +6.9 ps), the crossing-skew report (102.5 ps across
the boundary), scan (40 of 40 chains), the floorplan, route, SLVT, equivalence, view, abstract and
reset checks, the hand-off views with ``make check-handoff``, and the idle ratio (14.0% for the
partition, 14.2% for the whole block). The boundary check of the views misses on 21 groups, as
``signoff/pending`` lists.
