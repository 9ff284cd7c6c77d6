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
Cells (synthesis)                  69,982          68,077
Registers                          17,643          17,725
Placed WNS (ps)                    -543.6          -497.7
Placed TNS (ps)                    -226,067        -606,098
``req_ready`` or credits, worst    -130.7          +31.4
Sparing events, worst              -121.6          +305.2
``spr_ready``, worst               -60.5           +119.4
``rsp_want`` to room, worst        -66.0           -75.6
Copy buffer data, worst            -194.0          -137.5
Read rate (``test=workload``)      1,000           1,000
Activate latency (cycles)          4               4
Random rate (``test=random``)      292             292
=================================  ==============  ==============

The worst slack is on the scan ports in both runs, which carry nothing in the functional mode.
The total is worse because 8,453 endpoints now fail, of which 7,692 are egress FIFO entries
loaded from ``u_sub3`` over response bus B (6,280 of them in lanes 0 and 2), 800 to 890 ps after
the pin. Those paths pass only the bus multiplexer and the entry write enable, so the rest is
wire and the buffering of the enables. The run before the change was not broken down by
endpoint, so how many of these failed then is not known. The room decision is the
other path that still takes the pins, as the specification says (Top, host-port crossing).

The testbench passed all twelve runs at both levels on the changed RTL
(``signoff run ... --only lock,design,bench``). The top's clock tree was not built, so the
figures after the tree are not known.
