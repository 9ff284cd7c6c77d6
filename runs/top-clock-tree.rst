Top clock tree and trunk
========================

These runs took the top from placement through its clock tree and global route for the first time,
on the RTL of commit ``c6f84f7`` and the partition views of that commit's partition. They decided how
the trunk to the partitions is built. Figures are the flow's, at SS unless a line says otherwise.

Structure
---------

The tree builder makes the top's own tree with the partitions' clock pins taken off the root net.
The trunk is then placed by script: SLVT ``BUFx12f`` buffers from the clock mux along the strip's
south rows, 3 um above the partitions, splitting at the middle of the row and again between each
pair of partitions, with one buffer right above each partition pin. The top's tree is then delayed
behind the mux, one ``BUFx4f`` at a time, until the mean clock arrival of its registers meets the
partitions' registers. Those sit 305.4 ps behind the partition pin on average (295.0 to 333.0 ps
over 14,478 clock pins, routed partition with its extracted wires).

Cause and fixes
---------------

The first trunk had buffers every 200 um and a double-width, double-spacing rule on M6. It reached
``u_sub3`` in 250 ps at placement but in 793 ps at global route. The router's lengths were 1.5 to
2.1 times the segments' (a 154 um segment routed in 268 um, the middle segment of 340 um in 477 um)
and the segments used M4 and M5 as well. Routed again in a scratch session on the same database:

=====================================  ==============  ===============  ==============
Rule on the trunk                      154 um segment  340 um branches  170 um branch
=====================================  ==============  ===============  ==============
double width and spacing               283 um          522 um           405 um
none                                   164 um          415 um           275 um
=====================================  ==============  ===============  ==============

Three changes followed, and are kept:

- The trunk has no non-default rule. The clock layer range (``MIN_CLK_ROUTING_LAYER`` M6) keeps
  every clock net that reaches no register or block pin on M6 and M7.
- Each partition pin has its own trunk buffer, so the branch nets reach only buffers and stay in
  that layer range.
- Steps are 100 um at most. At 160 um a step cost about 85 ps at global route.

The tree builder had also put two levels of buffers between the ``ck_core`` port and the mux,
whose two clock inputs it counted as sinks (about 40 ps). The script takes them out.

==========================================  ============  ============  ============
Figure                                      200 um, rule  200 um, none  100 um, none
==========================================  ============  ============  ============
trunk to ``u_sub3``, placed (ps)            250           about 380     about 350
trunk to ``u_sub3``, global route (ps)      793           490           385
mean register latency, placed (ps)          607           684           658
==========================================  ============  ============  ============

Open
----

The trunk still misses the 270 ps of the Okehampton-DMC architecture (Clock tree and timing
budgets), so the partitions' registers sit at about 690 ps against 650. The top's own tree misses
its 40 ps skew setting (98 ps on ``ck_core``), and hold repair after the tree adds about 18,000
buffers, mostly on the request FIFOs (lane registers on ``ck_half`` into ``ck_core`` entries), the
egress FIFOs and the host input registers. At FF, with one corner loaded, a host input register
that sits 48 ps after the mean needs about 40 ps of padding, so these misses are real and follow
from the skew.

The first detailed route stopped at once (7,924 partition pins without access), because the
partitions were placed at exact positions off the routing tracks. They are now placed by
``place_macro`` without ``-exact``, which moves them onto the tracks.
