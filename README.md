# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The top level's floorplan after placement: the west column with the top's SRAMs, the four partitions along the south edge and the strip above them (run top-strip)](runs/okehampton_dmc_small.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

All figures come from commit `48af53b`, from the run of `make ci` on that commit, unless a row
says otherwise. Timing is at SS (0.63 V, 100 C) with the 5% derates and the specification's
uncertainty, and hold is also checked at FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition | 952.38 ps | routed (commit `5d89101`): setup +3.0 ps; hold met at SS, -1.1 ps at FF on 1 input endpoint (open) | sign-off slack, run 2 of `runs/partition-port-hold.rst` |
| Clock, top | 952.38 ps | placed, before its clock tree: WNS -543.6 ps (open) | flow report at placement |
| Read rate (`test=workload`) | at least 1,000 lines per 1,000 `ck_half` cycles | 1,000 | testbench, `runs/read-rate.rst` |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | testbench |
| Testbench | twelve runs pass | 12 of 12 at both levels | sign-off bench check |
| Insertion delay, `ck_core` | 650 ps | partition tree 271 to 343 ps (commit `5d89101`); top trunk trial 267.4 ps to `u_sub3`; top tree not built | flow reports, `runs/top-strip.rst` |
| Skew within a partition | 60 ps | 71.7 ps after the tree, 70.5 ps routed (commit `5d89101`, open) | flow report at SS with derates, run 2 of `runs/partition-port-hold.rst` |
| Skew across the boundary | 120 ps | not measured (the top has no clock tree) | |
| Idle power | at most 15% of full load | not measured | |
| SLVT share | at most 35% of cells | partition 8.4% routed, top 8.8% placed | `make check-slvt-LEVEL` |
| Utilization at start | 62% | partition 62.1%, top 62.0% (strip 112.8 um) | floorplan check |
| Top channels | at most 12 um | 10 um | floorplan |
| Static IR drop | 3% per rail (1.5% a level) | not run | |
| Partition size | about 72,000 cells | 70,198 at `QUEUE_DEPTH` 48 | synthesis |
| Top size | 34,000 planned, locked ceiling 68,000 | 69,982 (open) | synthesis |
| RTL coverage | 90% of lines and branches | 98.4% and 94.1% (commit `2d5f26b`) | `signoff run --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 73% and 65%, partition 73% and 65% (commit `e820442`, open) | sign-off mutant check, `runs/mutant-sharpening.rst` |

## What is closed and what is open

Closed in this state: the specification, interface and review table; the reference model and
both Murphi models; the RTL of both levels at full size; the self-checking testbench, whose twelve
runs all pass on the RTL; the constraints of both levels and modes; synthesis; the floorplan, power
grid, pins and placement of both levels; the partition's scan chains, clock tree, routing, GDS and
timing views; the project's own checks; and CI.

Open, each listed in `signoff/pending` or below:

- The partition misses hold by 1.1 ps at FF on one endpoint fed by `spr_cmd_op[1]`, whose
  loads have no setup slack left for a pad, and fails sign-off's slew limit on one net that the
  setup repair sized (346 ps against 320 ps at SS).
- The top misses setup by about 0.54 ns at placement. Part of it is the partitions' clock latency
  against the top's ideal clock, which goes away with the top's clock tree, and part is long
  paths across the strip (`runs/top-strip.rst`).
- The top has 69,982 cells against the locked ceiling of 68,000. The register stages that the
  strip's timing needs cost about 3,000 cells.
- Partition skew is 70.5 ps against 60 ps. The SRAMs now sit among the registers, and the spread
  is set by a lockup latch early on the tree and the gearbox's registers late on it.
- The testbench catches 73% of the mutants against 85%, and 65% in control logic against 70%,
  at both levels. The survivors that can break an outcome still need tests.
- The sparing controller has no guaranteed share of one lane-bus slot in 16 `ck_half` cycles under
  full load (`doc/design_review.rst`, I12).
- Not yet run: the top's clock tree and routing, a whole sign-off run of either level, equivalence,
  flat timing with parasitics, the idle ratio, the crossing-skew report, IR drop, DRC and LVS.

The design is not signed off. `signoff/pending` lists each open sign-off item with its cause.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command of this repository) |
| `make` | both levels from the RTL through the layout stages that are set up |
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
