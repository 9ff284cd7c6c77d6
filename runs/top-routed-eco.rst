Routed ECO of the top
=====================

The top of ``cc43d1a`` missed setup at sign-off by 1.5 ps on one end (``div_sync`` from
``u_clocking.div_sync_q[2]`` to ``u_sub3``), and flat timing missed shift-mode hold at FF by
7.0 ps on host lane data into the lanes' ingress registers. Both are now mended by a scripted
ECO on the routed database, which the top's final step runs between the fill copy and the final
report (``flow/scripts/routed_eco_setup.tcl`` and ``flow/scripts/routed_eco_hold.tcl``; the flow
notes, Top routed ECO).

The clock scripts' arrival procedures were first moved into one file
(``flow/scripts/clock_arrivals.tcl``, commit ``f96d0fa``). The top was then built again from its
clock tree: the clock tree and global route logs print the same balance lines, the global route
reports the same timing (WNS -176.7 ps, worst hold +9.3 ps) and writes the same DEF, so the
detailed route of ``cc43d1a`` stands and the ECO starts from it.

Cause
-----

Flat timing counts the shift-mode budget of every input port from the mean clock arrival of the
whole block, which the partitions' registers set. The top's own constraints count it from the mean
of the top's registers. At FF in shift mode the two references stand 16.4 ps apart: the same path
reads +9.4 ps of hold at sign-off and -7.0 ps flat::

    flat_timing: RESULT shift ff all setup 416.4 hold -7.0
    flat_timing:   hold host_req1_data[398] -> u_lane1.request_q[398]$_DFFE_PP_/D

Those registers have hundreds of picoseconds of setup to spare in functional mode, so the hold is
padded at the registers, on the side that has the setup.

The ``div_sync`` path runs from the west column to ``u_sub3`` through 16 SLVT buffers that the
routed repair left. Its capture clock is the trunk, whose wide wires the flow's extraction makes
slower than sign-off's does. On the same layout and constraints, with the flow's parasitics the
trunk delivers the clock to ``u_sub3/ck_core`` at 1,222.2 ps and the path reads +19.3 ps, and with
sign-off's it arrives at 1,202.9 ps and the path reads -1.4 ps. The only cell on the path without
an SLVT twin in use was the launching register.

Fix
---

The first ECO session, at SS in functional mode, swaps the slowest cell of every setup path below
8 ps, and of every path into a partition below 28 ps, to its SLVT twin, round by round, with no
change to the wires. The larger target covers the 19.3 ps by which the trunk's extraction differs.
The second, at FF in shift mode, gives every register behind a host, AXI4-Lite or scan input whose
hold is below 22 ps a ``BUFx2`` at its D (or SI) pin a round, where its setup slack at SS is at
least 80 ps, with every other cell locked, and routes only the changed nets.

========================================  ======================  ======================
ECO figure                                Without scan inputs     Final
========================================  ======================  ======================
Cells swapped to SLVT                     99                      102, the launching
                                                                  register of
                                                                  ``div_sync`` among them
Registers padded                          1,983                   1,984
Pads                                      2,358                   2,360
Hold paths below 22 ps from the inputs    1,983, then 0           1,984, then 0
Router violations after the ECO           0                       0
========================================  ======================  ======================

Results
-------

=========================================  ===================  ==================  ==================
Figure                                     ``cc43d1a``          ``bf850ac``, no      ECO (``5d6c139``)
                                                                partition target
=========================================  ===================  ==================  ==================
Sign-off setup at SS                       -1.5 ps, 1 end       -1.5 ps, 1 end      +14.8 ps
Sign-off hold at FF                        +9.3 ps              +12.1 ps            +3.3 ps
Flat timing, shift-mode hold at FF         -7.0 ps              +7.8 ps             see below
Flat timing, functional setup at SS        +2.4 ps              +8.6 ps             see below
Flat timing, functional hold at FF         +7.6 ps              +7.9 ps             see below
SLVT share of the final netlist            12.8%                12.7%               12.7%
Equivalence, RTL to final netlist          3 of 3 jobs          3 of 3 jobs         3 of 3 jobs
=========================================  ===================  ==================  ==================

Sign-off's figures of the last column come from ``signoff run signoff/okehampton_dmc.toml -j 2
--only slack,electrical`` on the layout of ``5d6c139`` (electrical passes)::

    figures: period_ns=0.95238 setup_slack_ns=0.014821 hold_slack_ns=0.003261

Its worst hold, +3.3 ps at FF, is a scan path inside lane 3 (``u_lane3.request_q[170]`` to the SI
pin of ``u_lane3.request_q[490]``), where the layout of ``bf850ac`` read +12.1 ps. The three further
swaps and one further pad changed the ECO's routes there. The clock report is unchanged by the ECO
(insertion 585.2 ps at the top and 605.9 ps in the partitions, boundary skew 110.7 ps).

Flat timing of ``5d6c139`` did not give a figure. Its first run read -482.2 ps of setup and
-418.1 ps of hold in the functional session at SS, with the DFI output budgets counted from the
ideal clock edge (no reference pin), while the other three sessions matched the layout before.
A second run gave the same. The session is taken as failed, and its cause was not found: the
functional SS session of ``bf850ac`` counted the same budgets from a reference register. The flat
figures in the middle column are those of ``bf850ac``, and flat timing stays open.

The first ECO padded only the host and AXI4-Lite inputs' registers, and flat timing then read
-0.3 ps from ``scan_in[38]`` to the SI pin of ``u_lane0.request_q[199]``. The scan inputs were
added, and flat timing passed. A whole sign-off run of the layout of ``bf850ac`` (``signoff run signoff/okehampton_dmc.toml
-j 4 --record``) passed lock, size, design, structure, placement, crossings, bench (16 of 16),
equiv, grid, rtl, power, coverage, LVS, parasitics, electrical, corners, IR, macros and gatesim
(24 of 24), with slack open on the ``div_sync`` end. It was stopped, with DRC, the constraint
audit, routing and mutants unfinished, so it recorded nothing.

Not checked
-----------

The 22 ps hold target rests on the 16.4 ps difference of one path at FF, which holds for every
input because both timings keep one reference for all of them. The ECO's own timing is not
sign-off's, so its figures are only the reason for each swap and pad, and sign-off's figures
above judge the result.
