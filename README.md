# Okehampton-DMC

Okehampton-DMC is the DDR5 memory controller of a CXL memory expander, in ASAP7 at 1.05 GHz. The
expander's two DDR5-8400 channels make four 32-bit subchannels, and each is served by one
partition, `dmc_subchannel`, which is hardened once and placed four times (`u_sub0` to `u_sub3`)
in the top level, `okehampton_dmc`. The top holds the four 512-bit host lanes, the address
interleave, the sparing controller with its master remap log, and the registers. A partition
activates a read's row as soon as the read arrives, while its remap and post-package-repair
tables are read, and it can copy a row into a spare row while traffic to that row goes on.

![The routed top level: the west column with the top's SRAMs, the strip with the lanes and the lane bus, and the four partitions along the south edge as their abstracts (layout of bb335e3, runs/consecutive-read-rate.rst)](runs/okehampton_dmc_route.png)

The design is **not signed off**. The tables below say what is met, what is open and which run
gave each figure.

## Targets and results

The RTL is frozen at commit `110ecc9`. It holds the mends of eight defects that failing tests showed,
of the refused ACT pick of design review row W2, and the partitions' turns at the lanes, which give
four lanes reading consecutive host lines one line per `ck_half` cycle (rows I17 and X1 to X4,
`doc/specification.rst`, Top and RTL freeze, and `runs/consecutive-read-rate.rst`). Both levels were
laid out from that RTL with the flow of commit `75a92be`. Timing is sign-off's, on the routed
layouts with extracted parasitics at SS (0.63 V, 100 C), TT and FF, with the 5% derates and the
specification's uncertainty, in the functional and shift modes. The partition's figures come from its
whole sign-off run with `--record` at commit `110ecc9`, on the same RTL and partition flow, and the
top's from its whole run with `--record` at commit `75a92be` (`runs/signoff.csv`). That run gives
SIGNOFF FAIL with 26 checks passed, failed on slack by one DFI input (2.2 ps), which
`signoff/pending` has listed since, and open on mutants and levels. The project's checks were run on
the same layouts, except the boundary, scan, floorplan, route and netlist reset checks, which ran on
the top of `bb335e3`; the last SLVT swaps of `75a92be` change only the threshold voltage of some of its
cells, with the same footprints and wires.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Clock | 952.38 ps | setup +4.3 ps, hold +4.1 ps | setup **-2.2 ps** on one DFI input (listed), hold +6.9 ps | sign-off slack |
| Flat timing across the hierarchy | no negative slack | | setup +8.5 ps, hold +6.9 ps | `make check-flat` |
| Read rate (`test=workload`, and the streams that cross the partitions in `test=random`) | at least 1,000 lines per 1,000 `ck_half` cycles | the top's figures, from the same bench | 1,000; 1,000 with the lanes crossing the partitions in turn; 1,000 with consecutive host lines | testbench |
| Activate latency (`test=latency`) | at most 6 `ck_core` cycles | 4 | 4 | testbench |
| Testbench | every run passes | 15 of 15 items | 16 of 16 items | sign-off bench check |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 | 24 of 24 | sign-off gatesim |
| Insertion delay, `ck_core` | 650 ps | 295.8 ps inside the partition | partitions' registers up to 605.6 ps; top's up to 605.4 ps | crossing-skew report |
| Skew within a partition | 60 ps | 29.2 ps | | crossing-skew report |
| Skew across the boundary | 120 ps | | 102.5 ps | crossing-skew report |
| Idle power | at most 15% of full load | 14.0% (17.96 mW idle, 128.21 mW under the workload) | 14.2% for the whole block (31.2 mW idle, 220.4 mW under the workload) | `make check-idle-LEVEL` |
| SLVT share | at most 35% of cells | 5.4% synthesized | 1.2% synthesized | `make check-slvt-LEVEL` |
| Utilization at start | 62% | 63.1% (one point over, for the die area) | 62.0% | floorplan check, within two points |
| Die area | 30,100 um2 and 230,000 um2 | 29,908 um2 | 229,113 um2 | sign-off goals |
| Top channels | at most 12 um | | 10 um | floorplan check |
| Static IR drop | 1.5% a level | 0.75% worst rail (69.6 mW) | 1.11% worst rail (382.9 mW for the block, with each partition copy at the 69.6 mW of its whole run) | sign-off ir |
| Slew | 320 ps | passes | passes | sign-off electrical |
| Size | 1.5 times the 144,000 and 68,000 planned cells | 72,711 synthesized | 84,276 synthesized | synthesis, sign-off size |
| RTL coverage | 90% of lines and branches | 98.5% and 95.0% | 98.2% and 94.8% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | **83.3%** (open) and 75% | **80%** (open) and 70% | sign-off mutants |
| Equivalence, RTL to final netlist | proved | proved | proved | sign-off equiv, `make check-equivalence-LEVEL` |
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
| `dmc_subchannel`, each of four | 72,711 | 82,829 | 8 |
| `okehampton_dmc`, its own | 84,276 | 120,620 | 4 |
| Whole block | 375,120 | 451,936 | 36 |
| First plan | 320,000 instances | | 36 |

## What is closed and what is open

Closed in this state: the specification, interface and review table, with the independent reviews of
the idle gates (rows V1 to V7) and of the partitions' turns at the lanes (rows X1 to X4); the
reference model and both Murphi models; the RTL of both levels at full size, with the mends of the
refresh and repair waits, long tRFC values, the scheduler's bound on a passed-over request and its
ACT order, a refused ACT pick's place, the refresh after a `ck_quarter` reset, the reset overlap that
makes a cold start, the egress room decision with four entries, the job's lines done, and the read
rate with consecutive host lines, each with a testbench check that failed before its mend
(`runs/rtl-mends.rst`, `runs/area-relayout.rst`, `runs/consecutive-read-rate.rst`); the
self-checking testbench, all of whose runs pass on the RTL and on the netlists; the constraints of
both levels and modes; synthesis; the floorplan, power grid, pins, scan chains, clock trees and
routing of both levels to their GDS, within both die-area limits; the partition's whole sign-off but
for mutants; the top's whole sign-off but for one DFI input's setup (2.2 ps), mutants and levels; flat timing across the hierarchy; insertion delay and
skew within a partition and across the boundary; the idle ratio of both levels; the static drop of both levels; equivalence of both levels from the RTL to the final netlist; the scan
shift of all 40 chains; repeatable layouts at a fixed thread count; and the hand-off views of both
levels written from these layouts, with every check of `make check-handoff` passing.

Open, each listed in `signoff/pending` with its figure and cause, or below:

- Mutants: the partition's bench catches 25 of 30 and the top's 24 of 30, against 26 of 30, and both
  pass in control logic. By reasoning, not proof, each survivor left but the top's survivor 1 is
  equal to the RTL in legal use or at every port, or changes only order, speed or power. Two of the
  partition's survivors show only inside the design, which sign-off's bench rules keep the bench
  from probing (`runs/area-relayout.rst`, Mutants).
- The top's levels check, which needs the partition's whole run to pass, while that run is open on
  mutants alone.
- The top's boundary timing on the views: 19 shift-mode setup groups where the single views carry
  the divided clocks' margins, with over 7.7 ns of slack, and two functional hold groups (`u_sub2`
  and `u_sub3` status at SS, 11.1 and 11.3 ps apart with over 145 ps of slack) whose cause is not
  found (measured on the layouts of `bb335e3`, before the last SLVT swaps).
- The partition's utilization at the start of placement is 63.1%, one point over the
  specification's 62%, so that both dies keep their area limits.
- Rates of fewer than four lanes reading consecutive host lines in step are not stated. In a probe,
  two lanes gave 944 to 971 lines per 1,000 `ck_half` cycles, against 962 to 973 with a pick that
  ignores the lanes (design review X2).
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
  - No bound on the wait of a line behind a slow lane is derived. The bench checks 2,000 `ck_core`
    cycles for one read at each phase of one slow lane.
- The bench's check that caught the top's survivor 1 no longer reaches its corner with the
  scheduler of `501d730`, because it depends on the random run's timing.
- The top's sign-off slack: one DFI input (`dfi3_rddata[158]` into `u_sub3`) misses setup by 2.2 ps at
  SS, because the DFI's budget counts from the mean clock arrival at the top's registers, which the
  top's tree now reaches after the partitions' registers to keep the boundary skew within its limit.
  Flat timing meets the same inputs by 10.8 ps. Every other endpoint and every hold check passes.
- Not run: a release, and CI as one script on this state before landing.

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
