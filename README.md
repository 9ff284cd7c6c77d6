# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The routed top level: the west column with the top's SRAMs, the strip with the lanes and the lane bus, and the four partitions along the south edge as their abstracts (run top-clock-balance, run 10)](runs/okehampton_dmc_route.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

The RTL is frozen at commit `d908dd9`. The partition's layout was built from the sources of commit
`772b7f0`. Since then its placement hook (`flow/scripts/scan_stitch.tcl`) has gained the step that
describes the partitions' chains at the top, which the partition level skips, so `make` will place
the partition again; that rebuild was not run, and the partition's figures are those of the layout
of `772b7f0`. The top's layout was built from the sources of commit `cdb9954`
(`runs/top-clock-balance.rst`, run 10); later commits change only checks and documents. Timing is
sign-off's, on the routed layouts with extracted parasitics at SS (0.63 V, 100 C), TT and FF, with
the 5% derates and the specification's uncertainty, in the functional and shift modes. The top's
figures come from a sign-off run of every check but DRC on that layout, and DRC passed in the
whole run of the layout before it. The partition's come from its second whole run, with the
testbench of this state, which ends SIGNOFF OPEN (`runs/signoff-runs.rst`).

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Clock | 952.38 ps | setup +1.1 ps, hold +1.9 ps | setup -106.0 ps at SS, hold -5.8 ps at FF (open) | sign-off slack |
| Read rate (`test=workload`) | at least 1,000 lines per 1,000 `ck_half` cycles | 1,000 | 1,000 | testbench |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | 4 | testbench |
| Testbench | twelve runs pass | 12 of 12 | 12 of 12 | sign-off bench check |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 | 24 of 24 | sign-off gatesim |
| Insertion delay, `ck_core` | 650 ps | 314.9 ps mean inside the partition | top's registers 776 to 843 ps, partitions' registers 778 to 826 ps (open) | crossing-skew report |
| Skew within a partition | 60 ps | 26.1 ps | | crossing-skew report |
| Skew across the boundary | 120 ps | | 110.9 ps | crossing-skew report |
| Idle power | at most 15% of full load | 24.4% (partition cells only, open) | not measured | `runs/own-checks.rst` |
| SLVT share | at most 35% of cells | 8.4% routed | 18.2% routed | `scripts/slvt_share.py` |
| Utilization at start | 62% | 62.1% | 61.9% (strip 112 um) | floorplan check |
| Top channels | at most 12 um | | 10 um | floorplan check |
| Static IR drop | 1.5% a level | 1.62% (open) | 3.85% (open) | sign-off ir |
| Size | partition about 72,000 cells, top 34,000 planned and 68,000 locked | 70,190 at `QUEUE_DEPTH` 48 | 70,506 synthesized (sign-off size check passes) | synthesis, sign-off size |
| RTL coverage | 90% of lines and branches | 98.4% and 94.2% | passes | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 70% and 65% (open) | 73% and 65% (open) | sign-off mutants |
| Scan shift | every chain flushed | 8 of 8 | 40 of 40 | `make check-scan-LEVEL` |
| Router violations | none | 0 | 0 | detailed router |

## Instance counts

Synthesized and placed counts come from the build of commit `baacb1c` (run record `runs/handoff-views.rst`).
Placed counts are standard cells after placement with scan flops and repair buffers, without tap cells.

| Level | Synthesized cells | Placed cells | SRAMs |
|---|---|---|---|
| `dmc_subchannel`, each of four | 70,198 | 78,504 | 8 |
| `okehampton_dmc`, its own | 70,514 | 106,983 | 4 |
| Whole block | 351,306 | 420,999 | 36 |
| First plan | 320,000 instances | | 36 |

## What is closed and what is open

Closed in this state: the specification, interface and review table; the reference model and
both Murphi models; the RTL of both levels at full size, frozen; the self-checking testbench, whose
twelve runs pass on the RTL and on both netlists of each level from random starts; the constraints
of both levels and modes; synthesis; the floorplan, power grid, pins, scan chains, clock trees and
routing of both levels to their GDS; the partition's timing views; the top's clock balance across
the boundary; the scan shift of all 40 chains; a whole sign-off run of each level; and CI through
detailed routing at both levels.

Open, each listed in `signoff/pending` with its figure:

- Top setup (`okehampton_dmc:slack`). It misses by 106 ps at SS on paths that cross about 700 um of
  the die in one `ck_core` cycle: the copy buffer's write data from `u_sub3` to the west column,
  the sparing commands to `u_sub3`, and the responses of `u_sub0` to the east lanes. These need a
  register stage that the frozen RTL lacks. Hold misses by 5.8 ps at FF into the partitions'
  sparing ports.
- The top's hierarchy check (`levels`) stays open while the partition is open at its own level.
- Insertion delay (`clocks_okehampton_dmc`). With the top's tree balanced to the routed trunk,
  every register sits about 780 to 840 ps behind the clock pin, against 650 ps, because the trunk
  runs about 720 um from the clock mux at the west edge to the farthest partition pin
  (`runs/top-clock-balance.rst`).
- Flat timing across the hierarchy (`flat_okehampton_dmc`) misses setup by 242.6 ps at SS and
  shift-mode hold by 36.4 ps at FF.
- The top's boundary paths on the partition views (`boundary_okehampton_dmc`) agree with flat timing
  within 10 ps on every group in functional mode but one (`u_sub0`'s `div_sync`, 16.9 ps pessimistic),
  and read 27 to 86 ps pessimistic in shift-mode setup, where the views keep the functional
  divided clocks' margins (`runs/handoff-views.rst`).
- Electrical limits: slew on ten pins of one net in the partition and on 124 pins at the top,
  most of them scan enable pins, and one top port (`host_req1_valid`) without a buffer.
- Static IR drop: 1.62% in the partition, beside the repair table's SRAM, and 3.85% at the
  top, on the west column's smallest SRAM and the rows above it, against 1.5% a level.
- Equivalence of the final netlists with the RTL gets no answer within 1,500 s at either level. The
  synthesized partition is proved equal to its RTL, and sign-off's own equivalence proves each
  final netlist equal to its synthesized one.
- Idle power: 24.4% of full load on the partition's cells (15% allowed), cause not yet found; not
  run on the routed top.
- The testbench catches 21 of 30 mutants (70%) at the partition and 22 of 30 (73%) at the top
  against 85%, and 13 of 20 (65%) in control logic at each against 70%
  (`runs/mutant-sharpening.rst`). The partition lost one catch when the testbench began holding
  the design's assertions off during power-up.
- The sparing controller has no guaranteed share of one lane-bus slot in 16 `ck_half` cycles under
  full load (`doc/design_review.rst`, I12).
- Not run: the idle ratio on the routed top, and DRC on the top's latest layout. The four-state
  reset check passed on both levels' synthesized netlists (29 of 29 control outputs at the top).

The design is not signed off. `signoff/pending` lists each open sign-off item with its cause.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command of this repository) |
| `make` | both levels from the RTL to their GDS, with the partition's LEF and Liberty views |
| `make signoff` | `make`, then the sign-off command at each level and every project check (`scripts/checks.mk`); fails if any of them fails |
| `make pictures` | the layout pictures of both levels |
| `make handoff` | `make`, then every hand-off view of both levels from their final layouts into `build/handoff` (`make handoff-views` without the layout run) |
| `make check-handoff` | each hand-off view checked against what it stands for (`doc/integration.rst`) |
| `make model` | the two Murphi models of the sparing protocol and the partition pipeline (needs the `rumur` package) |
| `make model-variants` | the weaker rule variants, each of which must fail |
| `signoff run signoff/NAME.toml` | the sign-off of one level (`dmc_subchannel` first, then `okehampton_dmc`) |

You need the installed sign-off command `signoff` on the path, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, `$PDK_ROOT`, Verilator, Python 3 with pytest, and the four
flow tools that `tools/README.rst` names. Everything that names a flow tool, or holds its command
lines, is in `tools/`.

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, the design review table and integration notes |
| `rtl/` | the RTL, one module per file, with the SRAM models in `rtl/macro_models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | the floorplan, power grid, placement, clock tree and routing scripts |
| `tools/` | the flow tools' make include, synthesis script and notes |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the run table, the records of the runs that decided something, and the pictures |
| `tests/cases/` | test inputs written for this project |
