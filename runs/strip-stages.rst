Register stages across the strip
================================

This record covers the RTL change that adds register stages on the top's paths across the strip
and gives the sparing controller its share of the lane bus (design review I12, I13, I15 and U1 to
U6). It compares the testbench and synthesis of the frozen RTL (commit ``d908dd9``, with the
testbench of its time) against the changed RTL and testbench. No layout was built from the changed
RTL in this run.

Cause
-----

The routed top of commit ``cdb9954`` missed setup by 106.0 ps at SS on 3,134 endpoints. Its worst
paths ran 450 to 707 um in one ``ck_core`` cycle: from ``u_sub3``'s response pins to the copy
buffer and the sparing registers in the west column, from the sparing command registers out to
``u_sub3``, from the controller's partition select to the event capture registers, and from the
responses of ``u_sub3`` and ``u_sub0`` into the egress FIFO entries of the far lanes. Separately,
the arbiter forced a controller slot only after 15 refusals, so the controller had one slot in 17
``ck_half`` cycles under full load on lanes 0 and 1.

Fix
---

Each response bus ends in a register stage, and the egress FIFOs and the controller load from the
stages. The controller registers its response in front of the copy buffer and its counters, a
command stage beside each partition drives ``spr_cmd_``, and the event captures beside the pins
open only for the active job's partition. The egress room counts the responses in a stage as
taken, and a response of partitions 0 and 2 that lands in an empty egress FIFO passes to the
egress register in the same cycle, so it keeps its latency. The arbiter withholds lane 0 after 14
refusals, and only at an edge where the controller's partition has a free entry and a reserved
credit (U2).

A probe of the command stages against the stream requests, run on ``test=repair``, showed a save
read at partition 2's pins one cycle after the partition took its ``BLOCK_SET``, because a table
write held ``spr_ready`` low while the controller already offered the stream (I15). On the frozen
RTL the same read reached the pins in the cycle of the take. The controller now starts a stream
only once every take has been reported, and the read then reached the pins five cycles after the
take. The poison flags of the copy buffer now follow every read, so a line read again clean after
a warm reset is no longer written poisoned (U1).

Result
------

The testbench figures are from ``signoff run ... --only lock,design,bench`` on each RTL, with
Verilator on two threads. The synthesis figures are from the project's top synthesis target.

====================================================  ==============  ==============
Figure                                                Frozen RTL      Changed RTL
====================================================  ==============  ==============
Testbench runs passing                                12 of 12        12 of 12
Read rate (``test=workload``)                         1,000           1,000
Activate latency (``test=latency``, cycles)           4               4
Random rate (``test=random``)                         292             292
Idle window (``test=idle``, ns)                       2,105 to        2,105 to
                                                      14,962          14,962
Host lanes ready after a warm reset (cycles)          2,067 to 2,277  2,075 to 2,281
Full-load spare job, reset timing (``ck_half``)       not run         3,334
Full-load spare job, no refresh (``ck_half``)         not run         3,169
Simulation time of the twelve runs (s)                30.0            32.7 and 36.5
Save read after its ``BLOCK_SET`` (cycles)            0               5
Cells (synthesis)                                     70,514          74,822
Registers (synthesis)                                 17,725          19,564
====================================================  ==============  ==============

The simulation time is the bench check's total for the twelve runs, against the 40 s that the
specification allows. The machine was loaded (load average about 32 on 15 cores), and two runs of
the same testbench gave 32.7 and 36.5 s, most of the rise in ``test=copy`` (5.8 s before, 10.1 s in
the second run).

A probe outside the project timed every response from the first cycle at the partition's pins to
``host_rspN_valid`` on ``test=latency``, ``test=workload``, ``test=copy`` and ``test=repair``. The
distributions were the same on both RTLs, for instance 1 and 3 cycles for partitions 0 and 2 and 3
cycles for partitions 1 and 3 on the workload, so the stages add no host latency.

In the first full-load job, refresh of partitions 1 and 2 runs their host credits out, and lane 1
is granted at 3,174 of 3,334 edges. In the second, with refresh held off, lane 1 is granted at all
3,169 edges and lane 0 at 3,041, and the shortest run between two refusals of lane 0 is 16 edges.
Every one of the controller's 128 slots was forced by the share in both jobs, which is what the
bound of the specification (Sparing controller) counts. The jobs took 3,334 and 3,169 cycles
against the 3,572 and 3,232 that the bound's steps give with and without refresh.

Synthesis adds 4,308 cells, of which 1,839 are registers, against the 1,849 of the stage table in
the specification. The rest was not broken down by unit. The largest new logic is the egress
FIFOs' bypass multiplexers, four of 522 bits. The synthesis estimate meets the clock with 3 ps to
spare, and its latest path now runs from the remap log's SRAM to ``u_sparing.command_way_q``
instead of from ``u_sub0/rsp_ctl`` to an egress entry. The top is 6,822 cells over its ceiling of
68,000. The sign-off size check needs the partition's timing views, which this build did not
have, so it was not run. The four-state reset check on the changed RTL passed, with 29 of 29
control outputs known throughout.

The partition's own bench check, which tests it where it stands in the top, and its four-state
reset check (11 of 11 control outputs known) passed on the same RTL.

The review of the changed plan also reported that responses at the start of a ``div_sync``
restart could be lost or carried several times, and that lane 0 could lose a grant every 15
edges. Neither was seen. The response slots follow the ck_half edges themselves, and
``test=div_sync``, which pulses ``div_sync`` at four offsets under reads on all four lanes, returns
every tag exactly once. The shortest run between two refusals of lane 0 in the second full-load
job was 16 edges, because the controller cannot present a request while its last slot is on the
bus.

Checks seen to fail
-------------------

Each new check was run once on a bad input, made by a local edit that was not kept, on the
testbench in Verilator:

=============================================  ==================================================
Bad input                                      Result
=============================================  ==================================================
Share disabled, arbiter assertions off         both full-load jobs made no progress for 4,020
                                               cycles and failed
Share of one slot in 17, assertions off        jobs of 3,469 and 3,304 cycles, and the second
                                               fails its bound of 3,260. Before that bound was
                                               added, this input passed.
Share of one slot in 17, assertions on         arbiter: controller refused at 15 edges with room
                                               and a reserved credit
Lane 0 withheld without the controller's room  arbiter: lane 0 withheld at an edge where the
                                               controller took no slot, in the first copy of
                                               ``test=copy``
Poison flags only set, as in the frozen RTL    ``test=errors``: JOB_STATUS[18] set after a job
                                               whose lines all read back clean, and line 0 of
                                               the spared row read back as poison. Before the
                                               case waited 60 cycles for the read's data, it
                                               passed on this input.
Stream started before the last take            sparing controller: request offered before the
                                               partition took command 1 (``test=copy``) and 5
                                               (``test=repair``)
Egress room without the stage term             ``explore_egress`` found 4 responses for 3 entries
=============================================  ==================================================

The first version of the full-load run spread lanes 0 and 1 over partitions 1 to 3. With the share
disabled its job still ended in 3,169 cycles, inside the bound, because the lanes' egress room gave
its entries unevenly to three partitions and left about 16% of the edges without a grant. The run
now sends each lane to one partition, and with the share disabled it fails.

Models
------

``make model`` found no error in either Murphi model: ``sparing_protocol`` in 792,900 states
(6 s) and ``partition_pipeline`` with the command stage in 512,647 states (81 s, against 403,525
before). ``make model-variants`` saw all ten weaker variants fail, as each must. The reference
model's 62 checks pass, the egress search among them.

What was not run
----------------

The layout of the changed top, its timing and its gate-level simulation were not run, so the
setup miss of I13 is not yet shown to be closed. Coverage and the mutant check of the sign-off
command were not run on the changed RTL. The warm rebuild with a full log of 2,048 valid entries
(U3) and a directed case for U4 were not run.
