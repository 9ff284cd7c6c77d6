Own checks and equivalence on the routed partition
==================================================

The own checks and the equivalence check were run on the routed ``dmc_subchannel`` of commit
``c6f84f7`` (synthesis to GDS and views as CI builds them), with the changes of this branch. The
top is not routed, so none of its checks was run. Each check was also run once on a bad input, to
see it fail.

Results
-------

===========================  ==========================================  ========  =================================================
Check                        Figure on the partition                     Verdict   Bad input that made it fail
===========================  ==========================================  ========  =================================================
check-equivalence            no answer within the budget (exit 2)        FAIL      synthesized netlist with one NOR2 made a NAND2
                             on ``6_final.v``                                      (exit 2, 1,247 s)
check-scan (``3_place.v``)   8 of 8 chains intact, 14,464 flops          PASS      ``check-scan-case``: 1 of 2 chains broken
check-reset (RTL)            11 of 11 control outputs known              PASS      ``check-reset-case``: ``rsp_valid`` unknown
check-reset (netlist)        11 of 11 control outputs known              PASS      as above, which also runs from a netlist
check-clocks (``6_final``)   ck_core insertion 344.0 ps, skew 38.0 ps    PASS      ``check-clocks-case``: skew 105.0 ps
check-flat (``6_final``)     setup +3.6 ps, hold -22.7 ps at SS          FAIL      the partition itself; without parasitics
                             (-14.9 ps at FF)                                      (``FLAT_STAGE=3_place``) it fails too
check-idle                   24.4% (30.389 mW idle, 124.730 mW load)     FAIL      ``check-idle-case``: 40.0%
check-slvt (``6_final``)     8.4% (7,147 of 84,665 cells)                PASS      ``check-slvt-case``: 50.0%
===========================  ==========================================  ========  =================================================

Equivalence
-----------

The reference is written from the RTL with the scan outputs taken off, and the scan outputs are
taken off a copy of the netlist too. The job runs from the three resets held low for 8 ticks of
``ck_core``, with ``scan_en`` at 0. The synthesized netlist is proved equal to the RTL in 12 s.
The netlists after scan stitching are not: ``3_place.v`` gave no answer in 425 s and
``6_final.v`` none in 1,001 s. Mode ``settled`` gave none in 750 s either, and registers paired
by name found 25,235 registers of the reference without a partner, because the reference holds
word-level registers. The diagnosis names the three scan lockup latches, which have no partner
in the RTL. That cause is not confirmed. The check stays in CI and fails until the proof is
reached.

A synthesized netlist with one gate changed (``_071719_``, NOR2 to NAND2, made in a scratch
folder) also failed, but with no answer (exit 2) rather than a difference (exit 1). The check
never passes on it.

Flat timing
-----------

The first run gave setup -275.6 ps on the host outputs, because the constraints were read with
ideal clocks, so the port budgets counted from the clock source and not from the mean clock
arrival. After the parasitics are read first and the constraints with the tree built, the
figures match sign-off's slack on the routed partition (setup +3.0 ps, hold -22.0 ps at SS and
-13.3 ps at FF). The hold miss on the ``spr_cmd_op`` inputs is the one that stands in
``signoff/pending``.

=======  ======  ==================  ==================
Mode     Corner  Setup before (ps)   Setup after (ps)
=======  ======  ==================  ==================
func     SS      -275.6              +3.6
func     FF      -56.7               +90.3
=======  ======  ==================  ==================

Idle ratio
----------

The idle and workload runs of the testbench simulate the top's RTL around the partition's final
netlist. The workload window is the run's refresh-free window (cycles 4,695 to 8,181), and the
run prints ``read_lines_per_kcycle 1000`` on the netlist. Power is that of the partition's
standard cells at SS from ``6_final.def`` and ``6_final.spef``, summed over the four copies.
Idle power is 7.6 mW a copy against 31.2 mW under load, so the ratio misses the 15% target.
The cause is not yet known. The run took 55 minutes, most of it reading the two activity files
(3.6 and 5.6 GB) once a copy.

On the balanced top
-------------------

The top's own checks were run again on the top of `top-clock-balance`_ (run 10, sources of commit
``cdb9954``) with the partition above. The scan check reads the chain description that now lists
the partitions' 32 chains beside the top's eight, and it watches each partition copy's scan pins,
so that an entry naming the wrong partition chain fails.

================================  ================================================  ========  ==============================================
Check                             Figure on the top                                 Verdict   Bad input that made it fail
================================  ================================================  ========  ==============================================
check-scan (``3_place.v``)        40 of 40 chains intact, 75,578 flops              PASS      a copy of the description whose chain 5 names
                                                                                              chain 6 of ``u_sub0``: 39 of 40 intact;
                                                                                              ``check-scan-case-nested``: 0 of 2
check-clocks (``6_final``)        boundary skew 110.9 ps; registers 776 to 843 ps   FAIL      ``check-clocks-case``, as before
check-flat (``6_final``)          setup -242.6 ps at SS (func); hold +21.5 ps at    FAIL      as before
                                  SS and +4.2 ps at FF (func), -36.4 ps at FF
                                  (shift)
check-slvt (``6_final.v``)        18.2% (25,675 of 141,273 cells)                   PASS      ``check-slvt-case``, as before
check-reset (netlist)             29 of 29 control outputs known, from the          PASS      ``check-reset-case``, as before
                                  synthesized netlists of both levels
check-floorplan                   8 own chains and 32 partition chains passed       PASS      a description naming ``u_sub7``: scan_links
                                  through                                                     fails
================================  ================================================  ========  ==============================================

Flat timing read setup -593 ps and hold -490 ps at SS before the balance.

Not run
-------

The idle ratio was not run on the routed top, and the four-state reset check not on its routed
netlist. The top's equivalence check runs in CI.

.. _top-clock-balance: top-clock-balance.rst
