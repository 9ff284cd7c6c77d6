# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The routed top level: the west column with the top's SRAMs, the strip with the lanes and the lane bus, and the four partitions along the south edge as their abstracts (layout of cc43d1a, runs/top-drop-and-tree.rst)](runs/okehampton_dmc_route.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

The RTL is frozen at commit `d2dbca4`, which adds clock gates for idle power to the register stages
and placed-path fixes of `fda7fd2` (`doc/specification.rst`, RTL freeze). The partition was laid out
from commit `2e246e9`, which holds that RTL, the test control slew repair and the sparing inputs'
earliest change (`runs/test-control-slew.rst`), and no later commit changes its layout. The top was
laid out from commit `cc43d1a`, which adds the SRAM clock branch, the SLVT tree and the denser mesh
over the partitions (`runs/top-drop-and-tree.rst`), and finished by the routed ECO of `5d6c139`
(`runs/top-routed-eco.rst`), whose figures the top's column gives unless it names `bf850ac`. Later commits change only the pending
list, the testbench and its mutant checks (`runs/mutant-survivors-3.rst`), records, documents and
comments in the top's clock scripts, and no command of a layout step (the rebuild from `41dc67f` was not run). Timing is
sign-off's, on the routed layouts with
extracted parasitics at SS (0.63 V, 100 C), TT and FF, with the 5% derates and the specification's
uncertainty, in the functional and shift modes (`signoff run ... --only slack,electrical`); the other
figures come from the project's checks on the same layouts (`runs/idle-gates-layout.rst` for the
partition, `runs/top-drop-and-tree.rst` for the top).

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Clock | 952.38 ps | setup +5.5 ps, hold +9.6 ps | setup +14.8 ps, hold +3.3 ps (`5d6c139`, after the routed ECO) | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | passes on `bf850ac` (setup +8.6 ps, hold +7.8 ps); on `5d6c139` the functional SS session fails (open) | `make check-flat` |
| Read rate (`test=workload`) | at least 1,000 lines per 1,000 `ck_half` cycles | 1,000 | 1,000 | testbench |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | 4 | testbench |
| Testbench | every run passes | 15 of 15 items | 16 of 16 items | sign-off bench check |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 | 24 of 24 (`bf850ac`) | sign-off gatesim |
| Insertion delay, `ck_core` | 650 ps | 296.1 ps inside the partition | partitions' registers up to 605.9 ps; top's up to 585.2 ps | crossing-skew report |
| Skew within a partition | 60 ps | 25.7 ps | | crossing-skew report |
| Skew across the boundary | 120 ps | | 110.7 ps | crossing-skew report |
| Idle power | at most 15% of full load | 12.4% | 13.0% for the whole block | `make check-idle-LEVEL` |
| SLVT share | at most 35% of cells | 4.2% of the final netlist (3.0% synthesized) | 12.7% of the final netlist (0.9% synthesized) | `make check-slvt-LEVEL` |
| Utilization at start | 62% | 62.1% | 61.9% (strip 114.8 um) | floorplan check |
| Top channels | at most 12 um | | 10 um | floorplan check |
| Static IR drop | 1.5% a level | 0.50% VDD, 0.53% VSS | 0.97% VDD, 1.11% VSS, with each partition copy at its 68.79 mW | sign-off ir |
| Slew | 320 ps | 294.4 ps | passes (sign-off's electrical check) | sign-off electrical |
| Size | top ceiling 68,000 cells | 70,228 synthesized | 76,442 synthesized (sign-off size check passes) | synthesis, sign-off size |
| RTL coverage | 90% of lines and branches | 98.4% and 94.7% | 98.1% and 94.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 86.7% and 70% | 80% and 75% (all modules open) | sign-off mutants (`runs/mutant-survivors-3.rst`) |
| Equivalence, RTL to final netlist | proved | proved in 3 jobs | proved in 3 jobs | `make check-equivalence-LEVEL` |
| Scan shift | every chain flushed | 8 of 8 | 40 of 40 | `make check-scan` |
| DRC and LVS | clean | DRC and LVS pass | LVS passes on `bf850ac`; DRC not finished there | sign-off drc, lvs |
| Router violations | none | 0 | 0 | detailed router |

The partition's figures come from its whole sign-off run on the layout of `2e246e9` with
`--record` (`runs/signoff.csv`): 26 checks pass, mutants stay open, and `structure` failed only on an
allowance for three DFI read-valid bits that the zeroed read beats now read, which `d44b1b1` drops
(`--only structure` then passes). The mutant figures of both levels come from runs of
`--only design,bench,mutants` on the frozen RTL after the checks of `runs/mutant-survivors-3.rst`,
because the top's whole sign-off was not run on these layouts. The repeat of the
same inputs gives byte-identical databases at every stage of both levels (`runs/repeat-run.rst`).

## Instance counts

Synthesized counts come from synthesis of the frozen RTL, and placed counts from the partition's
layout of `2e246e9` and the top's of `cc43d1a`: standard cells after placement with scan flops and
repair buffers, without tap cells.

| Level | Synthesized cells | Placed cells | SRAMs |
|---|---|---|---|
| `dmc_subchannel`, each of four | 70,228 | 78,434 | 8 |
| `okehampton_dmc`, its own | 76,442 | 112,182 | 4 |
| Whole block | 357,354 | 425,918 | 36 |
| First plan | 320,000 instances | | 36 |

## What is closed and what is open

Closed in this state: the specification, interface and review table, with the independent review of
the idle gates (rows V1 to V7); the reference model and both Murphi models; the RTL of both levels at
full size, with register stages on every top path that crossed more than about 450 um of the die,
the sparing controller's share of one lane-bus slot in 16 `ck_half` cycles, and clock gates that
bring idle power to 13.0% of full load (`runs/idle-power.rst`); the self-checking testbench, whose
runs pass on the RTL; the constraints of both levels and modes; synthesis; the floorplan, power grid,
pins, scan chains, clock trees and routing of both levels to their GDS; the partition's setup, hold
and slew at sign-off, the sparing port's hold included; the top's slew and hold at sign-off, and
its clock insertion, with the SRAMs on a branch of their own and an SLVT tree, and the top's static
drop with the partitions' current, under a denser mesh (`runs/top-drop-and-tree.rst`); the scan enable slew at both levels
(`runs/test-control-slew.rst`); skew within a partition and across the boundary; a buffer at every
port; the partition's static drop; equivalence of both levels from the RTL
to the final netlist; the scan shift of all 40 chains; repeatable layouts at a fixed thread count;
the hand-off views and their checks (`make handoff`, `runs/handoff-views.rst`); and CI through
detailed routing at both levels.

Open, each listed in `signoff/pending` with its figure and cause, or below:

- Flat timing of the top of `5d6c139` fails its functional session at SS (-482.2 ps of setup,
  -418.1 ps of hold) in two runs, with the DFI budgets counted from the ideal clock edge, while the
  layout of `bf850ac`, one routed ECO step before it, passed (`flat_okehampton_dmc`,
  `runs/top-routed-eco.rst`). The cause was not found.
- The top's sign-off setup and hold now pass after a scripted ECO on the routed database (SLVT
  swaps and 2,360 hold pads at the inputs' registers), with hold at +3.3 ps on one scan path.
- The top's boundary timing on the views: two functional groups, `u_sub1`'s and `u_sub2`'s `sts_` hold at SS, 10.7 and 11.5
  ps apart, and 16 shift-mode setup groups where the single views carry the divided clocks' margins
  (`boundary_okehampton_dmc`, measured on the top of `bf850ac`).
- Mutants at the top: 24 of 30 (80%) on the RTL of `d2dbca4`, against 85%; control logic passes.
  Of the six survivors one changes only speed by a cycle, one only power, and four are equal in
  legal use or at every port (`runs/mutant-survivors-3.rst`). The partition passes with 26 of 30.
- Two weaknesses of the RTL that probes outside the testbench found, neither settled nor fixed
  (`runs/mutant-survivors-2.rst`, Not checked): with a tRCD above tRAS (160 against the reset 135)
  two reads that need a precharge of one bank never completed, each closing the row that the other
  opened; and with early activate off and a long tFAW, partition 3 gave an activate to a younger
  read while older reads waited. At the reset timing too, reads held through tRFC are activated
  with the second and third ACT of each four-activate window swapped, so the oldest-first rule does
  not hold there, and the bench allows that one swap (`runs/mutant-survivors-3.rst`, Not checked).
- The placed top misses 5% of the period on the arbiter's slot flags into request FIFO 3 (-124.8 ps
  on the top of `cc43d1a`), which repair after the tree closes; a register at the lane bus's
  output, not made, would take those paths apart.
- Not finished on these layouts: the top's whole sign-off of `bf850ac` passed every check it
  reached, LVS and gate-level simulation (24 of 24) among them, and was stopped before DRC, the
  constraint audit, routing and mutants (`runs/top-routed-eco.rst`); no whole run was made on
  `5d6c139`, and no release. The top's boundary check ran on `bf850ac` (two functional `sts_` hold
  groups 10.7 and 11.5 ps apart, and 16 shift-mode setup groups). The hand-off views were last
  written on the layouts of `2e246e9` (`runs/handoff-views.rst`). CI passed in 7,919 s on the
  landing before, against the 30 minutes aimed at, mostly the full-size flows and the mutant runs.

The design is not signed off.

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
