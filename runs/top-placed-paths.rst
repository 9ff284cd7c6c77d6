Placed paths of the top
=======================

The top placed at commit ``f012658``, with the register stages across the strip, still had 135
endpoints below -47.6 ps at SS, the margin of 5% of the ``ck_core`` period. This record covers the
RTL change for them. No layout was built from it, so the placed figures below are those of the
placement before the change, and the figures after it come from synthesizing each changed module
alone.

Cause
-----

Every failing path started inside the top, at a memory, a port or a partition pin, and ran through
logic that the register stages had left in one cycle. The endpoints fall into four groups:

====================================================  ==========  =========  ========================
Start                                                 Endpoints   Worst      End
                                                                  (ps)
====================================================  ==========  =========  ========================
``u_sparing.u_log.u_ram/rd_out``                      106         -398.4     ``u_sparing`` command,
                                                                             log data, state, way and
                                                                             error count registers
``host_req3_valid``                                   14          -98.0      ``u_arbiter.control_credit_q``
                                                                             and ``starve_q``
``u_arbiter.slot_first_q``                            7           -97.0      ``u_request_fifo2/3``
                                                                             ``head_q`` and ``store_q``
``u_sub3/rsp_want``, ``rsp_valid``, ``rsp_lane``      8           -88.4      ``u_egress0/1/2.room_q``
====================================================  ==========  =========  ========================

The worst lines of each group in the placement's path list::

    P u_sparing.u_log.u_ram/rd_out[20] u_sparing.log_data_q[6]$_DFFE_PP_/D -398.385009
    P u_sparing.u_log.u_ram/rd_out[10] u_sparing.command_data_q[6]$_DFFE_PP_/D -396.418273
    P host_req3_valid u_arbiter.control_credit_q[1][2]$_DFF_P_/D -97.958740
    P u_arbiter.slot_first_q$_DFF_P_/QN u_request_fifo3.head_q[509]$_DFFE_PP_/D -97.049560
    P u_sub3/rsp_want[0] u_egress0.room_q[3]$_DFFE_PP_/D -88.443786

The log's read takes 240 ps and was followed by the SEC-DED decode and the command build. The
arbiter's controller credit and refusal count waited for the lane grants, which take the host
valid bits after their external delay of 1,050 ps in the ``ck_half`` period of 1,905 ps. One
first-slot flag drove every bus A select and the destinations. The room decision passed
``u_sub3``'s pins through a rank, an adder and a compare.

Fix
---

- The log's read data is registered before the decoder. The rebuild walk keeps one entry per
  cycle with the entry behind the stage waiting in the memory's output, and the allocation has one
  more state.
- The controller's credit is taken one edge after its grant, from the slot flags and a register of
  the granted partition, and the refusal count is cleared by the request alone. The request is
  blocked in the cycle after a grant, so neither count is read in between. A new assertion checks
  that no controller grant falls in a lane reset, which would keep its credit.
- The controller's room is checked against the lanes asking for its partition and the host
  capacity at once, and five copies of the first-slot flag drive the four bus A slices and the
  destinations.
- The room decision uses thermometer counts, and partition 3's launch and want bits select one of
  four decisions made from the other pins.

Checks
------

The egress FIFO of commit ``f012658`` and the new one were compared by an equivalence check that
pairs their registers by name and proves each register's next state equal (Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct``), for each of the four lanes. All four were proven equal. A
copy with one compare changed from ``>`` to ``>=`` was seen to fail. The arbiter's room change was
proven equal the same way, at the top's parameters, and a copy with ``> 0`` changed to ``>= 0``
was seen to fail.

The credit and refusal change is not a next-state equivalence. Both arbiters were run side by side
from reset with free inputs in a bounded model check, which asserted equal lane grants and slot
flags. With the enable left free in reset it failed at the seventh edge, where the old arbiter
granted the controller in a lane reset and took its credit. With the enable low in every reset, as
the top drives it, and the credit returns limited to the grants outstanding, no difference was
found in 8 edges. The ninth had not finished after 10 minutes and was stopped. The new assertion
failed in a bounded check of the arbiter alone with the enable free, and was proven by induction
with the enable low in reset.

The testbench passed all twelve runs on the RTL (``signoff run signoff/okehampton_dmc.toml --only
lock,design,bench``, 16 of 16 items):

===================================  ==============  ==============
Figure                               ``f012658``     After
===================================  ==============  ==============
Read rate (``test=workload``)        1,000           1,000
Activate latency (cycles)            4               4
Random rate (``test=random``)        292             292
Full-load job (``ck_half`` cycles)   2,314           2,314
Cold start, lanes ready (cycles)     2,055           2,055
Warm reset with restart (cycles)     1,951           1,953
Warm reset, ``test=errors``          2,075           2,077
Warm reset in a job (cycles)         2,277 to 2,281  2,277 to 2,281
===================================  ==============  ==============

Estimates
---------

Each module was synthesized alone with the SS cells of one threshold, and timed with its late
inputs given an input delay. These figures compare the logic, not the layout, because they have no
wires, and the synthesis trades spare time for area, so only paths near their limit are compared.

=============================================================  ==========  ==========
Path (input delay, period)                                     Before      After
                                                               (ps)        (ps)
=============================================================  ==========  ==========
Partition 3's launch and want bits to ``room_q`` (700, 952)    -66.7       -1.8
Every partition's launch and want bits to ``room_q``           -109.1      -78.6
Host pins to ``control_credit_q`` (1,500, 1,905)               -111.9      no path
Host pins to ``starve_q``                                      -65.6       no path
Host pins to ``slot_first_q`` and its copies                   -86.3       -11.1
Host pins to ``host_credit_q``                                 -108.0      -45.1
Host pins to ``granted_partition_q``                                       -47.3
=============================================================  ==========  ==========

After the pins, the room decision takes 220 ps of logic from partition 3's bits against 289 ps
before. The other partitions' bits now pass more logic than partition 3's, which is acceptable
only while those partitions sit close to the lanes. The log's read data now ends at a register with
no logic between.

Not checked
-----------

The top was not synthesized, placed or timed with this RTL, so whether the 135 endpoints now
meet -47.6 ps is not known. The copies of the first-slot flag share the D input of the original,
whose path from the host pins was not in the failing list. If the placer puts them beside the far
request FIFOs, that path grows by the wire. Coverage, mutants and gate-level simulation were not
run.
