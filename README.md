# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The routed top level: the west column with the top's SRAMs, the strip with the lanes and the lane bus, and the four partitions along the south edge as their abstracts (layout of fda7fd2, runs/closure-round.rst)](runs/okehampton_dmc_route.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

The RTL is frozen at commit `fda7fd2`, which holds the register stages across the strip and the
fixes of the placed top's paths (`doc/specification.rst`, RTL freeze). Both layouts were built in
this state: the partition at `f012658` (rebuilt unchanged at `360d5ca`), and the top at `fda7fd2`
on that partition. Later commits up to `8b89709` change only the testbench, checks and documents,
and the sign-off and own checks of the top ran from `8b89709` (`runs/closure-round.rst`). Commits
after `8b89709` change the partition views' margins and the selection of the `cfg_` and `sts_`
multicycle paths. With those views and constraints (commit `fda64b7`), sign-off's slack check
passes on the same top layout; `make` would build the top again on them, and that layout was not
run. Timing is sign-off's,
on the routed layouts with extracted parasitics at SS (0.63 V, 100 C), TT and FF, with the 5%
derates and the specification's uncertainty, in the functional and shift modes.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Clock | 952.38 ps | setup passes; hold -1.5 ps at FF on 2 ends (open) | setup +7.1 ps, hold +9.0 ps (views and constraints of `fda64b7`); -892.6 ps on 84 `cfg_`/`sts_` ends with those of `8b89709` | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +7.2 ps, hold +3.5 ps | `make check-flat` |
| Read rate (`test=workload`) | at least 1,000 lines per 1,000 `ck_half` cycles | 1,000 | 1,000 | testbench |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | 4 | testbench |
| Testbench | every run passes | 15 of 15 items | 16 of 16 items | sign-off bench check |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 | 24 of 24 | sign-off gatesim |
| Insertion delay, `ck_core` | 650 ps | 292.7 ps inside the partition | top's registers 618.9 ps, partitions' registers 601.1 ps | crossing-skew report |
| Skew within a partition | 60 ps | 23.4 ps | | crossing-skew report |
| Skew across the boundary | 120 ps | | 107.8 ps | crossing-skew report |
| Idle power | at most 15% of full load | 26.7% (open) | 30.4% for the whole block (open) | `make check-idle-LEVEL` |
| SLVT share | at most 35% of cells | 2.8% routed | 0.9% routed | `make check-slvt-LEVEL` |
| Utilization at start | 62% | 62.1% | 61.9% (strip 114.8 um) | floorplan check |
| Top channels | at most 12 um | | 10 um | floorplan check |
| Static IR drop | 1.5% a level | 0.75% VDD, 0.56% VSS | 1.01% VDD, 0.92% VSS | sign-off ir |
| Slew | 320 ps | 322.9 ps on 17 pins (open) | 353.7 ps on 107 pins (open) | sign-off electrical |
| Size | top ceiling 68,000 cells | 70,190 synthesized | 75,612 synthesized (sign-off size check passes) | synthesis, sign-off size |
| RTL coverage | 90% of lines and branches | passes | passes | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 76.7% and 70% (all modules open) | 73.3% and 70% (all modules open) | sign-off mutants (`runs/mutant-survivors.rst`) |
| Equivalence, RTL to final netlist | proved | proved in 3 jobs | proved in 3 jobs | `make check-equivalence-LEVEL` |
| Scan shift | every chain flushed | 8 of 8 | 40 of 40 | `make check-scan` |
| DRC and LVS | clean | DRC and LVS pass | LVS passes; DRC not finished at landing | sign-off drc, lvs |
| Router violations | none | 0 | 0 | detailed router |

The partition's figures come from its whole sign-off run on the layout of `f012658`, with its
routing check and constraint audit run again alone, and its mutant figures from the testbench of
`8b89709` (`runs/mutant-survivors.rst`). The repeat of the same inputs gives byte-identical
databases at every stage of both levels (`runs/repeat-run.rst`).

## Instance counts

Synthesized counts come from synthesis of the frozen RTL, and placed counts from the layouts of this
state (partition `f012658`, top `fda7fd2`): standard cells after placement with scan flops and
repair buffers, without tap cells (`runs/closure-round.rst`).

| Level | Synthesized cells | Placed cells | SRAMs |
|---|---|---|---|
| `dmc_subchannel`, each of four | 70,190 | 78,705 | 8 |
| `okehampton_dmc`, its own | 75,612 | 109,839 | 4 |
| Whole block | 356,372 | 424,659 | 36 |
| First plan | 320,000 instances | | 36 |

## What is closed and what is open

Closed in this state: the specification, interface and review table; the reference model and
both Murphi models; the RTL of both levels at full size, frozen again with register stages on every
top path that crossed more than about 450 um of the die and with the sparing controller's share of
one lane-bus slot in 16 `ck_half` cycles; the self-checking testbench, whose runs pass on the RTL
and on both netlists of each level; the constraints of both levels and modes; synthesis; the
floorplan, power grid, pins, scan chains, clock trees and routing of both levels to their GDS;
clock insertion and skew within their limits (`runs/clock-insertion.rst`); flat timing across the
hierarchy; the top's setup and hold at sign-off; a buffer at every port; the static drop at both levels (partition 0.75%, top 1.01%, from 1.62% and 3.85%); equivalence of
both levels from the RTL to the final netlist, stage by stage (`runs/equivalence.rst`); the scan
shift of all 40 chains; repeatable layouts at a fixed thread count (`runs/repeat-run.rst`); the
hand-off views and their checks (`make handoff`, `runs/handoff-views.rst`); and CI through
detailed routing at both levels.

Open, each listed in `signoff/pending` with its figure and cause:

- The placed top misses 5% of the period: -128.0 ps at placement, -82.1 ps on `ck_core`, where the
  arbiter's copies of its first-slot flag sit 500 um from request FIFO 3 (`runs/closure-round.rst`).
  Repair after the tree closes it.
- Partition hold (`dmc_subchannel:slack`): 1.5 ps short at FF on two ends behind the sparing port,
  where setup leaves 3.6 to 4.3 ps and no pad fits.
- Slew on the scan enable pins behind repair's rebuffers: 322.9 ps on 17 partition pins and
  353.7 ps on 107 top pins, against 320 ps. The flow holds `scan_en` constant, so no repair sees
  those nets.
- Idle power: 26.7% of full load on the partitions and 30.4% on the whole block (15% allowed).
  Registers on clocks that never gate, the refresh gate held open through tRFC and the bench's
  random read data account for it, and each fix needs the RTL (`runs/idle-power.rst`).
- Mutants: 23 of 30 (76.7%) at the partition and 22 of 30 (73.3%) at the top against 85%; control
  logic passes at both (`runs/mutant-survivors.rst`).
- The top's hierarchy check (`levels`) stays open while the partition is open at its own level.
- The top's boundary timing on the views (`boundary_okehampton_dmc`): one group, `u_sub1`'s `sts_`
  hold at SS, reads 16.1 ps more on the views than flat.
- Not finished or not run: the top's whole sign-off run had passed every check it had finished at
  landing (lock, size, structure, design, placement, crossings, bench, equiv, coverage, grid,
  parasitics, power, corners, rtl, gatesim, lvs, macros and ir, with slack and electrical open as
  above), and its DRC, routing, constraint audit and mutant checks had not ended; a whole sign-off
  of the partition on the testbench of this state (its function checks ran on the testbench of
  `f012658`); `make handoff` on these layouts; the release; and CI's run time in this state.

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
