# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The routed top level: the west column with the top's SRAMs, the strip with the lanes and the lane bus, and the four partitions along the south edge as their abstracts (layout of a4082e9, runs/area-relayout.rst)](runs/okehampton_dmc_route.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

The RTL is frozen at commit `501d730`, which holds the mends of eight defects that failing tests
showed and of the refused ACT pick of design review row W2 (`doc/specification.rst`, RTL freeze,
`runs/rtl-mends.rst` and `runs/area-relayout.rst`). Both levels were laid out with that RTL: the
partition from commit `de5b0ea` and the top from commit `a4082e9`, which commit `e8ce68f` rebuilds
to the same layout (the same global route and ECO, and the same sign-off slack). Timing is
sign-off's, on the routed layouts with extracted parasitics at SS (0.63 V, 100 C), TT and FF, with
the 5% derates and the specification's uncertainty, in the functional and shift modes. The top's
layout, timing, equivalence and DRC figures come from its whole sign-off run with `--record` at
commit `e8ce68f` (`runs/signoff.csv`), its bench, coverage, mutant, gate-level, power and IR
figures from a run of `--only` at commit `07a284c`, and its goals (die area and read rate) from one
at commit `03a8518`. The partition's layout and timing figures
come from its whole run with `--record` at commit `d56098d`, and the same bench-related, power and
IR figures from a run of `--only` at commit `07a284c`. The project's checks were run on the
rebuilt top, except the idle-power check, whose figures come from the layout of `a4082e9`.

The bench now holds a read stream of consecutive host lines on four lanes in step, on which the
slowest partition returns 846 lines per 1,000 `ck_half` cycles against 1,000. It closes
`test=random`, with the stream that crosses the partitions in turn, and that run fails at both
levels, on the RTL and on the netlists. The coverage and mutant checks stop before they measure,
because they need every run to pass, and the top's levels check fails because no whole run of the
partition has judged it in this state. Six egress entries a lane give 1,000 on the RTL, but the top
does not lay out with them within its die area limit (`runs/consecutive-read-rate.rst`). Every other
check of both levels passes.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Clock | 952.38 ps | setup +4.2 ps, hold +8.3 ps | setup +7.5 ps, hold +9.5 ps | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +10.1 ps, hold +9.1 ps | `make check-flat` |
| Read rate (`test=workload`, and the streams that cross the partitions in `test=random`) | at least 1,000 lines per 1,000 `ck_half` cycles | the top's figures, from the same bench | 1,000; 1,000 with the lanes crossing the partitions in turn; **846** with consecutive host lines (miss) | testbench |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | 4 | testbench |
| Testbench | every run passes | 14 of 15 items (`test=random` fails, open) | 15 of 16 items (`test=random` fails, open) | sign-off bench check |
| Gate-level simulation | every run from three random starts and all ones | 22 of 24 (`test=random` fails on both netlists, open) | 22 of 24 (the same, open) | sign-off gatesim |
| Insertion delay, `ck_core` | 650 ps | 294.3 ps inside the partition | partitions' registers up to 600.2 ps; top's up to 586.8 ps | crossing-skew report |
| Skew within a partition | 60 ps | 16.1 ps | | crossing-skew report |
| Skew across the boundary | 120 ps | | 113.6 ps | crossing-skew report |
| Idle power | at most 15% of full load | 13.5% | 13.6% for the whole block (29.3 mW idle, 214.8 mW under the workload) | `make check-idle-LEVEL` |
| SLVT share | at most 35% of cells | 5.4% synthesized | 1.2% synthesized | `make check-slvt-LEVEL` |
| Utilization at start | 62% | 63.0% (one point over, for the die area) | 62.0% (strip 118 um) | floorplan check, within two points |
| Die area | 30,100 um2 and 230,000 um2 | 29,947 um2 | 229,331 um2 | sign-off goals |
| Top channels | at most 12 um | | 10 um | floorplan check |
| Static IR drop | 1.5% a level | 0.53% worst rail (69.3 mW) | 1.14% worst rail (386.1 mW for the block, with each partition copy at the 71.18 mW of its last whole run) | sign-off ir |
| Slew | 320 ps | 278.8 ps | passes | sign-off electrical |
| Size | 1.5 times the 144,000 and 68,000 planned cells | 73,353 synthesized | 84,218 synthesized | synthesis, sign-off size |
| RTL coverage | 90% of lines and branches | not measured while `test=random` fails (open); 98.5% and 94.9% with the bench of `d56098d` | the same (open); 98.2% and 94.7% with the bench of `d56098d` | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | not counted while `test=random` fails (open); 80% and 75% with the bench of `d56098d` | the same (open); 80% and 70% with the bench of `d56098d` | sign-off mutants |
| Equivalence, RTL to final netlist | proved | proved in 3 jobs | proved in 3 jobs | `make check-equivalence-LEVEL` |
| Scan shift | every chain flushed | 8 of 8 | 40 of 40 | `make check-scan` |
| DRC and LVS | clean | DRC (61 of 304 windows) and LVS pass | DRC (474 of 2,368 windows) and LVS pass | sign-off drc, lvs |
| Router violations | none | 0 | 0 | detailed router |

The read rates with the lanes crossing the partitions and with consecutive host lines are the bench's
`FIGURE crossing_lines_per_kcycle` and `FIGURE consecutive_lines_per_kcycle`.
The utilization row is the specification's 62% at the start of placement, which the floorplan
check holds to within two points. The partition is laid out at 63% so that both levels' dies keep
their area limits with the mends' cells (`runs/area-relayout.rst`).

## Instance counts

Synthesized counts come from synthesis of the frozen RTL, and placed counts from the layouts above:
standard cells after placement with scan flops and repair buffers, without tap cells.

| Level | Synthesized cells | Placed cells | SRAMs |
|---|---|---|---|
| `dmc_subchannel`, each of four | 73,353 | 83,388 | 8 |
| `okehampton_dmc`, its own | 84,218 | 120,648 | 4 |
| Whole block | 377,630 | 454,200 | 36 |
| First plan | 320,000 instances | | 36 |

## What is closed and what is open

Closed in this state: the specification, interface and review table, with the independent review of
the idle gates (rows V1 to V7); the reference model and both Murphi models; the RTL of both levels
at full size, with the mends of the refresh and repair waits, long tRFC values, the scheduler's
bound on a passed-over request and its ACT order, a refused ACT pick's place, the refresh after a
`ck_quarter` reset, the reset overlap that makes a cold start, the egress room decision with four
entries, and the job's lines done, each with a testbench check that failed before its mend
(`runs/rtl-mends.rst`, `runs/area-relayout.rst`); the self-checking testbench, whose runs pass on the
RTL but for the consecutive stream that closes `test=random`; the constraints of both levels and modes; synthesis; the floorplan, power grid, pins, scan
chains, clock trees and routing of both levels to their GDS, within both die-area limits; the
partition's whole sign-off but for the bench, coverage, gate-level simulation and mutants, which
the consecutive stream holds open; the top's slack, slew and DRC at sign-off, with a
scripted ECO on the routed database (93 SLVT swaps, 2,971 hold pads and a slew repair of 45 nets);
flat timing across the hierarchy; insertion delay and skew within a partition and across the
boundary; the idle ratio of the whole block on the layouts handed over (13.6%); the static drop of
both levels; equivalence of both levels from the RTL to the final netlist; the scan shift of all 40
chains; repeatable layouts at a fixed thread count; and the hand-off views of both levels written
from these layouts, with every check of `make check-handoff` passing.

Open, each listed in `signoff/pending` with its figure and cause, or below:

- Read rate with consecutive host lines: when the four lanes read consecutive host lines in step,
  the slowest partition returns 846 lines per 1,000 `ck_half` cycles against 1,000. Each partition
  then returns its lines out of turn, and two partitions often offer one lane at an edge while
  another lane's response waits, which four egress entries a lane can't absorb. Six entries give
  1,000 on the RTL (commits `d90833e` and `0ef5e20`), but the top's die keeps its area limit with
  them only at 62.5% utilization or more, where three different layouts did not route
  (`runs/consecutive-read-rate.rst`). The top keeps four entries, so `test=random` fails at both
  levels on the RTL and on the netlists, and design review row I17 stays open.
- Mutants: the check stops before counting while `test=random` fails. With the bench of
  `d56098d` the partition's bench caught 24 of 30 and the top's 24 of 30, against 26 of 30, and
  both passed in control logic. By reasoning, not proof, each survivor left but the top's survivor 1
  is equal to the RTL in legal use or at every port, or changes only order, speed or power. Two of
  the partition's survivors show only inside the design, which sign-off's bench rules keep the bench
  from probing (`runs/area-relayout.rst`, Mutants).
- The top's boundary timing on the views: 17 shift-mode setup groups where the single views carry
  the divided clocks' margins, with over 8 ns of slack, and one functional hold group (`u_sub3`
  status at SS, 11.3 ps apart with 251 ps of slack) whose cause is not found.
- The partition's utilization at the start of placement is 63.0%, one point over the
  specification's 62%, so that both dies keep their area limits.
- Known limits of the mends, none of them fixed:
  - The scheduler's bound on a passed-over request (39,000 `ck_core` cycles with refresh off,
    82,000 with it on) is derived and loose, and the 280 cycles in which an urgent request issues
    were not simulated at the largest register values.
  - A bank whose waiting row hits vanish without a command to it stays held until the urgent
    request frees it, up to about 800 cycles.
  - Resets of `rst_quarter_n` closer together than tREFI postpone refresh without limit, which the
    interface now asks you to avoid (row W1).
  - The bench's hosts change `host_rspN_ready` in every `ck_core` cycle, which the interface does
    not ask of a host, and a cold start after traffic is not simulated.
- The bench's check that caught the top's survivor 1 no longer reaches its corner with the
  scheduler of `501d730`, because it depends on the random run's timing.
- Not run: a release, and the idle-power check on the rebuilt top, whose layout repeats the one that
  gave 13.6% (the other project checks were run again on it with the same figures). The partition's
  whole sign-off run of this state was stopped after its layout, timing, equivalence and RTL checks
  had passed, to keep memory for the top's, and its bench-related checks ran in a run of `--only`.
  CI was not run as one script on this state before landing.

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
