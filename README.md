# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The routed top level: the west column with the top's SRAMs, the strip with the lanes and the lane bus, and the four partitions along the south edge as their abstracts (run top-route)](runs/okehampton_dmc_route.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

The RTL is frozen at commit `d908dd9`. Both layouts and their whole sign-off runs were built from
the sources of commit `772b7f0` and are recorded in `runs/signoff-runs.rst`. The commits after it keep
the lane pins 0.2 um inside their partitions (the pins move by less than a pitch), sharpen the
testbench and update the documents. A run of `make ci` on a fresh clone of `772b7f0` passed every
step but the top's floorplan check, which those pin spans mend. Timing is sign-off's, on the routed
layouts with extracted parasitics at SS (0.63 V, 100 C), TT and FF, with the 5% derates and the
specification's uncertainty, in the functional and shift modes. Mutant figures are from commit
`e820442`.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Clock | 952.38 ps | setup +1.1 ps, hold +1.9 ps | setup -462.4 ps at SS, hold -28.6 ps at FF; shift-mode hold -160.7 ps (open) | sign-off slack |
| Read rate (`test=workload`) | at least 1,000 lines per 1,000 `ck_half` cycles | 1,000 | 1,000 | testbench |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | 4 | testbench |
| Testbench | twelve runs pass | 12 of 12 | 12 of 12 | sign-off bench check |
| Insertion delay, `ck_core` | 650 ps | 291.8 ps mean inside the partition | top registers 480 to 694 ps, partitions' registers 794 to 828 ps, trunk 480 to 500 ps (open) | sign-off clocks, `runs/top-route.rst` |
| Skew within a partition | 60 ps | 22.9 ps | | sign-off clocks |
| Skew across the boundary | 120 ps | | 249.8 ps (open) | crossing-skew report |
| Idle power | at most 15% of full load | 24.4% (partition cells only, open) | not measured | `runs/own-checks.rst` |
| SLVT share | at most 35% of cells | 8.4% routed | 24.5% routed | `make check-slvt-LEVEL` |
| Utilization at start | 62% | 62.1% | 61.9% (strip 112 um) | floorplan check |
| Top channels | at most 12 um | | 10 um | floorplan check |
| Static IR drop | 1.5% a level | 1.62% (open) | 3.81% (open) | sign-off ir |
| Size | partition about 72,000 cells, top 34,000 planned and 68,000 locked | 70,190 at `QUEUE_DEPTH` 48 | 70,514 synthesized (sign-off size check passes) | synthesis, sign-off size |
| RTL coverage | 90% of lines and branches | 98.4% and 94.2% | passes (whole run) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 73% and 65% (open) | 73% and 65% (open) | sign-off mutants, `runs/mutant-sharpening.rst` |
| Router violations | none | 0 | 0 | detailed router |

## What is closed and what is open

Closed in this state: the specification, interface and review table; the reference model and
both Murphi models; the RTL of both levels at full size, frozen; the self-checking testbench, whose
twelve runs pass on the RTL at both levels; the constraints of both levels and modes; synthesis;
the floorplan, power grid, pins, scan chains, clock trees and routing of both levels to their GDS;
the partition's timing views; a whole sign-off run of the partition, and of the top up to its DRC,
mutant, clock and SDC checks, which had not finished; and CI through detailed routing at both
levels.

Open, each listed in `signoff/pending` with its figure:

- Top timing (`okehampton_dmc:slack`). Setup misses by 462 ps at SS, worst on the copy buffer's
  write data, which crosses 700 um from `u_sub3` to the west column in one `ck_core` cycle and needs
  a register stage that the frozen RTL lacks. Hold misses by 28.6 ps at FF into the partitions,
  and by 161 ps in shift mode on the reset inputs (`runs/top-route.rst`).
- Clock balance at the top (`clocks_okehampton_dmc`). The trunk reaches the partition pins in 480
  to 500 ps once routed, against about 352 ps where the top's tree was balanced to it, so the
  partitions' registers sit at 794 to 828 ps (650 ps allowed) and the boundary skew is 249.8 ps
  (120 ps allowed) (`runs/crossing-skew.rst`). About 34,000 hold buffers stand in the strip.
- Flat timing across the hierarchy (`flat_okehampton_dmc`) misses setup by 593 ps and hold by
  490 ps at SS in functional mode, on `u_sub3`'s DFI group, which sign-off's views do not show.
- Electrical limits: slew on ten pins of one net in the partition and on 79 load buffer inputs at
  the top, and six top ports without a buffer.
- Static IR drop: 1.62% in the partition, beside the repair table's SRAM, and 3.81% at the top over
  `u_sub3`, against 1.5% a level.
- Gate-level simulation stops in its first cycle at both levels on RTL assertions whose history
  registers start from a random state before any reset, so the netlists are not yet judged there.
- Equivalence of the final netlists with the RTL gets no answer within 1,500 s at either level. The
  synthesized partition is proved equal to its RTL, and sign-off's own equivalence proves each
  final netlist equal to its synthesized one.
- Idle power: 24.4% of full load on the partition's cells (15% allowed), cause not yet found; not
  run on the routed top.
- The testbench catches 22 of 30 mutants (73%) at each level against 85%, and 13 of 20 (65%) in
  control logic against 70% (`runs/mutant-sharpening.rst`).
- The sparing controller has no guaranteed share of one lane-bus slot in 16 `ck_half` cycles under
  full load (`doc/design_review.rst`, I12).
- The scan shift simulation has not flushed the top's 40 chains: its chain file describes only the
  top's own eight. The partition's eight chains pass it.
- Not run: the four-state reset check on the top's netlist, and the idle ratio on the routed top.
  The top's whole sign-off run had not finished its DRC, mutant, clock and SDC checks when this
  state was recorded.

The design is not signed off. `signoff/pending` lists each open sign-off item with its cause.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command of this repository) |
| `make` | both levels from the RTL to their GDS, with the partition's LEF and Liberty views |
| `make signoff` | `make`, then the sign-off command at each level and every project check (`scripts/checks.mk`); fails if any of them fails |
| `make pictures` | the layout pictures of both levels |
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
