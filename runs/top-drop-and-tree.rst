The top's drop, clock tree and setup with the idle gates
========================================================

The layouts of ``2e246e9`` left four misses at the top: a static drop of 3.47% on VDD and 3.08% on
VSS at ``u_sub3``, ``ck_core`` insertion up to 685.6 ps, setup at SS of -14.2 ps on ``dfi3_rddata``
into ``u_sub3``, and slew up to 458.4 ps on 31 functional pins (run record Layouts with the idle
gates). The top was rebuilt three times from its floorplan with the partition unchanged. Timing
figures are sign-off's, from ``signoff run signoff/okehampton_dmc.toml --only slack,electrical``.

Static drop
-----------

On a new build without the partition's sign-off run, a run of ``--only ir`` on the same layout
(``top-ir-base``) reads 0.88% on VDD at 99.2 mW, with the worst point in the strip and each
partition copy at the supply::

    Total power      : 9.92e-02 W
    Percentage drop  : 0.88 %

Sign-off counts each copy of a hardened block with its own run's power, and the earlier 3.47% was
read with the partition's whole run in the build, at 68.79 mW a copy. That current enters the top's
grid at one terminal node in the middle of each copy (``u_sub3`` at 645.6, 100.857), so the drop
there depends on the top's straps over the partition, not on the partition's grid.

To compare grids without a layout, OpenROAD's ``analyze_power_grid`` was run on the top's
floorplan with 68.79 mW set on each copy (``set_pdnsim_inst_power``), the kit's layer resistances
and M9 as the source, which the top's pins are. On the layout of ``2e246e9`` it read 3.44%, against
sign-off's 3.47%. One layer was changed at a time:

=====  ============================================  ==========  ==========
Grid   Change from the grid of ``2e246e9``           VDD         VSS
=====  ============================================  ==========  ==========
base   M7, M8 and M9 at about 21.6 um                3.44%       not run
A      M7 at 10.8 um                                 2.43%       not run
B      M7 at 5.4 um                                  1.68%       1.50%
C      M7 at 5.4 um, M8 at about 10.8 um             1.19%       1.10%
D      M7 at 10.8 um, M8 and M9 at about 10.8 um     1.73%       1.72%
E      M7 at 5.4 um, M8 and M9 at about 10.8 um      1.05%       1.03%
F      as E, with M7 at 5.4 um only over the         0.94%       1.09%
       partitions and 21.6 um over the strip
=====  ============================================  ==========  ==========

M7 carries the current from the M8 mesh down to the partition's M6 straps, so its pitch counts most.
Grid E was laid out first and passed setup within 3.2 ps, but the strip lost a fifth of its M7
tracks, and the router took short nets at the mouth of the channel between ``u_sub0`` and
``u_sub1`` down to the south band and back::

    - _038776_ ( _095578_ Y ) ( load_slew67519 A )
      NEW M7 ( 231440 6224 ) ( * 195536 )
      NEW M7 ( 210256 6224 ) ( * 194896 )

A 22 um connection ran about 400 um, and 21 pins missed slew (up to 478.1 ps). Grid F keeps the
dense M7 over the partitions alone, in the partitions' macro grid, and leaves the strip as it was.
M8 and M9 carry no signals.

The top's configuration now states the partition's power (``[power]``), so that the top's drop
counts the copies whether or not the partition's run lies in the build. A run of ``--only power``
at the partition into ``build/signoff`` was not taken up by the top. On the layout of ``cc43d1a``
a run of ``--only ir`` passes at 378 mW, with the worst points at the terminals of ``u_sub1`` (VDD)
and ``u_sub3`` (VSS)::

    Total power      : 3.78e-01 W
    Percentage drop  : 0.97 %      (VDD)
    Percentage drop  : 1.11 %      (VSS)

.. image:: okehampton_dmc_ir_vdd_2.png

The map is the worst VDD drop in each 2 um bin, red at 1.5%, drawn by ``scripts/drop_map.py`` from
that run's voltage table. Each partition shows only its terminal, at its middle.

Clock tree
----------

The four SRAMs of the west column had no register of their ungated ``ck_core`` within 140 um, so
each was hung on a leaf buffer fed from the net above a far register leaf beside ``u_command0``.
The long wire clocked the remap log at 685.6 ps and slowed that leaf's own registers to 653.7 ps.
The SRAMs now get a branch of their own from the clock mux, which sits at the column's foot, with
one buffer each 60 um up the column. The branch leaves the root net with the top's tree, and its
head and then each leaf are padded with delay buffers until every SRAM is within 10 ps before the
mean of the top's registers (``flow/scripts/sram_clock_pads.tcl``), at the clock tree and again at
global route. A first version put the branch's first buffer 60 um from the mux, and the wire slowed
the mux output by about 21 ps for every register of the block.

With the twenty local gates the tree builder's tree reached the top's registers about 20 ps after
the partitions' registers, and no delay buffer stood in it to take out. The DFI inputs, whose
budget counts from the top's mean, lost that offset inside ``u_sub3``::

    fail setup/func/SS: -0.026221 ns (at least 0), dfi3_rddata[71] to u_sub3/dfi_rddata[71]; 40 of 43846 endpoints miss

(on the build with the SRAM branch alone). The tree builder's 1,018 buffers now take their SLVT
twins, so the tree starts early, and the existing delay buffers at the root bring it to the
partitions' registers.

Layouts and sign-off
--------------------

Each layout was built from the top's floorplan on, with the partition of ``2e246e9`` unchanged
(commit ``cc43d1a`` is the last). The first row is the layout of ``2e246e9``, rebuilt on this
machine with identical sign-off figures.

=====================================  ===============  =======  ========================  ===========  ===========  ==========
Top layout                             Setup at SS      Hold     Slew at SS                Insertion,   Boundary     Flat timing
                                                                                           top's own    skew
=====================================  ===============  =======  ========================  ===========  ===========  ==========
``2e246e9``                            -14.2 ps, 8      +5.6 ps  458.4 ps, 31 pins over    685.6 ps     104.5 ps     -13.6 ps
                                       ends                                                                          hold
SRAM branch                            -26.2 ps, 40     +9.1 ps  passes                    660.7 ps     93.6 ps      not run
                                       ends
SRAM branch, SLVT tree, grid E         -3.2 ps, 1 end   +7.1 ps  478.1 ps, 21 pins over    587.5 ps     123.7 ps     -5.0 ps
                                                                                                                     setup
SRAM branch, SLVT tree, grid F         -1.5 ps, 1 end   +9.3 ps  passes                    585.2 ps     110.7 ps     -7.0 ps
(``cc43d1a``)                                                                                                        hold
=====================================  ===============  =======  ========================  ===========  ===========  ==========

Insertion and boundary skew come from ``make check-clocks-okehampton_dmc CLOCK_STAGE=6_final`` and
flat timing from ``make check-flat``. On the layout of ``cc43d1a`` the clock report passes::

    clock_report: okehampton_dmc own ck_core: 14288 sinks, insertion min 309.1 mean 572.9 max 585.2 ps (target 650.0) ok
    clock_report: u_sub0 ck_core: 13165 sinks, insertion min 580.2 mean 595.0 max 605.9 ps (target 650.0) ok
    clock_report: boundary skew 110.7 ps (limit 120.0 ps), launch u_sub3/u_host_port.ready_q$_SDFF_PP0_/CLK, capture u_request_fifo3.store_q[0][284]$_DFFE_PP_/CLK ok

The balance at global route meets the partitions within 3 ps, but after detailed routing the
partitions' registers read about 20 ps later and the top's about 5 ps earlier, so the top's mean
ends 22 ps ahead of the partitions'. That offset is what flat timing's shift-mode hold at FF still
misses by, now 7.0 ps on host lane data into the lanes' ingress registers, with functional setup
at +2.4 ps. The balance is made on global-route estimates, and no balance after detailed routing
was tried.

On the layout of ``cc43d1a`` sign-off reads::

    fail setup/func/SS: -0.001511 ns (at least 0), u_clocking.div_sync_q[2]$_DFF_P_/QN to u_sub3/div_sync; 1 of 43846 endpoints miss
    figures: period_ns=0.95238 setup_slack_ns=-0.001511 hold_slack_ns=0.009303

and its electrical check passes. The one end left is ``div_sync`` from the top's last retiming
register in the west column to ``u_sub3``, about 650 um through 16 buffers. The ``dfi3_rddata``
ends, which the top's late tree cost 14.2 ps and then 26.2 ps, pass. No ECO on the routed database
was tried for the last 1.5 ps.

The router reports no violation on any layout (``make check-route-okehampton_dmc``), the
floorplan check passes, and ``make check-equivalence-okehampton_dmc`` proves the final netlist of
``cc43d1a`` equal to the RTL in 3 of 3 jobs. The SLVT share of the final netlist is 12.8% at the top and 4.2% at the
partition, most of it from repair (``make check-slvt-LEVEL CHECK_SLVT_DESIGN=.../6_final.v``).

Not run
-------

The whole sign-off of the top was not run on the layout of ``cc43d1a``, so its DRC, LVS,
gate-level simulation and constraint audit stand unchecked there, and neither were the hand-off
views, the boundary check on them or the idle ratio. The partition's run of ``--only power`` was
made to let the top's drop count the copies, but sign-off did not take it up, and the top's
configuration now states that power instead. The balance of the top's tree after detailed routing
and an ECO for the last ``div_sync`` end were not tried.
