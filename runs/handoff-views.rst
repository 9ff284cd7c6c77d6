Hand-off views
==============

This record measures the partition's timing views against flat timing on the layouts of commit
``baacb1c`` (both levels built from that commit's sources to their GDS), finds why the top's sign-off
on the views and flat timing disagreed, and records the fix and the first run of the hand-off views
and their checks. Figures are at SS with the specification's derates and uncertainty unless a line
says otherwise.

Views against flat timing
-------------------------

Flat timing reads both levels' final netlists and their parasitics, with each partition copy's own
divided clocks (``scripts/boundary_timing.tcl``, source ``flat``). The same script times the top
with the partitions as their views, as sign-off does (source ``views``). Both read the flow's
extraction and run in the router's timer, in both modes at SS and FF. Before the fix the two
disagreed on four kinds of group, and on nothing else by more than 6 ps::

    func ss u_sub0/req       setup flat      9.3 views     38.0
    func ss u_sub3/cfg       setup flat   2857.2 views     85.3
    func ss u_sub3/rst       setup flat     23.8 views    253.0
    func ss u_sub3/div_sync  setup flat    115.1 views    142.4

The views themselves are accurate delay models. The partition timed alone, flat and through its
view in a harness of the same ports, agrees within 0.5 ps on every group and within 11.4 ps at every
single port, at SS in both modes. The 5% derate reaches the views: their setup and hold checks carry
it (the ``cfg_valid`` setup arc equals the flat path's derated data less its derated clock plus the
setup time, to 0.01 ps), and their delays take the derate of the timer that reads them. Each corner
already had a session of its own and an SDC without ``set_driving_cell``. The timer and the
extraction are no cause either. On one SPEF, the router's timer and OpenSTA agree within 2.4 ps on
the worst slack of every group of the partition (up to 34 ps at single ports), and on one timer the
flow's extraction and sign-off's agree within 5 ps on every group (8 ps at single ports).

The disagreement comes from what a view can't say about the clocks behind its pins:

- A view counts every setup check from ``ck_core`` at its clock pin, and the timer that reads it
  applies ``ck_core``'s 28.57 ps of uncertainty. Flat timing applies the capturing register's own,
  57.14 ps for ``ck_half`` and 114.29 ps for ``ck_quarter``. Paths into ``req_`` and ``div_sync``
  that end on ``ck_half`` registers read 28.6 ps better on the views.
- The partitions capture ``cfg_`` and ``sts_sel`` and launch ``sts_`` on their own ``ck_quarter``,
  so flat timing gives the top's ``ck_quarter`` stage four ``ck_core`` periods to them. On the views
  the pins are related to ``ck_core`` and get one, 2,772 to 2,858 ps less.
- The top bounds each reset from its port with ``set_max_delay -ignore_clock_latency``. Flat timing
  then counts to the synchronizer with no clock latency, while a view's setup arc already takes the
  partition's internal clock latency off, so the views read 229 to 242 ps better at SS and 144 to
  156 ps better at FF. In shift mode the same paths are the worst the top has.

Flat timing with ``read_spef -path`` also leaves each partition's port nets unjoined to their
drivers (STA-3192), because each level's SPEF holds only its own side of the net. A harness with the
partition inside read 40 to 68 ps of difference at ports with long internal nets for this reason
alone, so the view check times each level flat as the top of its own netlist.

Fix
---

``flow/scripts/partition_views.tcl`` now measures, in the session that writes each view, the setup
margin that each input needs beyond what its arcs hold: at each input slew of the view's tables, the
slack with the constraints' uncertainties against the slack with none, less ``ck_core``'s own, and
for the resets the slack under the top's bound against the clocked slack. ``scripts/view_margins.py``
adds each margin to the input's setup arcs. In the SS view 555 inputs carry a margin of 26 to
28.6 ps, 40 carry 85.7 ps and the three resets 226 to 239 ps.

The clock margins were first given under a ``when`` condition of ``scan_en`` low, with the plain arc
beside them for shift, where every register runs on ``ck_scan``. The router's timer then agreed with
flat timing in both modes, but sign-off's timer lost the hold check at such pins: with the
conditioned FF view, OpenSTA reported no hold path to ``u_sub2/req_data[247]``, whose hold slack is
2.1 ps with the plain view, and sign-off's worst FF hold moved from 2.1 to 8.6 ps. The margins now
stand without a condition, so the views are pessimistic by the same 28.6 and 85.7 ps in shift mode.

The top's functional constraints give the partitions' ``cfg_`` and ``sts_sel`` pins, and the paths
through ``sts_data`` and ``sts_summary``, the four ``ck_core`` periods of ``ck_quarter`` back by
multicycle paths, with hold at the launch edge. They apply only where the partitions are blocks, so
flat timing, which times those paths on the partitions' own ``ck_quarter``, is unchanged.

The largest difference of each group over the four copies, views less flat, in ps:

Each cell gives the views' slack less the flat slack before and after the fix, the largest of
the four copies; positive means the views read better than flat timing. The ``rst`` group has no hold
check, and the partitions' scan ports are timed for setup in shift only. The after figures come from
``make check-boundary`` on the fixed views, whose flat sessions equal the ones before.

============  =====  ============  ===========  ===========  ==============  ==============  ===========  ===========  ============  ===========
Mode, corner  Check  req           rsp          spr          cfg             sts             dfi          rst          div_sync      scan       
============  =====  ============  ===========  ===========  ==============  ==============  ===========  ===========  ============  ===========
func ss       setup  28.7 / -1.3   -0.6 / -0.6  -0.6 / -0.6  -2771.9 / -0.4  -2858.3 / 4.1   -1.6 / -1.6  241.8 / 3.6  27.3 / -16.9  -          
func ss       hold   0.5 / 0.5     -0.2 / -0.2  -0.3 / -0.3  0.2 / 0.2       -0.1 / -0.1     -0.1 / -0.1  -            -0.2 / -0.2   0.5 / 0.5  
func ff       setup  -0.5 / -0.5   0.8 / 0.8    3.0 / 3.0    -2772.0 / -0.6  -2857.7 / -0.5  -1.9 / -1.9  156.1 / 1.9  28.3 / 0.6    -          
func ff       hold   -0.1 / -0.1   0.0 / 0.0    -0.2 / -0.2  -0.1 / -0.1     5.6 / 5.6       0.4 / 0.4    -            -0.1 / -0.1   0.5 / 0.5  
shift ss      setup  -1.3 / -28.5  -0.5 / -0.5  -0.6 / -0.6  -0.5 / -86.2    -1.1 / -85.7    -1.6 / -1.6  241.8 / 3.6  0.1 / -26.9   -4.5 / -4.5
shift ss      hold   0.5 / 0.5     -0.2 / -0.2  -0.4 / -0.4  0.2 / 0.2       0.1 / 0.1       -0.1 / -0.1  -            -0.2 / -0.2   0.5 / 0.5  
shift ff      setup  -0.5 / -0.5   0.8 / 0.8    3.1 / 3.1    -0.5 / -86.2    -0.5 / -54.4    -1.9 / -1.9  156.1 / 1.9  -0.3 / -28.8  -3.6 / -3.6
shift ff      hold   -0.1 / -0.1   -0.1 / -0.1  -0.2 / -0.2  -0.1 / -0.1     -0.1 / -0.1     0.3 / 0.3    -            -0.1 / -0.1   0.5 / 0.5  
============  =====  ============  ===========  ===========  ==============  ==============  ===========  ===========  ============  ===========

Sign-off's slack check of the top on the same layout, with the views before and after the fix
(``signoff run signoff/okehampton_dmc.toml --only slack``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Item (ps)
     - Before
     - After
     - Worst path
   * - setup, func, SS
     - +5.1
     - +5.1
     - ``dfi2_rddata[248]`` to ``u_sub2/dfi_rddata[248]``
   * - hold, func, FF
     - +2.1
     - +2.1
     - ``u_request_fifo2.head_q[247]`` to ``u_sub2/req_data[247]``
   * - setup, shift, SS
     - +294.3
     - +68.5
     - ``rst_quarter_n`` to ``u_sub3/rst_quarter_n``
   * - setup, shift, FF
     - +498.8
     - +356.5
     - the same reset path

Both runs end with every slack item met (the pending row for the top's slack must go). The reset
path lost 226 ps at SS in sign-off, as it did in the comparison above, and nothing else moved. The
``cfg_`` and ``sts_`` multicycle paths did not apply in the after run: sign-off's timer found no
block with the two-term filter that chose them, so those paths kept one ``ck_core`` period and
passed with it. The filter now tests each cell's property in turn, and OpenSTA on the top's final
netlist then gives ``u_sub3/cfg_valid`` 3,155 ps of setup slack and the ``sts_data`` paths 3,297 ps.
Sign-off was not run again with that change. A run with the margins under a ``when`` condition (the
first try above) read the same setups and an FF hold of +8.6 ps, because it had lost the hold check
at ``u_sub2/req_data[247]``.

Still open
----------

``make check-boundary`` still fails on 24 groups, each with the views pessimistic:

- In shift mode the clock margins stand on inputs that every register then takes on ``ck_scan``
  alone, so ``cfg_``, ``sts_``, ``div_sync`` and one ``req_`` group read 27 to 86 ps worse on the
  views, against 8.8 to 9.4 ns of slack. One view serves both modes in sign-off, and the condition
  that would split them lost a hold check, as above.
- ``u_sub0``'s ``div_sync`` group reads 16.9 ps worse on the views at SS in functional mode, while
  the other three copies agree within 1 ps. The margin at that pin, 26 to 27.5 ps, is right for its
  worst register on ``ck_half`` in the partition alone, but flat timing at the top finds a register
  on ``ck_core`` behind the same pin 19 ps later than the partition alone does. The cause is not
  found. Flat timing leaves the partitions' port nets unjoined, which can move single endpoints.

The flow's extraction, which both sides of this comparison read, and sign-off's own differ by about
41 ps on the longest reset route (``rst_quarter_n`` to ``u_sub3``, 27.2 ps with the flow's and
68.5 ps with sign-off's after the fix). That difference lies in the top's wires, not in the views,
and a flat run on sign-off's parasitics of both levels was not made. TT is compared only by the view
check, not at the top, and the partitions' ``scan_in`` and ``scan_out`` paths in functional mode are false
paths for setup at the top, so only their hold was compared there.

Hand-off views and their checks
-------------------------------

``make handoff-views`` wrote every view of both levels from the final layouts above, with one
thread a session, in about 20 minutes. Each level's folder under
``build/handoff`` holds its database, DEF, GDS (the top's 372 MB with the partitions merged in),
abstract, netlist, a timing view and SPEF at SS, TT and FF, and the constraints of both modes as the
timer reads them (about 6,000 lines for the partition, with every port budget as a delay against a
reference register).

.. list-table::
   :header-rows: 1
   :widths: 26 40 8 26

   * - Check
     - Figure
     - Verdict
     - Bad input that made it fail
   * - ``check-view-dmc_subchannel``
     - SS, TT and FF in both modes, every group within 10 ps, the largest single port 11.4 ps (``scan_in[3]``)
     - PASS
     - the FF view timed in an SS session: 17 groups beyond 10 ps
   * - ``check-view-okehampton_dmc``
     - SS, TT and FF in functional mode (verdict taken again on the same sessions once the resets
       and shift were left out), every group within 10 ps, the largest single port 18.1 ps (``scan_in[11]``, hold)
     - PASS
     - as above
   * - ``check-abstract-dmc_subchannel``
     - 1,986 pins drawn as pin shapes and labelled, M1 to M6 under blockage
     - PASS
     - ``req_valid`` moved 2 um: not drawn and not labelled
   * - ``check-abstract-okehampton_dmc``
     - 7,349 pins drawn and labelled, M1 to M9 under blockage
     - PASS
     - as above
   * - ``check-boundary``
     - 24 groups beyond 10 ps, all pessimistic (above)
     - FAIL
     - the views before the fix
   * - ``check-equivalence-LEVEL``
     - not run in this record
     - n/a
     - 

The resets are left out of the view check. The router writes the top's reset arcs to the bound of
the top's own constraints, so the top's view reads 142 to 239 ps worse than a clocked harness on them,
and the partition's get the bound's margin afterwards. ``check-boundary`` compares the partition's
reset arcs under the top's bound, and the top's own are not checked. The top's views are written in
functional mode, where ``ck_core`` clocks the block, so they have no arcs from ``ck_scan`` and are not
a model for shift: every shift group was timed on the flat side only. The equivalence check of the
final netlists is called by ``make check-handoff`` and was not run here.

On the layouts with the idle gates
----------------------------------

``make handoff-views`` and then ``make check-handoff`` ran again on the final layouts of commit
``2e246e9`` (run record Layouts with the idle gates), from the same build folder, in about 20
minutes. Every view of both levels was written, and every check of the hand-off passed::

    view_timing: PASS 6 cases, 0 groups beyond 10 ps, rst left out
    view_timing: PASS 3 cases, 0 groups beyond 10 ps, rst left out
    abstract_check: PASS dmc_subchannel, 1986 pins, 0 misses
    abstract_check: PASS okehampton_dmc, 7349 pins, 0 misses
    equivalence: 3 of 3 jobs passed

The equivalence jobs (RTL to synthesis, synthesis to scan swap, scan swap to final) passed at both
levels. ``check-boundary``, which times the top on the partition's views against flat timing, is
not part of ``check-handoff`` and still misses on 18 groups (run record Layouts with the idle gates).

Instance counts
---------------

The README's instance counts come from this build: 70,198 synthesized cells in the partition and
70,514 in the top (``cells.rpt``), and 81,659 and 123,324 components in the placed DEFs, of which
3,147 and 16,333 are tap cells and 8 and 8 are macros (the partition's SRAMs, and the top's four
SRAMs and four partitions). That leaves 78,504 placed standard cells in each partition and 106,983
in the top, 420,999 for the whole block with 36 SRAMs.
