Scan enable slew and the sparing port's hold
============================================

Two misses were left open on the layouts of the closure round: slew on the scan enable pins behind
setup repair's rebuffers at both levels, and hold at FF on two ends behind the partition's sparing
port. Both were fixed in this round, each at its cause, and both levels were laid out again from
commit ``994eef8``. Figures are sign-off's, from ``signoff run ... --only slack,electrical`` on those
layouts.

Scan enable slew
----------------

The closure round's sign-off reported::

    fail slew/func/SS: 17 pins over; worst u_core.u_age_matrix.earlier_q[571]$_SDFFE_PP0P_/SE 0.3229 ns (at most 0.32)

at the partition and 107 pins up to 353.7 ps at the top. The functional constraints hold ``test_mode``
and ``scan_en`` at 0 by case analysis, so the timer gives every net behind them a slew of zero. Setup
repair after the clock tree rebuffers scan enable branches like any other net, and no later repair
saw them. On the partition's routed database the pin above read 0 ps with the case analysis and
335.5 ps without it, with no coupling.

The clock tree stage and the routed stage now free both controls, repair slew on their nets and hold
them again (``flow/scripts/test_control_slew.tcl``). The first version repaired every net with the
controls free. On the top it changed 869 cells, among them functional nets buffered with the
excluded ``xp`` cells (the routed stage sets no excluded cells of its own), and the top's setup at
sign-off fell to -246.0 ps on the arbiter's slot copies into request FIFO 3::

    fail setup/func/SS: -0.24603 ns (at least 0), u_arbiter.slot_first_copy_q[2]$_DFF_P_/QN to u_request_fifo3.head_q[288]$_DFFE_PP_/D; 218 of 43774 endpoints miss
    fail slew/func/SS: 4 pins over; worst load_slew100333/A 0.3996 ns (at most 0.32)

The repair now holds every net outside the trees from the two ports through their buffers and
inverters, and sets the excluded cells first. The routed stage reads its extraction back before it
counts, and every net of a changed cell loses its wires for the router.

=========================  ===============================  ===============================
Stage                      Partition                        Top
=========================  ===============================  ===============================
Clock tree                 810 nets, no miss                868 nets, 4 misses left (none
                                                            on the tree's nets after the
                                                            routed repair)
Routed                     17 misses, 1 cell changed        64 misses, 31 cells changed
=========================  ===============================  ===============================

The stage stamps did not list the scripts that the hooks source, so a change to this repair or to
the port buffers did not redo the stages. Both are now inputs of the clock tree and routed stages.

Sparing port hold
-----------------

The partition missed hold at FF by 1.5 ps on two ends from ``spr_cmd_op[1]``, where setup left 3.6 to
4.3 ps, less than one pad costs at SS. Three attempts of the closure round (pads at the clock tree
stage, the routed repair's margin, pads per pin after routing) had no room. The cause is the input
budget: the partition's ``spr_cmd_`` inputs were allowed to change at the mean clock arrival (``-min
0``), while each pin is driven by the top's command stage register beside the partition. Flat timing
of both levels put the earliest arrival at those pins 38.5 ps after the mean arrival at FF (worst copy
``u_sub1``, 37.0 ps of hold slack with the partition's -1.5 ps). The inputs now start 20 ps after the
mean arrival in both modes, which leaves 18.5 ps of that in hand, and the sign-off configuration's
port entry allows it. The top's own sign-off still times the real arrival against the partition's
views.

Results
-------

========================  =====================  ==============  ===================  ==============
Figure                    Partition, before      Partition,      Top, before          Top, after
                          (``f012658``)          after           (``fda7fd2``)
========================  =====================  ==============  ===================  ==============
Setup at SS               passes                 +5.2 ps         +7.1 ps              +8.5 ps
Hold (worst corner)       -1.5 ps at FF          +2.5 ps at FF   +9.0 ps              +7.0 ps at FF
                                                 (shift mode)
Sparing input hold        -1.5 ps at FF          +21.5 ps at SS  n/a                  n/a
Worst slew at SS          322.9 ps (17 pins      294.4 ps        353.7 ps (107 pins   241.2 ps
                          over)                                  over)
========================  =====================  ==============  ===================  ==============

Both "after" columns come from the layouts of ``994eef8``. The partition's layout of ``7be6591``,
whose repair had not yet held the other nets but changed only one cell there, gave +5.2 ps, +6.3 ps
and 293.9 ps. The top's "before" setup and hold are those of the closure round with the views of
``fda64b7``. The partition's worst hold is now a configuration input in shift mode (``cfg_data[8]``,
+2.5 ps at FF). Setup at the top is bound by the reset bound into ``u_sub3`` (+8.5 ps), and the worst
functional end passes with more.

Not run
-------

The whole sign-off of either level was not run on these layouts, because the RTL change for idle
power followed at once. The placed top still misses 5% of the period (-74.5 ps and -165.7 ps on two
builds of this round, both on the slot flags into request FIFO 3), which repair after the tree closes.
