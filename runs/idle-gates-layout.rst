Layouts with the idle gates
===========================

Both levels were laid out from commit ``2e246e9``, which holds the RTL change for idle power (run record
Idle power, sections RTL change and Hazards of the gated RTL) on top of the test control repair (run
record Scan enable slew and the sparing port's hold). The partition's sign-off configuration of
``d44b1b1`` drops an allowance that the change made void, and changes no layout input. Each check
below ran on these layouts, with the command named in its row.

Idle ratio
----------

``make check-idle-okehampton_dmc`` on the final netlists with the flow's parasitics at SS, over the
windows of the run record Idle power::

    idle_ratio: idle     idle_ratio/u_bench/dut                      11.743 mW, activity on 517957 of 534439 pins
    idle_ratio: idle     idle_ratio/u_bench/dut/u_sub0                3.865 mW, activity on 358963 of 363311 pins
    idle_ratio: workload idle_ratio/u_bench/dut                      84.504 mW, activity on 517957 of 534439 pins
    idle_ratio: workload idle_ratio/u_bench/dut/u_sub0               31.287 mW, activity on 358963 of 363311 pins
    idle_ratio: standard cells 27.201 mW idle, 209.655 mW under workload
    idle_ratio: PASS idle ratio 13.0% (limit 15%)

=====================  ====================  ====================  =====================
Scope                  Before (``fda7fd2``   After (``2e246e9``)   Limit
                       layouts)
=====================  ====================  ====================  =====================
Whole block            30.4%                 13.0%                 15%
(65.9 / 216.6 mW)      (27.2 / 209.7 mW)
Top's cells            36.5% (run 6)         13.9%
                                             (11.7 / 84.5 mW)
Each partition copy    26.3% (run 6)         12.4%
                                             (3.87 / 31.29 mW)
=====================  ====================  ====================  =====================

The result answers design review row V6. The top's cells still draw 11.7 mW in idle, mostly the
response bus stages, the command stages and the top's tree down to its 20 local gates.

Sign-off slack and slew
-----------------------

``signoff run signoff/LEVEL.toml --only slack,electrical``:

========================  ===================  ===================
Figure                    Partition            Top
========================  ===================  ===================
Setup at SS               +5.5 ps              -14.2 ps, 8 ends
Hold, worst corner        +9.6 ps              +5.6 ps
Worst slew at SS          294.4 ps             458.4 ps, 31 pins
                                               over
========================  ===================  ===================

The top's misses are functional, not on the test control nets::

    fail setup/func/SS: -0.014157 ns (at least 0), dfi3_rddata[66] to u_sub3/dfi_rddata[66]; 8 of 43846 endpoints miss, by 0.06194 ns in all
    fail slew/func/SS: 31 pins over; worst load_slew78414/A 0.4584 ns (at most 0.32), _095216_/A1 0.4352 ns (at most 0.32)

The routed repair of this top ended short of its target::

    [INFO RCX-0970] The rounds end short of the target (setup, limits), since round 3 was undone and all were made. -rounds gives more.
    [WARNING RCX-0952] 39 pin(s) are past their library's limit of slew or load (39 when the repair began), the worst by 44 %: load_slew78414/A.

Its incremental routes met heavy overflow in the strip (14,420 and 8,461 tracks before rerouting), so
its third round was taken back. The top of ``994eef8``, before the gates, passed both checks (run
record Scan enable slew and the sparing port's hold).

Two further attempts on the top's routed stage, each on a build of its own from the same placement
and tree, did not close them:

=============================================  ==================  ===========================  ===========
Routed stage                                   Pins past the       Sign-off slew at SS          Setup at SS
                                               limit (flow's
                                               count)
=============================================  ==================  ===========================  ===========
Three repair rounds (``2e246e9``)              39                  458.4 ps, 31 pins            -14.2 ps
With the repair's extra rounds                 36 (round 5 taken   not run                      not run
                                               back)
Then the 36 nets repaired alone with the rest  repaired            544.3 ps, 7 pins             -70.1 ps
held (``5fb1e9b``)
=============================================  ==================  ===========================  ===========

The last repair changed 89 cells, and the router took the new buffers' wires round the crowded strip,
so the worst setup moved to response data into the lane bus::

    fail setup/func/SS: -0.070107 ns (at least 0), u_sub0/rsp_data[81] to u_lane_bus.response_a_q[81]$_DFF_P_/D; 10 of 43846 endpoints miss

It was taken back. The cause lies in the strip's routing on this top, whose incremental routes
overflowed by 14,420 and 8,461 tracks before rerouting, not in a setting of the repair. Giving the
strip room, or placing those nets' drivers beside their loads, was not tried.

Sign-off's slack check takes in the clock gating checks, and no local gate's enable is among the ends
that miss, which answers design review row V5 for the layout.

Clock insertion and skew
------------------------

``make check-clocks-okehampton_dmc CLOCK_STAGE=6_final`` fails on one figure::

    clock_report: okehampton_dmc own ck_core: 14288 sinks, insertion min 310.9 mean 625.3 max 685.6 ps (target 650.0) MISS
    clock_report: u_sub0 ck_core: 13165 sinks, insertion min 581.3 mean 596.1 max 607.0 ps (target 650.0) ok
    clock_report: dmc_subchannel within skew 25.7 ps across ck_core, ck_half, ck_quarter (limit 60.0 ps)

Thirty-six of the top's ``ck_core`` sinks lie above 650 ps: the remap log's SRAM (685.6 ps) and the
high copy buffer's SRAM (658.2 ps), each hung on a leaf buffer fed beside a command stage register
of partition 0, about 150 um away, and 34 command stage registers of partition 0 (652.8 to 653.7 ps).
The top's register tree is about 30 ps later than on the layouts of ``fda7fd2`` (618.9 ps at most),
because the tree builder balances the rest of the tree against the branches behind the 20 local
gates. The skew across the boundary is 104.5 ps (limit 120 ps), and the partitions' registers lie
at 607.0 to 613.8 ps.

Flat timing and the views
-------------------------

``make check-flat`` passes the functional mode (setup +28.0 ps, hold +11.7 ps at FF) and fails shift
mode at FF by 13.6 ps, on the host request inputs into lane 3's ingress registers::

    flat_timing: miss: shift ff all hold slack -13.6 ps

The port's budget counts from the mean clock arrival of the whole block in flat timing, which the
partitions' registers pull early, and lane 3's ingress registers sit behind their local gate and its
subtree, 74 ps after that mean at FF. The top's own sign-off, whose mean holds only the top's
registers, passes the same paths.

``make check-boundary`` finds 18 groups beyond 10 ps. One is functional: ``u_sub2``'s ``sts_`` hold at
SS reads 200.2 ps on the views against 188.7 ps flat. The other 17 are setup in shift mode, where the
views read 16 to 86 ps less than flat, because the setup margins that the views carry for the
divided clocks' uncertainty stand in every mode of a single view. Those 17 are pessimistic and have
over 8 ns of slack.

Other checks
------------

=======================================  ====================================================
Check                                    Result
=======================================  ====================================================
``make check-floorplan-LEVEL``           both pass (8 chains and 14,464 flops; 8 chains,
                                         32 partition chains and 19,632 flops)
``make check-route-LEVEL``               0 violations at both levels
``make check-slvt-LEVEL``                3.0% and 0.9%
``make check-scan``                      40 of 40 chains intact, 77,488 flops shifted
``make check-equivalence-LEVEL``         3 of 3 jobs pass at both levels
=======================================  ====================================================

Not run
-------

A sign-off run of ``ir`` and ``drc`` alone on the top ended its drop check after 3,299 s::

    fail drop/VDD: 3.4746 % (at most 1.5), 24.3 mV at u_sub3 (645.6, 100.857)
    fail drop/VSS: 3.0766 % (at most 1.5), 21.5 mV at u_sub3 (645.6, 100.473)

against 1.01% and 0.92% on the layout of ``fda7fd2``. Its cause was not looked into, and its DRC had
not ended when this record was written.

The whole sign-off of the top was not run on these layouts, and neither were the crossing-skew report's
new crossings (design review row V5) beyond the figures above. The repairs for the two new misses
(a balance of the top's tree against the gated branches, and the lane ingress registers against the
block's mean) were not tried.
