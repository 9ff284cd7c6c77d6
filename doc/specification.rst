Specification
=============

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander. The expander's two
DDR5-8400 channels form four 32-bit subchannels, and each subchannel is served by one partition,
``dmc_subchannel``, which is hardened once and placed four times. The top level, ``okehampton_dmc``,
contains the four host lanes, the address interleave, the sparing controller and the registers. The
design is built in ASAP7 for 1.05 GHz. Every timing figure here is at the SS corner (0.63 V, 100 C)
unless it says otherwise. Ports, registers and the rules seen at them are given in the interface
document.

Two features set the controller apart. A read activates its row as soon as it enters the queue,
while the remap and repair tables are still being read, and the sparing controller moves a failing row
to a spare row while host traffic to it goes on.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 14 14 32

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - SRAMs
   * - Partition
     - ``dmc_subchannel``
     - ``u_sub0`` to ``u_sub3``
     - 70,200 each
     - 70,228 each
     - four ``fakeram7_64x256``, two ``fakeram7_256x32``, two ``fakeram7_64x28``
   * - Top
     - ``okehampton_dmc``
     - one
     - 70,500 of its own
     - 76,442 of its own
     - one ``fakeram7_2048x39``, one ``fakeram7_64x28``, two ``fakeram7_64x256``

The planned sizes are now those of synthesis (commit ``baacb1c``, run record Hand-off views). The
first plan gave the partition 72,000 cells and the top 34,000, 320,000 instances in all, and it left
out the top's storage. The block has about 357,000 synthesized cells and 36 SRAMs, and the README
gives the placed counts. ``QUEUE_DEPTH`` (16 to 48) moves the partition size most, and it stays at its default of 48, which the
top does not override. The partition's first synthesis gave 69,551 cells (run record First
synthesis), 3.4% under the first plan.

The top is twice its first plan. Its storage is the cost, because every register bit of the lane
registers, request FIFOs and egress FIFOs takes about 3.9 cells (the flop, its inverter and a hold or
load multiplexer), and each sits behind a 512-bit multiplexer. The first synthesis gave 89,944 cells.
The request FIFOs were then cut to two entries and the egress FIFOs to one shared FIFO of three
entries per lane, which gave 67,888 cells and 17,042 registers. Local register copies of the
broadcast signals and a register stage on the sparing controller's 555-bit offer then brought it to
70,514. The register stages across the strip (run record Register stages across the strip) and the
fixes of the placed top's paths (run record Placed paths of the top) bring it to 75,612 cells and
19,623 registers at commit ``fda7fd2``, which is 7,612 cells over the locked ceiling of 68,000.
The local clock gates for idle power and their enable flags (run record Idle power, RTL change) bring
it to 76,442 cells and 19,635 registers at commit ``d2dbca4``, 8,442 over the ceiling.
The fourth egress entry of each lane, which a lane needs for one line per ``ck_half`` cycle when it
reads across the partitions (Top), brings it to 84,218 cells and 21,748 registers, 16,218 over the
ceiling.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 38

   * - Clock
     - Frequency
     - Source
     - Serves
   * - ``ck_core``
     - 1.05 GHz (952.38 ps)
     - port ``ck_core``, from the PLL
     - DFI at 1:4, queues, lookups, line buffers, lane bus
   * - ``ck_half``
     - 525 MHz
     - ``ck_core`` gated at each level
     - host lanes, AXI4-Lite, partition host ports
   * - ``ck_quarter``
     - 262.5 MHz
     - ``ck_core`` gated at each level
     - registers, refresh timers, configuration and status ports
   * - ``ck_scan``
     - 100 MHz
     - port ``ck_scan``, asynchronous
     - scan shift

Each level makes its own divided clocks. A two-bit phase counter on ``ck_core`` drives the enables of
two clock gates at the root of the level's tree, so ``ck_half`` and ``ck_quarter`` are gated copies of
``ck_core``. ``ck_half`` rises where the counter goes to 0 or 2 and ``ck_quarter`` where it goes to 0.
Both are declared as generated clocks on the gate outputs. A third root gate in each partition gives
``ck_work``, which stops the queue, scheduler, line buffers, data paths, bank timers and bank state
when the partition is idle.

The top has no idle root gate, because its clock mux stands before every register and synthesis takes
no enable behind it. Its registers that load only with an enable therefore sit behind local gates in
the RTL, each placed beside the registers it clocks and listed below. Every gate is the
``dmc_clock_gate`` wrapper, with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Gate
     - Clock
     - Registers
     - Enable
   * - ``u_request_fifoN.u_entry_gate``
     - ``ck_core``
     - head and stored entry of request FIFO ``N``
     - a ``ck_half`` flag set at the edge that grants partition ``N``, or a ``ck_core`` flag for a
       stored entry
   * - ``u_egressN.u_entry_gate``
     - ``ck_core``
     - the four entries of egress FIFO ``N``
     - a flag registered with the response bus stages, up when a stage holds a response for lane ``N``
   * - ``u_laneN.u_ingress_gate``
     - ``ck_half``
     - the lane's held request and its partition
     - a transfer at the lane's pins
   * - ``u_laneN.u_egress_gate``
     - ``ck_half``
     - the ``host_rspN_`` fields
     - a response held, an entry in the egress FIFO or a response stage flagged for the lane
   * - ``u_registers.u_write_gate``
     - ``ck_quarter``
     - writable registers and the forwarded configuration
     - a write, or its forwarding pulse
   * - ``u_registers.u_poll_gate``
     - ``ck_quarter``
     - polled status copies
     - the poll cycle

Each enable is up in every cycle that ends at a load, but for a lane's loads of an invalid head, which
the lane skips, and in every reset of the gate's domain, so the reset state reaches every register. An assertion in each FIFO and lane fails when a load, or in a lane a valid
head, finds its gate closed. The request FIFO's valid bits, pointers and counts stay on ``ck_root``,
so a head that waits at the ``req_`` pins through a restart or ``rst_half`` needs no enable and is
taken exactly once. Because the lane's egress gate keeps the last response, ``host_rspN_tag``, ``_write``, ``_poison`` and
``_data`` can differ from earlier builds while ``host_rspN_valid`` is low, and only then.

``div_sync`` restarts the phase counters of all levels on one ``ck_core`` edge. The top retimes it through three
``ck_core`` stages to each partition and delays the top's counter by the same three stages. A restart
only stretches the divided clocks. The retimed pulse sets every counter to phase 3, where it stays
for five cycles with both enables low for the first four, and then goes to 0 at all levels at once.
Setting the counter skips edges and never adds one, and it also brings a counter out of whatever
state it powered up in, so ``div_sync`` is pulsed once after power-up. Until 96
cycles after that, the host ports stay not ready and no lane-bus slot or gearbox transfer is made,
which outlasts any DRAM burst in flight. The counter is never reset, so levels whose resets are
released a cycle apart keep one phase. The top sends ``ck_half_phase`` to the host so that the host
and the AXI4-Lite master can find the ``ck_half`` edges, because both ports run on a clock that the
block makes itself.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, a
clock mux at the top's root passes ``ck_scan`` in place of ``ck_core`` to the top and the four
partitions, and each clock gate passes the clock through its test enable. Scan is full. All flops
but the synchronizers' first stages are scan flops. Each partition has eight chains and the top eight
of its own, 40 in all.

Resets
------

Each clock domain has an active-low reset port, which is asynchronous at the pin. Each level
synchronizes it with a two-stage synchronizer behind the ``dmc_reset_sync`` wrapper, on the domain's
clock. The top synchronizes its ``ck_half`` reset on ``ck_core`` instead, so the lanes and the
AXI4-Lite slave see it a ``ck_half`` cycle sooner and the reset has a full ``ck_core`` period to
cross the strip. All other registers use synchronous resets, because no ASAP7 scan
flop has an asynchronous reset. The state each reset clears is shown below. What is seen at the
ports, including the fate of requests in flight, is in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core`` alone (warm)
     - queues, lane-bus FIFOs, arbiters, credit counters, bank state, DFI paths, sparing controller
       state, partition tables (rebuilt)
     - master remap log, copy progress memory, copy buffer and its poison flags, registers
   * - ``rst_half`` alone
     - lane ingress and egress registers, AXI4-Lite slave, partition host-port capture and response
       registers
     - everything on ``ck_core`` and ``ck_quarter``, credit counters included
   * - ``rst_quarter`` alone
     - registers and the partitions' copies, error counters, refresh interval counter
     - everything on ``ck_core`` and ``ck_half``
   * - all three (cold start)
     - everything, and the sparing memories are cleared by writing every address
     - the phase counter

After every ``ck_core`` reset each partition clears its remap and repair tables by walking its 256
sets. After a cold start the sparing controller clears the master remap log, the copy progress
memory and the copy buffer at one write per cycle per memory, and the 2,048 log entries take
longest. It then sends ``REBUILD_DONE`` to each partition, and the host lanes are ready about 2,055
cycles after release.

After a warm reset the controller reads the log and sends only its valid entries to the
partitions' remap tables. It then puts back the active job's copy window or repair block from its
progress word and sends ``REBUILD_DONE``, 1,953 to 2,281 cycles after release in the testbench
runs, which have few valid entries. The controller reads the log at one entry per cycle but sends
one command every four cycles, so each further valid entry can add up to three cycles, and a full
log of 2,048 valid entries takes up to about 8,400 cycles. It resumes the job from the recorded
line (see Sparing and repair). Independently, each partition waits out the longest of tRFC, tRAS
and CWL + 8 + tWR after the reset, because the DRAM may still be refreshing, holding rows open or
writing. It then issues a precharge-all and waits tRP before any other command.

Partition
---------

A request enters at the partition's north pins on ``ck_half``. A partition takes one 64-byte request
and returns one line per ``ck_half`` cycle, which matches the subchannel's peak of 8,400 MT/s by
4 bytes. A read passes through these steps:

#. Capture at the host port on ``ck_half``.
#. Gearbox into ``ck_core``. Write data goes into the write-data buffer.
#. Queue entry. The age matrix is updated, and the remap and repair tables are read with the bank and
   row.
#. Early activate. If the bank is precharged and its timers allow it, the read's row is activated
   now. The decision is taken from the gearbox register in parallel with queue entry, so the ACT
   reaches the DFI within 6 ``ck_core`` cycles of the first edge at which the request is valid at
   the pins, in either ``ck_core`` phase. Writes are never activated early. A write's ACT comes
   from command select after its lookup, so a write to a moved row opens only the spare row.
#. Command select and DFI encode.
#. Lookup result. On a hit in either table the read is replayed as the table directs, and the
   speculative row is closed. A wrong guess costs tRAS plus tRP.

The units are the host port and gearbox, the request queue (``QUEUE_DEPTH`` entries with an age
matrix and a row-hit flag per entry kept up to date as banks open and close), the table lookup,
32 bank state machines with their timers, the refresh controller, the command scheduler, the DFI
command and data paths with SEC-DED on each beat, the line buffers, the copy window, the sparing
port, and the clocking and reset unit. The scheduler picks as Command selection describes. An ACT
opens only the row of a request that waits for it, of a copy or repair job, or a spare row. Four queue
entries are reserved for copy and repair traffic, so host requests that wait on a row cannot block the
copy that releases them. The age matrix ranks these reserved entries older than every host entry, so a
copy does not wait for the whole queue. Order within a line still comes from each entry's link to the
previous request of its line.

Command selection
~~~~~~~~~~~~~~~~~

The scheduler picks the oldest row hit that can issue now, then the oldest request that needs an
activate or a precharge. A row hit can issue now when the bank timers, the rank timers and its
``ck_core`` parity allow its RD or WR in the slot that the pick serves. An older hit that still waits
for tCCD, tWTR or tRTW is passed over by younger hits that can go, so "the oldest row hit" is the
oldest of those that can issue now, not the oldest of all row hits. A precharge for a row miss waits
while a queued request that can be issued hits the open row, so a row is not closed under an older
request that waits for it. An ACT that is refused at issue keeps its place ahead of younger
requests that need an activate, whether an ACT in the cycle before, an early activate, a refresh or a repair
command held it back.

The passed-over wait is bounded by a watch on the oldest request that can be issued. At least once in
17 cycles, the scheduler ranks all such requests and watches the oldest. Once the same request has
been watched for 512 cycles in which traffic is not held for a refresh or a repair, it becomes urgent.
Only its own commands are then picked, early activates and speculative closes stop, and its
precharge may close a row that younger requests hit. An urgent request issues within 280 cycles at
any timing register values. Its precharge waits at most ⌈(CWL + 8 + tWR) / 4⌉ = 130 cycles, and its
ACT and its RD or WR at most 64 cycles each, because each field is at most 255 DRAM clocks. The
remaining 22 cycles cover the pick stages, the parity slot and the commands already picked.

With no copy or repair job, the watch moves only when the watched request issues. A request
accepted at a host lane may first wait for a host credit of its partition, behind the requests of at
most three other lanes, and each credit returns as a queued request issues. In the queue it has at
most ``QUEUE_DEPTH`` - 5 older host requests. Each of the 48 requests issued before it or freeing
its credit, and then the request itself, is issued within 18 + 512 + 280 = 810 cycles of the one
before, 18 of them to start the watch. The bound on the wait from acceptance at a host lane to the
RD or WR is therefore:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Refresh
     - Bound at ``QUEUE_DEPTH`` 48, in ``ck_core`` cycles
   * - Off
     - 39,000, from 48 × 810 = 38,880 and the ingress
   * - On
     - 82,000, from 2 × (39,000 + 1,676) = 81,352, when tREFI is at least 326 + tRFC / 8
       ``ck_quarter`` cycles (the reset values meet this)

Each refresh holds traffic for at most 512 + ⌈tRFC / 4⌉ cycles, at most 1,536, and closes the urgent
request's row, which costs at most 140 cycles more. Under the tREFI condition, refresh takes at most
half of any window plus one refresh. Both bounds hold while the host takes its responses. A copy or
repair job adds its own time, because its requests rank older than every host request.

Line buffers
~~~~~~~~~~~~

The write-data buffer and the read-return buffer hold 64 lines each, as two ``fakeram7_64x256``
halves. On the DFI side, eight 40-bit beats per ``ck_core`` cycle fill one half, so a line takes two
cycles. The host side moves a whole line per ``ck_half`` cycle. The halves are accessed one
``ck_core`` cycle apart, so each single-port SRAM alternates between the host side and the DFI side
and a line streams at full rate in both directions at once. This holds only if each burst lands in
the DFI side's slot. RD and WR are therefore issued only on the ``ck_core`` parity and DFI phase that
put beats 0 to 7 into the cycle reserved for half 0. The peak rate is unchanged because tCCD_S is
two ``ck_core`` cycles, and a misaligned command waits one cycle. An assertion in each SRAM wrapper
checks that the two sides do not meet.

Tables and copy window
~~~~~~~~~~~~~~~~~~~~~~

The remap table is two ways of 256 sets (``fakeram7_256x32``), indexed by a hash of bank and row.
An entry holds the tag, the spare row's index and a state of copying or moved. The repair table is two
ways of 64 sets (``fakeram7_64x28``) and lists rows under repair. The active repair's row is also
held in a register and compared with all queued entries in each ``ck_core`` cycle, so a request that
entered before the block was installed is caught too.

The copy window holds the row being copied and two line indices, ``copied`` and ``issued``. Every
queue entry compares its row and line with the window in each ``ck_core`` cycle, and the window
update and that compare close in one cycle across all entries. A line's copy read is its ordering
point. The copy write of that line waits only for requests that arrived before the copy read, and
host requests that arrive after it are ordered behind the copy write. Requests to one line keep
their arrival order, and copy requests are ordered with host requests by logical line, never by
physical row. ``copied`` advances only after the copy write's last beat has left the DFI, so a warm
reset cannot leave a line marked moved whose burst was cut short.

Refresh and idle
~~~~~~~~~~~~~~~~

Refresh timers count tREFI on ``ck_quarter`` (1,024 cycles for 3.9 us) and feed the bank timers.
The refresh-due flags are registered on ``ck_core`` once per bank group near the bank timers to carry
that fanout. Timing parameters are register fields in DRAM clocks.

The ``ck_work`` gate is closed when no request, copy or repair is pending, no refresh is due, no bank
timer runs and no buffer line or burst is in use. Each term raises the enable one cycle ahead, and a
due refresh holds it until the precharge-all and REFab are issued. The command stages from selection
to the DFI register count as work, so the edge that returns the DFI to deselect after a REFab is
always passed. The refresh sequencer's start-up states also count, so the gate stays open from a
reset through the post-reset wait, the PREab and its tRP. A captured request raises the enable in the
cycle after its ck_half edge. The gearbox loads on ungated ``ck_core`` in that cycle, and its own valid
flags keep the gate open for the two host-side writes of the write-data buffer that follow. The enable comes straight from a
register placed beside the gate and clocked at the balanced leaf level, with the enable logic one
cycle earlier, because a root gate's enable has the least time of any path. The enable is forced high
while any reset is asserted, so the reset reaches the gated flops.

The refresh sequencer counts tRFC on ``ck_core``, so the gate closes during tRFC unless other work
keeps it open. The partition's idle status bit still counts tRFC as busy. The bank timers and the
open, close and row registers of each bank run on ``ck_work``, because they change only with a
command, with a lookup that closes a speculative row or while a timer counts, and the enable covers
each of these. The refresh-due flags, the registered legality flags of the issue stage and the
summaries that raise the enable stay on ``ck_core``. The read beats are zeroed at the DFI capture
register while their phase is not valid, so that the bus between bursts does not toggle the SEC-DED
decoders.

Top
---

Each host lane has an ingress register and an egress register on ``ck_half`` at the north edge. The
lane decodes the address interleave, which takes the partition from the two lowest line-address bits
and spreads a partition's consecutive lines over its eight bank groups.

The lanes reach the partitions over a lane bus of two request buses and two response buses on
``ck_core``. Lanes 0 and 1 share request bus A and lanes 2 and 3 share request bus B. Each lane
drives its bus straight from its ``ck_half`` register in one of the two ``ck_core`` cycles of each
``ck_half`` cycle (slot 0 for lanes 0 and 2, slot 1 for lanes 1 and 3), so a bus carries two lines per
``ck_half`` cycle with no bus register. Each partition has a request FIFO at the top, beside
its north pins, which loads the slots addressed to it on ``ck_core`` and presents one request per
``ck_half`` cycle to the ``req_`` pins. A slot is therefore not overwritten before the partition
samples it.

An arbiter on ``ck_half`` grants each partition to up to two requesters per ``ck_half`` cycle. This
gives the switch a speedup of two and keeps one busy partition from blocking a lane's traffic to the
others. The top holds two credit counters per partition, one for host queue entries
(``QUEUE_DEPTH`` - 4) and one for the four reserved entries. A grant takes a credit, and the
partition returns credits on ``req_credit_host`` and ``req_credit_ctl`` as entries free. A granted
request therefore does not wait at the ``req_`` pins, and copy requests cannot queue behind blocked host
requests.

Responses return the same way, partitions 0 and 1 on response bus A and 2 and 3 on B. Each response
bus ends in a register stage on ``ck_core`` that takes the bus in every cycle, and the egress FIFOs
and the sparing controller load from the two stages, not from the buses. A response therefore
reaches its egress FIFO one ``ck_core`` cycle after its slot. Each lane has an egress FIFO of four
entries, which loads a response from either stage in any cycle. Each partition tells the top, on
``rsp_want``, which lanes it holds a response for, and each lane gives its free entries first to
those partitions. A partition therefore returns any ready line, not only the oldest, and one response
per ``ck_half`` cycle when the lanes keep up. The request FIFOs hold two entries.

The partitions take turns at the lanes. Each partition counts the ``ck_half`` edges since the last
``div_sync`` restart, modulo 4, and at the edge counted ``k`` partition ``p`` (its ``rsp_index``, which
the top ties to 0 to 3) picks a ready line of lane ``(p - k) mod 4`` if it holds one, and the next
ready line in its round-robin order otherwise. At every edge the four partitions therefore pick lines
for four different lanes, and these reach the lanes together two ``ck_half`` cycles later, in
whatever order the DRAM returned them. This matters when tCCD_L spaces the reads of one bank group
and a partition returns other bank groups' lines first (design review I17).

A pick is kept only if an output entry is free or sent at the next edge. Behind a lane that takes a
response at one edge in four, only one pick in four is kept, and turn picks at the other edges would
move the round-robin order past another lane's line at every round (design review X1). The turns are
therefore left out while both output entries hold a response, and for four picks after a pick that
was not kept, so that the round-robin order alone serves a partition that a slow lane holds back.

The ``test=workload`` run returns 1,000 lines per 1,000 ``ck_half`` cycles at the slowest partition
with each lane on its own partition. ``test=random`` gives about 306 on random traffic, which row
misses limit, 1,000 with the four lanes crossing the partitions in turn, each lane in a bank group
of its own, and 1,000 with the four lanes reading consecutive host lines in step.

A lane that reads consecutive lines on its own bank group is served by the partitions in turn. The
partition after the one that last sent to the lane then offers the lane's response as its older entry,
and the partition after that holds one as its younger entry. A lane often has only one free entry to
give, so each lane ranks the partitions from the partition after its last sender, and the older holder
gets the entry first. This also serves the partitions in turn, like a round-robin pointer.

A lane decides the room for the next ck_half edge at the end of the first ``ck_core`` cycle after an
edge, from its own count, the pop of that cycle, the responses that the partitions launched to it at
the edge, the responses that a stage holds for it in that cycle, and the entry that its egress
register will take at the next edge. Because a stage holds a response for one cycle more, the
responses in it are counted as taken, and the room never exceeds the entries that are free when
the responses land.

The sparing controller is a fifth requester and a fifth response destination. It sits in the west
column and uses request bus A, against the partition's reserved credits. It takes a slot of that bus
that lanes 0 and 1 leave free, and the arbiter guarantees it a share of the slots. The arbiter counts
the ck_half edges at which the controller presents a request and gets no grant. Once it has counted
14 such refusals, at the next edge at which the controller's partition has a free request FIFO entry
and a reserved credit, it grants no request of lane 0 and leaves one grant of that partition unused
if the lanes would take them all, so the controller takes slot 0. Lane 0 is never held back at an
edge where the controller cannot take the slot, such as during a refresh of its partition, when its
reserved credits run out. A controller request is therefore granted at the latest at the 15th edge
at which it is presented with a free request FIFO entry and a reserved credit at its partition. The
controller presents its next request one ``ck_half`` cycle after a grant, because its offer steps
only when the slot has been on the bus, so it gets at least one slot in every 16 ``ck_half`` cycles
however busy lanes 0 and 1 are. Lane 0 loses at most one grant in 16 ``ck_half`` cycles. Another lane
loses one only when it asks for the controller's partition at an edge where the lanes ask for every
entry that the partition can take.

Register stages across the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand in a row along the south edge, and the west column is 600 to 700 um from
``u_sub3``. The placed top of commit ``cdb9954`` had paths of 450 to 707 um in one ``ck_core``
cycle, and sign-off missed setup by 106.0 ps at SS on 3,134 endpoints (design review I13). The
paths and the stages that break them are listed below, with each path's longest placed length.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Path
     - Length
     - Stage
   * - ``u_subN/rsp_data`` and ``rsp_valid`` to the copy buffer, to ``poison_q`` and to the
       controller's response counters
     - 707 um
     - The response bus stages, then a response register in the controller in front of the copy
       buffer. The controller selects the bus of the active job's partition before that register.
   * - ``response_b_second_q`` and ``state_q`` to the copy buffer
     - 510 um
     - The same response register, so the buffer's write data and enables come from the west column
   * - ``partition_q`` to ``copied_q``, ``progress_dirty_q``, ``write_busy_q`` and ``ppr_done_q``
     - 569 um
     - Each event capture register beside a partition takes an event only while its partition
       holds the active job, from a registered copy of that select. The controller combines the
       four captures, so its partition select no longer reaches out to them.
   * - ``command_*_q`` to ``u_sub3/spr_cmd_*``
     - 541 um
     - A command stage beside each partition, driven only to that partition
   * - ``u_subN/rsp_lane`` and ``rsp_valid`` to the egress FIFO entries of far lanes
     - 480 um
     - The response bus stages. The entries' write enables and pointers come from the stage bits.

Each leg is then register to register with no more than a multiplexer or an enable between, and
the legs that start at a partition pin end at a stage in the strip. The stages cost these registers:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Stage
     - Registers
     - Reset
   * - Response bus stages, two of 526 bits
     - 1,052
     - valid bit, by ``rst_core``
   * - Controller response register (valid, write, poison, line and 512 data bits)
     - 521
     - valid bit, by ``rst_core``
   * - Command stages, four of 67 bits, with a taken flag each
     - 272
     - valid and taken, by ``rst_core``
   * - Event selects beside the partitions
     - 4
     - by ``rst_core``

The stages take their inputs in every cycle and have no load enable, so each bit costs about one
cell. Only the command stage's valid bit and the controller's pending flags follow a handshake.

A command stage copies the controller's command register in every cycle and sets its valid bit on a
one-cycle send pulse. The partition takes the command from the stage, and the stage reports the take
to the controller one cycle later. The controller keeps a pending flag per partition and sends its
next command only once every flag is clear, so the command register does not change while a stage
holds a command. A command therefore reaches the partition one cycle later than before, and the
controller can send one command every four cycles instead of every two. A warm rebuild sends one
command per valid log entry, so it takes two more cycles for each of them.

A copy or repair stream starts only when every take has been reported, so the block or the window
is in place before the first request of the stream reaches the partition. The partition can hold
``spr_ready`` low for several cycles while a table write ahead of the command completes, and a
request offered at once would pass the lane bus in that time. The sparing controller asserts that
it never offers a request while a command waits in a stage.

The stages change the latencies below, in ``ck_core`` cycles from the edge at which the partition or
the controller launches. A response of partitions 0 and 2 that finds its egress FIFO empty passes
from the stage to the egress register in the same cycle, so the host sees no response later than
before.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Latency
     - Frozen RTL
     - With the stages
   * - Response of partitions 0 and 2 to ``host_rspN_valid``, into an empty egress FIFO
     - 2
     - 2
   * - Response of partitions 1 and 3 to ``host_rspN_valid``, into an empty egress FIFO
     - 4
     - 4
   * - Controller response to the copy buffer write, partitions 0 and 2
     - 1
     - 3
   * - Controller response to the copy buffer write, partitions 1 and 3
     - 2
     - 4
   * - Sparing command, send to the partition's take, at the least
     - 1
     - 2
   * - Sparing command, send to the next send, at the least
     - 2
     - 4
   * - Sparing event, pulse to the controller
     - 1
     - 1

The request direction, the host credits, the activate latency and the read rate are unchanged. The
stages make no transfer of their own during a ``div_sync`` restart. A response stage holds only what
its bus carried in a slot, in the cycle after that slot, and the bus carries nothing outside its
slots. The response slots follow the ck_half edges themselves, which a restart only stretches. A
response launched at the last edge before a restart therefore has its first slot in the cycle after
that edge and its second slot in the cycle before the first edge after the restart, while the
partition still holds it, and it is carried exactly once. ``test=div_sync`` pulses ``div_sync`` at
four offsets under reads on all four lanes and checks that every tag returns once.

With these stages the placed top of commit ``f012658`` still missed the margin of 5% of the period
(-47.6 ps) at SS on 135 endpoints (design review I14). These paths stay inside the strip or the west
column, and each is changed where it starts:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Path
     - Placed slack
     - Change
   * - ``u_sparing.u_log`` read data to the controller's log data, command, state, way and error
       count registers
     - -398.4 ps
     - A register on the log's read data in front of the SEC-DED decoder
   * - ``host_reqN_valid`` to the arbiter's controller credits and refusal count
     - -98.0 ps
     - The controller's credit is taken one edge after its grant, and the refusal count is cleared
       by the request alone
   * - ``u_arbiter.slot_first_q`` to the heads and stores of request FIFOs 2 and 3
     - -97.0 ps
     - Five copies of the first-slot flag, one for each bus A slice and one for the destinations
   * - ``u_sub3/rsp_want``, ``rsp_valid`` and ``rsp_lane`` to the room of egress FIFOs 0 to 2
     - -88.4 ps
     - Thermometer counts in the room decision, and partition 3's bits only select the result

The log is read in a rebuild, in an allocation and for ``LOG_DATA``, and each read now gives its
data one cycle later. The rebuild walk still reads one entry per cycle. An entry passes the memory's
output and then the log stage, where it is decoded and sent. While the command register is busy the
stage holds its entry, and the entry behind it waits in the memory's output, which keeps its data
while the memory is not enabled. An allocation checks each way one cycle later, which adds one state
(``ST_ALLOC_CHECK``) to every spare job, and ``LOG_DATA`` follows ``LOG_INDEX`` one cycle later. A
warm rebuild ends two cycles later than before.

The controller cannot present a request in the ``ck_half`` cycle after a grant, while its slot is
on the bus. The arbiter therefore takes the controller's credit at the edge after the grant, from
the slot flags and a register of the granted partition, and clears the refusal count only when no
request is presented. Neither count is read by a grant or a forced slot in the cycle between, so
every grant is the same as before, and the host pins no longer reach these registers. This holds
only while the arbiter grants nothing in a lane reset, which clears the slot flags, and an
assertion checks it. The room that
the controller needs is checked against the lanes asking for its partition and against the host
capacity at once, instead of after the four grant steps, because the lanes take all they ask for up
to that capacity. In a synthesis of the arbiter alone the first-slot flag gained about 75 ps on its
path from the host pins (run record Placed paths of the top).

The egress room decision gives the same result as before for every lane, and partition 3 is placed
farthest from the lanes, so its launch and want bits select among four decisions made from the other
pins. The stages add these registers:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Stage
     - Registers
     - Reset
   * - Log read stage (39 bits), the walk's second address and flag, and the readback flag
     - 52
     - the walk's flag, by ``rst_core``
   * - Copies of the first-slot flag
     - 5
     - by the lane reset (``rst_half`` or ``rst_core``)
   * - Granted partition of the controller
     - 2
     - none

The registers sit behind a 32-bit AXI4-Lite slave on ``ck_half`` and are held on ``ck_quarter``. Each
partition keeps a copy of the configuration registers it uses, written over the narrow
``cfg_`` bus, and answers status reads over ``sts_``. Both pass through one ``ck_quarter`` register
stage beside each partition.

Sparing and repair
------------------

A job is a row to spare or a row to repair. Jobs are queued in the copy progress memory
(``fakeram7_64x28``). Addresses 0 to 62 hold jobs, and address 63 holds the progress word of the
active job. Only one job is active in the whole block at a time, because the copy buffer (two
``fakeram7_64x256``) holds one row of 64 lines. Each copy-buffer line has a poison flag, set when its
copy read was uncorrectable. The flags are registers that survive a warm reset and clear only at a
cold start or at the start of a new job.

A spare job runs as follows:

#. Write a copying entry to the master remap log, and open the copy window with ``copied`` and
   ``issued`` at 0.
#. Install the copying entry in the partition's remap table. The window must be open first, because
   a host request that finds a copying entry outside an open window goes to the spare row, where the
   line's copy write would overwrite it.
#. Copy the row in two batches of 32 lines. The batch's lines are read from the old row into the
   copy buffer (each read is its line's ordering point), and once all are back they are written
   to the spare row with their poison flags, one copy write in flight. ``copied`` is recorded in
   the progress word after each ``COPY_LINE_DONE``.
#. Mark the entry moved in the table and the log, and close the window. A copying entry that no
   window covers already sends its row to the spare row, so a lookup that read the entry just
   before it was marked moved cannot reach the old row after the close.

A repair job runs as follows:

#. Install the row in the repair table and set the block, so no host write can land in the row from
   here on.
#. Save the row's 64 lines into the copy buffer.
#. Run the post-package repair sequence. The partition drains, closes all banks, and issues nothing
   but the sequence's own commands until it ends. Early activates wait too, and a refresh may only
   come before the repair entry or before the repair exit.
#. Write the 64 lines back with their poison flags, then clear the block and retire the entry.

A line written with its poison flag set gets a check pattern that decodes as uncorrectable, so a copy
never turns bad data into good.

A spare job makes progress however busy the lanes are, because the controller's slot share bounds
every wait for the lane bus. The bound below holds with lanes 0 and 1 granted at every ck_half edge,
with no host traffic to the job's partition, and with the reset values of the timing registers. It
counts from the ``JOB`` write to the end of the job, in ``ck_half`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Step
     - ``ck_half`` cycles
   * - Slot of each copy read, 64 x 16
     - 1,024
   * - Slot of each copy write, 64 x 16
     - 1,024
   * - Each copy write from its slot to the controller's next request, 64 x 16. That is the
       request FIFO and gearbox (3 ``ck_core`` cycles), queue entry and a WR on its parity (4), CWL
       and the burst (19), ``COPY_LINE_DONE`` to the controller (2), and the buffer read and the
       registered offer (3), 31 ``ck_core`` cycles in all.
     - 1,024
   * - Each batch turn, 2 x 60. The last copy read waits for PRE after tWR, ACT and CL, and its data
       takes the response path (about 75 ``ck_core`` cycles). The first copy write then waits for
       tRTP, PRE and ACT of the spare row (about 42).
     - 120
   * - Two refreshes, each PREab, tRP and tRFC (about 330 ``ck_core`` cycles)
     - 340
   * - Job start and end: the queue and progress reads, two log reads and a log write, three progress
       writes and four sparing commands of four cycles each (about 80 ``ck_core`` cycles)
     - 40
   * - Total
     - 3,572

A 64-line spare job therefore ends within 3,600 ``ck_half`` cycles (7,200 ``ck_core`` cycles) of
its ``JOB`` write under full load on lanes 0 and 1, and within 3,260 when no refresh falls in it.
The full-load jobs of ``test=copy`` took 3,334 and 3,169 cycles, polling of ``JOB_STATUS`` included
(run record Register stages across the strip). Without the share, the lanes would hold the job back
for as long as they keep both slots busy.

The master remap log (``fakeram7_2048x39``) holds one entry for each of the four partitions' 512 remap
table entries, at index ``{partition, way, set}``, as 32 data bits with 7 SEC-DED check bits. The
layout of the job slots and the progress word is given in the interface document (Register map).

After a warm reset the controller rebuilds the tables, then resumes the active job at the line in its
progress word. A log entry that reads back uncorrectable is left out and counted in ``LOG_STATUS``,
because a wrong tag could send another row's traffic to a spare row. A spare copy
and a repair save read their remaining lines again from the old row, which no host write has touched
since their copy reads. A repair that was in its sequence runs the sequence again. A write-back
starts again at line 0 from the copy buffer, which survives the reset. Writing lines a second time
is safe because no host request reaches the row until the block is cleared, and it also repairs a
line whose write-back burst the reset cut short.

Floorplan
---------

The sizes below were planned at 0.16 um2 per cell with the SRAM outlines of the kit, and the
outlines were then checked against the synthesized netlists.

Partition outline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Area
   * - Cells
     - 72,000 x 0.16 = 11,520 um2
   * - ``fakeram7_64x256`` (33.25 x 46.80 um)
     - 4 x 1,556 = 6,224 um2
   * - ``fakeram7_256x32`` (8.36 x 42.00 um)
     - 2 x 351 = 702 um2
   * - ``fakeram7_64x28`` (14.63 x 6.00 um)
     - 2 x 88 = 176 um2
   * - Total
     - 18,622 um2
   * - At 62% utilization
     - 30,036 um2
   * - Outline, 160 x 188 um
     - 30,080 um2

The netlist with its scan flops filled 62.1% of a 159.6 by 187.2 um outline at the start of
placement (run record Partition placement). The RTL mends then added about 1,600 cells, and at 62% the
outline grew to 160.5 by 188.2 um, over the 30,100 um2 limit. The partition is therefore laid out at
63% (159.8 by 187.4 um, 29,947 um2), one point over the 62% target and within the two points that the
floorplan check allows, so that both its die and the top's keep their area limits.

The width of 160 um lets four partitions, three channels and the west column fill the top's width
(below). The height of 188 um then gives the area. The four line-buffer SRAMs stand in two columns of
two against the west and east edges, 93.6 um high and 33.25 um wide, mirrored so that their pins face
the data path in the middle. The host port, gearbox, tables and queue sit in the north third, and the
scheduler, DFI paths and SEC-DED in the south third next to the DFI pins. The host-side registers sit
at the north pins and the DFI registers at the south pins, with no logic between a register and its
pin but the AND gate that zeroes each read data bit ahead of its capture register.

The clock pin ``ck_core`` sits at the middle of the south edge, where the top's trunk runs (see
Clock tree and timing budgets). The north edge carries 1,268 pins and the south edge 712. On 160 um that is 7.9 and 4.5 pins per um.
M5 has 20.8 tracks per um (0.048 um pitch), so the north pins take one track in 2.6 and the south pins
one in 4.7.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Area
   * - Four partitions
     - 4 x 30,080 = 120,320 um2
   * - Cells of the top
     - 70,500 x 0.16 = 11,280 um2
   * - ``fakeram7_2048x39`` (20.33 x 166.60 um)
     - 3,387 um2
   * - ``fakeram7_64x256`` and ``fakeram7_64x28``
     - 2 x 1,556 + 88 = 3,200 um2
   * - Total
     - 138,187 um2
   * - Outline, 730 x 292 um (5:2)
     - 213,160 um2, 64.8% used

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Along x (west to east)
     - Width
     - Along y (south to north)
   * - West column
     - 55 um
     - DFI band, 6 um
   * - Four partitions
     - 4 x 160 um
     - Partitions, 188 um
   * - Three channels
     - 3 x 10 um
     - Strip, 98 um
   * - East margin
     - 5 um
     -
   * - Total
     - 730 um
     - 292 um

The height follows from the width at 5:2, and the strip takes what is left above the partitions. The
channels are within the 12 um limit.

With the first plan's 5,440 um2 of top cells the outline started at 62.1%. The synthesized top needs
about 11,300 um2 with its scan flops, so a 98 um strip starts at 65%. The strip is therefore raised until the top's cells fill 62% of the core,
which takes about 112 um and a die of 730.6 by 307.5 um (run record Top strip). The taller strip
also cut the trial global route's overflow from 13,241 to 2,891 tracks.

The west half of the west column holds the AXI4-Lite slave, the registers, the clock root, the scan
logic and the sparing controller, next to the west-edge ports. The east half holds the sparing
controller's four SRAMs stacked upright and unrotated (266.2 um of the 292 um height), so their pins
face west toward that logic, no more than 10 um from ``u_sub0``. The partitions follow in subchannel
order. The 6 um band under them holds the DFI port buffers, with taps placed by script.

The strip holds the lanes along the north edge (lane ``n`` above partition ``n``), the lane bus in its
middle rows, and the request FIFOs and ``ck_quarter`` stages along its south rows. Only M4 and M6
count for the lane bus, because M2 carries the cell rails and pin access and is too resistive for
600 um wires. M2 is left to the cells, and to configuration, status and scan with repeaters.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Strip tracks across a vertical cut (98 um)
     - Tracks
   * - M4 at 0.048 um
     - 2,041
   * - M6 at 0.064 um
     - 1,531
   * - M6 straps, a pair of 0.288 um straps every 5.4 um, about 12 tracks each pair
     - -216
   * - Usable
     - 3,356

A request bus slot carries 556 wires (512 data, 16 row, 6 line, 5 bank, 8 tag, lane, kind, write,
poison, valid and partition select) and a response bus 526, so the four buses take 2,164 tracks. At
the busiest cut, east of ``u_sub0``'s lane, the sparing command and event buses of the three
partitions east of it (79 wires each) join them, for about 2,400 wires or 72% of the usable tracks.
This is the floorplan's tightest figure, and it is judged at the first global route of the top. A
4x4 crossbar on ``ck_half`` would need about 4,500 wires, which the strip cannot carry.

Partitions route on M1 to M6. The top's signals cross the partitions only on M7, which runs north to
south. M8 and M9 carry power.

Clock tree and timing budgets
-----------------------------

The top's clock pins sit on the west edge, level with the 6 um band under the partitions, and the
clock mux stands beside them. A trunk of hand-placed SLVT buffers runs from the mux east along the
middle of the band, on M6 and M7 wires 0.16 um wide with 0.072 um spacing. It splits at the middle of
the row and again between each pair of partitions, and a buffer right under each partition's clock
pin drives that pin, which sits at the middle of the partition's south edge. The band carries no
signal wiring east to west, because the DFI wires cross it north to south, so the wide wires run
straight. In the strip's south rows, where the trunk ran before, the lane bus and the request FIFOs
left no straight run for wide wires, and the trunk took 476 to 498 ps to the pins (run record Top
clock balance). Buffers stand at most 100 um apart. The top's own tree starts at the mux and is
delayed, where needed, until the mean clock arrival of its registers meets that of the partitions'
registers. The top's tree buffers are SLVT, so that the tree with its local gates starts ahead of
the partitions and can be delayed to meet them. The partitions' SRAM clock pins hang on the
register tree. The top's four SRAMs have no register of their ungated ``ck_core`` near them, so
they hang on a branch of their own from the mux up the west column, delayed to within 10 ps before
the mean of the top's registers.

The budget is derived from the longest route, from the mux to ``u_sub3``'s pin, 645 um, which the
trunk follows without going back. It takes eight buffer steps of about 80 to 100 um. On
minimum-width wires in the strip's south rows each step took about 49 ps at global route, 390 to
400 ps for the trunk, and on the wide wires in the band about 38 ps, 305 to 307 ps (run record Clock
insertion). The
partition's tree, from the middle of the south edge, reaches its registers in 269 to 293 ps at SS,
because no register lies more than 80 um across and 188 um up from the pin, where the east end of the
north edge had left 160 um across. That leaves about 40 ps for the routed wires and the balance of
the top's own tree.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Budget
   * - ``ck_core`` insertion delay, top pin to any register
     - 650 ps
   * - Top trunk to a partition pin, port buffer and clock mux included
     - 310 ps
   * - Partition tree, root gates included
     - 300 ps
   * - Left for routing and balancing
     - 40 ps
   * - ``ck_half`` and ``ck_quarter`` insertion delay
     - 765 ps at most, balanced to ``ck_core`` within the skew
   * - Skew within a partition, crossings between its clocks included
     - 60 ps
   * - Skew across the boundary
     - 120 ps
   * - Setup uncertainty
     - 3% of each period (28.57 ps on ``ck_core``)
   * - Hold uncertainty
     - 8 ps, at SS and FF
   * - Derate
     - 5% early and late, 10% on the SRAMs, which have only a typical view

Three ratio crossings are timed at ``ck_core``: the partition's gearbox, the path between the top's
request FIFOs or response buses and the partition's ``ck_half`` host ports, and the ``ck_quarter``
refresh flags into the bank timers. All three are register to register with no logic between. The
top's local gates add two crossings with logic, which are budgeted with those gates below.

The host-port crossing is the tightest. The budget below counts the clock paths after the clock mux
as unshared, about 550 ps on each side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Host-port crossing at ``ck_core``
     - ps
   * - Period
     - 952.38
   * - Setup uncertainty
     - -28.57
   * - Boundary skew
     - -120.00
   * - Partition, pin to register or register to pin
     - -250.00
   * - Top, register to pin or pin to register
     - -400.00
   * - 5% derate on 650 ps of data
     - -32.50
   * - 5% derate on 2 x 550 ps of unshared clock
     - -55.00
   * - Margin
     - 66.31

On the top's side of the host ports, ``req_credit_host`` and ``req_credit_ctl`` are copied into
registers beside the partition's pins at every ``ck_core`` edge. They change only at a ck_half edge
and are used only at the next one, so the copy taken one ``ck_core`` cycle after the edge holds the
same value. The arbiter's credit counts work from the copies, so they stay exact and no latency is
added.

``req_ready`` comes from a ``ck_core`` register in the partition. The request FIFOs take it at the
pins, because the partition samples their head with the value of the last cycle. The arbiter takes
the copy, which can only lag conservatively. A rise seen one cycle late leaves a FIFO entry unused
for one edge, and the pin falls only in a reset or at the start of a restart, when the arbiter
grants nothing.

The sparing events (``spr_evt_``) are copied the same way, each only while its partition holds the
active job, and reach the sparing controller one cycle later. ``spr_ready`` is taken by the command
stage beside the partition.

Three paths still start at a partition pin and pass logic in the top before a register:

* The response bits pass the bus slot multiplexer into the response bus stage. The stage is the only
  load of the multiplexer, so the placer can keep both beside the partitions of its bus.
* The room decision of each egress FIFO reads ``rsp_want`` and the response launches at the pins
  in the first ``ck_core`` cycle after the edge, because the room for the next edge must be in its
  register by the end of that cycle. Those of partition 3 only select among four decisions made
  from the other pins. The start of each lane's rank takes the launches into a two-bit register in
  the same cycle, and partition 3's launch only selects it. A decision from the copies of the edge
  before returned 615 to 774 lines per 1,000 ``ck_half`` cycles on the sustained read stream instead
  of 1,000 (run record Host-port capture).
* ``req_ready`` selects the request FIFO's next head, as above.

The DFI budget outside the block is 380 ps, counted from the mean clock arrival at the registers. A
DFI output therefore has 952.38 - 28.57 - 380 = 543.81 ps inside the block. Because the budget is
counted from the mean arrival, the clock derate cancels except on the register's offset. Read data
has 400 ps from the DFI pin to its capture register in the partition, and the rest of the period
covers the top's port buffer and south band. That path passes one AND gate, which zeroes the beats of
a phase that is not valid.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - DFI output at ``ck_core``
     - ps
   * - Inside the block
     - 543.81
   * - Partition, register clock to pin
     - -420.00
   * - Port register up to 30 ps after the mean
     - -30.00
   * - Top port buffer and wire in the south band
     - -30.00
   * - 5% derate on 450 ps of data
     - -22.50
   * - Margin
     - 41.31

A root gate's enable register is clocked at the leaf level (about 620 ps) and the gate at the
partition's root (about 300 ps). The enable then has 952.38 + 300 - 620 - 28.57 = 603.81 ps, and about
500 ps after clock-to-output and the gate's setup. A register on the ungated root branch would be
about 320 ps early against the leaf registers that feed it (620 - 300 ps), 5.3 times the 60 ps skew
limit.

The top's local gates sit beside their registers, below the root of the top's tree, and their enables
come from registers of their own unit through a few gates or, for a lane's ingress gate, from the
lane's host pins. Their slack on the synthesized netlist is given in the run record Idle power,
section RTL change. That netlist has ideal clocks and no wires, so the budget below takes the gate's
own arrival instead. A local gate is clocked ahead of its registers by the depth of its own subtree.
The egress FIFO's gate clocks four entries of about 522 flops each. The budget below was taken with
three entries, which at a fanout near 20 took two buffer levels after the gate. At the 38 to 49 ps
per step measured for the trunk, and with the gate itself, that is about 100 ps. No layout has yet
shown whether the fourth entry adds a level. The enable's launching register sits at the leaf level of the
same tree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Local gate enable at ``ck_core``
     - ps
   * - Period
     - 952.38
   * - Gate clocked ahead of the leaf registers by its own subtree
     - -100.00
   * - Setup uncertainty
     - -28.57
   * - 5% derate on 100 ps of unshared clock
     - -5.00
   * - Left for clock to output, enable logic, wire and the gate's setup
     - 818.81

The same budget holds for a lane's ``ck_half`` gates, whose enables are launched on ``ck_core`` one
cycle before a ck_half edge. Two enables cross between clocks of the ratio and pass logic on the way.
The request FIFO's gate on ``ck_core`` takes a ``ck_half`` grant flag, and a lane's egress gate on
``ck_half`` takes the response stages' lane flags and the egress FIFO's count, which are launched on
``ck_core``. Both are timed at ``ck_core`` like the three crossings above and belong in the
crossing-skew report. An egress FIFO's flag is registered with the response stages, which stand beside
partitions 0 and 1 for bus A, so its leg to a far lane's gate is as long as the 480 um route of the stage table. That
leg must end at a flop beside the gate, or its wire must fit in the 818.81 ps above. The slack of
every ``u_*_gate`` enable is read on the placed top after clock tree synthesis, at SS with 5% OCV and
at FF, and only that run can settle this budget.

Power
-----

A partition has M1 and M2 rails, M5 straps over the SRAMs and core, and M6 straps that are its supply
pins. The top adds M5 and M6 straps everywhere outside the partitions (the strip, the west column
with M5 across its SRAMs' M4 supply pins, the channels and the south band) and an M8 and M9 mesh over
the whole block. The mesh is tied to those straps and to each partition's M6 straps by via stacks
through M7.

The static IR drop limit of 3% per rail is shared, 1.5% inside a partition and 1.5% at the top,
because the drops of the two levels add. At the nominal 0.7 V that is 10.5 mV for each level.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - SRAM
     - Power
     - Per partition
     - Top
   * - ``fakeram7_64x256``
     - 3 mW
     - 4, 12 mW
     - 2, 6 mW
   * - ``fakeram7_256x32``
     - 2 mW
     - 2, 4 mW
     - 
   * - ``fakeram7_2048x39``
     - 2 mW
     - 
     - 1, 2 mW
   * - ``fakeram7_64x28``
     - 1 mW
     - 2, 2 mW
     - 1, 1 mW
   * - Total
     - 
     - 18 mW
     - 9 mW

The SRAMs draw 81 mW in the whole block. Standard-cell power is to be set from the first synthesis
with the activity of the ``test=workload`` run. Idle standard-cell power (refresh only) must stay at or
below 15% of full load. The root gates, the top's local gates, a clock tree with few buffers before
them and a small share of SLVT cells serve that. SLVT is used only where timing needs it, at most 35%
of cells.

Grid over the SRAMs
~~~~~~~~~~~~~~~~~~~

Sign-off takes each SRAM's power as its Liberty power at the workload's activity plus the figure in
the table above, so a ``fakeram7_64x28`` draws about 4 mW (5.7 mA at 0.7 V) and a ``fakeram7_256x32``
about 5 mW. A ``fakeram7_64x28`` has eight VDD pins and eight VSS pins on M4, 14.5 um long and
0.768 um apart. The core's M5 straps, at a 5.4 um pitch, cross it only three times, which gives 24
V4 cuts for the whole current and M5 straps of 0.12 um (3.9 ohm per um) that carry 1.9 mA each.
That path alone took 11.3 mV in the partition, more than the level's 10.5 mV.

The table SRAMs of the partition and the top's log SRAM therefore get M5 straps of their own at a
1.08 um pitch, joined to their M4 pins and to the M6 straps above them. Thirteen straps cross a
``fakeram7_64x28``, which gives 104 cuts (0.11 ohm, under 1 mV) and straps that each carry under
0.5 mA for at most half an M6 pitch. At the top the current must also rise from M6 to the mesh, and
the M7 straps of the strip, at a 21.6 um pitch, are too sparse for one SRAM at the north edge of the
west column.
The copy progress SRAM therefore has its own stack (M6 straps at 1.08 um, M7 at 2.4 um and M8 at
3.2 um over it, joined to the M9 straps that cross it).

The M8 straps run east to west in pairs (VSS, then VDD, 4.8 um together). Their pitch is fitted to
the core's height, so that a pair lies along each edge: with N = ceil((H - 4.8) / 10.8) + 1 pairs
over a core of height H, the pitch is (H - 4.8) / (N - 1), about 10.47 um on the top. With a
fixed pitch the last VDD strap fell short of the north edge, and the rows there were fed over M7
alone. The M9 straps run north to south every 10.8 um.

At the top, sign-off's drop analysis counts each partition copy with the partition's own workload
power, 68.79 mW (98 mA), at one supply terminal in the middle of the copy. That current reaches the
partition's M6 straps through the M7 straps above it. With M7, M8 and M9 all at about 21.6 um the
terminal read 24.3 mV (3.47%). Over the partitions M7 therefore runs every 5.4 um, joined to the
partition's M6 straps and to the M8 mesh, while the strip keeps 21.6 um for its signals (run record
The top's drop, clock tree and setup with the idle gates).

Verification
------------

The specification and a Python reference model (``model/``) come before the RTL. Two Murphi models,
run by ``make model``, check the sparing protocol between the sparing controller and a partition, and
the partition pipeline cycle by cycle with all its tables. Both check ownership, data, order and
deadlock at the smallest size at which requests collide. The pipeline model found the stale
copying lookup of design review row I1.

The top-level testbench is self-checking. It has a DDR5 device model on each DFI that checks the
command timing rules, flags an ACT of a row that no open request or job addresses, and stores data,
a scoreboard that follows the ordering rules, and the clock and buffer assertions of the RTL. The
partition is tested where it stands, by this bench. It has twelve runs, under 40 seconds together in
the simulator.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``test=workload``
     - Sustained reads on all lanes. Prints ``FIGURE read_lines_per_kcycle N``, the read lines
       returned per 1,000 ``ck_half`` cycles by the slowest partition over a window free of refresh
       (goal at least 1,000). Gives the activity for power.
   * - ``test=latency``
     - Uncontended reads in both bus slots. Prints ``FIGURE act_latency_cycles N``, the most
       ``ck_core`` cycles from the ``req_`` pins to the ACT (goal at most 6). Then a row change in one
       bank of each partition, whose PRE is timed, and 20 reads to each partition held through tRFC,
       whose ACTs must follow their age.
   * - ``test=idle``
     - Refresh only, with REFab intervals checked. Prints the idle window for the idle ratio.
   * - ``test=random``
     - Random traffic on four lanes with collisions on one line across lanes and back-to-back odd
       then even lane requests to one partition. Prints ``FIGURE random_lines_per_kcycle N``, which
       sets the FIFO depths. Then, with refresh off, the four lanes cross the partitions in turn
       (``FIGURE crossing_lines_per_kcycle``) and read consecutive host lines in step
       (``FIGURE consecutive_lines_per_kcycle``, rounded to the nearest line), each judged against
       1,000. Last, lane 0 takes a response at one ``ck_half`` edge in four while it reads partition
       0, and at each of the four phases a read of lane 1 to the same partition must be answered
       within 2,000 ``ck_core`` cycles. A spare job on partition 0 must then keep making progress
       while lane 2 holds the partition back the same way.
   * - ``test=copy``
     - A live copy under traffic to the row, with host writes between a line's copy read and its copy
       write, and jobs queued on two partitions. Then two spare jobs on partition 0 while lane 0
       presents a read to partition 1 and lane 1 a read to partition 2 at every ck_half edge. Each
       job is timed from its ``JOB`` write. The first runs with the reset timing and must end within
       3,600 ``ck_half`` cycles. Refresh of partitions 1 and 2 fills their host credits and leaves
       some edges free, so the second runs with ``tREFI`` at 4,095 ``ck_quarter`` cycles from just
       after a refresh and must end within 3,260, the bound less its two refreshes. Lane 1 must then
       be granted at 99% of the edges, and lane 0 must lose no more than one grant in 16. Prints
       ``FIGURE full_load_job_half_cycles N`` and ``FIGURE full_load_job_no_refresh_half_cycles N``.
   * - ``test=repair``
     - A repair with host writes during the save and reads queued before the block.
   * - ``test=errors``
     - Single and double bit errors, including a double error in a row under copy and under repair,
       and a warm reset before the poisoned line is written.
   * - ``test=reset_core``
     - ``rst_core_n`` alone in mid-traffic, mid-copy and mid-repair, with an access in the first
       cycle after it ends.
   * - ``test=reset_half``
     - ``rst_half_n`` alone in mid-traffic, with an access in the first cycle after it ends.
   * - ``test=reset_quarter``
     - ``rst_quarter_n`` alone in mid-traffic, with an access in the first cycle after it ends.
   * - ``test=registers``
     - Every register, reset values, broadcast to the partitions, the log and the job queue.
   * - ``test=div_sync``
     - ``div_sync`` at each phase under traffic and after each reset.

The project's scripts measure what the sign-off command does not: the scan shift simulation
through all 40 chains, a short four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, insertion delay and skew (the crossing-skew report), the
idle ratio from the ``test=idle`` and ``test=workload`` runs, the SLVT share, and utilization at the
start of placement.

RTL freeze
----------

The RTL was frozen at commit ``d908dd9``, which takes the partitions' credit, response and sparing
event outputs into registers beside their pins at the top. From that commit on, an RTL change needs a
reason from a sign-off report, the design review or a failing test. The register stages across the
strip and the controller's slot share are such a change, for the top's setup miss at sign-off and
for design review I12, I13, I15, U1 and U2, and they changed only the top's RTL. The log stage, the
arbiter's credit timing, the slot flag copies and the room decision are another such change, for
the paths that the placed top still missed (design review I14), and they also change only the
top's RTL. The freeze moved to commit ``fda7fd2``, which holds both. The clock gates for idle power
are a further change, for the idle ratio that the layouts of that commit missed (run record Idle
power), and they change both levels' RTL but no output while it is valid. The freeze moved to commit
``d2dbca4``, which holds them. Eight defects that failing tests showed are a further change (run
record RTL mends and relayout): the refresh and repair waits, long tRFC values, the scheduler's
bound on a passed-over request and its ACT order, and the refresh after a ``ck_quarter`` reset in the
partition, and the reset overlap that makes a cold start, the egress room decision and depth, and
the job's lines done at the top. The freeze moved to commit ``9be79e7``, which holds them. An ACT pick
that an early activate, a refresh or a repair command refused at issue still gave up its place
(design review W2), which changes only the partition's scheduler. The freeze moved to commit
``501d730``, which holds that mend. The partitions' turns at the lanes, for the stream of consecutive
host lines (design review I17), and their suspension behind a slow lane (design review X1) change the
partition's return scheduler and clocking, add the ``rsp_index`` pins and tie them at the top. The
freeze moves to commit ``110ecc9``, which holds them. Coverage of the RTL's lines and
branches by the testbench runs in CI from the freeze on.
