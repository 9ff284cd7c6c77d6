Partition port hold and SRAM clock leaves
=========================================

These runs took the partition of commit ``c6f84f7`` again from its clock tree (runs 1 and 2) or
its placement (run 3) to a routed database, and judged each with sign-off's slack and electrical
checks. The flow of commit ``5d89101`` is that of run 2. The figures before the change are those
of the routed partition of commit ``c6f84f7``, which match `landing-check`_. A rebuild of the flow of
commit ``fa7168f`` from its placement gave the same GDS as run 2 and the same sign-off figures.

Hold on the sparing port
------------------------

The routed partition missed hold on four endpoints of the sparing command decode::

    fail hold/func/SS: -0.02195 ns (at least 0), spr_cmd_op[0] to u_core.u_sparing_port.window_open$_SDFF_PP0_/D;
    4 of 29955 endpoints miss, by 0.05038 ns in all
    fail hold/func/FF: -0.013332 ns (at least 0), spr_cmd_op[0] to u_core.u_sparing_port.window_open$_SDFF_PP0_/D

The path is short, one port buffer and one ``AND4x1`` to the register, and the capture register
is clocked about 44 ps after the port's reference register at SS once the 5% derates are applied
to both clock paths. The flow's repair saw the misses, padded them, found that the pads cost
setup on eight endpoints and took them back (the excerpt is in the tools' log notes).

Hold repair pads a net at its driver or at the register's D pin. Behind ``spr_cmd_op[0]`` the port
buffer's net also feeds the ready logic that the setup repair had rebuilt, with 13 to 16 ps of setup
slack, and the D pins of the decode registers had about 20 ps, against the 25 ps of pad that they
needed at SS. The ``AND4x1`` inputs of the same nets had 60 ps. The minimum input delay (0 against the
mean clock arrival), the port buffers and the 4 ps margin were as the budgets require and were left
as they are.

The flow now runs a step of its own after the repair at the clock tree and again on the global
routes (``flow/scripts/port_hold_pads.tcl``). It follows each failing path from an input port to the
first load that still has more than 16 ps of setup slack and puts buffers in front of that load
alone, one at a time, until it meets the hold margin or the next buffer would cost its setup. Where a
``BUFx2`` in RVT costs the load its setup, the LVT or SLVT one is taken. The fast corner decides the
length, because a buffer gains less than half there of what it costs at SS. In run 2 it padded 12
loads with 16 buffers at the clock tree, and 20 more with one buffer each on the global routes::

    port_hold_pads: _087521_/C behind 2 buffers, hold -21.5 to 7.1 ps, setup 3.8 ps
    port_hold_pads: _087384_/C behind 2 buffers, hold -18.5 to 4.6 ps, setup 4.0 ps

SRAM clock pins
---------------

The flow's report after the tree gave 89.5 ps between the earliest and the latest ``ck_core`` sink
at SS, with the derates, and the routed partition 84.0 ps::

      271.4         network latency scan_lockup_5_0/CLK
              360.9 network latency u_wbuf.u_half1.u_ram/clk

All eight SRAMs were the latest sinks, at 331 to 344 ps on the routed partition against 327 ps for
the latest register. Each hangs on a leaf buffer of its own, fed from the net that feeds its
neighbour's leaf buffer, so it starts level with the register leaves. That buffer was a ``BUFx4f``,
which took 58 ps into the SRAM's 25 fF clock pin and its wire, where the register leaves take 30 to
47 ps. It is now a ``BUFx12f``, the tree's largest, and the SRAMs arrive at 312 to 323 ps. The
latest sink is now a register of the gearbox.

Slew
----

Runs 1 and 2 failed the electrical check on one net that the setup repair at the clock tree had
sized anew, an ``INVx1`` rebuffer driving nine ``INVx4`` rebuffers (23 fF). In the starting
database the same net had an ``INVx2`` driver and smaller loads, and passed. The flow's estimate
passes it in every run::

    fail slew/func/SS: 10 pins over; worst rebuffer2587/A 0.3459 ns (at most 0.32)

Run 3 set ``SLEW_MARGIN`` to 15% and was placed again. Repair then left 95 pins over the limit
(worst 334 ps), so the setting was dropped and the flow stays as in run 2.

Results
-------

Sign-off figures are from ``--only slack,electrical`` on each routed partition. Hold is the worst of
the functional and shift modes. Skew is the flow's report at SS, with derates and without
reconvergence credit, after the tree and on the routed partition.

======================  ==============  ==============  ==================  ==================
Figure                  Before          Run 1           Run 2               Run 3
======================  ==============  ==============  ==================  ==================
Change                  none            SRAM leaves     and port pads       and slew margin
Setup at SS             +3.0 ps         +0.8 ps         +3.0 ps             +6.6 ps
Hold at SS              -22.0 ps        -18.7 ps        met                 met
Hold at FF              -14.3 ps        -11.9 ps        -1.1 ps             -0.9 ps
Hold endpoints missed   4               4               1                   1
Electrical              pass            10 slew pins    10 slew pins        95 slew pins
Skew after the tree     89.5 ps         71.7 ps         71.7 ps             69.0 ps
Skew, routed            84.0 ps         not read        70.5 ps             69.5 ps
Router violations       0               0               0                   0
======================  ==============  ==============  ==================  ==================

Open
----

In run 2 one endpoint still misses hold at FF, by 1.1 ps in the shift mode and 0.8 ps in the
functional one::

    fail hold/shift/FF: -0.001135 ns (at least 0), spr_cmd_op[1] to u_core.u_sparing_port.table_write$_SDFF_PP0_/D

Its loads had no setup slack left for a pad, and the flow's own figure there was -0.95 ps. The
slew on the rebuffer net above is open as well, and needs that net's driver sized for the
extracted load rather than a wider margin for the whole block.

The skew within the partition stays above the specification's 60 ps. With the SRAMs among the
registers it is set by the earliest sink, the lockup latch ``scan_lockup_5_0``, and the latest
registers of the gearbox and the table lookup. About 30 ps of it is the 5% derates on a tree of
about 300 ps. Other checks of sign-off, drop, DRC, LVS and equivalence were not run on these
databases.

.. _landing-check: landing-check.rst
