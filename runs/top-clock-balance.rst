Top clock balance on the routed trunk
=====================================

These runs took the top from its floorplan to its GDS again, on the partition layout of
`signoff-runs`_, to bring the partitions' registers and the top's own registers to the same clock
arrival. Figures are the flow's final report and sign-off's slack and electrical checks, at SS
unless a line says otherwise.

Cause
-----

The top's tree was delayed at the clock tree stage until its registers met the partitions'
registers, which sit 303.5 ps behind the partition pin on average. The trunk to the pins was timed
there on the placement estimate, at about 361 ps. Routed and extracted, it took 431 to 467 ps, so
the partitions' registers sat about 100 ps behind the top's and the boundary's hold and setup paid
for it. The stage estimates disagreed in both directions::

    trunk to the partition pins   placement 361 ps   global route 488 to 528 ps   routed 431 to 467 ps
    top's registers (mean)        placement 656 ps   global route 745 ps          routed 659 ps

Each 93 um trunk segment extracts at 1.3 to 2.2 kOhm and 16 to 31 fF, about twice the delay that
the platform's layer values give it.

Fixes
-----

- Every stage of the top now reads its estimates from the extraction rules (``tools/stage_setup.tcl``).
  Global route then read the trunk at 424 to 462 ps and the top's registers at 640.7 ps, against
  436 to 482 ps and 639.8 ps once routed.
- Before the flow's global route, a first global route times the trunk on its routed wires. Each
  partition pin more than 10 ps ahead of the latest gets ``BUFx4f`` stages ahead of its pin buffer,
  and the top's tree gets more delay stages behind the clock mux until its registers meet the
  partitions' (``flow/scripts/top_global_route_prepare.tcl``).
- ``ck_core`` and ``ck_scan`` each get a buffer ahead of the clock mux, which sign-off counted as
  logic at a port.
- The reset inputs are timed in shift mode as in functional mode, with a bound on their route and no
  hold check, because they feed only the synchronizers' first stages.
- The routed top gets a timing repair on its extracted wires (``tools/routed_repair.tcl``), which
  mends hold and the slew limits and routes the changes. With ``-all_gains`` it also keeps rounds
  that gain a little, shortens late nets that go round and moves the clocks of late registers; in
  run 10 it took the flow's routed worst slack from -221.1 ps to -105.7 ps and the pins at a slew or
  load limit from 47 to 12.

Holding the ports' own buffers against removal (runs 7 and 8) also froze their size. The held input
buffers then drove the DFI read data across the south band to the partition pins, slew reached
494 ps and setup missed by 253 ps there, so the two ports that repair leaves bare stay listed
instead.

Runs
----

Run 0 is the rebuild of the previous state. Each later run adds to the one before unless its line
says otherwise.

===  ==============================================  ===============  ===============  ========================  =========  ===============================
Run  Change                                          Global route     Final (flow)     Sign-off setup at SS      Hold, FF   Electrical
                                                     WNS / TNS        WNS / TNS        (ends, TNS)
===  ==============================================  ===============  ===============  ========================  =========  ===============================
0    none                                            -396.5 / -486    -305.5 / -466    -316.6 (6,999, 430.6 ns)  -17.3      slew on 145 pins, 4 ports bare
1    estimates from the extraction rules             -412.0 / -690    -346.0 / -666    not run
2    balance on a first global route                 -428.3 / -96     -145.9 / -63     -156.0 (1,242, 43.1 ns)   met        slew on 39 pins, 4 ports bare
3    clock port buffers, shift resets, routed        -484.8 / -65     -153.6 / -113    -146.0 (3,447, 79.4 ns)   -1.9       2 ports bare
     repair
4    wider wires for long late nets at repair        -484.8 / -65     -153.6 / -113    not run                              no change; dropped
5    port buffers kept by the tool, M8 straps        -305.4 / -325    -285.3 / -345    not run                              dropped
     centred, hold margin 10 ps
6    run 3 with the M8 straps centred                -331.5 / -192    -149.1 / -192    not run
7    run 6 with every port buffer held               -396.9 / -205    -234.2 / -209    not run                              no port bare; dropped
8    run 6 with the input port buffers held          -336.3 / -81     -269.5 / -96     -253.2 (2,261, 73.3 ns)   -8.7       slew on 131 pins; dropped
9    run 8 with the routed repair's ``-all_gains``   -336.3 / -81     -212.6 / -16     not run
10   run 6 with the routed repair's ``-all_gains``   -331.5 / -192    -106.9 / -153    -106.0 (3,134, 117.7 ns)  -5.8       slew on 124 pins, 1 port bare
===  ==============================================  ===============  ===============  ========================  =========  ===============================

TNS is in ns. The shift-mode hold miss on ``rst_quarter_n`` (-126.9 ps at SS in run 0) is gone from
run 3 on.

Clock arrival
-------------

Run 2, routed and extracted, at SS::

    partition clock pins          427.6 to 459.4 ps (431 to 467 ps in run 0)
    top's registers               764.9 to 843.3 ps, mean 781.8 ps (641.9 to 725.5 ps, mean 658.9, in run 0)
    partitions' registers         about 731 to 763 ps (303.5 ps behind each pin)

Run 10, from the crossing-skew report (`crossing-skew`_)::

    partition clock pins          475.7 to 498.1 ps
    top's registers (ck_core)     mean 810.1 ps, up to 839.5 ps at the west column's SRAMs
    partitions' registers         777.9 to 826.4 ps
    boundary skew                 110.9 ps (120 ps allowed)

The balance costs insertion delay. Every register now sits near 780 ps against the specification's
650 ps, because the trunk to the farthest partition is about 720 um of M6 and M7 at some 0.55 ps
per um. The trunk runs from the clock mux at the west edge to the middle of the row and back out to
each partition's pin, which stands at the east end of its partition's north edge.

Open
----

- Setup still misses on the paths that cross the die in one ``ck_core`` cycle: the copy buffer's
  write data from ``u_sub3`` to the west column, the sparing controller's commands to ``u_sub3``,
  and responses from ``u_sub0`` to the east lanes' egress FIFOs. The worst moves by up to 160 ps
  from run to run with small changes elsewhere (runs 3 and 6 to 10), so no single run's figure
  says more than that these paths need a register stage.
- Insertion delay of about 780 ps against 650 ps. A pin at the west end of each partition would
  shorten the trunk by about 160 um, and a wider trunk wire would cut its delay a step.

.. _signoff-runs: signoff-runs.rst
.. _crossing-skew: crossing-skew.rst
