Closure round on both levels
============================

This round rebuilt both levels with the register stages across the strip, the fixes of the placed
top's paths, the trunk in the band and the new grids, and ran sign-off and the project's own checks
on them. Figures are at SS unless a line says otherwise.

Layouts and runs
----------------

The partition was laid out at commit ``f012658`` and again, from its clock tree stage, at ``360d5ca``.
The second layout's routed repair and its hold-pad step changed nothing (every round of the repair
was taken back, and no pad found room), so its DEF and netlist are byte for byte those of
``f012658``. Its whole sign-off run was made on the layout of ``f012658``, and its routing check and
its constraint audit (``sdc``, ``exceptions``, ``constrained``, ``clocks``) were run again alone,
because the first run lost its routing check to the machine's memory (openroad killed, exit -9) and
its audit to the 60-minute limit while other work loaded the machine.

The top was laid out at commit ``fda7fd2``. Later commits up to ``8b89709`` change only the testbench,
checks and documents, and the whole top run and the project's own checks ran from a checkout of
``8b89709`` on that layout.

Placement
---------

The flow's placed report of the top, at SS with scan flops and clock gates, before timing repair:

=================================================  ===========  ============  ==================
State                                              WNS          TNS           Worst group
=================================================  ===========  ============  ==================
Register stages only (``e6806ec``)                 -267.9 ps    -37,333.9 ns  log read into the
                                                                              sparing controller
With the placed paths fixed (``fda7fd2``)          -128.0 ps    -9,451.1 ns   resets (bound), then
                                                                              ``slot_first_copy_q``
                                                                              to request FIFO 3
                                                                              (-82.1 ps)
=================================================  ===========  ============  ==================

The target of -47.6 ps (5% of the period) is not met at placement. The remaining ``ck_core`` paths
run from the arbiter's copies of the first-slot flag to request FIFO 3, 500 um east, because the
placer keeps the copies beside the arbiter; the ``ck_half`` paths from request FIFO 3 back to the
arbiter miss by 42.2 ps. Repair after the tree closes both (flow's final worst setup +5.8 ps).

Sign-off of the partition (``dmc_subchannel``)
----------------------------------------------

::

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 17 pins over; worst u_core.u_age_matrix.earlier_q[571]$_SDFFE_PP0P_/SE 0.3229 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001462 ns (at least 0), spr_cmd_op[1] to u_core.u_sparing_port.spr_ready_q$_SDFF_PP0_/D; 2 of 29955 endpoints miss
    PASS  drc          3 of 3 items passed
    PASS  ir           (the pending row for the drop is now taken off)

Setup passes in both modes at every corner. The static drop is 0.75% on VDD (5.26 mV) and 0.56% on VSS
(3.91 mV), against 1.62% before the dense M5 straps over the repair table's SRAMs. The hold miss and
the slew miss stay open (see below).

Sign-off of the top (``okehampton_dmc``)
----------------------------------------

::

    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.89256 ns (at least 0), u_sub3/sts_data[28] to u_stage3.sts_data_out[28]$_DFF_P_/D; 84 of 43774 endpoints miss
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 107 pins over; worst u_egress0.entry_q[2][426]$_DFFE_PP_/SE 0.3537 ns (at most 0.32)

Hold passes at SS, TT and FF in both modes, where it had missed by 5.8 ps at FF. Every failing setup
endpoint lies on a partition's ``cfg_`` or ``sts_`` pins, which the partition captures and launches
on its own ``ck_quarter``. On the partition's timing view these pins are related to ``ck_core``, so
they get one ``ck_core`` period where the design has four. The multicycle paths that give the views
those four periods matched no pin in the sign-off timer at this commit, because its filter took the
partitions by two terms; commit ``74d81af`` picks them one property at a time, and OpenSTA then
gives ``u_sub3/cfg_valid`` 3,155 ps of setup. That commit came after this layout. Sign-off's slack check was
then run alone on this same layout with the views and constraints of commit ``fda64b7`` (the
partition's views rebuilt with the margins of ``6e447b7``), and passes::

    figures: period_ns=0.95238 setup_slack_ns=0.007129 hold_slack_ns=0.00895

A layout of the top built on those views was not run. Flat timing of both netlists with their parasitics passes on the same layout, where these
pins are timed on each partition's own ``ck_quarter``. The worst other setup path, from the response
bus stage to lane 1's egress register, has +30.0 ps.

Every port now meets a buffer (the electrical check's port item passes). Seven input ports were left
bare by the clock tree's repair and got a held buffer right after it.

The slew misses are the scan enable pins of the egress FIFOs and lanes, behind ``rebuffer`` cells
that setup repair put on ``scan_en`` after the clock tree. The flow holds ``scan_en`` constant by case
analysis, so no later repair sees the slew of its nets. Leaves of at most 24 loads in the scan enable
tree and 5% of the slew limit in hand in the routed repair did not reach them.

Static drop
-----------

The top's drop is now 1.01% on VDD (7.09 mV) and 0.92% on VSS (6.43 mV), against 3.85% and 2.72%
before, and the partition's 0.75% and 0.56%, against 1.62%, each within its 1.5% share. The grids
that made it are derived in the specification (Power, Grid over the SRAMs). The maps below are the
worst VDD drop in each bin, red at 1.5%, drawn by ``scripts/drop_map.py`` from sign-off's voltage
tables (``python3 scripts/drop_map.py build/signoff/LEVEL/ir/VDD.voltage.csv --supply 0.7
--limit-pct 1.5 --out PNG``), which fails on a table it can't read. The drop now peaks in the strip
above ``u_sub1`` and ``u_sub2``, away from the west column's SRAMs. The maps of the layouts before were not drawn:
their sign-off outputs were lost with the machine they ran on.

.. image:: okehampton_dmc_ir_vdd.png

.. image:: dmc_subchannel_ir_vdd.png

The project's own checks
------------------------

Run on the same layouts from ``8b89709``::

    clock_report: PASS dmc_subchannel alone ck_core insertion 292.7 ps, dmc_subchannel within skew 23.4 ps, okehampton_dmc own ck_core insertion 618.9 ps, u_sub0 ck_core insertion 594.3 ps, u_sub1 ck_core insertion 601.1 ps, u_sub2 ck_core insertion 600.0 ps, u_sub3 ck_core insertion 599.6 ps, boundary skew 107.8 ps
    flat_timing: PASS worst setup 7.2 ps (func ss u_sub3_rsp), worst hold 3.5 ps (shift ff all), 4 sessions
    boundary_timing: miss: func ss u_sub1/sts hold: views 154.6 ps against flat 138.5 ps
    slvt_share: PASS SLVT share 2.8% (limit 35%)
    slvt_share: PASS SLVT share 0.9% (limit 35%)
    scan_shift: PASS okehampton_dmc, 40 of 40 chains intact, 77476 flops shifted
    equivalence: 3 of 3 jobs passed            (each level, RTL to final netlist)
    idle_ratio: FAIL idle ratio 30.4% (limit 15%)

The partition's floorplan check failed once on ``ck_core`` at the south edge, because the check
still expected the north edge; the check now holds the pin to the south edge, where the
specification places it, and it was not run again.

Before and after
----------------

=====================================  =====================  ==========================
Figure                                 Before (``70968c0``)   This round
=====================================  =====================  ==========================
Top setup at SS, sign-off              -106.0 ps, 3,134 ends  +7.1 ps with the views of
                                                              ``fda64b7`` (-892.6 ps on 84
                                                              ``cfg_`` and ``sts_`` ends with
                                                              those of ``8b89709``)
Top hold at FF, sign-off               -5.8 ps                passes
Flat timing, setup and hold            -242.6 ps, -36.4 ps    +7.2 ps, +3.5 ps
Insertion delay, top and partitions    694 and 828 ps         619 and 601 ps
Boundary skew                          249.8 ps               107.8 ps
Partition hold at FF, sign-off         +1.9 ps                -1.5 ps
Partition slew                         344 ps on 10 pins      322.9 ps on 17 pins
Top slew                               348 ps on 124 pins     353.7 ps on 107 pins
Ports without a buffer                 1                      0
Partition static drop                  1.62%                  0.75%
Top static drop                        3.85%                  1.01%
Idle ratio, whole block                not measured           30.4%
=====================================  =====================  ==========================

Not run
-------

``make handoff`` on these layouts, and a layout of the top built on the views and constraints of
``fda64b7``. The top's whole run had not finished its DRC, routing, constraint audit and mutant
checks when these records were written.
