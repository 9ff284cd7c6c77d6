Top route
=========

This is the first top that was routed to its GDS. It was built on the frozen RTL (commit
``d908dd9``) from the partition of the same state, with the flow of `top-clock-tree`_ and the
changes below. Figures are the flow's own, with both corners loaded, unless a line says they are
the sign-off command's.

Changes since the clock tree runs
---------------------------------

Four changes took the top from a global route that overflowed to a clean detailed route:

- The partitions' credit, response and sparing outputs go into registers beside their pins at the
  top (`host-port-capture`_). The worst path after the tree went from -245 ps (``u_arbiter``
  credits) to the copy buffer's write data.
- The reset pins are timed as asynchronous inputs, bounded by one ``ck_core`` period. As clocked
  inputs with half a period they missed by 590 ps at global route and drew hold buffers.
- The partition's read data inputs have 60 ps of hold margin. Without it, hold repair at the top's
  global route put 14,500 buffers on them in the 6 um south band, and the route stopped there
  (``GRT-0232``, 301% of the capacity near x 706 um).
- The partitions are placed on the routing tracks. Off them, the detailed router found no access to
  7,924 of their pins.

Results
-------

=====================================  ==============  ==============  ==============
Figure                                 Clock tree      Global route    Final
=====================================  ==============  ==============  ==============
WNS (ps)                               -34.6           -527.5          -458.1
TNS (ns)                               -0.26           -1,864.7        -1,443.1
worst hold slack (ps)                  +4.0            -16.4           -22.6
hold buffers added                     9,060           about 24,700    
trunk to ``u_sub3`` (ps)               about 352       457.1           
router violations                                                      0
=====================================  ==============  ==============  ==============

At placement, before the tree, the top's WNS is -216.7 ps, on the sparing controller's copy
progress (``u_sparing.partition_q[0]`` to ``u_sparing.copied_q[6]``), whose update selects the active
job's partition among the four event buses and adds one in the same cycle. It stays open with the
timing below.

The stage took 3.4 minutes of detailed routing on 8 threads. The final design holds 173,245
standard cells (70,514 from synthesis), and the GDS with the partitions merged is 424 MB.

The worst paths after routing::

    Startpoint: u_sub3 (rising edge-triggered flip-flop clocked by ck_core)
    Endpoint: u_sparing.u_buffer_high.u_ram
                                   -458.13   slack (VIOLATED)
    Startpoint: scan_lockup_37_0 (negative level-sensitive latch clocked by ck_core)
    Endpoint: u_axil.r_data_q[18]$_DFFE_PP_
                                    -95.43   slack (VIOLATED)
    Startpoint: u_request_fifo3.head_q[60]$_DFFE_PP_
    Endpoint: u_sub3 (rising edge-triggered flip-flop clocked by ck_core)
                                    -22.60   slack (VIOLATED)

Causes that stay open
---------------------

- The copy buffer's write data runs from each partition's response pins over the response bus to
  the two SRAMs in the west column in one ``ck_core`` cycle, about 700 um from ``u_sub3``. It needs a
  register stage near the partitions, which the frozen RTL does not have.
- The trunk grows from about 352 ps placed to 457 ps routed, because the router detours it round
  the strip's crowded south rows. The top's tree is balanced to the placed figure, so at global
  route the partitions' registers sit about 100 ps after the top's. Hold repair then pads every
  path into a partition, and setup into the partitions loses the same time.
- Every crossing between the top's ``ck_half`` and ``ck_core`` registers, and between the top and
  the partitions, diverges at the root. With 5% derates on both branches the unshared latency of
  400 to 650 ps costs 40 to 65 ps of hold, so about 34,000 hold buffers stand in the strip.

.. _top-clock-tree: top-clock-tree.rst
.. _host-port-capture: host-port-capture.rst
