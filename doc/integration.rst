Integration notes
=================

Okehampton-DMC is delivered as one hard block, ``okehampton_dmc``, about 730.6 by 307.5 um in
ASAP7, with its four ``dmc_subchannel`` partitions placed inside it. You connect it to the CXL host lanes on its north
edge, to the four DDR5 PHYs on its south edge, and to the management fabric, clocks, resets and scan
on its west edge. Ports and registers are given in the interface document, and the design, its
floorplan and its budgets in the specification.

Hand-off views
--------------

``make handoff`` will build the views below from a clean checkout. The partition's views for the
top are written from its routed layout. The block's own views wait for the top to be routed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Levels
     - Modes and corners
   * - GDS
     - top with the partitions merged, partition alone
     - 
   * - LEF abstract
     - top, partition
     - 
   * - Liberty timing model
     - top, partition
     - ``func`` and ``shift``, SS and FF, one corner per file
   * - Gate netlist
     - top, partition
     - 
   * - SPEF
     - top, partition
     - SS and FF
   * - SDC
     - top, partition
     - ``func`` and ``shift``

The top's Liberty model times paths inside the partitions through the partition's model. Timing
across the hierarchy is checked flat by a script of the project.

Clocks and resets at the pins
-----------------------------

Drive ``ck_core`` at 1.05 GHz (952.381 ps) from the PLL. The block's insertion delay from that pin
to any register is at most 650 ps. ``ck_scan`` runs at 100 MHz and is used only in scan shift
(``test_mode`` and ``scan_en`` both 1). The block makes ``ck_half`` and ``ck_quarter`` itself and
does not export them.

The host lanes and the AXI4-Lite port run on ``ck_half``. Your logic on those ports must run on
``ck_core`` and use ``ck_half_phase``, which is high in the ``ck_core`` cycle that ends at a
``ck_half`` edge and low during a divider restart. Sample the block's ``ck_half`` outputs and change
your inputs only at those edges.

The three resets (``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``) are active low and asynchronous,
and each is synchronized inside each level. ``div_sync`` is a one-cycle pulse on ``ck_core``. The
power-up order, the minimum reset width and the effect of each reset alone are given in the interface
document under Resets.

Port timing budgets
-------------------

Each budget is the time your logic may use outside the block, counted from the mean clock arrival at
the block's port registers, which are placed beside the pins.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 22 20

   * - Ports
     - Clock
     - Outside
     - Setup uncertainty
     - Left inside
   * - ``host_`` lanes
     - ``ck_half``
     - 1,050 ps
     - 57.14 ps
     - 797.62 ps
   * - ``axil_``
     - ``ck_half``
     - 950 ps
     - 57.14 ps
     - 897.62 ps
   * - ``dfi0_`` to ``dfi3_``
     - ``ck_core``
     - 380 ps
     - 28.57 ps
     - 543.81 ps
   * - ``ck_half_phase``
     - ``ck_core``
     - 380 ps
     - 28.57 ps
     - 543.81 ps
   * - ``div_sync``
     - ``ck_core``
     - 430 ps
     - 28.57 ps
     - 493.81 ps

Hold is checked with 8 ps of uncertainty at SS and FF. ``ck_half_phase`` has no budget in the
block's targets, and its constraint gives it the DFI's 380 ps.

Pin placement
-------------

The DFI ports leave the south edge in subchannel order, ``dfi0_`` to ``dfi3_`` from west to east, each
group within the 160 um span of its partition (712 pins each). The host lanes are on the north
edge, lane ``n`` above partition ``n``. AXI4-Lite, clocks, resets, ``div_sync``, test controls and
scan are on the west edge. Exact pin positions will be in the LEF abstract.

Scan
----

The block has 40 scan chains, brought out as ``scan_in[39:0]`` and ``scan_out[39:0]``. Bits
``[8n+7:8n]`` belong to partition ``n`` and bits ``[39:32]`` to the top. In shift mode a clock mux at
the top's root passes ``ck_scan`` in place of ``ck_core`` to both levels, and each clock gate is
open. The synchronizers' first stages are not scanned. Each partition's eight chains hold 1,808
flops, and the top's own eight hold 2,215 or 2,216. They are stitched in placement order, so the
order changes with every build. Each build describes its chains, the partitions' included, in
``build/flow/LEVEL/scan_chains.json``.

Power
-----

The block's supply pins are the M8 and M9 mesh over the whole block. Connect your grid to it. M8
and M9 carry power only, and the block's signals stay on M7 and below. The static IR drop inside the
block is held to 1.5% per rail at the top and 1.5% in each partition, 3% in all, so your share starts
at the mesh.

For IR analysis the block's SRAMs draw 81 mW. In the testbench's workload the whole block draws
103.2 mW, each partition 70.4 mW of it, by sign-off's power check at its default corner.

Not yet available
-----------------

Both levels are routed, and their sign-off runs are recorded in ``runs/``. The following are not
yet available:

- timing closure of the top: setup still misses on the paths that cross the die in one
  ``ck_core`` cycle, and every register sits about 790 to 840 ps behind the clock pin
- the idle ratio of the whole block (the partition's cells alone read 24.4%)
- an IR drop within the 1.5% share at either level
