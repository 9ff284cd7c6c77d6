Host-port capture at the top
============================

This run synthesized and placed the top on the RTL before and after the host-port outputs of the
partitions were captured in registers, with the routed partition's views of the current
``dmc_subchannel`` flow. Timing is at SS with ideal clocks. The partition's views put its own
clock tree into its outputs, so a partition output reads about 300 ps earlier here than after
the top's tree, and the figure to judge is the delay after the partition pin.

Cause
-----

Once the top has a clock tree, its worst real paths start at a partition output pin and run
through logic in the top before a register. The host-port crossing allows the top 400 ps from the
pin to its register, and the top spent 640 to 920 ps on these paths before the change, mostly in
logic and in buffering the pins' fanout:

=========================================  ===========  ===============  ====================
Path (worst of the four partitions)        Slack (ps)   After pin (ps)   Endpoint
=========================================  ===========  ===============  ====================
``req_ready`` to the credit counters       -130.7       818              ``u_arbiter``
``rsp_valid`` to the copy buffer's data    -260.7       919              ``u_sparing``
``rsp_lane`` to the egress room            -219.5       883              ``u_egress1``
``spr_evt_op`` to the copied line          -121.6       877              ``u_sparing``
``spr_ready`` to the log SRAM's enable     -60.5        795              ``u_sparing``
=========================================  ===========  ===============  ====================

Fix
---

The credit returns, the response valid, control and lane bits and the sparing events are now
registered beside the partitions' pins. The arbiter, the egress FIFOs' pointers and counts and
the sparing controller work from the copies. The copy buffer selects its response bus by a
register, and ``spr_ready`` only clears the command valid bits.

Two decisions were tried from the copies and given up, because they cost throughput. Room given
from the captured launches and ``rsp_want`` of the edge before returned 615 lines per 1,000
``ck_half`` cycles on the sustained read stream with at most two grants a lane, and about 770
with the launches taken at the pins. Taking ``req_ready`` from a copy in the request FIFOs
answered requests twice after a ``div_sync`` restart, because the pin comes from a ``ck_core``
register and can change one cycle before a ck_half edge.

Result
------

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Cells (synthesis)                  69,982          68,786
Registers                          17,643          17,725
Placed WNS (ps)                    -543.6          -582.8
Placed TNS (ps)                    -226,067        -365,637
Credits to the arbiter, worst      -130.7          +272.8
``req_ready``, worst               -130.7          -15.7
Sparing events, worst              -121.6          +318.3
``spr_ready``, worst               -60.5           +105.8
``rsp_want`` to room, worst        -66.0           -142.0
Copy buffer data, worst            -194.0          -121.6
Read rate (``test=workload``)      1,000           1,000
Activate latency (cycles)          4               4
Random rate (``test=random``)      292             292
=================================  ==============  ==============

The worst slack is on the scan ports in both runs, which carry nothing in the functional mode, and
it moves by tens of picoseconds from one placement to the next. ``req_ready`` now ends only at the
request FIFOs' head registers, 759 ps after the pin.

The total is worse because 10,751 endpoints fail, of which 8,601 are egress FIFO entries loaded
from ``u_sub3`` over response bus B, about 800 ps after the pin. In the second slot, which
``u_sub3`` uses, the entries' enables come from the captured launches, so those paths are the
bus multiplexer and wire alone. An earlier build that kept the pins on the enables of both slots
gave 68,077 cells and a total of -606,098 ps, with 7,692 such endpoints. The run before the change
was not broken down by endpoint, so how many of these failed then is not known. The room decision
is the other path that still takes the pins, as the specification says (Top, host-port crossing).

The testbench passed all twelve runs at both levels on the changed RTL
(``signoff run ... --only lock,design,bench``). The top's clock tree was not built, so the
figures after the tree are not known.
