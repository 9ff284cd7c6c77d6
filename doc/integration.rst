Integration notes
=================

Okehampton-DMC is delivered as one hard block, ``okehampton_dmc``, with its four ``dmc_subchannel``
partitions placed inside it. You place it as a macro in the expander's floorplan, connect the CXL host
lanes to its north edge, the four DDR5 PHYs to its south edge and the management fabric, clocks,
resets and scan to its west edge, and join your power grid to its M8 and M9 mesh. The ports and
registers are defined in the interface document. The design and its budgets are derived in the
specification.

Outline and pins
----------------

The block is 730.976 by 313.434 um. The partitions are 159.704 by 187.274 um each and stand along the
south edge, ``u_sub0`` in the west and ``u_sub3`` in the east, with the sparing controller's SRAMs in
the column west of them. Every signal pin is on the outline. The figures are those of the layouts of
commit ``bb335e3`` (run record Consecutive read rate).

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Edge
     - Ports
     - Layer
     - Placement
   * - north
     - ``host_reqN_``, ``host_rspN_``
     - M5
     - 4,304 pins, lane ``N`` above partition ``N``
   * - south
     - ``dfi0_`` to ``dfi3_``
     - M5
     - 712 pins a subchannel, each group within the span of its partition
   * - west
     - ``axil_``, ``ck_core``, ``ck_scan``, ``ck_half_phase``, ``rst_``, ``div_sync``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M4
     - 195 pins
   * - top face
     - ``VDD``, ``VSS``
     - M9
     - the mesh over the whole block

The exact pin positions are in the block's LEF abstract.

Routing layers and keep-outs
----------------------------

The block's signals route on M2 to M7, and M8 and M9 carry power only. The partitions route on M2 to M6,
and the top's signals cross them on M7. The abstract blocks every layer that the block uses over its
whole outline, M1 to M9, so none of your wires can cross the block. Keep your cells out of the
outline. The block's port registers stand right behind the pins, so your own pin buffers belong just
outside it.

Clocks
------

Drive ``ck_core`` at 1.05 GHz (952.381 ps) from the PLL. Its pin sits on the west edge about 4 um above the
south-west corner, level with the band that carries the clock trunk to the partitions. The block's tree inserts
its own delay behind the pin, and the specification holds that to 650 ps for ``ck_core`` and 765 ps
for the divided clocks. ``ck_scan`` runs at 100 MHz and clocks the block only in scan shift, when
``test_mode`` is 1. Hold ``ck_scan`` low in functional mode and ``ck_core`` low in shift.

The block makes ``ck_half`` (525 MHz) and ``ck_quarter`` (262.5 MHz) itself from ``ck_core`` and does
not export them. The host lanes and the AXI4-Lite port run on ``ck_half``, so your logic on those
ports runs on ``ck_core`` and follows ``ck_half_phase``. That output is high in the ``ck_core`` cycle
that ends at a ``ck_half`` edge. You sample the block's outputs at the end of such a cycle and change
your inputs just after it.

``div_sync`` is a one-cycle pulse on ``ck_core``. It restarts the phase counters of all levels on one
edge, so the divided clocks of the top and the partitions stay in phase. A restart stretches the
divided clocks by five ``ck_core`` cycles and then keeps the ``ck_half`` ports idle for 96 more.
``ck_half_phase`` stays low through it, except that it may still mark one edge at its start. Pulse
``div_sync`` once after power-up, and not again until ``ck_half_phase`` has been high after a
restart. The interface document gives the exact edges under div_sync restart.

Resets
------

The three resets (``rst_core_n``, ``rst_half_n`` and ``rst_quarter_n``) are active low and
asynchronous at the pins. Each level synchronizes each of them in two stages on the clock of its own
domain. At power-up you must:

1. run ``ck_core`` and hold all three resets low,
2. pulse ``div_sync`` once,
3. keep the resets low for at least 32 ``ck_core`` cycles after ``ck_half_phase`` is first high,
4. release them.

The three may be released in any order and cycles apart, because the phase counters are never reset
and each port resumes two edges of its own domain's clock after its reset pin rises. The host lanes
stay not ready until the sparing controller has rebuilt the partitions' tables, which starts when
``rst_core_n`` ends and takes about 2,055 ``ck_core`` cycles after a cold start. Wait for
``host_reqN_ready`` rather than count cycles. Hold a reset low for at least 32 ``ck_core`` cycles
whenever you assert it later. The effect of each reset alone is given in the interface document under
Resets.

Ports and budgets
-----------------

Each budget is the time that your side of a path may use, counted from the mean clock arrival at the
block's registers behind the pins. Both modes are given in the block's SDC files.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - Ports
     - Clock
     - Yours (func)
     - Block's share
   * - ``host_reqN_``, ``host_rspN_``
     - ``ck_half``
     - 1,050 ps
     - 797.62 ps of the 1,904.76 ps period, after 57.14 ps of uncertainty
   * - ``axil_``
     - ``ck_half``
     - 950 ps
     - 897.62 ps
   * - ``dfi0_`` to ``dfi3_``
     - ``ck_core``
     - 380 ps
     - 543.81 ps, after 28.57 ps of uncertainty
   * - ``ck_half_phase``
     - ``ck_core``
     - 380 ps
     - 543.81 ps
   * - ``div_sync``
     - ``ck_core``
     - 430 ps
     - 493.81 ps
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - none
     - one ``ck_core`` period from the pin to every synchronizer, with no hold check
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``ck_scan``
     - 2,500 ps in shift
     - the rest of the 10 ns period

In shift mode every functional port also gets 2,500 ps, so that no path is left open. Hold is checked
with 8 ps of uncertainty at every corner. The inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver
and the outputs with a 4 fF load, so give each pin a buffer of your own within a few um.

Power
-----

The supply pins are the M8 and M9 mesh over the whole block, ``VDD`` and ``VSS``. The M8 straps run
east to west in pairs at a pitch of about 10.5 um, and the M9 straps north to south. Join your grid
or bumps to the M9 straps from above.

The static drop limit of 3% per rail is shared between the levels: 1.5% inside each partition and
1.5% at the top, counted from the mesh, so your grid's drop comes on top of both. At the nominal
0.7 V each level's share is 10.5 mV. The block's 36 SRAMs draw 81 mW. In the testbench's workload
each partition draws 69.6 mW by its own sign-off power check at TT, and the top's check counts each
of the four partition copies at that figure, which gives 382.9 mW for the whole block on the layouts
of commit ``75a92be``. The worst static drop is 0.75% inside a partition and 1.11% at the
top. Use these figures for your own analysis of the rails that feed the block.

Scan
----

The block has 40 scan chains, brought out as ``scan_in[39:0]`` and ``scan_out[39:0]``. Bits
``[8n+7:8n]`` belong to partition ``n`` and bits ``[39:32]`` to the top. Each partition chain holds
1,827 or 1,828 flops and each of the top's own chains 2,718 or 2,719, 80,213 in all. A chain whose length is
odd inverts, because the scan flops have only an inverted output, and the block's chain description
says which do.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock ``ck_scan``. The clock mux at the root then
passes ``ck_scan`` to both levels and every clock gate is open. Change ``scan_in`` and sample
``scan_out`` within 2,500 ps of the ``ck_scan`` edge. Only shift is constrained, so a capture cycle
is yours to time. The synchronizers' first stages are not scanned. The
chains are stitched in placement order, so their order changes with every build. Each build writes
its chains, the partitions' included, in order from ``scan_in``, to
``build/flow/okehampton_dmc/scan_chains.json``.

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts and then writes every view from the final
database that stands in ``build/flow`` (``make handoff-views`` writes them without a layout run). The
views go to ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database, and the same as DEF for tools that can't read the database
   * - ``LEVEL.gds``
     - the layout; the top's holds the partitions merged in
   * - ``LEVEL.lef``
     - the abstract, with every pin and a blockage over the whole outline on each layer used
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the timing model of each corner; the partition's serves both modes, the block's functional
       mode only
   * - ``LEVEL.v``
     - the final netlist, with the scan chains
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the extracted wires, one file a corner from the kit's one set of extraction rules, so the
       three are alike
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as the timer reads them on the final layout, with the port
       budgets as delays against a reference register

Use the SS model for setup, the FF model for hold, and the TT model where your flow asks for a typical
corner. Load one corner in a session, since a second corner in the same session can leak its delays
into the first. The models count from the block's ``ck_core`` pin and include the block's own 5%
derates in their checks, while their delays take your derates. Two kinds of setup check carry a
margin that a model can't express otherwise:

- Inputs that are captured on a divided clock carry the excess of that clock's setup uncertainty
  over ``ck_core``'s (28.57 ps for ``ck_half``, 85.71 ps for ``ck_quarter``). The same models serve
  shift mode, where the margin only makes those checks pessimistic.
- The reset pins' setup checks leave out the block's clock latency, so time the resets as the block
  does, with ``set_max_delay`` of one ``ck_core`` period from your reset source, ``-ignore_clock_latency``,
  and no hold check.

The block's models are written in functional mode, in which ``ck_core`` clocks it, so they hold no
arc from ``ck_scan``. Time scan shift at your level with the block's shift constraints and its final
netlist and SPEF.

Inside the block, the top is timed with the partitions' models in the same way. The top's constraints
give the partitions' ``cfg_`` and ``sts_`` paths the four ``ck_core`` periods of ``ck_quarter``, which
the partitions' models relate to ``ck_core``.

``make check-handoff`` checks each view once against what it stands for:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Check
   * - timing models
     - every boundary port timed flat from the final netlist and its parasitics, and again through
       the model in a harness, at each corner (both modes for the partition, functional mode for the
       block); every interface group but the resets must agree within 10 ps (``make
       check-view-LEVEL``). At the top, the partitions' models are also checked on
       the top's own boundary paths, against flat timing of both levels
       (``scripts/boundary_timing.tcl``).
   * - LEF abstract
     - every pin shape drawn and labelled in the GDS on its layer, and every drawn metal under a
       blockage or a pin of the abstract (``make check-abstract-LEVEL``)
   * - netlist
     - equivalence of the final netlist with the RTL (``make check-equivalence-LEVEL``)

The results of the last run of these checks are in the run record Hand-off views.

Flow hooks
----------

Both levels run the stock flow with the settings in ``flow/LEVEL/config.mk`` and the scripts in
``flow/scripts``, which the flow calls at these stages:

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Stage (flow variable)
     - Partition
     - Top
   * - before the floorplan (``PRE_FLOORPLAN_TCL``)
     - ``size_for_scan.tcl``
     - ``size_top_outline.tcl``
   * - after the floorplan (``POST_FLOORPLAN_TCL``)
     - ``scan_swap.tcl``
     - ``scan_swap.tcl``
   * - macros (``MACRO_PLACEMENT_TCL``)
     - ``place_partition_srams.tcl``
     - ``place_top_blocks.tcl``
   * - taps (``TAPCELL_TCL``)
     - stock
     - ``top_taps.tcl``
   * - power grid (``PDN_TCL``)
     - ``partition_grid.tcl``
     - ``top_grid.tcl``
   * - after the grid (``POST_PDN_TCL``)
     - ``floorplan_done.tcl``
     - ``floorplan_done.tcl``
   * - before global placement (``PRE_GLOBAL_PLACE_TCL``)
     - ``pad_complex_cells.tcl``
     - stock
   * - after the first global placement (``POST_GLOBAL_PLACE_SKIP_IO_TCL``)
     - ``scan_stitch.tcl``
     - ``scan_stitch.tcl``
   * - after detailed placement (``POST_DETAIL_PLACE_TCL``)
     - ``placement_done.tcl``
     - ``placement_done.tcl``
   * - before the clock tree (``PRE_CTS_TCL``)
     - ``clock_tree_prepare.tcl``
     - ``top_clock_tree_prepare.tcl``
   * - after the clock tree (``POST_CTS_TCL``)
     - ``clock_tree_done.tcl``, which calls ``clock_tree_hang.tcl``, ``clock_tree_finish.tcl`` (with
       ``port_buffers.tcl`` and ``test_control_slew.tcl``) and ``port_hold_pads.tcl``
     - ``top_clock_tree_done.tcl``, with the same scripts and ``sram_clock_pads.tcl``
   * - before global routing (``PRE_GLOBAL_ROUTE_TCL``)
     - stock
     - ``top_global_route_prepare.tcl``, with ``sram_clock_pads.tcl``
   * - after global routing (``POST_GLOBAL_ROUTE_TCL``)
     - ``global_route_done.tcl``, with ``port_hold_pads.tcl``
     - ``global_route_done.tcl``
   * - after detailed routing (``POST_DETAIL_ROUTE_TCL``)
     - ``detail_route_done.tcl``, with the routed repair, ``port_buffers.tcl`` and
       ``test_control_slew.tcl``
     - ``detail_route_done.tcl``, with the same scripts
   * - after fill (``POST_FILLCELL_TCL``)
     - ``route_done.tcl``
     - ``route_done.tcl``
   * - after the fill copy, outside the flow
     - none
     - ``routed_eco_setup.tcl``, ``routed_eco_hold.tcl`` and ``routed_eco_slew.tcl``, on ``6_1_fill.odb``
   * - before the final report (``PRE_FINAL_REPORT_TCL``)
     - stock
     - ``final_report_prepare.tcl``
   * - after the final stage, outside the flow
     - ``partition_views.tcl`` and ``partition_latency.tcl``
     - ``partition_views.tcl`` for the hand-off

``clock_trunk.tcl``, ``strip_congestion.tcl`` and ``picture.tcl`` run outside the flow on copies of
the placed top and on the DEFs, for the trial trunk, the trial global route and the pictures. The
tools that run each stage are named in ``tools/README.rst``.

What is still open
------------------

The design is not signed off, and the README lists every open item with its figure. For placing the
block these matter most:

- The block's timing models serve functional mode only, and its reset arcs are not checked against
  flat timing.
- The block's views were written from the layouts of ``75a92be`` and pass ``make check-handoff``
  (run record Consecutive read rate).
- Timed on the partition's views, one DFI input (``dfi3_rddata[158]``) misses setup by 2.2 ps at SS
  against its 380 ps budget, and flat timing meets it by 10.8 ps. If you time the block from its
  views, leave subchannel 3's read data 2.2 ps more than the budget.
