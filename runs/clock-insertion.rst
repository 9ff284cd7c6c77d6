Clock insertion
===============

The routed top had every register 776 to 843 ps behind the clock pin, against 650 ps for ``ck_core``
and 765 ps for the divided clocks (`crossing-skew`_ on the layouts of `top-clock-balance`_). The
trunk ran from the clock mux at the west edge along the strip's south rows to the middle of the row
and back out to each partition's pin at the east end of its north edge, about 720 um, and reached
the pins in 476 to 498 ps. The partition's own tree added 303 to 315 ps.

Cause
-----

Three things made the path long, and each was fixed at its cause:

- The partition's clock pin sat at the east end of its north edge, where the pin placer had put it.
  From there the tree had 160 um across and 188 um down to reach, and the top's trunk 80 um more to
  run.
- The trunk's minimum-width M6 and M7 wires cost about 49 ps a 100 um step at global route. Wide
  wires had been tried in the strip's south rows before, and there the lane bus and the request
  FIFOs left them no straight run, so they came out 1.5 to 2.1 times their length.
- The clock mux stood where the placer put it among the top's registers, so the trunk began with a
  climb to its row.

Fixes
-----

- The partition's clock pin is placed at the middle of its south edge
  (``flow/dmc_subchannel/pins.tcl``). Its tree then reaches its registers in 269 to 293 ps.
- The trunk runs along the middle of the 6 um band under the partitions, which carries no signal
  wiring east to west, because the DFI wires cross it north to south. The top's clock pins sit on the
  west edge level with the band (``flow/okehampton_dmc/pins.tcl``), and the clock mux is moved beside
  them before the tree is built (``flow/scripts/top_clock_tree_prepare.tcl``).
- The trunk's nets get a non-default rule of 0.16 um width and 0.072 um spacing on M6 and M7, the
  first wide width in the layers' width table and the spacing that widths from 0.033 um need
  (``flow/scripts/top_clock_tree_done.tcl``). A 0.16 um wire has about a fifth of the minimum
  width's resistance.

The budget that the specification now derives from these figures is 310 ps for the trunk, 300 ps
for the partition's tree and 40 ps for routing and balance (Okehampton-DMC specification, Clock
tree and timing budgets).

Runs
----

All figures are at SS. The global route figures come from the top's balance step
(``top_global_route_prepare``), the routed ones from the crossing-skew report
(``make check-clocks-okehampton_dmc CLOCK_STAGE=6_final``) on the extracted layouts.

==========================================  ===============  ===============  ===============
Figure                                      Before           Pin at middle    Band and wide
                                            (``70968c0``)    of north edge    wires
                                                             (``baacb1c``)    (``f012658``)
==========================================  ===============  ===============  ===============
Partition tree, routed                      302 to 328 ps    256 to 286 ps    269 to 293 ps
Trunk to the partition pins, global route   488 to 528 ps    390 to 400 ps    305 to 307 ps
Partitions' registers, global route (mean)  not recorded     668 ps           577 ps
Trunk to the partition pins, routed         480 to 500 ps    not run          307 to 314 ps
Partitions' registers, routed               782 to 828 ps    not run          576 to 606 ps
Top's own registers, routed (``ck_core``)   480 to 694 ps    not run          307 to 639 ps
Skew within the partition                   26.1 ps          not run          23.4 ps
Boundary skew                               249.8 ps         not run          80.2 ps
==========================================  ===============  ===============  ===============

The ``baacb1c`` column is the layout of `repeat-run`_, which was only taken to global route for this
comparison. The top's own registers start at 307 ps, which is the clock mux's own leaf beside the
pins; the latest is the copy buffer's SRAM clock pin. The crossing-skew report of the last column
ends::

    clock_report: okehampton_dmc own ck_core: 14220 sinks, insertion min 307.0 mean 611.3 max 638.8 ps (target 650.0) ok
    clock_report: okehampton_dmc own ck_half: 4495 sinks, insertion min 589.5 mean 607.2 max 622.6 ps (target 765.0) ok
    clock_report: okehampton_dmc own ck_quarter: 859 sinks, insertion min 611.6 mean 616.9 max 630.4 ps (target 765.0) ok
    clock_report: u_sub1 ck_core: 13165 sinks, insertion min 588.8 mean 596.4 max 606.4 ps (target 650.0) ok
    clock_report: boundary skew 80.2 ps (limit 120.0 ps), launch u_sub2/u_return.rsp_data_q[499]$_DFFE_PP_/CLK, capture u_lane_bus.response_b_q[499]$_DFF_P_/CLK ok
    clock_report: PASS dmc_subchannel alone ck_core insertion 292.7 ps, dmc_subchannel within skew 23.4 ps, okehampton_dmc own ck_core insertion 638.8 ps, u_sub0 ck_core insertion 599.6 ps, u_sub1 ck_core insertion 606.4 ps, u_sub2 ck_core insertion 604.6 ps, u_sub3 ck_core insertion 604.3 ps, boundary skew 80.2 ps

The ``f012658`` layout has the register stages of the strip but not the later fixes of the placed
paths. The layout of those fixes keeps the same clock scripts, and its report is given in the README
with its run.

Not checked
-----------

The trunk's double-spaced wide wires were not compared against a sweep of other widths; the width is
the first that the layers allow. The margin of 11 ps below 650 ps on the top's own tree rests on the
copy buffer's SRAM clock pin, which hangs on the register tree.

.. _crossing-skew: crossing-skew.rst
.. _top-clock-balance: top-clock-balance.rst
.. _repeat-run: repeat-run.rst
