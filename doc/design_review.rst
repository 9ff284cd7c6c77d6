Design review
=============

Each row is a fault found in the plan or the design, with the case that shows it, its
severity, the fix taken into the design and the run or check that covers it. Rows R1 to R18 came from
the review of the plan, and rows S1 to S6 from a second reading of the fixed plan. Rows I1 to I12 were
found while the RTL, the models and the testbench were built, and each changes a rule of the plan.
Row I13 came from the sign-off of the routed top, row I14 from the placed top after its fix, row I15
from a probe of the command stages that I13 added, and row I16 from the routed top's clock
insertion. Rows U1 to U6 came from a review of the changed plan for the stages and the share. The
clock budget of I16 has not had such a review. Rows V1 to V7 came from an independent review of the
idle clock gates, made from the requirements and the specification alone. Each case was worked in the
bench on the RTL, and where the case passes the row gives the reason. Rows W1 to W3 came from an
independent review of the changed plan for the RTL mends (run record RTL mends and relayout), made
from the specification and the interface alone, with probe tests in a copy of the bench. Row I17
came from a read stream of consecutive host lines on the laid-out top. Rows X1 to X4 came from an
independent review of the partitions' turns at the lanes that mend I17, made from the specification
and the interface alone, with probe tests in a copy of the bench.
No requirement was eased by any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a single lane-bus capture register per partition, a lane 1 request loaded at edge 2 is
       overwritten at edge 3 by a lane 0 request granted one cycle later, before the partition
       samples it at edge 4. An accepted request is lost, and responses likewise.
     - high
     - A request FIFO per partition and an egress FIFO per lane at the top, loaded from any slot on
       ``ck_core`` and drained one entry per ``ck_half`` cycle.
     - test=random, FIFO overwrite assertion
   * - R2
     - One ingress register per lane makes a 4x4 input-queued switch. Uniform random traffic then
       saturates near 65% per partition through head-of-line blocking.
     - medium
     - The arbiter grants a partition to two requesters per ``ck_half`` cycle, and a partition
       returns any ready line whose destination has room.
     - test=random
   * - R3
     - A RD issued on the wrong ``ck_core`` parity, for example in cycle 103 after tRCD, writes half 0
       of the read-return buffer in the host side's slot, so both sides meet on a single-port SRAM.
     - high
     - RD and WR are issued only on the parity and phase that put beats 0 to 7 in half 0's DFI slot.
       tCCD_S of two cycles keeps the peak rate.
     - test=random, SRAM wrapper assertion
   * - R4
     - The idle root gates open only for requests, copies and repairs. A due refresh needs the
       stopped command path, so in an idle period no REFab is issued and tREFI is exceeded.
     - high
     - A due refresh is a term of the gate enable, raised a cycle early and held until REFab.
     - test=idle
   * - R5
     - The 6-cycle activate latency was counted from the ``ck_half`` capture register. A request
       valid at the pins in the odd ``ck_core`` phase then reaches the DFI a cycle late, although the
       testbench reports it in time.
     - medium
     - Latency is counted from the first ``ck_core`` edge at which the request is valid at the pins,
       and the early-activate decision is taken from the gearbox register.
     - test=latency
   * - R6
     - With one active job per partition, a copy read for partition 2 overwrites copy-buffer line 0
       before partition 0 has written it to its spare row. The data is silently corrupted.
     - high
     - One job is active in the whole block, and the rest wait in the copy progress memory.
     - test=copy
   * - R7
     - A double-bit error in a row under copy is stored in the copy buffer as plain data and written
       to the spare row with fresh check bits, so bad data reads back as good. A repair write-back
       does the same.
     - high
     - A poison flag per copy-buffer line is carried on the write, which uses a check pattern that
       decodes as uncorrectable.
     - test=errors
   * - R8
     - With all 64 copy reads issued and ``copied`` at 20, a host write to line 21 waits for
       ``copied`` while the later copy write of line 21 waits behind the host write, a deadlock.
       Advancing ``copied`` on the copy write's entry instead lets stale buffer data overwrite the
       host write.
     - high
     - A line's copy read is its ordering point. The copy write waits only for older requests, and
       host requests after the copy read are ordered behind the copy write.
     - test=copy, pipeline model
   * - R9
     - A repair that saves the row before blocking it lets a host write to an already saved line
       land in the old row, where the write-back then overwrites it. A read queued before the block
       can open the row during the repair.
     - high
     - The block is installed first and compared with all queued entries in each cycle, then the
       row is saved, repaired, written back and retired.
     - test=repair
   * - R10
     - ``rst_core_n`` alone during a copy or repair loses the window and the repair table, so reads
       of moved lines go to the old row or a repaired row is unblocked early. Bank machines restart
       as precharged while the DRAM still has rows open.
     - high
     - A warm reset keeps the log and progress memory, rebuilds the tables from them, resumes the
       job, and precharges all banks before the first activate.
     - test=reset_core
   * - R11
     - Forcing the phase counter to 0 on ``div_sync`` gives a 952 ps ``ck_half`` cycle or a 1,905 ps
       ``ck_quarter`` cycle and drops a lane's slot. A counter cleared by reset misaligns the levels.
     - high
     - A restart only stretches the divided clocks, the counter is never reset, and no transfer is
       made during a restart.
     - test=div_sync, clock assertions
   * - R12
     - The host-port crossing at ``ck_core`` left 44 ps after 430 ps in the partition and 330 ps at
       the top, less than the 76 ps of data and clock derates, about -32 ps.
     - high
     - At most 250 ps in the partition and 400 ps at the top, with the host registers at the north
       pins.
     - flat timing
   * - R13
     - The clock trunk to ``u_sub3`` (about 600 um) takes 240 to 370 ps at SS, so 250 ps of trunk,
       380 ps of partition tree, the mux and the port buffer exceed 650 ps.
     - medium
     - Trunk 270 ps with mux and port buffer, partition tree 350 ps, hand-placed trunk buffers on M6
       with a double-width, double-spacing rule.
     - crossing-skew report
   * - R14
     - The DFI output has 544 ps after the outside budget and uncertainty, and 480 ps in the
       partition with the port buffer, derate and a late port register need 550 to 565 ps.
     - medium
     - At most 420 ps from register clock to DFI pin, with the DFI registers at the south pins.
     - sign-off timing at SS, flat timing
   * - R15
     - A root-gate enable register on the ungated root branch is about 320 ps early against the leaf
       registers that feed it (620 - 300 ps), 5.3 times the 60 ps skew limit.
     - high
     - The enable register is clocked at the leaf level and placed beside the gate, with no logic
       between.
     - crossing-skew report, sign-off timing at SS
   * - R16
     - West-column SRAMs along the die edge face their pins to the edge, and mirrored they leave 12
       to 35 um gaps to ``u_sub0``, against the 12 um channel limit.
     - medium
     - A 55 um column with logic at the west edge and the SRAMs unrotated, pins facing west, at most
       10 um from ``u_sub0``.
     - CI floorplan check
   * - R17
     - The strip's track count included M2, which carries the cell rails and is too resistive for
       600 um wires. On M4 and M6 alone the 3,000 wires then planned take 87%.
     - medium
     - The lane bus runs on M4 and M6, and configuration and status become narrow buses on M2.
     - global route of the top
   * - R18
     - M5 and M6 straps only in the strip leave the west column's SRAMs and the south band's port
       buffers off the grid, an unconnected supply.
     - high
     - M5 and M6 straps everywhere outside the partitions, M5 across the SRAMs' M4 pins, tied to the
       M8 and M9 mesh.
     - power-grid stage
   * - S1
     - Copy requests queued behind host requests that wait on a blocked row can find no free entry,
       and the partition hangs.
     - high
     - The top grants host requests only against credits for free host queue entries, counting
       requests in flight, and keeps four entries for copy and repair traffic.
     - test=copy, test=repair
   * - S2
     - Host traffic issued while the DRAM is in post-package repair mode is undefined.
     - high
     - The partition drains, closes all banks and blocks all commands but the sequence's own,
       early activates included. Refresh may come only between the sequence's steps.
     - test=repair
   * - S3
     - A warm reset clears the copy buffer's poison flags, so a poisoned line is written back as good
       data.
     - high
     - The flags survive a warm reset and clear only at a cold start or at the start of a new job.
     - test=errors
   * - S4
     - The precharge-all after a warm reset can come too soon after an ACT, a write burst or a
       refresh issued just before the reset, violating tRAS, tWR or tRFC.
     - high
     - No command until the longest of tRFC, tRAS and CWL + 8 + tWR has passed, then PREab and tRP.
     - test=reset_core
   * - S5
     - Bursts in flight during a ``div_sync`` restart can land in a line-buffer half in the host
       side's slot once the phase has moved.
     - high
     - No RD or WR during the restart, which outlasts any burst in flight, and the host side keeps
       off the buffers meanwhile.
     - test=div_sync
   * - S6
     - The host and AXI4-Lite ports run on ``ck_half`` but get neither that clock nor its phase at
       the boundary, so the host cannot tell which edges sample its signals.
     - medium
     - The ``ck_half_phase`` output marks each ``ck_half`` edge and stays low during a restart.
     - test=div_sync, sign-off timing at SS
   * - I1
     - A host read takes the copying remap entry just before the controller marks it moved and
       resolves after ``WINDOW_CLOSE``. With no window open it falls back to the old row and reads
       stale data. Found by the pipeline model.
     - high
     - A copying entry that no window covers sends its row to the spare row. The controller marks
       the entry moved before it closes the window.
     - pipeline model, test=copy
   * - I2
     - ``COPY_LINE_DONE`` was sent when the copy WR was issued. A warm reset in the 19 cycles before
       the burst ends leaves a line marked copied, or written back, whose burst was cut.
     - high
     - ``copied`` and ``COPY_LINE_DONE`` advance after the last beat is driven, and the copy phase
       ends on the 64th ``COPY_LINE_DONE``. A repair write-back restarts at line 0 after a warm
       reset.
     - test=reset_core, Murphi models
   * - I3
     - The phase counter has no reset and ran on to phase 3 on ``div_sync``. From an unknown state
       it stayed unknown in four-state simulation, restart stayed high and no port became ready.
     - high
     - The retimed pulse sets the counter to 3 at once at every level, and ``div_sync`` is pulsed
       once after power-up. Every restart then has the same length.
     - four-state reset check, test=div_sync
   * - I4
     - The host lanes took transfers at every ck_half edge, including the edge after a retimed
       ``div_sync`` pulse that ``ck_half_phase`` no longer marks, so a request could be taken twice
       or a response lost. After the counter was set to 3 at once, the top's first-slot signal
       also missed that ``ck_half`` cycle and sent an egress entry twice.
     - high
     - A host or AXI4-Lite transfer counts only at an edge marked by ``ck_half_phase``. The top's
       first slot is the cycle after each ck_half edge, the partition's gearbox loads on the same
       rule, and the top's restart rises in the cycle of the retimed pulse.
     - test=div_sync
   * - I5
     - Each partition picked a line only for a lane whose room it had seen at the last edge, and
       the lanes gave their room without knowing which partitions held responses for them. The
       read rate stayed at about half, 528 lines per 1,000 ``ck_half`` cycles.
     - medium
     - Each partition reports on ``rsp_want`` the lanes it holds responses for, and each lane
       gives its free entries to those partitions first. A partition picks any ready line into
       its two output entries and offers the older one unless only the other's lane had room. The rate is 1,000.
     - test=workload, run record Sustained read rate
   * - I6
     - The top synthesized to 89,944 cells against a ceiling of 68,000, because each register bit
       of the lane and FIFO storage costs about 3.9 cells.
     - high
     - Request FIFOs of two entries and one shared egress FIFO of three entries per lane, fixed
       in place of depths chosen from the random run. The top came to 67,888 cells, and is 68,900
       once the sparing controller's offer is registered for timing, 900 over the ceiling.
     - synthesis, test=workload, test=random
   * - I7
     - A warm reset cleared the refresh controller's served toggle but kept the interval toggle on
       ``ck_quarter``. The balanced pair read as due, the next real due cancelled it, and REFab
       came 4,160 cycles late on every partition.
     - high
     - The served toggle is cleared only by a ``ck_quarter`` reset, together with the interval
       toggle.
     - test=reset_core
   * - I8
     - The age matrix ranked a copy or repair entry behind every older host entry, so under a full
       queue 16 copy reads took 4,500 cycles. The controller also read all 64 lines before writing
       any, then sent every copy write at once, which breaks the single ``copied`` index.
     - medium
     - Reserved entries rank older than every host entry, with line order kept by the queue.
       The controller copies in batches of 32 lines with one copy write in flight.
     - test=copy, test=errors
   * - I9
     - The controller wrote every table entry of every partition after each ``ck_core`` reset.
       Cold start took about 15,000 cycles and the twelve runs did not fit 40 seconds.
     - medium
     - Each partition clears its own tables by a 256-set walk. The controller clears only its own
       memories and rebuilds from the valid log entries. Start-up takes about 2,055 cycles, and a
       warm rebuild 1,950 to 2,300.
     - test=reset_core, every run
   * - I10
     - An odd parity with a syndrome of 39 to 63 was counted as a corrected single error, although
       no single flipped bit gives it.
     - medium
     - Such a beat is uncorrectable and poisons its line. The log decoder still counts it as
       corrected.
     - SEC-DED vectors, test=errors
   * - I11
     - A refresh that falls due after the repair's PREpb issues its own PREab while the DRAM is in
       repair mode, where only REFab is allowed before the exit MRW.
     - high
     - A refresh skips its PREab when every bank is closed and ready for an ACT, which is always
       the case where the sequence lets a refresh in.
     - test=repair
   * - I12
     - The arbiter gives the sparing controller only the bus A slots that lanes 0 and 1 leave
       free. Its refusal count forced a slot only after 15 refusals, so with the cycle in which a
       granted slot is on the bus the controller got one slot in 17 ``ck_half`` cycles, not 16.
     - medium
     - After 14 refusals in a row the arbiter withholds lane 0, and one host grant of the
       controller's partition if the lanes would fill it, so the controller takes slot 0 (see U2
       for the edges at which it does so). A request is granted by the 15th edge at which its
       partition has room and a reserved credit, and a spare job ends within 3,600 ``ck_half``
       cycles under full load on lanes 0 and 1.
     - test=copy (two full-load jobs, 3,334 and 3,169 ``ck_half`` cycles), arbiter assertion on
       the wait
   * - I13
     - The routed top missed setup by 106.0 ps at SS on 3,134 endpoints. Its worst paths crossed
       450 to 707 um of the die in one ``ck_core`` cycle: ``u_sub3``'s response data into the copy
       buffer, the sparing commands to ``u_sub3``, the responses of ``u_sub3`` and ``u_sub0`` into
       the egress FIFOs of far lanes, and the controller's partition select out to the event
       capture registers and back.
     - high
     - A register stage on each response bus, a response register in the sparing controller in
       front of the copy buffer, a command stage beside each partition, and event capture gated by
       the active partition beside the pins. The egress room counts the responses in a stage as
       taken, and a response that finds its egress FIFO empty passes straight to the egress
       register, so no host response is later than before.
     - all twelve runs (test=workload, test=random, test=copy), reference model of the egress
       room, pipeline Murphi model, top synthesis. Timing of a new layout not yet run.
   * - I14
     - With the register stages of I13, the top placed at commit ``f012658`` still missed the
       placed margin of -47.6 ps at SS on 135 endpoints. The master remap log's read of 240 ps was
       followed by the SEC-DED decode and the command build in one ``ck_core`` cycle (-398.4 ps).
       ``host_req3_valid`` reached the arbiter's controller credits (-98.0 ps) and refusal count
       through the grant, ``u_arbiter.slot_first_q`` drove the bus A selects into request FIFOs 2
       and 3 (-97.0 ps), and ``u_sub3``'s ``rsp_want``, ``rsp_valid`` and ``rsp_lane`` passed an
       adder and a compare into the room of egress FIFOs 0 to 2 (-88.4 ps).
     - high
     - A register on the log's read data before the decoder, with the rebuild walk kept at one
       entry per cycle and one more allocation state. The controller's credit is taken one edge
       after its grant and the refusal count is cleared by the request alone, in the cycle in which
       the request is blocked anyway. Five copies of the first-slot flag, and the controller's room
       checked without the grant steps. Thermometer counts in the egress room, with partition 3's
       bits selecting the result. A warm rebuild ends two cycles later.
     - all twelve runs (test=workload, test=copy, test=reset_core), equivalence of the new egress
       room and controller room with the old, the arbiter's grants compared with the old for 8
       edges, arbiter assertion on a grant in a lane reset. Timing of a new layout not yet run.
   * - I15
     - The controller offered the first request of a copy or repair stream in the cycle after it
       sent the command ahead of it. In test=repair a table write held ``spr_ready`` low, and the
       first save read reached the partition's pins one cycle after the partition took its
       ``BLOCK_SET``. A longer hold would let the save read enter ahead of the block, so a host
       write to the row could be lost under the write-back. The frozen RTL had the same fault, and
       there the save read reached the pins in the cycle of the take.
     - high
     - A stream starts only once every command stage has reported its take. The same save read
       then reached the pins five cycles after the take. The controller asserts that it never
       offers a request while a command waits in a stage.
     - controller assertion, test=repair and test=copy, pipeline Murphi model
   * - U1
     - A copy read of line 40 hits a transient double error and sets the line's poison flag. A
       warm reset comes before its copy write, and the resumed job reads line 40 again, clean. The
       flag was only ever set, so the spare row's line 40 was written poisoned, and a host write
       that reached the old row before the second read would read back as poison.
     - medium
     - Each copy or save read now writes its line's flag, set or clear, from the controller's
       response register, so the flag always belongs to the data in the copy buffer, as both
       Murphi models already had it. The frozen RTL had the same fault.
     - test=errors (transient double error, then a warm reset before the copy write)
   * - U2
     - The share counted every refusal and then withheld lane 0 at every edge, also while the
       controller's partition had no free entry or reserved credit. During a refresh of the job's
       partition the reserved entries fill, and lane 0 lost about 110 grants in a row while its
       slot stayed empty.
     - medium
     - Lane 0 is withheld only at an edge where the controller's partition has a free request FIFO
       entry and a reserved credit, and the arbiter asserts that the controller takes the slot at
       every such edge.
     - arbiter assertion, test=copy (full-load jobs)
   * - U3
     - The warm rebuild reads the log at one entry per cycle but now sends one command every four
       cycles. The stated ready time of 1,950 to 2,300 cycles cannot hold for more than about 570
       valid log entries, and a full log of 2,048 valid entries needs about 8,400 cycles.
     - medium
     - The specification and the interface now give 2,070 to 2,280 cycles with a few valid
       entries, as test=errors and test=reset_core measure, plus up to three cycles for each valid
       entry.
     - test=errors and test=reset_core for a few entries. A full log was not run.
   * - U4
     - At the forced edge, lanes 2 and 3 both ask for the job's partition, which has two free
       entries. One of them waits, although the interface allowed that only at a single free entry.
     - low
     - None in the design, because the partition takes at most two requests an edge and one goes
       to the controller. The interface and specification now say that another lane waits when
       the lanes ask for every entry the partition can take at that edge.
     - not covered by a directed case
   * - U5
     - The latency table gave ranges such as 2 to 4 for the response of partitions 0 and 2 and one
       row for the controller's response from both slots, and the interface gave ``e + 4`` for
       every partition.
     - low
     - The table now has a column for the frozen RTL and one for the stages, and a row per slot.
       A response of partitions 0 and 2 that finds its egress FIFO empty passes straight to the
       egress register, so it still reaches ``host_rspN`` at ``e + 2``, and the interface says so.
     - latency probe on test=latency, test=workload, test=copy and test=repair, the same on both
       RTLs (run record Register stages across the strip)
   * - U6
     - The stages add about 1,850 registers, and the size table still gave 68,900 cells for the
       top, against its ceiling of 68,000.
     - low
     - The size is restated from a synthesis of the changed RTL, 74,822 cells and 19,564
       registers against 70,514 and 17,725 for the frozen RTL. The top is 6,822 cells over its
       ceiling, which stays open.
     - top synthesis. The sign-off size check was not run on this netlist.
   * - I16
     - With the trunk of R13 built and routed, every register sat 776 to 843 ps behind the top's
       clock pin. The trunk ran out to the middle of the row and back to pins at the partitions'
       east ends, about 720 um, on minimum-width wires (476 to 498 ps), and the partition's tree
       from the end of its north edge took 303 to 315 ps.
     - high
     - The partitions' clock pins moved to the middle of their south edges, the top's clock pins
       and mux to the west edge level with the band under the partitions, and the trunk into that
       band on 0.16 um wires. The budget is now 310 ps for the trunk and 300 ps for the
       partition's tree, with 40 ps for routing and balance.
     - crossing-skew report on the routed layouts (run record Clock insertion)
   * - V1
     - A write reaches a partition whose ``ck_work`` gate has been closed. If the gearbox and the
       write-data buffer's first host write fell on the edge after the capture, that write would
       miss the gate and half the line would be stale with valid check bits.
     - high
     - None in the design. The gearbox loads on ungated ``ck_core`` one cycle after the capture
       edge, and the buffer's two host writes fall on the next two edges, which the captured
       request and the gearbox's valid flags open. The specification now gives that timing.
     - test=latency writes on all four lanes, so on both slots of both buses, into an idle
       partition and reads each line back. Assertion that every host-side line buffer access finds
       the gate enabled.
   * - V2
     - A lone slot-1 request becomes the request FIFO head after the grant flag has dropped. If the
       head's valid bit were behind the entry gate, the partition would take the head again and
       return two responses with one tag. A head held through a restart or ``rst_half`` waits the
       same way.
     - medium
     - None in the design. The valid bits, pointers and counts stay on ungated ``ck_root``, and the
       FIFO's assertion covers loads only. The specification now says so.
     - Each lone read of test=latency answered exactly once. Lone slot-1 reads held through a
       restart (test=div_sync) and through ``rst_half`` (test=reset_half), each answered at most
       once and, through a restart, exactly once.
   * - V3
     - After a warm reset of an idle partition with no refresh due, nothing would hold the gate
       open for the PREab that ends the post-reset wait. The PREab and its tRP would then wait for
       the first read after ``REBUILD_DONE``, and that read would miss the 6-cycle ACT latency.
     - medium
     - None in the design. The refresh sequencer's start-up states count as work, so the gate stays
       open from the reset through the wait, the PREab and its tRP. The specification now says so.
     - test=reset_core, a warm reset 20 cycles after a REFab, checks the PREab within 12 cycles of
       the wait's end and the ACT latency of the first read after ``REBUILD_DONE``.
   * - V4
     - If the refresh term fell when command select took the REFab, the DFI command register would
       miss the edge that returns ``dfi_cs_n`` high, and the REFab would stay on the DFI through
       tRFC.
     - low
     - None in the design. The command stages from selection to the DFI register count as work, so
       the deselect edge is always passed. The specification now says so.
     - Assertion that ``dfi_cs_n`` is all high and both data enables are low while ``ck_work`` is
       closed, in all twelve runs. The device model's tRFC rule in test=idle.
   * - V5
     - The top's local gate enables had no timing budget, and their slack came from a synthesized
       netlist with ideal clocks and no wires. A gate is clocked about 100 ps ahead of its
       registers, an egress flag crosses the strip, and two new ratio crossings pass logic.
     - medium
     - A budget for each local gate enable from the gate's own arrival, and the two crossings with
       logic, in the specification's Clock tree and timing budgets section.
     - Sign-off's slack check on the routed top of ``2e246e9`` at SS and FF with 5% OCV, which
       takes in the clock gating checks: no local gate's enable misses (run record Layouts with
       the idle gates). The crossing-skew report's new crossings are not run.
   * - V6
     - The idle target is claimed for the gated design without a derivation. About 4,300 of the
       top's registers, the 1,849 stage registers among them, and each partition's ``ck_half``
       capture and response registers still clock in idle.
     - low
     - None yet. The ratio is measured on the layouts built from the gated RTL, and the response
       stages and host-port registers are gated only if it misses 15%.
     - The idle-ratio check on the layouts of ``2e246e9``: 13.0% for the whole block and 12.4% for
       the partitions (run record Layouts with the idle gates).
   * - V7
     - The partition grew by only 30 cells, too few for the AND gates that zero the read beats, and
       the floorplan text allowed no logic between a DFI register and its pin.
     - low
     - None in the RTL. The synthesized partition of ``d2dbca4`` has an AND2 at the D input of
       each of its 312 capture registers (bit 39 of each 40-bit beat is swept). The 30 cells are
       therefore a net growth, which was not broken down. The floorplan text and the DFI input
       budget now name the AND stage.
     - Assertion that a phase captured while invalid is zero, with random data on the bus between
       bursts in every run.
   * - W1
     - Each ``rst_quarter_n`` reset restarts the refresh interval. Twelve resets of 40 cycles,
       3,640 cycles apart with tREFI at 4,096 ``ck_core`` cycles, left every partition without a
       REFab for 47,006 cycles, 11.5 times tREFI. One reset held for many intervals does the same.
     - medium
     - None in the RTL, which follows the interface's rule for that reset. The interface's row for
       ``rst_quarter_n`` alone now asks that these resets be at least tREFI apart and that refresh
       not be postponed past the DRAM's allowance.
     - A probe in a copy of the bench. The bench itself restarts its refresh check at every
       ``ck_quarter`` reset, so it does not cover the case.
   * - W2
     - An early activate that takes the slot of a picked ACT makes the pick give up its place. With
       tFAW at 182 DRAM clocks, reads to closed banks 20, 28, 8, 24, 4 and 0 and, 45 cycles later,
       to bank 12 gave ACTs of banks 12, 0 and 4 in cycles 53, 55 and 57, so bank 0 went ahead of
       the older bank 4.
     - low
     - Every ACT pick that is refused at issue now leaves its bank open to the ready stage and to
       the next pick, so it keeps its place whatever took its slot. The specification's Command
       selection says so.
     - test=latency, which repeats the case on every partition with the late read 45 and 46 cycles
       after the first six, and failed on the RTL before the mend.
   * - W3
     - The bound on a passed-over request counted from queue entry. A request accepted at a lane
       may first wait for a host credit behind three other lanes, four more retirements of up to
       810 cycles each, which the stated 36,000 cycles did not cover.
     - low
     - The specification's derivation counts 48 requests, and the bound is 39,000 cycles with
       refresh off and 82,000 with refresh on, in the interface and in the bench.
     - test=latency, whose passed-over requests are each answered within the bound.
   * - I17
     - Four lanes read consecutive host lines in step, so each partition takes four reads of one
       bank group in a row, which tCCD_L spaces apart, and returns other bank groups' lines first.
       Two partitions then often offer one lane at an edge while another lane's response waits in a
       younger entry, and with four egress entries the slowest partition returned 852 lines per
       1,000 ``ck_half`` cycles.
     - medium
     - The partitions take turns at the lanes. Each counts the ``ck_half`` edges since the last
       restart, and partition ``p`` picks first a ready line of lane ``(p - k) mod 4``, so at every
       edge the four pick for four different lanes. The partition gets the input ``rsp_index``,
       which the top ties.
     - test=random (consecutive stream, 1,000), run record Consecutive read rate
   * - X1
     - Lane 0 reads partition 0 without a break and takes a response at one ``ck_half`` edge in four,
       so both output entries hold its lines and only the pick before its edge is kept. The turn
       picks at the other edges took lane 1's ready line at its turn and moved the round-robin order
       past it at every round, and at three phases of four the read of lane 1 was not answered after
       30,000 cycles. A spare job on partition 0 made no progress in the same way, because the
       controller's requests carry lane 0.
     - high
     - The turns are left out while both output entries hold a response and for four picks after a
       pick that was not kept, so the round-robin order alone serves the partition while a slow lane
       holds it back. A read of lane 1 is then answered within 848 cycles at every phase, and the
       spare job ends within 4,778.
     - test=random (slow lane at four phases and a spare job beside it), which failed on the RTL
       with turns at every pick.
   * - X2
     - Lanes 0 and 2 read consecutive host lines in step. The partitions whose turn names an idle
       lane take any ready line, so lane 0 or 2 is offered two lines at some edges and none at
       others, and the slowest lane took 874 lines per 1,000 ``ck_half`` cycles, where a pick
       without turns gives 971.
     - medium
     - The same suspension of the turns gives 963 for lanes 0 and 2, 944 for lanes 1 and 3 and 971 for
       lanes 0 and 1, against 971, 973 and 962 without turns, and 1,000 for all four lanes against 862.
       No rate is stated for fewer than four lanes in step.
     - A probe in a copy of the bench, not in the bench.
   * - X3
     - The interface named neither the edge that the count starts from nor the pick that is made
       ready again, so the turn of a given edge could not be checked from it.
     - low
     - The interface's Response room counts the first edge after a restart as 0 and states the kept
       and returned picks, the alternation with write completions and the bound that the bench
       checks.
     - test=random (slow lane)
   * - X4
     - The README, ``signoff/pending`` and row I17 still gave the consecutive stream's miss after the
       turns had mended it.
     - low
     - Each states the rate that the design returns.
     - Documents only.
