Interface
=========

This document gives what is seen at the ports and registers of ``okehampton_dmc`` and of
its partition ``dmc_subchannel``. A testbench can be written from it alone. Sizes, clocks and the
reasons behind the rules are in the specification.

Conventions
-----------

Every signal is sampled and launched on a rising edge of ``ck_core``. A ck_half edge is a
``ck_core`` edge at which ``ck_half`` rises, and likewise for ``ck_quarter``. A port on ``ck_half``
takes its inputs only at ck_half edges and changes its outputs only at ck_half edges. Cycle ``t`` is
the ``ck_core`` cycle that begins at edge ``t``. Outputs launched at edge ``t`` and inputs sampled
at edge ``t + 1`` belong to cycle ``t``.

Handshakes use valid and ready. A transfer takes place at a ck_half edge (a ck_quarter edge for
``cfg_``) at which both are high. The sender holds valid and its payload until the transfer. Ready
never depends on valid in the same cycle.

At the top you find the ck_half edges with ``ck_half_phase``. It is high during a ``ck_core`` cycle
that ends at a ck_half edge, so you sample the host and AXI4-Lite ports at the end of that cycle and
change your inputs just after it. A transfer on these ports takes place only at an edge that
``ck_half_phase`` marks. While ``ck_half_phase`` is low in a restart (see div_sync restart), no
transfer takes place on any ``ck_half`` port in either direction, whatever valid and ready show.

Top ports
---------

Host, AXI4-Lite and DFI ports are registered beside their pins. Lane and DFI groups are repeated for
``N`` = 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``ck_core``
     - in
     - 1
     -
     - west
     - 1.05 GHz clock (952.381 ps)
   * - ``ck_scan``
     - in
     - 1
     -
     - west
     - 100 MHz scan shift clock, used when ``test_mode`` is 1
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - 1 each
     - async
     - west
     - Active-low resets of the three clock domains
   * - ``div_sync``
     - in
     - 1
     - ``ck_core``
     - west
     - Restart pulse for the clock dividers, high for one cycle
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - west
     - Both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``
     - in
     - 40
     - ``ck_scan``
     - west
     - Scan chain inputs, ``[8n+7:8n]`` to partition ``n``, ``[39:32]`` to the top
   * - ``scan_out``
     - out
     - 40
     - ``ck_scan``
     - west
     - Scan chain outputs, same order
   * - ``ck_half_phase``
     - out
     - 1
     - ``ck_core``
     - west
     - High in the cycle that ends at a ck_half edge, low in a restart as div_sync restart gives
   * - ``host_reqN_valid``
     - in
     - 1
     - ``ck_half``
     - north
     - Request present
   * - ``host_reqN_ready``
     - out
     - 1
     - ``ck_half``
     - north
     - Lane takes the request
   * - ``host_reqN_write``
     - in
     - 1
     - ``ck_half``
     - north
     - 1 for a write of ``host_reqN_data``, 0 for a read
   * - ``host_reqN_addr``
     - in
     - 29
     - ``ck_half``
     - north
     - Line address ``A[28:0]`` (byte address bits 34 to 6)
   * - ``host_reqN_tag``
     - in
     - 8
     - ``ck_half``
     - north
     - Returned with the response
   * - ``host_reqN_data``
     - in
     - 512
     - ``ck_half``
     - north
     - Write data, beat ``k`` in bits ``[32k+31:32k]``
   * - ``host_rspN_valid``
     - out
     - 1
     - ``ck_half``
     - north
     - Response present
   * - ``host_rspN_ready``
     - in
     - 1
     - ``ck_half``
     - north
     - Host takes the response
   * - ``host_rspN_tag``
     - out
     - 8
     - ``ck_half``
     - north
     - Tag of the request
   * - ``host_rspN_write``
     - out
     - 1
     - ``ck_half``
     - north
     - 1 for a write completion (data not valid)
   * - ``host_rspN_poison``
     - out
     - 1
     - ``ck_half``
     - north
     - Read data is uncorrectable in at least one beat
   * - ``host_rspN_data``
     - out
     - 512
     - ``ck_half``
     - north
     - Read data
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``
     - 
     - 
     - ``ck_half``
     - west
     - AXI4-Lite write: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ``ck_half``
     - west
     - AXI4-Lite read: ``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
       ``rdata[31:0]``, ``rresp[1:0]``
   * - ``dfiN_cs_n``
     - out
     - 4
     - ``ck_core``
     - south
     - Chip select per phase, subchannel ``N``
   * - ``dfiN_address``
     - out
     - 56
     - ``ck_core``
     - south
     - CA bus per phase
   * - ``dfiN_wrdata_en``
     - out
     - 4
     - ``ck_core``
     - south
     - Write data enable per phase
   * - ``dfiN_wrdata``
     - out
     - 320
     - ``ck_core``
     - south
     - Eight 40-bit beats per cycle
   * - ``dfiN_rddata_en``
     - out
     - 4
     - ``ck_core``
     - south
     - Read data expected per phase
   * - ``dfiN_rddata``
     - in
     - 320
     - ``ck_core``
     - south
     - Eight 40-bit beats per cycle
   * - ``dfiN_rddata_valid``
     - in
     - 4
     - ``ck_core``
     - south
     - Read data valid per phase

The AXI4-Lite slave answers all accesses with OKAY (``bresp`` and ``rresp`` are 0). It takes one
write and one read at a time. A write to a read-write register changes only the bytes whose
``wstrb`` bit is set. A JOB write always uses the whole word.

Partition ports
---------------

``dmc_subchannel`` has one parameter, ``QUEUE_DEPTH`` (16 to 48, default 48). The ``req_`` and
``rsp_`` ports run on the partition's ``ck_half``, ``spr_`` and ``dfi_`` on ``ck_core``, and ``cfg_``
and ``sts_`` on ``ck_quarter``. All ports but ``dfi_`` are on the north side.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ck_core``
     - in
     - 1
     - Clock
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - 1 each
     - Resets, as at the top pins
   * - ``div_sync``
     - in
     - 1
     - Retimed restart pulse, one ``ck_core`` cycle
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains (``scan_out`` is 0 in the RTL, the chains are stitched in synthesis)
   * - ``req_valid``
     - in
     - 1
     - Request present
   * - ``req_ready``
     - out
     - 1
     - Low only in reset, during a restart, and after a ``ck_core`` reset until ``REBUILD_DONE``
   * - ``req_write``
     - in
     - 1
     - 1 for a write of ``req_data``
   * - ``req_kind``
     - in
     - 2
     - 0 host, 1 copy read of the old row, 2 copy write to the window's spare row
       (``req_row`` is the logical row), 3 repair access (read saves, write writes back)
   * - ``req_lane``, ``req_tag``
     - in
     - 2, 8
     - Returned unchanged on ``rsp_lane`` and ``rsp_tag``
   * - ``req_bg``, ``req_bank``, ``req_row``, ``req_line``
     - in
     - 3, 2, 16, 6
     - Bank group, bank, logical row and line in the row
   * - ``req_data``
     - in
     - 512
     - Write data
   * - ``req_poison``
     - in
     - 1
     - Copy or repair write of a poisoned line
   * - ``req_credit_host``
     - out
     - 2
     - Host queue entries freed in this ``ck_half`` cycle, 0 to 2
   * - ``req_credit_ctl``
     - out
     - 2
     - Reserved entries (kinds 1 to 3) freed in this ``ck_half`` cycle, 0 to 2
   * - ``rsp_valid``
     - out
     - 1
     - Response present, at most one per ``ck_half`` cycle
   * - ``rsp_ctl``
     - out
     - 1
     - Response to a request of kind 1 to 3
   * - ``rsp_lane``, ``rsp_tag``
     - out
     - 2, 8
     - From the request
   * - ``rsp_write``
     - out
     - 1
     - Write completion, no data
   * - ``rsp_poison``
     - out
     - 1
     - Read data uncorrectable in at least one beat
   * - ``rsp_data``
     - out
     - 512
     - Read data, with no meaning on a write completion. Every ``rsp_`` output but ``rsp_valid``
       may change while ``rsp_valid`` is low.
   * - ``rsp_room``
     - in
     - 5
     - Bit ``n`` set while destination ``n`` can take a response (0 to 3 the lanes, 4 the
       sparing controller), see Response room
   * - ``rsp_want``
     - out
     - 4
     - Bit ``n`` set while the partition holds a response for lane ``n`` that it has not sent,
       see Response room
   * - ``rsp_index``
     - in
     - 2
     - Partition's place in the lanes' turns, tied by the top to ``N`` at ``u_subN``, see Response
       room
   * - ``spr_cmd_valid``, ``spr_cmd_op``
     - in
     - 1, 4
     - Sparing command and its code
   * - ``spr_cmd_way``, ``spr_cmd_bank``, ``spr_cmd_row``
     - in
     - 1, 5, 16
     - Table way, bank ``{bg, bank}`` and row
   * - ``spr_cmd_index``, ``spr_cmd_data``
     - in
     - 8, 32
     - Table set or line index, and table entry
   * - ``spr_ready``
     - out
     - 1
     - Partition takes a sparing command in this cycle, see Sparing port
   * - ``spr_evt_valid``, ``spr_evt_op``, ``spr_evt_line``
     - out
     - 1, 3, 7
     - Sparing event, its code and line index
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - Configuration register write
   * - ``sts_sel``
     - in
     - 3
     - Status word select
   * - ``sts_data``
     - out
     - 32
     - Selected status word, registered on ``ck_quarter``
   * - ``sts_summary``
     - out
     - 4
     - ``[0]`` corrected error seen, ``[1]`` uncorrectable error seen, ``[2]`` idle, ``[3]`` ready
   * - ``dfi_cs_n``, ``dfi_address``
     - out
     - 4, 56
     - Chip select and CA per phase, CA of phase ``p`` in ``[14p+13:14p]``
   * - ``dfi_wrdata_en``, ``dfi_wrdata``
     - out
     - 4, 320
     - Write data enable per phase, beat ``b`` in ``[40b+39:40b]`` in time order
   * - ``dfi_rddata_en``
     - out
     - 4
     - Read data expected per phase
   * - ``dfi_rddata``, ``dfi_rddata_valid``
     - in
     - 320, 4
     - Read data and its valid per phase

Every output is driven straight from a register.

Response room
~~~~~~~~~~~~~

The top holds ``rsp_room`` in registers on ``ck_core`` and changes them only at the end of the first
``ck_core`` cycle after each ck_half edge, so they are stable at every ck_half edge. A partition
launches a response to destination ``d`` at ck_half edge ``e`` (``rsp_valid`` high in the
``ck_half`` cycle that begins at ``e``) only if ``rsp_room[d]`` is high in the ``ck_core`` cycle that
ends at ``e``. Room is given for one edge only. ``rsp_room[4]`` is 1 whenever ``rst_core`` is not
asserted, because the sparing controller always takes its responses.

``rsp_want`` is a ``ck_half`` register. Bit ``n`` is set at a ck_half edge if the partition then
holds a response for lane ``n`` that it did not send at that edge, in one of its two output entries
or in the line it has just placed in one. The partition fills its output entries with a ready line
or write completion at each edge, whether or not the lane has room. It offers the older entry, unless
that entry's lane had no room at the previous edge while the other entry's lane had.

The partition picks one ready line or write completion at each edge, alternating between the two
where both wait, and otherwise in round-robin order over its 64 lines. A pick is kept only if an
output entry is free or sent at the next edge, and is otherwise made ready again.

Reads are picked by turns while the responses flow. The partition counts the ``ck_half`` edges from
the end of a ``div_sync`` restart, the first edge after it counted 0, modulo 4. At the edge counted
``k`` it takes a ready line of lane ``(rsp_index - k) mod 4`` if it holds one, and the next ready line
in round-robin order otherwise. The turns are left out while both output entries hold a response and
for four picks after a pick that was not kept, so a lane that takes few responses does not hold back
the other lanes' lines. The order in which a partition returns its lines stays free. The testbench
checks that a read of one lane is answered within 2,000 ``ck_core`` cycles while another lane of the
same partition takes a response at one edge in four.

Each lane's egress FIFO holds four responses. A response reaches it through the register stage
of its response bus, one ``ck_core`` cycle after its bus slot. At the end of the first ``ck_core``
cycle after an edge the FIFO counts its free entries, less the responses that the stages hold for it
in that cycle and those launched to it at that edge, plus the entry its egress register will take at
the next edge. It gives one entry each first to the partitions whose
``rsp_want`` bit for the lane was set at the edge, and then to the others. Within each group the
order starts at the partition after the last one that launched a response to the lane. The room
given never exceeds the free entries, so no response is dropped or overwritten.

Resets
------

Each reset pin is asynchronous. Each level synchronizes it with two flops of a clock of its own, so
the internal reset begins two edges of that clock after the pin falls and ends two edges after the
pin rises. The top synchronizes ``rst_core_n`` and ``rst_half_n`` on ``ck_core`` and
``rst_quarter_n`` on ``ck_quarter``. A partition synchronizes each reset on the clock of its domain.
Hold a reset pin low for at least 32 ``ck_core`` cycles.

The table gives, for each port, when it stops. The pin falls in ``ck_core`` cycle ``N``, so edge
``N + 1`` is the first edge after it. Because the ports are registered, a port may take one more
transfer at the first edge of its own clock after the internal reset begins. A request accepted
before its port stops counts as outstanding at the reset and is treated as the reset's effect below
describes.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Reset
     - Event
     - From
   * - ``rst_core_n``
     - Internal reset asserted
     - edge ``N + 2``
   * - ``rst_core_n``
     - ``dfi_cs_n`` all high, both data enables low
     - cycle ``N + 3``
   * - ``rst_core_n``
     - ``spr_ready`` and the partitions' ``req_ready`` low
     - cycle ``N + 3``
   * - ``rst_core_n``
     - No transfer on ``host_reqN``. A request taken at the first ck_half edge at or after
       ``N + 3`` is discarded by the lane.
     - edge ``N + 5``
   * - ``rst_half_n``
     - No transfer on ``host_reqN``, ``host_rspN`` or ``axil_``
     - edge ``N + 5``
   * - ``rst_half_n``
     - No transfer on the partitions' ``req_`` and ``rsp_``
     - third ck_half edge after the pin falls
   * - ``rst_quarter_n``
     - No transfer on ``axil_``
     - third ck_quarter edge after the pin falls, at most edge ``N + 12``
   * - ``rst_quarter_n``
     - Partition ``cfg_`` writes ignored
     - third ck_quarter edge after the pin falls

The ports stay stopped through the second edge of the synchronizing clock after the pin rises. The
host lanes and the partitions' ``req_ready`` then stay low after a ``ck_core`` reset until the
rebuild ends (``STATUS[0]`` clear), and every ``ck_half`` port stops during a restart as div_sync
restart gives.
``ck_half_phase`` keeps marking the ck_half edges during every reset.

The effect of each reset alone is given below. A line is unknown when it may hold its old data, the
new data, or a mix of beats of the two, and may read back as poisoned. Your testbench must accept any
of these for an unknown line until the host writes it again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n`` alone (warm reset)
     - Every request that has not completed its response handshake is discarded. At most one
       response comes for each, and a response that comes is correct. Do not reuse the tags of
       discarded requests until the rebuild ends. A line is unknown if it has a write whose
       completion was not delivered, or was delivered less than 32 ``ck_core`` cycles before
       ``rst_core_n`` fell, because the completion is sent when the WR is issued and the reset
       stops a burst in flight. Queues, lane-bus FIFOs, credits, bank state and the partitions'
       tables are cleared. The master remap log, the copy progress memory, the job queue, the copy
       buffer and its poison flags are kept. The sparing controller then rebuilds the tables and
       resumes the active job. Registers and error counters keep their values.
   * - ``rst_half_n`` alone
     - The lane ingress and egress registers, the AXI4-Lite slave and the partitions' host-port
       capture and response registers are cleared. A request still in a lane's ingress register is
       discarded. Every other request accepted before the reset is answered after the reset,
       except that at most one response may be lost on each lane. A line with a write whose completion
       has not been delivered holds its old or its new data. Credit counters are not reset. An
       AXI4-Lite access in progress when the reset begins is either completed before the port stops
       or dropped without a response, and its effect is not specified.
   * - ``rst_quarter_n`` alone
     - Every register, and the partitions' copies of the configuration registers, return to their
       reset values. Error counters clear. The refresh interval restarts. A refresh that had
       fallen due before the reset may still be issued after it, and no other refresh comes
       until tREFI after the reset ends. Each such reset therefore postpones refresh, so keep
       these resets at least tREFI apart, and keep the time from the last REFab to the end of a
       reset within the DRAM's allowance for postponed refreshes. An AXI4-Lite access in
       progress when the reset begins is completed with OKAY, but its effect is not specified. If
       you had set ``CONTROL.bg_hash``, the interleave changes, so write ``CONTROL`` again before
       you use lines written earlier. If the timing registers hold other values than their reset
       values, stop traffic before the reset and write them again before traffic resumes.
   * - All three (cold start)
     - Everything above, and the master remap log, the copy progress memory, the job queue and the
       poison flags are cleared.

A cold start is any time in which all three reset pins are low together for at least 32 ``ck_core``
cycles. The controller counts the cycles in which the three synchronized resets are asserted together
and takes 26 of them as a cold start. Because each synchronizer moves its reset by one to two cycles
of its own clock (``ck_core`` for ``rst_core_n`` and ``rst_half_n``, ``ck_quarter`` for
``rst_quarter_n``), the count can differ from the overlap at the pins by up to six cycles either way,
so an overlap of 19 ``ck_core`` cycles or less is never a cold start and one of 20 to 31 cycles may
act either way. Any other combination acts as the resets it contains, each as described for it
alone.

The phase counter that makes ``ck_half`` and ``ck_quarter`` is never reset. At power-up, run
``ck_core``, hold all three resets low, pulse ``div_sync`` once, and keep the resets low for at least
32 ``ck_core`` cycles after ``ck_half_phase`` is first seen high.

Start-up after a reset
~~~~~~~~~~~~~~~~~~~~~~

After every ``ck_core`` reset each partition clears its own remap and repair tables by walking all
256 sets, one set per cycle, with ``spr_ready`` low. The sparing controller then works as follows:

* After a cold start it clears the master remap log (2,048 writes), and in the first 64 cycles the
  copy progress memory and the copy buffer, one write per cycle per memory. It then sends
  ``REBUILD_DONE``. The host lanes are ready about 2,055 ``ck_core`` cycles after the resets are
  released.
* After a warm reset it reads the log at one entry per cycle and sends ``REMAP_WRITE`` only for the
  valid entries that decode without an uncorrectable error. It then restores the active job's copy
  window or repair block from the progress word and sends ``REBUILD_DONE``. The host lanes are
  ready 1,953 to 2,281 ``ck_core`` cycles after the reset is released in the testbench runs
  (``test=div_sync``, ``test=errors`` and ``test=reset_core``), which have few valid entries, and up
  to three cycles later for each further valid entry, because the commands go out one every four
  cycles. A full log of 2,048 valid entries takes up to about 8,400 cycles.

``STATUS[0]`` clears as the host lanes open. Your testbench must wait for ``host_reqN_ready`` rather
than count cycles.

DRAM initialization and training are done by the PHY before the resets are released. The controller
sends no initialization sequence.

After any ``ck_core`` reset a partition sends no DRAM command until the longest of tRFC, tRAS and
CWL + 8 + tWR, as set in the registers, has passed since the reset was released, in case the DRAM is
still refreshing, has a row open or is writing. At the reset values that is 1,239 DRAM clocks, or
310 ``ck_core`` cycles. Its first command is then PREab, and it waits tRP before any other command.

Register map
------------

The registers are 32-bit words at byte addresses on the AXI4-Lite slave. A read of an unmapped address
or of ``JOB`` returns 0. A write to an unmapped address or a read-only register has no effect.
Registers are held on ``ck_quarter``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x444D4335
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000006
     - ``[0]`` bg_hash, ``[1]`` refresh enable, ``[2]`` early activate enable
   * - 0x008
     - STATUS
     - RO
     - see fields
     - ``[0]`` clearing or rebuild in progress, ``[1]`` job active, ``[8:2]`` jobs queued, not
       counting the active one, ``[12:9]`` partition ``n`` ready (``sts_summary[3]``)
   * - 0x010
     - TIMING0
     - RW
     - 0xCB874444
     - ``{tRC, tRAS, tRP, tRCD}``, one byte each
   * - 0x014
     - TIMING1
     - RW
     - 0x7E204244
     - ``{tWR, tRTP, CWL, CL}``
   * - 0x018
     - TIMING2
     - RW
     - 0x2A2D1508
     - ``{tWTR_L, tFAW, tRRD_L, tRRD_S}``
   * - 0x01C
     - TIMING3
     - RW
     - 0x140B5415
     - ``{tRTW, tWTR_S, tCCD_L_WR, tCCD_L}``
   * - 0x020
     - REFRESH
     - RW
     - 0x040004D7
     - ``[27:16]`` tREFI in ``ck_quarter`` cycles, ``[11:0]`` tRFC
   * - 0x024
     - PPR
     - RW
     - 0x00000040
     - ``[15:0]`` tPGM in ``ck_core`` cycles
   * - 0x040
     - JOB
     - WO
     - 
     - Write queues a job: ``[0]`` kind (0 spare, 1 repair), ``[2:1]`` partition, ``[7:3]``
       bank ``{bg, bank}``, ``[23:8]`` row, ``[31:24]`` spare index
   * - 0x044
     - JOB_STATUS
     - RO
     - 0x00000000
     - ``[6:0]`` jobs queued, not counting the active one, ``[7]`` job active, ``[10:8]`` phase,
       ``[17:11]`` lines done in the phase, ``[18]`` the last finished job poisoned a line. A job
       written while none is active may show as queued and not active until the controller starts
       it.
   * - 0x048
     - LOG_INDEX
     - RW
     - 0x00000000
     - ``[10:0]`` master remap log index ``{partition[1:0], way, set[7:0]}``
   * - 0x04C
     - LOG_DATA
     - RO
     - 
     - Log entry at LOG_INDEX after correction (a remap entry)
   * - 0x050
     - LOG_STATUS
     - RO
     - 0x00000000
     - ``[15:0]`` log reads with a corrected error, ``[31:16]`` with an uncorrectable error
   * - 0x060 to 0x06C
     - ERRORS0 to ERRORS3
     - RO
     - 0x00000000
     - Partition ``n`` status word 0
   * - 0x070 to 0x07C
     - PSTATUS0 to PSTATUS3
     - RO
     - 
     - Partition ``n`` status word 3

A write to TIMING0 to TIMING3, REFRESH, PPR or CONTROL is copied to all four partitions over ``cfg_``
(CONTROL bits 1 and 2 go to partition CONTROL bits 0 and 1). Every partition uses the new value within
8 ``ck_quarter`` cycles after the write response. Change the timing registers only while no request
is outstanding. Under traffic, a command issued within those 8 cycles may use either value. A read and
a write of one register that are in progress at the same time complete in either order.

Timing fields count DRAM clocks (0.238 ns at DDR5-8400) unless stated. Their reset values are the
DDR5-8400 figures of the JEDEC DDR5 SDRAM standard (speed bin and timing tables), except tPGM,
which is shortened for simulation. Set the real tPGM before you run a repair on a device.

The error counters (ERRORS, LOG_STATUS) saturate at 0xFFFF and clear only by a reset of
``ck_quarter``.

Job phases (JOB_STATUS ``[10:8]``):

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Code
     - Phase
     - Lines done counts
   * - 0
     - none
     - 
   * - 1
     - spare copy
     - lines written to the spare row
   * - 2
     - spare close
     - 
   * - 3
     - repair save
     - lines saved into the copy buffer
   * - 4
     - repair sequence
     - 
   * - 5
     - repair write-back
     - lines written back
   * - 6
     - repair retire
     - 

In the other phases the line count is not specified.

The job queue is held in the copy progress memory, which a warm reset keeps. Addresses 0 to 62 hold
queued jobs, the active one included, as ``JOB[23:0]`` in bits ``[23:0]`` with ``[27:24]`` zero. The
spare index of each slot is kept in a register beside the memory, because a whole job does not fit
in 28 bits. Address 63 holds the progress word of the active job:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - ``[0]``
     - Job active
   * - ``[6:1]``
     - Slot of the active job
   * - ``[9:7]``
     - Phase, coded as in ``JOB_STATUS``
   * - ``[16:10]``
     - Lines done (``copied`` of the spare copy)
   * - ``[17]``
     - Remap way used by the job
   * - ``[27:18]``
     - 0

The progress word is written at each change of phase and after each ``COPY_LINE_DONE``, before any
host write that the advance of ``copied`` releases can complete.

Jobs run one at a time in the order written. At most 63 jobs are held, the active one included. A JOB
write while 63 are held is dropped, and JOB_STATUS does not change. After a cold start a JOB write
waits until the memories are cleared, and a second JOB write in that time replaces the first, so
wait for ``STATUS[0]`` to clear before you queue jobs. You must not queue a spare job for
a row that already has a remap entry or whose remap set holds two valid entries (read the log to find
out). You must not queue two jobs for one row, and you must not queue a spare job whose spare index
a remap entry or another queued spare job of the same bank already uses. The outcome of any of these
is not specified.

Partition configuration registers
---------------------------------

A ``cfg_`` write at a ck_quarter edge with ``cfg_valid`` high sets register ``cfg_addr`` to
``cfg_data`` at that edge. Addresses 7 to 15 are ignored. Reset values are those of the top registers.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Index
     - Name
     - Fields
   * - 0 to 3
     - TIMING0 to TIMING3
     - As the top registers
   * - 4
     - REFRESH
     - As the top register
   * - 5
     - PPR
     - As the top register
   * - 6
     - CONTROL
     - ``[0]`` refresh enable (1), ``[1]`` early activate enable (1)

Status words are selected by ``sts_sel``. ``sts_data`` shows the word selected at the previous
ck_quarter edge. Selects 4 to 7 read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Select
     - Word
   * - 0
     - ``[31:16]`` uncorrectable beats, ``[15:0]`` corrected beats
   * - 1
     - ``[7:0]`` queue entries in use
   * - 2
     - ``[15:0]`` REFab commands issued since the last ``ck_core`` reset (wraps)
   * - 3
     - ``[0]`` taking requests, ``[1]`` waiting after a ``ck_core`` reset, until tRP after its
       PREab, ``[2]`` refresh holding traffic, ``[3]`` repair sequence running, ``[4]`` copy window
       open, ``[5]`` repair block set, ``[6]`` table write in progress, ``[7]`` queue empty

The error counts of word 0 count beats read from the DRAM by any request kind, not lines. A beat
counts as corrected or as uncorrectable according to its decode, so a poisoned line adds 16
uncorrectable beats. Both counts saturate at 0xFFFF and clear only by a ``ck_quarter`` reset.
``sts_summary[0]`` and ``[1]`` are set while the matching count is not zero, ``sts_summary[2]``
while no request, refresh or tRFC, repair sequence, open copy window, set block, table write or
clear, or wait after a ``ck_core`` reset is in progress and no bank timer still counts after a
command, and ``sts_summary[3]`` follows ``req_ready``.
``sts_summary[2]`` may be set between the exit MRW and ``PPR_DONE``.

Address interleave
------------------

The host address ``A[28:0]`` names a 64-byte line in 32 GiB. It is split as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Bits
   * - partition
     - ``A[1:0]``
   * - bank group
     - ``A[4:2] ^ (CONTROL.bg_hash ? A[15:13] : 0)``
   * - line in row
     - ``A[10:5]``
   * - bank
     - ``A[12:11]``
   * - row
     - ``A[28:13]``

The bank index inside a partition is ``{bg, bank}``, 32 banks. Rows 0xFF00 to 0xFFFF of each bank
are spare rows, so the host must not use addresses with ``A[28:21]`` = 0xFF. The controller does not
check this.

Latency
-------

A request accepted at ``host_reqN`` at ck_half edge ``c0`` is first valid at the partition's ``req_``
pins at ``ck_core`` edge ``c0 + 2`` for lanes 0 and 2 (bus slot 0) and ``c0 + 3`` for lanes 1 and 3
(bus slot 1), when no other request contends for the lane bus or the request FIFO.

A response that a partition launches at ck_half edge ``e`` is held in its response bus stage from
``ck_core`` edge ``e + 1`` for partitions 0 and 2 (bus slot 0) and ``e + 2`` for partitions 1 and 3
(bus slot 1), and lands in the lane's egress FIFO one cycle later. It is valid at ``host_rspN`` from
``ck_core`` edge ``e + 2`` for partitions 0 and 2 and ``e + 4`` for partitions 1 and 3 when the
FIFO is empty, because a response of slot 0 that finds the FIFO empty passes straight to the egress
register at the ck_half edge that ends its stage cycle.

A read that finds its partition idle, its bank precharged and the bank's timers expired, with early
activate enabled, no refresh due and no restart, has its ACT on the DFI at most 6 ``ck_core`` cycles
after the edge that launches it onto the ``req_`` pins, in either ``ck_core`` phase (``c0 + 2`` or
``c0 + 3`` at the top). The ACT is counted at the cycle in which its first CA cycle is on
``dfi_address``. Your testbench measures this from the host pins with the ingress latency above,
over both bus slots.

A read or write that finds its bank open at another row, in a partition that holds no other request
and has no refresh due, has its PRE on the DFI at most 12 ``ck_core`` cycles after the later of the
first edge at which it is valid at the ``req_`` pins and the end of the bank's own waits (tRAS after
the ACT, tRTP after a RD and CWL + 8 + tWR after a WR).

Ordering and collisions
-----------------------

Requests on one lane to one line take effect in the order in which they were accepted. Responses on a
lane may come in any order, and you match them by tag. Keep tags unique among the outstanding requests
of a lane. A read returns the data of the last write that takes effect before it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lanes, one line, accepted at one ck_half edge
     - Either order. Both take effect, one after the other.
   * - Two lanes, one line, accepted at different edges
     - The later request takes effect after the earlier one if it was accepted after the earlier
       one's response was delivered. Otherwise either order.
   * - Read after write, one lane, one line
     - The read returns the written data.
   * - Write after write, one lane, one line
     - The line holds the second write's data.
   * - Write after read, one lane, one line
     - The read returns the data from before the write.
   * - Host traffic to a row under copy (spare job)
     - As if no copy were running. No write is lost or overwritten by the copy. After the job
       the row is read and written in its spare row. Requests to the row may wait longer, and
       host requests to the whole partition wait longer while a job runs, because copy and
       repair requests rank older than every queued host request.
   * - Host traffic to a row under repair
     - Requests to the row wait until the job ends and then take effect in order. While the repair
       sequence runs, the partition issues no command but its own, so all its traffic waits.
   * - Uncorrectable line in a row under copy or repair
     - The line is written with the poison pattern and reads back poisoned until the host writes
       it. A host write to that line accepted after the line's copy read wins. ``JOB_STATUS[18]``
       is set when the job ends.
   * - Table update against a lookup (partition)
     - A request valid at ``req_`` at least 4 ``ck_core`` cycles after a ``REMAP_WRITE`` or
       ``REPAIR_WRITE`` was taken uses the new entry. An earlier one may use either.
   * - Window or block command against queued requests (partition)
     - For a window or block command taken in cycle ``t``, the window and block registers change
       at the end of cycle ``t + 1``. Requests that arrive later see them from cycle ``t + 2``, and
       queued requests are held from cycle ``t + 3``. A command already picked for that row can
       still reach the DFI up to cycle ``t + 6``, and a request whose RD or WR was issued before a
       ``BLOCK_SET`` completes.
   * - Refresh against traffic
     - Traffic waits for the refresh, which is timed as given under DFI.
   * - Full request queue
     - The top grants a request to a partition only against a credit. A lane whose ingress request
       waits for a partition holds ``host_reqN_ready`` low. No request is dropped, and only that
       lane waits.
   * - Full egress FIFO
     - A lane that holds ``host_rspN_ready`` low stops its own responses once its egress FIFO is
       full. A partition whose two output entries both hold responses for that lane then sends no
       other response, so the other lanes can wait too. No response is dropped.
   * - Sparing controller against the lanes
     - The controller takes a bus A slot that lanes 0 and 1 leave free, against a reserved
       credit. After it has been refused at 14 ck_half edges in a row, lane 0 gets no grant at the
       next edge at which the controller's partition has a request FIFO entry and a reserved
       credit free, and the controller takes its slot. A request of lane 0 can wait one edge more
       for this, and so can a request of another lane to that partition when the lanes ask for
       every entry that the partition can take at that edge. The controller gets at least one slot
       in every 16 ``ck_half`` cycles, and lane 0 loses at most one grant in 16. A 64-line spare job
       under full load on lanes 0 and 1 ends within 3,600 ``ck_half`` cycles of its ``JOB``
       write when no host traffic goes to its partition.
   * - div_sync restart against bursts in flight
     - Bursts in flight complete. No RD or WR is issued during the restart, and no ``ck_half`` port
       transfers while ``ck_half_phase`` is low in it. Accepted requests complete after it.
   * - Register write and read at one time
     - Either order.
   * - Full job queue
     - See Register map.

A read of a moved line that was speculatively activated in the old row costs tRAS plus tRP of
latency. The result is unaffected.

Shared resources
~~~~~~~~~~~~~~~~

The table gives, for every resource on which two requests can meet, which one wins or that the order
is free. A checker may assume nothing about an order that the table leaves free, and must accept
every outcome it lists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource and requests
     - Outcome
   * - One line, requests from one lane
     - They take effect in the order in which the lane accepted them.
   * - Different lines, on one lane or several
     - The order is free. The scheduler serves the oldest row hit that can issue now first, then the
       oldest request that needs an activate or a precharge, so responses may return in any order.
       A row hit whose RD or WR must still wait for its bank group, bus turnaround or parity slot
       is not the oldest row hit in that cycle.
   * - The DRAM's banks and command bus, an older request and younger ones
     - Younger requests may go first, but every host request's RD or WR is issued within 39,000
       ``ck_core`` cycles of its acceptance with refresh off, and within 82,000 with refresh on
       and tREFI of at least 326 + tRFC / 8 ``ck_quarter`` cycles, at any other register values.
       The bound holds while you take the responses and no copy or repair job runs. A row is not
       closed for a younger request while an older one waits to use it.
   * - One tag, two outstanding requests on one lane
     - Not allowed. The outcome is not specified, and a checker flags the second request.
   * - One partition, several lanes at one ck_half edge
     - The top grants at most two of them, no more than the partition's free request FIFO entries
       and host credits allow. Each partition keeps a pointer that starts at lane 0 after a reset.
       The lanes are offered in order from the pointer, and the pointer moves to the lane after the
       last one granted. A lane that is not granted keeps its request and is offered again at the next
       edge.
   * - One request bus, two lanes
     - No contention. Lanes 0 and 2 always use slot 0 and lanes 1 and 3 slot 1 of their bus.
   * - One response bus, two partitions
     - No contention. Partitions 0 and 2 always use the first slot and partitions 1 and 3 the second
       slot of their bus.
   * - One lane's egress FIFO, several partitions
     - The room is given as Response room describes, so no two responses take one entry.
   * - One request FIFO entry at the top, host and sparing requests
     - A host request needs a host credit and a sparing request a control credit. Neither kind can
       take the other's queue entries in the partition.
   * - One line-buffer SRAM, host side and DFI side
     - Never at one edge. The two halves of each buffer are accessed one ``ck_core`` cycle apart, and
       an assertion in each SRAM wrapper checks it.
   * - One row, a host request and a copy or repair job
     - As the rows for a row under copy and a row under repair above give.
   * - One register, an AXI4-Lite write and a read at one edge
     - The order is free. The read returns the old or the new value.
   * - The job queue, a ``JOB`` write while the memories are cleared
     - The later write replaces the earlier one, as the register map gives.
   * - The copy buffer, two jobs
     - Never. Only one job is active in the whole block, and the next job starts when it ends.

div_sync restart
----------------

A ``div_sync`` pulse sampled at edge ``t`` leaves the top's third retiming stage, and reaches every
partition's ``div_sync`` pin, in cycle ``t + 2``. At edge ``t + 3`` every phase counter is set to 3,
whatever phase it held. It stays at 3 for five cycles, with both clock gates closed for the first
four, and goes to 0 at edge ``t + 8``. A ``ck_half`` or ``ck_quarter`` edge that the counter would
have made in those cycles is skipped, and none is added, so the divided clocks are only ever
stretched and a restart has the same length at every phase. Because the counter is set rather than
counted, one pulse also brings it out of any state it powered up in, so ``div_sync`` must be pulsed
once after power-up, before any transfer.

The restart begins at edge ``t + 2`` at the top and ``t + 3`` in the partitions, and ends at the same
edge at all levels, 96 ``ck_core`` cycles after the counter is back at 0. This outlasts any burst in
flight. Edge ``t + 3`` can still be a ck_half edge, which ``ck_half_phase`` marks and at which the
host, AXI4-Lite and ``req_`` ports can transfer. ``ck_half_phase`` is low from cycle ``t + 3`` until
the restart ends. During the restart no RD or WR is issued, no request is moved over the lane bus or
the gearbox, and the host side of the line buffers is idle. A partition sends no response from the
edge that ends cycle ``t + 2`` until the restart ends. It may still take a request at that edge, and
takes none after it until the restart ends. The first transfer after a restart is at edge
``t + 106``. Do not pulse ``div_sync`` again until ``ck_half_phase`` has been high after a restart.

Sparing port
------------

A sparing command is taken at a ``ck_core`` edge at which ``spr_cmd_valid`` and ``spr_ready`` are
both high, and the controller holds it until then. ``spr_ready`` is a register and is low:

* while ``rst_core`` is asserted,
* after every ``ck_core`` reset, for the 256 cycles of the table clear,
* from the second cycle after ``PPR_RUN`` is taken until the cycle after the repair sequence ends,
* after ``REBUILD_DONE`` has been taken, for 4 to 5 cycles after each ``REMAP_WRITE`` or
  ``REPAIR_WRITE``, a table write taken just before ``REBUILD_DONE`` included.

Before ``REBUILD_DONE`` no request is queued, so once the clear is over the partition takes a table
write in every cycle. Other commands are taken one per cycle. At the top, ``spr_cmd_`` is driven
from a register stage beside each partition, which reports each take to the sparing controller one
cycle later. The controller sends its next command, to any partition, only after every take has been
reported, so ``spr_cmd_valid`` stays low for at least three cycles after each take. The controller
acts on an event in the cycle after its pulse.

Events are one-cycle pulses of ``spr_evt_valid``, at most one per cycle. When several are due they
leave in the order ``COPY_LINE_DONE``, ``COPY_READ_ENTERED``, ``PPR_DONE``, ``DRAINED``, and none is
lost. ``spr_evt_line`` is the line index, 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Op
     - Command
     - Fields and effect
   * - 0
     - NOP
     - None
   * - 1
     - REMAP_WRITE
     - Writes remap entry ``data`` to way ``way``, set ``index``
   * - 2
     - REPAIR_WRITE
     - Writes repair entry ``data[27:0]`` to way ``way``, set ``index[5:0]``
   * - 3
     - WINDOW_OPEN
     - Opens the copy window on ``bank``, ``row``, with spare index ``data[7:0]``, ``copied`` =
       ``data[14:8]`` and ``issued`` = ``data[21:15]``
   * - 4
     - WINDOW_CLOSE
     - Closes the window
   * - 5
     - BLOCK_SET
     - Blocks host requests to ``bank``, ``row``
   * - 6
     - BLOCK_CLEAR
     - Removes the block
   * - 7
     - PPR_RUN
     - Runs the repair sequence on ``bank``, ``row`` (see DFI)
   * - 8
     - REBUILD_DONE
     - The partition may take requests after a ``ck_core`` reset

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Op
     - Event
     - Meaning
   * - 1
     - COPY_READ_ENTERED
     - The copy read of ``line`` entered the queue, and ``issued`` became ``line + 1``
   * - 2
     - COPY_LINE_DONE
     - The last beat of the copy write (kind 2) of ``line`` has been driven on ``dfi_wrdata``,
       and ``copied`` became ``line + 1``. A repair write-back gives no event, only its completion.
   * - 3
     - PPR_DONE
     - The repair sequence has ended
   * - 4
     - DRAINED
     - The partition has drained for ``PPR_RUN`` and starts the repair sequence with its PREab.
       Sent once per ``PPR_RUN``, in the cycle after the sequence's PREab.

A remap entry is ``[31]`` valid, ``[30]`` moved (0 while copying), ``[29:9]`` tag ``{bank[4:0],
row[15:0]}``, ``[8:1]`` spare index, ``[0]`` 0. Its set is ``row[7:0] ^ row[15:8] ^ {3'b0, bank}``. A
repair entry is ``[27]`` valid, ``[26:6]`` tag ``{bank, row}``, ``[5:0]`` 0. Its set is
``row[5:0] ^ row[11:6] ^ {1'b0, bank}``. The spare row for spare index ``s`` is ``0xFF00 | s`` in the
same bank.

A copying entry (moved = 0) that no open window covers sends its row to the spare row, so the
controller must write the entry as moved before ``WINDOW_CLOSE``. After ``REBUILD_DONE``, the
controller opens the window before it writes the window's copying entry. A ``REPAIR_WRITE`` of an
invalid entry releases every queued request that found that entry. The ``BLOCK_SET`` register keeps
its own block until ``BLOCK_CLEAR``.

Inside the copy window, a line below ``copied`` is read and written in the spare row. A line at or
above ``issued`` is read and written in the old row. A read of a line between them uses the old row,
and a write waits until ``copied`` passes it. A line's copy read is its ordering point. Its copy write
waits only for requests that arrived before the copy read, and host requests that arrive after it are
ordered behind the copy write.

The sparing controller copies a row in batches of 32 lines. It sends the batch's copy reads, and once
all their data is back it sends the batch's copy writes with one in flight. The next copy write goes
out only after the ``COPY_LINE_DONE`` of the last one, because the partition keeps a single
``copied`` index. The controller ends the copy phase on the 64th ``COPY_LINE_DONE``. Its own
requests carry ``req_lane`` 0 and ``req_tag`` ``{2'b00, line}``, and use only the slots of request
bus A.

DFI
---

The DFI runs at 1:4 with a zero-latency PHY. Phase ``p`` of cycle ``t`` is DRAM clock ``4t + p``.
``dfi_cs_n[p]`` low marks the first CA cycle of a command. Two-cycle commands (CA1 = 0) also take
phase ``p + 1``, which may be phase 0 of the next cycle, with ``cs_n`` high there. Timing is counted
from the first CA cycle.

The commands used are those below (JEDEC DDR5 SDRAM standard, command truth table). Bits not listed
are 0. ``BA`` is the bank, ``BG`` the bank group.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Command
     - Cycles
     - First cycle
     - Second cycle
   * - ACT
     - 2
     - ``CA[1:0]`` = 00, ``CA[5:2]`` = row[3:0], ``CA[7:6]`` = BA, ``CA[10:8]`` = BG
     - ``CA[11:0]`` = row[15:4]
   * - RD
     - 2
     - ``CA[4:0]`` = 11101, ``CA[7:6]`` = BA, ``CA[10:8]`` = BG
     - ``CA[9:4]`` = line, ``CA10`` = 1
   * - WR
     - 2
     - ``CA[4:0]`` = 01101, ``CA[7:6]`` = BA, ``CA[10:8]`` = BG
     - ``CA[9:4]`` = line, ``CA10`` = 1
   * - MRW
     - 2
     - ``CA[4:0]`` = 00101, ``CA[12:5]`` = mode register address
     - ``CA[7:0]`` = operand
   * - PREpb
     - 1
     - ``CA[4:0]`` = 11011, ``CA[7:6]`` = BA, ``CA[10:8]`` = BG
     -
   * - PREab
     - 1
     - ``CA[4:0]`` = 11011, ``CA13`` = 1
     -
   * - REFab
     - 1
     - ``CA[4:0]`` = 10011, ``CA13`` = 1
     -

Bit strings read from ``CA4`` down to ``CA0``. Write data for a WR at DRAM clock ``W`` occupies DRAM
clocks ``W + CWL`` to ``W + CWL + 7``, two beats per clock, with ``dfi_wrdata_en[p]`` high on those
phases. A RD at DRAM clock ``R`` returns beats at ``R + CL`` to ``R + CL + 7`` with
``dfi_rddata_valid[p]``. ``dfi_rddata_en[p]`` is high on the same phases. Beat ``k`` of a burst carries
line bits ``[32k+31:32k]``. The four bits of ``dfi_rddata_valid`` must be equal in every cycle. Read
data that arrives while no read is outstanding, such as a burst from before a ``ck_core`` reset, is
dropped.

A partition issues at most one command per cycle. ACT, PREpb, PREab, REFab and MRW go at phase 0, RD
at phase ``(-CL) mod 4`` and WR at phase ``(-CWL) mod 4``. A two-cycle command at phase 3 ends in phase
0 of the next cycle, which then carries no command. CL and CWL must be at most 248. RD and WR are
issued only where the first beat falls on phase 0 of a cycle that begins at a ck_half edge (at the
top, the cycle after one in which ``ck_half_phase`` is high). Beats 0 to 7 then fill one cycle and
beats 8 to 15 the next.

The timing rules, in DRAM clocks, that the device model checks are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Figure
     - Rule
   * - tRCD
     - ACT to RD or WR, same bank
   * - tRAS
     - ACT to PRE, same bank
   * - tRC
     - ACT to ACT, same bank
   * - tRP
     - PREpb to ACT, same bank. PREab to ACT or REFab, any bank
   * - tRRD_S, tRRD_L
     - ACT to ACT, other bank group or same bank group
   * - tFAW
     - At most four ACTs in any tFAW clocks
   * - tRTP
     - RD to PRE, same bank
   * - tWR
     - End of write burst (``W + CWL + 8``) to PRE, same bank
   * - tWTR_S, tWTR_L
     - End of write burst to RD, other bank group or same bank group
   * - tCCD_L, tCCD_L_WR
     - RD to RD, or WR to WR, same bank group (8 clocks between other bank groups)
   * - tRTW
     - RD to WR, any bank
   * - tRFC
     - REFab to any command but deselect
   * - REFab
     - Every bank precharged

Refresh is REFab only. If every bank is closed and ready for an ACT, the partition issues REFab
alone. Otherwise it first issues PREab and waits tRP. A refresh falls due every tREFI, counted from
the end of the last ``ck_quarter`` reset, and its REFab is issued within 512 ``ck_core`` cycles of
falling due. Turning refresh on or changing tREFI does not restart the interval. The running interval
ends when its count reaches the new tREFI, at once if it is already past it, and a refresh that fell
due while refresh was off may come at once. A refresh that falls due during a ``ck_core`` reset or
the wait after it is issued after that wait's PREab and tRP, later than 512 cycles if need be.

A repair (``PPR_RUN``) drains the partition, closes all banks and runs the hard post-package repair
sequence of the JEDEC DDR5 SDRAM standard (post-package repair section):

#. PREab, then tRP.
#. MRW to MR23 with operand 0x01 (repair entry).
#. Four MRWs to MR24 with the guard key 0xCF, 0x73, 0xBB and 0x3B, in that order.
#. ACT to the bank and row under repair, then tPGM (``PPR`` register, ``ck_core`` cycles).
#. PREpb to that bank, then tRP.
#. MRW to MR23 with operand 0x00 (repair exit).

Every MRW, the last included, is followed by at least 16 ``ck_core`` cycles (64 DRAM clocks) before
the next command, and PPR_DONE comes 19 cycles after the exit MRW's first CA cycle. From the DRAINED
event to the PPR_DONE event the partition issues no command but the sequence's own, except a refresh.
A refresh may come only before step 2 or before step 6, where every bank is closed, so it is a REFab
alone. A refresh that falls due between steps 2 and 5 waits for step 6, so the 512-cycle bound holds
while tPGM is at most 256 ``ck_core`` cycles. A refresh may also come during the drain, before
DRAINED.

SEC-DED code
------------

Every 40-bit beat is ``{1'b0, check[6:0], data[31:0]}``. Each master remap log entry is
``{check[6:0], data[31:0]}`` with the same code. The code is a Hamming code over positions 1 to 38
with overall parity. Check bits sit at positions 1, 2, 4, 8, 16 and 32, and data bits ``d0`` to
``d31`` fill the other positions in ascending order (``d0`` at 3, ``d1`` at 5, ``d2`` at 6, ``d3`` at
7, ``d4`` at 9 and so on to ``d31`` at 38). Check bit ``c_k`` is the XOR of the data bits whose
position has bit ``k`` set, which gives the masks below. ``check[6]`` is the XOR of all 32 data bits
and ``c0`` to ``c5``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check bit
     - Data mask
     - Data bits
   * - ``check[0]`` (c0)
     - 0x56AAAD5B
     - 0, 1, 3, 4, 6, 8, 10, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30
   * - ``check[1]`` (c1)
     - 0x9B33366D
     - 0, 2, 3, 5, 6, 9, 10, 12, 13, 16, 17, 20, 21, 24, 25, 27, 28, 31
   * - ``check[2]`` (c2)
     - 0xE3C3C78E
     - 1, 2, 3, 7, 8, 9, 10, 14, 15, 16, 17, 22, 23, 24, 25, 29, 30, 31
   * - ``check[3]`` (c3)
     - 0x03FC07F0
     - 4 to 10, 18 to 25
   * - ``check[4]`` (c4)
     - 0x03FFF800
     - 11 to 25
   * - ``check[5]`` (c5)
     - 0xFC000000
     - 26 to 31

To decode, the syndrome ``s[5:0]`` is the recomputed ``c5..c0`` XOR the received ones, and ``p`` is
the XOR of the received data, ``c5..c0`` and ``check[6]``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Result
   * - ``p`` = 0, ``s`` = 0
     - Clean
   * - ``p`` = 1, ``s`` from 0 to 38
     - Single error, corrected by flipping the bit at position ``s`` (0 is ``check[6]``)
   * - ``p`` = 1, ``s`` from 39 to 63
     - Uncorrectable for a beat, because no single flipped bit gives it. A master remap log entry
       is counted as corrected in ``LOG_STATUS`` and used as read.
   * - ``p`` = 0, ``s`` not 0
     - Uncorrectable

A poisoned line is written with ``check[6:0]`` XOR 0000011 on all 16 beats, which decodes as
uncorrectable. Copy and repair writes with ``req_poison`` set use it. When ``host_rspN_poison`` is 1
the response data is not specified.
