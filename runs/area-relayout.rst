Refused ACT picks and the area limits
=====================================

The layouts of the RTL mends (run record RTL mends and relayout) left four sign-off misses that a
layout could answer: the top's setup on the ``div_sync`` end into ``u_sub3``, flat hold in shift
mode, and both levels' die area. The design review's row W2 was also still open in the scheduler.
Both levels were laid out again with the W2 mend and a denser partition, and the top's routed ECO
gained two steps.

Refused ACT picks
-----------------

An ACT pick that an early activate, a refresh or a repair command refused at issue gave up its bank
for the next two picks, so a younger request's ACT could go first. The scheduler now takes a
refused ACT pick's bank out of neither the ready stage nor the next pick (``501d730``). The bench's
``test=latency`` repeats the review's case on all four partitions, with the late read 45 and 46
cycles after the first six. On the RTL before the mend it failed::

    ERROR at cycle 16699: partition 0: ACT of bank 0 at cycle 55 before the older read's of bank 4
    at 57, with an early ACT of bank 12 at 53 (oldest activate first)

It passes now, at both levels. The bench's twelve runs took 22.0 s of simulation. The random run's
read rate fell from 325 to 306 lines per 1,000 ``ck_half`` cycles, because a refused ACT now holds
the next pick where a younger one could have gone, and the spare job under load took 3,334
``ck_half`` cycles (3,514 before).

The ECO on the earlier top
--------------------------

The routed ECO's SLVT swaps had nothing left to swap on the ``div_sync`` path. A register that
starts a path into a partition still below the 28 ps target now takes its clock from the net that
feeds its leaf clock buffer, when its inputs have that much setup to spare and its outputs that much
hold beyond 30 ps (``e209c6d``). The hold stage makes the move inside its incremental routing. Hold
pads may also go on host input registers with 50 ps of setup at SS, not only 80. On the top of
``a6cf4ac`` the ECO moved ``u_clocking.div_sync_q[2]`` one buffer up, 33.9 ps earlier::

    routed_eco_setup: u_clocking.div_sync_q[2]$_DFF_P_ to clock net clknet_11_12__f__028410_, 33.9 ps
    earlier, slack 10.7 ps at u_sub3/div_sync, setup in 632.1 ps, hold out 79.1 ps

Sign-off's setup at SS went from -12.6 ps to +1.6 ps, with hold at +0.1 ps. The pads went from
1,709 to 1,880, and the hold paths left below 22 ps from 184 to 13.

The area limits
---------------

With the mends' cells the partition at 62% utilization was 30,207 um2 against its 30,100 um2 limit.
The top's strip is sized for 62% of its netlist, the partitions included, so the top followed at
231,529 um2 against 230,000. Only a smaller partition brings both under their limits while the top
stays at 62%. At 62.5% the partition, whose synthesis with the W2 mend gave 130 um2 more cells, was
still 30,183 um2, so it is now laid out at 63% (``de5b0ea``). That is one point over the
specification's 62%, within the two points that the floorplan check allows. The top then takes a
118 um strip.

The first route of the new top missed sign-off's slew limit on 29 pins at SS, up to 521 ps against
320 ps, in both modes::

    fail slew/func/SS: 29 pins over; worst load_slew38609/A 0.521 ns (at most 0.32),
    load_slew38245/A 0.4363 ns (at most 0.32)

Each was a long net of 160 to 290 um of wire between cells 50 to 120 um apart in the middle of the
strip, where the router's detours made them slower than the global route that the flow's repair had
seen. A third ECO stage (``a4082e9``) extracts the routed top at SS, holds every other net, runs the
design repair on the 45 nets that drive 73 pins over 300 ps, places the 108 new or resized cells with
every other cell held, and routes their nets again. The router left no violation, and sign-off's
electrical check passes.

===================================  ======================  ======================  ======================
Figure                               Partition               Top before              Top now
                                                             (``a6cf4ac``)
===================================  ======================  ======================  ======================
Synthesized cells                    73,353 (71,807)         84,218                  84,218
Utilization at the start             63.0% (62.0%)           61.9%                   62.0%
Die (um)                             159.807 x 187.395       734.156 x 315.368       731.388 x 313.555
Die area (um2)                       29,947 (30,207)         231,529                 229,331
Setup                                +4.2 ps (+0.6 ps)       -12.6 ps, one end       +7.5 ps
Hold                                 +8.3 ps (+9.5 ps)       +0.1 ps                 +9.5 ps
Global route                         49 tracks over          11,103 tracks over      11,438 tracks over
                                     margin, none short      margin, none short      margin, none short
Routed ECO                           none                    173 swaps, 1,709 pads   93 swaps, 2,971 pads,
                                                                                     108 slew cells
Router violations                    0                       0                       0
===================================  ======================  ======================  ======================

On the new top the swaps left the ECO's own timing at -8.6 ps on 8 ends, none of them a path from a
register into a partition, so no register was moved. Sign-off, with its own extraction, finds no
setup miss.

Figures are sign-off's (``--only slack,electrical``) at SS, TT and FF in both modes. The
partition's figures in parentheses are those of its layout from ``3fcf20d``. The partition was laid
out from ``de5b0ea`` and the top from ``a4082e9``, with 8 threads. No later commit changes an input
of either layout.

Checks on the new layouts
-------------------------

The partition's whole sign-off run with ``--record`` (commit ``d56098d``) passes 27 checks, with
mutants open as listed: among them slack, electrical (worst slew 278.8 ps), IR drop (0.50% on VDD
and 0.53% on VSS), power (71.18 mW, which the top's configuration now gives each copy), LVS, DRC on
61 of its 304 windows, gate-level simulation (24 of 24), coverage (98.5% of lines and 94.9% of
branches) and the die area goal::

    SIGNOFF OPEN dmc_subchannel (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The top's checks ran in runs of ``--only``: slack and electrical in one, DRC alone on 474 of the
die's 2,368 windows (82 minutes at seven cores), the bench, coverage (98.2% and 94.7%), gate-level
simulation (24 of 24), mutants and the RTL proof in a third, the goals with the bench and placement
in a fourth, and every other check in a fifth. All pass but mutants and levels, which is open
because the partition's own run is open on mutants. The block draws 392.1 mW at TT by the power
check, with each partition copy at 71.18 mW, and the static drop is 1.00% on VDD and 1.14% on VSS.
A first run of the fifth set stopped when the machine ran out of memory with the DRC, both idle
checks and the partition's whole run beside it, and was run again alone::

    OPEN  levels       0 of 1 items passed, 0 s
            fail dmc_subchannel: .../report.json says OPEN [open: listed at the block's level]

The project's checks on the same layouts pass. Flat timing gives setup +10.1 ps (functional SS,
``u_sub3`` responses) and hold +9.1 ps (functional FF). The crossing-skew report gives 294.3 ps of
insertion inside the partition, 586.8 ps to the top's registers, up to 600.2 ps to the partitions'
registers, 16.1 ps of skew within the partition and 113.6 ps across the boundary, against 120 ps.
Equivalence from the RTL to the final netlist is proved in three jobs at each level, all 8 and 40
scan chains shift, the floorplan check passes at both levels against the specification's 62%, and
the hand-off views were written again and pass ``make check-handoff``. The idle ratio is 13.6% for
the whole block (29.279 mW idle against 214.831 mW under the workload) and 13.5% for the partition's
own check (17.106 mW against 127.167 mW)::

    idle_ratio: standard cells 29.279 mW idle, 214.831 mW under workload
    idle_ratio: PASS idle ratio 13.6% (limit 15%)

The boundary check misses on 17 shift-mode setup groups, where the single views read 10 to 87 ps
less than flat timing with over 8 ns of slack, and on one functional hold group whose cause was not
found::

    boundary_timing: miss: func ss u_sub3/sts hold: views 262.3 ps against flat 251.0 ps

Mutants
-------

A check was added to ``test=random`` (``301385a``): lane 2 holds its responses while it reads 51
lines of partition 2, lanes 1 and 0 then take lines 44 to 46 of the read-return buffer, and lane 2
resumes at the RD of lane 1's first read. Every read must still be answered once with its own data.
With the RTL of ``9be79e7`` it caught the top's survivor 1, a wrap-around pick of ``u_sub2``'s read
return, applied by hand and in the mutant check::

    ERROR at cycle 13125: lane 1 response with tag 31 that has no request

With the W2 mend in the scheduler the run's timing moved, the check no longer reaches that corner,
and survivor 1 survives again. Both levels catch 24 of 30 mutants, against 26, and pass in control
logic (15 of 20 at the partition, 14 of 20 at the top)::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The reasons given for the other survivors rest on reasoning over the RTL, not on proofs. At the
partition, 12, 13 and 21 are equal in legal use, 24 changes only which ready line a lane gets
first, which the interface leaves free, 25 changes only power, and 9 changes the partition's idle
status bit in the cycle after a table write, which reaches no port of the top. A white-box check of
9 or 25 fails sign-off's design check, which keeps the bench from reaching inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design

At the top, 6 only delays another bank's speculative close by a cycle, for which the documents give
bounds and no cycle, and 9, 15, 23 and 25 are equal at every port or in legal use.

Not checked
-----------

The top's sign-off checks ran in five ``--only`` runs, not as one whole run, and the top's rows of
``runs/signoff.csv`` were not rewritten. No release run was made, and CI was not run on this state
before landing. The new check for survivor 1 depends on the timing of the random run, which is a
weakness of the bench. Eight release delays, 7 cycles apart, did not reach its corner either. The
check's wait for a lane to finish sending went on silently at its limit, and now fails there. With
the limit at one cycle the random run fails as it should::

    ERROR at cycle 12370: held read-return buffer: lane 1 still sending after 1 cycles

The bench check passes with this change at both levels with unchanged figures. Mutants, coverage and
gate-level simulation were not run again on it.
