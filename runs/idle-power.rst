Idle power of the partition and the whole block
===============================================

The specification's Power section allows idle standard-cell power (``test=idle``, refresh only) of at
most 15% of full load (``test=workload``). These runs measured it on the final layouts of both levels
built from commit ``baacb1c``, first on the four partition copies alone and then on the whole block,
and broke it down by clock group and by unit. The ratio is 26.7% on the partitions and 31.0% on the
whole block, so the target is missed at both levels.

Method
------

``make check-idle-okehampton_dmc`` runs the bench on the final netlists of the top and the partition
with the kit's cell models, in zero delay. Each test runs twice: once to print its window, and once
with a toggle counter bound into each netlist module, which samples every net of the netlist a
quarter period after each ``ck_core`` edge and counts its changes and its time at 1 inside the
window. The counts are written as SAIF on the standard cells' pins, and the router's timer reads each
level's ``6_final.def`` and ``6_final.spef`` with the SS libraries, annotates the pins and reports
the power of every cell. The top's cells are taken with the top's layout and each partition copy
with the partition's layout. SRAMs and the partition abstracts at the top are left out, as the limit
is on standard cells.

``make check-idle-dmc_subchannel`` does the same for the four partition copies with the top's RTL
around them. Both read the layouts that ``build/flow`` holds, so they can be run again on any new
layout, and both write the breakdown to ``build/checks/idle/LEVEL/breakdown.txt``. The simulator uses
two threads and is held to 16 GB (``IDLE_MEMORY_KB``), and the block's runs took 4.3 GB. With
``IDLE_FROM=synth`` either target runs on the synthesized netlists without wires or clock tree, which
is how the flow changes below were compared before a rebuild.

The check fails where a window's counts do not cover the window, where the activity reaches fewer
than 95% of a scope's pins, or where a report is missing. ``make check-idle-case`` fails on the old
power log with a 40% ratio, and ``make check-idle-activity-case`` fails on a tiny netlist whose
counts cover half the window (``counted 476476 ps, the window is 952381 ps``).

Windows
-------

=================  ==========================  ======  ==================================================
Run                Window                      Cycles  Why
=================  ==========================  ======  ==================================================
``test=idle``      2,105 to 14,962 ns          13,500  From the cycle at which all four lanes are ready,
                   (``idle_start_ns`` to               after the cold start, the ``div_sync`` restart and
                   ``idle_end_ns``)                    the configuration writes, to three tREFI and 800
                                                       cycles later. It holds three REFab per partition,
                                                       so refresh is counted at its idle rate.
``test=workload``  4,471 to 7,791 ns           3,486   The bench's refresh-free window, in which every
                   (cycles 4,695 to 8,181)             partition returns 1,000 read lines per 1,000
                                                       ``ck_half`` cycles. Leaving refresh out of full
                                                       load can only raise the ratio.
=================  ==========================  ======  ==================================================

In the idle window 6,884 of the partition's 87,494 nets move, and 38,720 in the workload window.

Results
-------

===  =====================================================  ==========  ===========  =====  =======
Run  Scope (command)                                        Idle (mW)   Load (mW)    Ratio  Time
===  =====================================================  ==========  ===========  =====  =======
1    four partition copies, top as RTL                      34.262      128.117      26.7%  7.5 min
     (``make check-idle-dmc_subchannel``)
2    whole block (``make check-idle-okehampton_dmc``)       64.402      207.836      31.0%  17.5 min
2    of which the top's cells                               30.248      79.729       37.9%
2    of which the four partitions                           34.155      128.107      26.7%
6    whole block on the later layouts                       66.463      217.537      30.6%  20 min
6    of which the top's cells                               33.255      91.162       36.5%
6    of which the four partitions                           33.208      126.375      26.3%
===  =====================================================  ==========  ===========  =====  =======

Run 6 is the same command on the layouts that the flow folder held at 07:45 UTC: the partition's of
06:30, whose synthesis inputs are those of commit ``e7a6135``, and the top's of 07:45, whose synthesis
inputs are those of commit ``360d5ca``, before the top's register stages. The top has 158,260
standard cells there against 129,448, and the breakdown keeps its shape (registers on ``ck_core``
25.3 mW and the tree above the root gates 12.7 mW of 66.5 mW in idle).

The previous check read 3.6 and 5.6 GB of value dumps and took 55 minutes on the partition alone.
It gave 24.4% (7.6 mW against 31.2 mW a copy) on the partition's previous layout (`own-checks`_).
The activity files of run 2 are 17 MB a partition copy.

Breakdown
---------

Run 2, from the same windows. Dynamic power is internal and switching power, and leakage is listed
apart. The clock tree above the root gates is the ``ck_core`` tree from the port to the registers and
gates that take ``ck_core`` itself.

=========================================  ===============  ===============  ===============
Group                                      Partitions,      Top,             Block,
                                           idle / load      idle / load      idle / load
                                           (mW)             (mW)             (mW)
=========================================  ===============  ===============  ===============
Clock tree above the root gates            5.11 / 5.11      6.17 / 6.17      11.28 / 11.28
Root gates                                 0.02 / 0.02      0.00 / 0.00      0.02 / 0.03
Clock tree of ``ck_half``                  1.67 / 1.67      1.73 / 1.73      3.40 / 3.40
Clock tree of ``ck_quarter``               0.20 / 0.20      0.25 / 0.25      0.44 / 0.44
Clock tree of ``ck_work``                  1.27 / 18.03     none             1.27 / 18.03
Registers on ``ck_core``                   10.35 / 10.55    13.05 / 14.04    23.40 / 24.58
Registers on ``ck_half``                   3.43 / 4.93      3.53 / 4.90      6.96 / 9.83
Registers on ``ck_quarter``                0.35 / 0.35      0.34 / 0.34      0.69 / 0.69
Registers on ``ck_work``                   3.57 / 49.16     none             3.57 / 49.16
Combinational logic                        4.87 / 35.25     2.62 / 50.56     7.49 / 85.81
Leakage                                    3.31 / 2.84      2.56 / 1.75      5.87 / 4.59
of which SLVT cells                        2.27 / -         2.16 / -         4.43 / -
Total                                      34.16 / 128.11   30.25 / 79.73    64.40 / 207.84
=========================================  ===============  ===============  ===============

The units that draw most in idle, from the same run:

==========================================  =========  =========  =========
Unit                                        Idle (mW)  Load (mW)  Idle/load
==========================================  =========  =========  =========
partitions, ``u_core.u_bank_timers``        8.67       10.08      86%
partitions, clock network                   8.38       25.09      33%
top, clock network                          8.18       8.18       100%
partitions, ``u_dfi_data``                  4.71       8.27       57%
partitions, ``u_return``                    2.83       22.55      13%
top, ``u_egress0`` to ``u_egress3``         8.70       25.16      35%
top, ``u_request_fifo0`` to ``3``           5.87       18.03      33%
partitions, ``u_host_port``                 1.95       4.37       45%
top, ``u_sparing``                          1.68       1.71       99%
==========================================  =========  =========  =========

A logic cell counts to the unit of the nearest register that it feeds, because the final netlist
names only the registers by their place in the RTL.

Cause
-----

Three things switch in idle where only refresh should, and leakage adds a fixed share.

The registers on ungated clocks take every edge. Of each partition's 14,467 registers 2,457 take
``ck_core`` directly, 1,986 of them in the bank timers, and 1,091 take ``ck_half`` (the host port's
capture registers and the return scheduler's output registers). None of them has a gate that closes in
idle, so their clock pins draw 98% and 70% of their full-load power. The top has no idle gate at all:
its 17,722 flops are on ``ck_core``, ``ck_half`` and ``ck_quarter``, and 16,605 of them load only with
an enable (the egress and request FIFOs, the lanes and the register file). The partition's ``ck_work``
gate thus covers 10,698 of its 14,467 registers, and no gate covers any of the top's. The registers on
the ungated clocks draw 31.1 mW of the block's 64.4 mW in idle, and the trees that serve them 15.1 mW.
The trunk from the clock mux to the four partition pins is 14 buffers that draw 0.21 mW, so nearly all
of the top's 6.17 mW above the root gates is the tree to its own flops.

The partitions' ``ck_work`` gate opens for about 318 cycles at each REFab, 7.1% of the idle window.
The refresh sequencer's busy term is ``hold || refresh_due`` with ``hold`` true in every state but
idle, so it also covers the tRFC wait (``S_RFC``), while the specification and design review row R4
hold the gate only until the REFab is issued. The gate's enable register shows it::

    u_clocking.root_enable_q  QN toggles 6, low for 1,908 of 27,010 samples
    u_core.u_bank_timers.running_q  QN toggles 0, high throughout (no timer runs in idle)

The bench drives random data on ``dfi_rddata`` whenever ``dfi_rddata_valid`` is low
(``tb/ddr5_device.sv``), 2.1 million changes on 312 bits of each partition in the idle window, and
the eight SECDED decoders of ``u_dfi_data`` decode it combinationally: 1.02 mW a copy in idle, as much
as under load. Run 5 repeated run 1 with a copy of the device model that holds the read data while it
is not valid (not committed). Idle fell to 7.363 mW a copy and the ratio to 23.0%, while the load
stayed at 32.03 mW, because the read stream keeps the bus valid in every beat.

Leakage at SS is 5.9 mW of the block's idle power, and 4.4 mW of it is in SLVT cells, which are 8.4%
of the partition's cells and 18.2% of the top's.

Fixes tried
-----------

Clock gates inferred by synthesis were tried at both levels, in synthesis only, since a layout takes
them only when the levels are built again. Runs 3 and 4 are ``make check-idle-dmc_subchannel
IDLE_FROM=synth`` on the synthesized partition, without wires or clock tree, which is why run 3 reads
lower than run 1.

===  ===============================================  ==========  ==========  =====
Run  Synthesized partition                            Idle (mW)   Load (mW)   Ratio
===  ===============================================  ==========  ==========  =====
3    as the flow builds it                            17.336      83.760      20.7%
4    with clock gates inferred by synthesis           14.351      58.272      24.6%
===  ===============================================  ==========  ==========  =====

Synthesis with ``set_clock_gating`` and ``ICGx2`` gave 663 gates for 6,797 bits in the partition
(``no gate for 1500 bits in small sets and 468 with a late or untimed enable``). 639 of them sit
behind ``ck_work``, in the request queue, the return scheduler and the DFI data path, and 24 on
``ck_core``. The bank timers' 1,986 flops got none, and neither did the ``ck_half`` capture registers,
which load at every edge. The gates take 30% off the load and 17% off idle, so the ratio rises, and
the partition keeps its netlist without them. The same with a weight on power (``synthesize -power
1``) gave 469 gates for 6,994 bits, again none in the bank timers, and was not measured. Gates
allowed only on the units of the ungated clocks (the bank timers, table lookup, sparing port, repair
and refresh sequencers, copy window rows, the return scheduler's output registers and the
configuration) gave 17 gates for 157 bits. The bank timers' row registers and the return scheduler's
512-bit output register, which load only with an enable, got none, and the report does not say why.

At the top the same setting gave only 22 gates for 256 bits (``22 clock gates for 256 bits, of which 0
keep a multiplexer; no gate for 0 bits in small sets and 2376 with a late or untimed enable``), also
with the partition's SS timing view read as a macro. The top's 12,373 registers on ``ck_core`` all
take the clock through the RTL's clock mux (``dmc_clock_mux``), and synthesis takes no enable behind
such a mux. A small case shows it: a four-entry FIFO and a 64-bit register got 25 gates for 320 bits
on a clock port, and ``no clock gates: no enable can be taken`` with the same mux in front. That
leaves only the 5,354 registers behind the top's ``ck_half`` and ``ck_quarter`` gates as candidates.
In the small case neither a generated clock on the mux output nor the mux kept as a module of its
own changed that. The change was not kept and not measured.

No cell was moved from SLVT to a slower threshold voltage. The partition meets setup by 1.1 ps at
sign-off, so every SLVT cell would have to be justified again by a layout and timing run.

Changes that need the RTL
-------------------------

These are given with the saving that run 2's breakdown puts on them. All four were then made in one
change of the RTL (RTL change, below).

=====  =======================================================================  ==================
Item   Change                                                                   Idle saving (mW)
=====  =======================================================================  ==================
1      Put the top's enabled registers (FIFO entries, lane and register file    up to about 20
       flops) behind clock gates in the RTL, as the partitions have
       ``ck_work``, since synthesis gates nothing behind the clock mux. The
       top's ``ck_core`` registers and their part of the tree draw 19.2 mW.
2      Clock the bank timers from a gate that is open while any timer runs or   about 8
       a command issues. The timers hold 0 in idle and the open, close and
       row registers load only with a command.
3      Leave ``S_RFC`` out of the refresh busy term, as design review row R4    about 4.5
       and the specification say. The sequencer runs on ``ck_core`` and needs
       no ``ck_work`` edge during tRFC.
4      Hold the SECDED decoders' inputs while ``dfi_rddata_valid`` is low, or   4.8 (run 5, on the
       have the bench hold ``dfi_rddata`` then.                                  partitions)
=====  =======================================================================  ==================

With all four the block would draw about 27 mW in idle against about 200 mW under load, near 14%,
so the target needs every one of them. Apart from item 4 these savings are read off the breakdown and
were not simulated.

RTL change
----------

The four items above are in the RTL of commit ``d2dbca4`` (the partition's in ``d673e9f``, the top's in
``2bfd84e`` and ``d2dbca4``). The specification's Clocks and modes and Refresh and idle sections
describe the gates, and the synthesized netlists of both levels give the ratios below.

In the partition, the bank timers and the open, close and row registers of each bank now run on
``ck_work``. Its enable already rises a cycle ahead of every command (the pick, early activate and
maintenance requests are all terms of it), of every lookup that closes a speculative row (the entry
is in the queue) and of every timer still counting (``timers_running``), so a gate of their own would
carry nearly the same enable. The refresh-due flags, the issue stage's registered legality flags and
the summaries, 138 of the 1,986 flops, stay on ``ck_core``. The refresh sequencer's busy term leaves
out ``S_RFC``. Nothing on ``ck_work`` needs an edge during tRFC. The sequencer and its counters run on
``ck_core``, and the scheduler reads ``hold`` only in per-entry terms, which change only while an entry
is queued and the queue keeps the gate open by itself. The partition's idle status bit still counts
tRFC as busy, so ``sts_summary`` does not change. The DFI capture register zeroes each phase's 80 bits
while that phase's ``dfi_rddata_valid`` bit is low. The bench's device model is unchanged. In run 7's
idle window ``ck_work`` now opens for about 9 cycles at each REFab instead of 318
(``u_clocking.root_enable_q`` low on ``QN`` for 25.7 ns of the window, against 908.2 ns on
``7be6591``).

At the top, 15,557 of the 19,635 registers now sit behind 20 local gates, each a ``dmc_clock_gate``
with its test enable on ``scan_en``.

=============================  ==============  =====  ============================================
Gates                          Clock           Flops  Enable
=============================  ==============  =====  ============================================
``u_request_fifo0`` to ``3``,  ``ck_core``     1,106  ``granted_q`` (``ck_half``, set at the edge
``u_entry_gate``                               each   that grants the partition, held through both
                                                      slots) or ``entry_hold_q`` (a stored entry,
                                                      or reset)
``u_egress0`` to ``3``,        ``ck_core``     1,566  ``response_lanes_q`` of the lane bus,
``u_entry_gate``                               each   registered with the bus stages (a stage
                                                      holds a response for the lane, or reset)
``u_lane0`` to ``3``,          ``ck_half``     555    a transfer at the lane's pins, or reset
``u_ingress_gate``                             each
``u_lane0`` to ``3``,          ``ck_half``     522    a response held, an egress FIFO entry or a
``u_egress_gate``                              each   flagged bus stage, or reset
``u_registers.u_write_gate``   ``ck_quarter``  305    a write, its forwarding pulse, or reset
``u_registers.u_poll_gate``    ``ck_quarter``  256    the poll cycle, or reset
=============================  ==============  =====  ============================================

The flop counts are those of the synthesized netlist, counted on each gate's output net. The request
and egress FIFOs and the lane fields each have an assertion that fails when a load or a valid head
finds its gate closed. Each was seen to fail on a copy with its enable cut (``granted_q`` left out,
``take_ahead`` held low, ``take_ahead`` left out of the lane's enable), and none fires in the twelve
runs.

Function
~~~~~~~~

Every output of both levels was traced at every ``ck_core`` edge in all twelve bench runs in the
simulator, on ``7be6591`` and on ``d2dbca4``. The traces are identical, but for ``host_rspN_tag``,
``_write``, ``_poison`` and ``_data`` while ``host_rspN_valid`` is low, which the lane now leaves at the
last response instead of the invalid FIFO head (10 cycles of 8,885 in ``test=workload``). The
partitions' outputs, ``sts_summary`` included, were traced unmasked. The sign-off bench check passes at
both levels (15 of 15 items at the partition, 16 of 16 at the top), run as ``signoff run
signoff/LEVEL.toml --only lock,design,bench`` with an output folder of its own. Its figures equal those
of ``7be6591``, whose run left out ``lock`` because it ran on a copy outside the repository.

==============================================  ===========  ===========
Figure                                          ``7be6591``  ``d2dbca4``
==============================================  ===========  ===========
``bench_read_lines_per_kcycle``                 1000         1000
``bench_act_latency_cycles``                    4            4
``bench_random_lines_per_kcycle``               292          292
``bench_full_load_job_half_cycles``             3454         3454
``bench_full_load_job_no_refresh_half_cycles``  3169         3169
``bench_idle_start_ns``                         2105         2105
``bench_idle_end_ns``                           14962        14962
==============================================  ===========  ===========

``make check-reset-dmc_subchannel`` and ``make check-reset-okehampton_dmc`` pass on the RTL (11 of 11
and 29 of 29 control outputs known throughout).

Sign-off's coverage check (``--only coverage``) passes on ``d2dbca4``, with 98.1% of lines and 94.6% of
branches at the top and 98.4% and 94.7% at the partition. One new branch stays uncovered. The polled
copies in ``okh_registers`` keep their load condition behind ``u_poll_gate``, so the branch in which
that condition is false is never taken in the functional mode.

Idle ratio
~~~~~~~~~~

Runs 7 and 8 are ``make check-idle-dmc_subchannel IDLE_FROM=synth`` and ``make
check-idle-okehampton_dmc IDLE_FROM=synth``, each on both levels synthesized from the commit named,
with the SS libraries and without wires or clock tree. Run 7 on ``7be6591`` repeats run 3.

===  =================================  ================  ================  ======  =====
Run  Scope                              ``7be6591``       ``d2dbca4``       Ratio   Ratio
                                        idle / load (mW)  idle / load (mW)  before  after
===  =================================  ================  ================  ======  =====
7    four partition copies, top as RTL  17.34 / 83.76     5.94 / 85.62      20.7%   6.9%
8    whole block                        36.22 / 116.71    11.75 / 117.36    31.0%   10.0%
8    of which the top's cells           18.90 / 32.95     5.82 / 31.74      57.4%   18.3%
8    of which the four partitions       17.32 / 83.76     5.93 / 85.62      20.7%   6.9%
===  =================================  ================  ================  ======  =====

Run 8 by group follows. The check counts the top's local gates and their registers in its groups for
gates other than the root gates, which it names after synthesis gates.

=================================  ================  ================
Group                              ``7be6591``       ``d2dbca4``
                                   idle / load (mW)  idle / load (mW)
=================================  ================  ================
Clock tree above the root gates    2.71 / 2.71       0.72 / 0.72
Root gates                         0.93 / 8.50       0.33 / 9.83
Clock tree behind the local gates  none              0.01 / 1.83
Registers on ``ck_core``           24.53 / 26.32     6.25 / 7.48
Registers on ``ck_half``           1.28 / 3.91       1.14 / 2.43
Registers on ``ck_quarter``        0.60 / 0.60       0.45 / 0.45
Registers on ``ck_work``           3.35 / 46.46      0.10 / 54.10
Registers behind the local gates   none              0.01 / 11.93
Combinational logic                0.99 / 26.64      0.82 / 26.97
Leakage                            1.83 / 1.58       1.91 / 1.63
Total                              36.22 / 116.71    11.75 / 117.36
=================================  ================  ================

And by unit, summed over the copies:

======================================  ================  ================
Unit                                    ``7be6591``       ``d2dbca4``
                                        idle / load (mW)  idle / load (mW)
======================================  ================  ================
partitions, ``u_core.u_bank_timers``    8.29 / 9.16       0.81 / 9.11
partitions, ``u_return``                1.66 / 20.28      0.72 / 20.20
partitions, ``u_core.u_request_queue``  1.43 / 16.72      0.39 / 16.82
partitions, clock network               0.83 / 8.39       0.27 / 9.77
partitions, ``u_dfi_data``              0.69 / 6.24       0.06 / 6.58
top, ``u_egress0`` to ``3``             6.64 / 9.53       0.31 / 6.74
top, ``u_request_fifo0`` to ``3``       4.86 / 8.85       0.40 / 8.87
top, clock network                      2.81 / 2.81       0.79 / 2.61
top, ``u_sparing``                      2.09 / 2.55       2.10 / 2.51
top, ``u_lane_bus``                     1.45 / 2.41       1.45 / 2.51
top, ``u_lane0`` to ``3``               0.38 / 5.71       0.13 / 7.45
top, ``u_registers``                    0.18 / 0.18       0.02 / 0.02
======================================  ================  ================

The whole block falls from 31.0% to 10.0% on the synthesized netlists. Load rises by 0.6 mW, because
the bank timers' clock now passes the ``ck_work`` gate and the lanes' gates add enables of their own,
while the egress FIFOs' entries take fewer edges. What is left in idle is mostly the sparing
controller, the lane bus's response stages, which take the bus in every cycle, the partitions'
ungated control and leakage.

Gate enables
~~~~~~~~~~~~

The slack of every gate's enable was read with OpenSTA on the synthesized top of ``d2dbca4`` with
``constraints/okehampton_dmc.func.sdc``, ideal clocks and the SS libraries.

==========================  ==========  =========  =========================================
Gates                       Setup (ps)  Hold (ps)  Latest start
==========================  ==========  =========  =========================================
root gates, for comparison  778.8       77.8       ``u_clocking.root_enable_q``
request FIFO entries        765.8       83.6       ``entry_hold_q``
egress FIFO entries         773.1       84.6       ``u_lane_bus.response_lanes_q``
lane response fields        619.5       96.4       ``u_egress0.count_q``
lane request                669.0       45.2       ``host_req2_valid``, input delay 1,050 ps
register file, writes       1,479.5     98.8       ``u_axil.b_valid_q``
register file, poll         3,330.0     159.6      ``u_clocking.u_quarter_reset``
==========================  ==========  =========  =========================================

With ideal clocks a gate and its registers are clocked together. In the layout a local gate is
clocked ahead of its registers by the depth of its own subtree, and each egress FIFO's enable flag
starts beside the response stages and crosses the strip to the gate beside its lane, so the placed
slack will be lower. The partition's only gates are its three root gates, whose enables did not
change (778.8 ps on its synthesized netlist).

Not run
~~~~~~~

- No layout was built from ``d2dbca4``, so there is no ratio with wires and clock tree, no clock
  insertion and no placed slack of the new gates. Run 2's layouts put 6.17 mW above the top's root
  gates against 2.71 mW here, so the layout's ratio will be higher than 10.0%.
- The flow finds the root gates' enable registers by name and hangs them on a leaf net. The top's new
  enable flags are ordinary sinks to it, and scan stitching sees a clock net for every local gate.
- No whole sign-off, gate-level simulation or mutant run and no equivalence check was made on
  ``d2dbca4``. The traces compare one random stream a run, because ``+seed`` does not change the
  lanes' streams in the simulator. The sign-off bench's own streams give the same figures before and
  after.
- The top's 76,442 synthesized cells (19,635 registers) are 830 more than at ``7be6591`` and still over
  the 68,000 ceiling. The partition has 70,228, 30 more.

Hazards of the gated RTL
------------------------

Seven cases that the gated design could fail were worked in the bench and in the RTL's assertions
(design review rows V1 to V7). None of them fails on the RTL, so the RTL is unchanged but for the
three assertions, and the specification now states the timing that each case depends on. Each new
check was run once on a scratch copy of the RTL with the fault put in, and failed.

====  ==================================================  ==================================================
Row   Check                                               Fault put in and how the check failed
====  ==================================================  ==================================================
V1    ``test=latency``, one write on each lane into       Write requests left out of the ``ck_work`` enable,
      partition 2 after 40 idle cycles, read back and     so a write opens the gate a cycle late. The
      compared. Assertion that every host-side buffer     assertion fired, the first write was never
      access finds the gate enabled                       answered, and its read-back returned stale data
                                                          at cycle 10,919.
V2    Each lone ``test=latency`` read answered exactly    The head's valid bit moved behind the entry gate.
      once. Lone slot-1 reads held through six            The lane 1 read of ``test=latency`` came back 4
      restarts (``test=div_sync``) and four ``rst_half``  times at cycle 2,602, and the read held through
      (``test=reset_half``)                               the first restart 7 times.
V3    ``test=reset_core``, warm reset 20 cycles after a   The start-up states left out of the refresh
      REFab, PREab at most 12 cycles after the            sequencer's work term. No PREab followed the
      310-cycle wait, ACT latency of the first read       wait, and the first command was the read's ACT.
      after ``REBUILD_DONE``
V4    Assertion that the DFI is at deselect with both     The refresh work term dropped in the cycle that
      data enables low while ``ck_work`` is closed        command select takes the REFab. The assertion
                                                          fired in ``test=idle``, and the device model saw a
                                                          second REFab 4 clocks after the first.
V7    Assertion that a phase captured while invalid       The AND stage removed. The assertion fired on all
      is zero                                             four phases in ``test=latency``.
====  ==================================================  ==================================================

The restart and ``rst_half`` cases of V2 and the case of V3 were also run with the bench's test cut
down to the new check alone, because the full runs stop at 40 errors before reaching it. In the
``rst_half`` case the bench's tag check failed on every repeat of the held read, and the run stopped
before the count check, so that count was not itself seen to fail. With the RTL as it is, the PREab
came 316 cycles after release, the first read's ACT 3 cycles after the ``req_`` pins, and none of the
four reads held through ``rst_half`` was lost.

The sign-off bench check passes at both levels, 15 of 15 items at the partition and 16 of 16 at the
top (``signoff run signoff/LEVEL.toml --only lock,design,bench -j 4``, runs ``rev-bench-part`` and
``rev-bench-top``). Its figures equal those of ``d2dbca4`` in the table under Function. The new cases
add about 9,200 ``ck_core`` cycles over the twelve runs, most of it in ``test=reset_core`` (about
4,300) and ``test=reset_half`` (about 2,800). The twelve runs took 42.8 s of Verilator CPU time in
the partition's run and 37.7 s in the top's, on a machine loaded by other jobs, so the 40 s of the
specification is at its edge and needs a run on a quiet machine. ``make check-reset-dmc_subchannel``
and ``make check-reset-okehampton_dmc`` pass on the RTL (11 of 11 and 29 of 29 control outputs known
throughout).

Rows V5 and V6 are left to the layouts built from the gated RTL. The specification now budgets each
local gate enable from the gate's own arrival and names the two crossings that pass logic, and the
placed slack and the idle ratio on those layouts settle both. The cell count of V7 was read from the
synthesized partition of ``d2dbca4``, which has an AND2 at each of its 312 capture registers. No
synthesis, equivalence check, coverage or mutant run was made after the assertions were added.

Not run or not checked
----------------------

- No layout was built with any of the changes above, and none of them is in the flow.
- The parasitics are the flow's ``6_final.spef``. Sign-off's extraction can replace them with
  ``IDLE_SPEF_dmc_subchannel`` and ``IDLE_SPEF_okehampton_dmc``.
- Glitches are not counted, since the runs are in zero delay, and the counter sees at most one
  change of a net between two samples. Only the clock nets change twice a cycle in such a run.
- Of each partition's 364,435 pins 4,348 have no activity (the SRAMs' pins and unconnected outputs),
  and of the top's 470,068, 16,482 (the SRAMs' and the partition abstracts' pins).
- The top will be built again with its new register stages, and no run was made on that layout. The
  figures here are those of the layouts of ``baacb1c`` and, in run 6, of the later layouts named
  under Results.
- The check is not part of ``make ci``; ``make signoff`` runs it as ``check-idle``.

.. _own-checks: own-checks.rst
