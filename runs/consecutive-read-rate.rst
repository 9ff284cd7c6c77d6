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

This rate is not met, and the top keeps the RTL and layout of its last sign-off. The stream stays in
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
