#!/usr/bin/env python3
# Idle ratio of standard-cell power

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cell_models, require, run_main  # noqa: E402

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONSTANT = re.compile(r"^(\d*'[bhd][0-9a-fA-FxzXZ]+|'[01])$")


def connection_list(body):
    """Pins and nets of one instance, from the text between its parentheses."""
    pins = []
    position = 0
    length = len(body)
    while True:
        position = body.find(".", position)
        if position < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[position:])
        if not match:
            raise CheckError(f"connection not understood: {body[position:position + 80]!r}")
        pin = match.group(1)
        index = position + match.end()
        depth = 0
        start = index
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char in "({":
                depth += 1
            elif char in ")}":
                if depth == 0 and char == ")":
                    break
                depth -= 1
            index += 1
        pins.append((pin, body[start:index].strip()))
        position = index + 1


def net_text(expression):
    """The net of a one-bit connection as the netlist writes it, or None for a constant or no net."""
    if not expression or CONSTANT.match(expression):
        return None
    if expression.startswith("{"):
        raise CheckError(f"a one-bit pin is wired to a concatenation: {expression[:80]}")
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        return name + " " + rest.strip() if rest.strip() else name + " "
    return expression


def read_netlist(path):
    """Standard cells of a flat netlist: (cell, instance name, [(pin, net)]), in file order."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise CheckError(str(error))
    module = re.search(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if not module:
        raise CheckError(f"no module in {path}")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise CheckError(f"{path} holds more than one module; the check needs a flat netlist")
    cells = []
    others = 0
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        if not STD_CELL.search(cell):
            others += 1
            continue
        name = name[1:] if name.startswith("\\") else name
        cells.append((cell, name, [(pin, net_text(net)) for pin, net in connection_list(body)]))
    if not cells:
        raise CheckError(f"no standard cells found in {path}")
    return module.group(1), cells, others


def watched_nets(cells):
    """Every net on a standard cell's pin, once, in order of first use."""
    nets = {}
    for _, _, pins in cells:
        for _, net in pins:
            if net is not None and net not in nets:
                nets[net] = len(nets)
    return nets


def models(args):
    """File list of the bench on the netlists, with the kit's cell models."""
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    root = os.path.abspath(args.root)
    files = [os.path.abspath(path) for path in args.netlist]
    files += cell_models(args.flow_home, out)
    models_dir = os.path.join(root, "rtl", "macro_models")
    files += [os.path.join(models_dir, name) for name in sorted(os.listdir(models_dir))]
    files += [os.path.join(root, path) for path in args.bench]
    files.append(os.path.join(root, "scripts", "idle_ratio.sv"))
    require(files)
    with open(os.path.join(out, "files.f"), "w") as target:
        target.write("\n".join(files) + "\n")
    print(f"idle_ratio: {len(files)} files listed in {out}/files.f")
    return 0


def window(args):
    """The activity window that a bench run printed."""
    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        raise CheckError(str(error))
    if not re.search(r"^BENCH PASS", text, re.M):
        raise CheckError(f"{args.log} does not end BENCH PASS, so its activity is not the test's")
    start = re.findall(r"^FIGURE idle_start_ns (\d+)$", text, re.M)
    end = re.findall(r"^FIGURE idle_end_ns (\d+)$", text, re.M)

    # Take the workload's refresh-free window, which it gives in ck_core cycles
    stream = re.findall(r"refresh-free window from cycle (\d+) to (\d+)$", text, re.M)
    if not start and stream:
        start = [str(int(int(stream[-1][0]) * args.period_ns))]
        end = [str(int(int(stream[-1][1]) * args.period_ns))]
    if not start or not end:
        raise CheckError(f"{args.log} prints neither idle_start_ns and idle_end_ns nor a refresh-free window")
    if int(end[-1]) <= int(start[-1]):
        raise CheckError(f"{args.log} gives an empty window {start[-1]} to {end[-1]} ns")
    print(f"{start[-1]} {end[-1]}")
    return 0


def judge(args):
    """Standard-cell power of the idle run against the workload's."""
    power = {}
    for path in args.reports:
        try:
            with open(path) as report:
                text = report.read()
        except OSError as error:
            raise CheckError(str(error))
        if not re.search(r"^idle_ratio: DONE", text, re.M):
            tail = "\n".join(text.strip().splitlines()[-8:])
            raise CheckError(f"{path} did not finish:\n{tail}")
        for run, scope, cells, annotated, total in re.findall(
                r"^idle_ratio: POWER (\S+) (\S+) cells ([\d.eE+-]+) annotated (\S+) of (\S+)$", text, re.M):
            power.setdefault(run, []).append((scope, float(cells), annotated, total))
    for run in ("idle", "workload"):
        if run not in power:
            raise CheckError(f"no power of the {run} run in {', '.join(args.reports)}")
    scopes = {scope for scope, *_ in power["idle"]} ^ {scope for scope, *_ in power["workload"]}
    if scopes:
        raise CheckError(f"scopes in one run only: {sorted(scopes)}")

    # Sum the levels and compare
    # Pins that the activity misses keep a default activity, so a name that fails to match must not pass.
    for run in ("idle", "workload"):
        for scope, watts, annotated, total in power[run]:
            print(f"idle_ratio: {run:8} {scope:40} {watts * 1e3:9.3f} mW, activity on {annotated} of {total} pins")
            if int(annotated) < args.least_annotated * int(total):
                raise CheckError(f"the {run} activity reaches only {annotated} of {total} pins of {scope}")
    idle = sum(watts for _, watts, *_ in power["idle"])
    workload = sum(watts for _, watts, *_ in power["workload"])
    if workload <= 0:
        raise CheckError("the workload draws no power")
    ratio = 100.0 * idle / workload
    print(f"idle_ratio: standard cells {idle * 1e3:.3f} mW idle, {workload * 1e3:.3f} mW under workload")
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle_ratio: {verdict} idle ratio {ratio:.1f}% (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


def watch(args):
    """A sampler of every net of a netlist, bound into its module with one port for each 64 nets."""
    module, cells, others = read_netlist(args.netlist)
    nets = list(watched_nets(cells))
    words = (len(nets) + 63) // 64
    sampler = f"idle_toggles_{module}"
    groups = []
    for word in range(words):
        group = nets[word * 64:word * 64 + 64]
        groups.append(list(reversed(group + ["1'b0"] * (64 - len(group)))))
    lines = [f"// Toggle counters for {module}, written by scripts/idle_ratio.py from {args.netlist}",
             f"module {sampler} (", ",\n".join(f"  input logic [63:0] word{word}" for word in range(words)), ");", "",
             f"  idle_toggles #(.WIDTH({len(nets)})) u_count ();", f"  bit [63:0] current [{words}];", "",
             "  always @(idle_ratio.sample) begin"]
    lines += [f"    current[{word}] = word{word};" for word in range(words)]
    lines += ["    u_count.take(current);", "  end", "", "endmodule", "",
              f"bind {module} {sampler} u_idle_toggles ("]
    lines.append(",\n".join(f"  .word{word}({{{', '.join(group)}}})" for word, group in enumerate(groups)))
    lines.append(");")
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"idle_ratio: {len(cells)} standard cells and {len(nets)} nets of {module} watched"
          f" ({others} other instances left out)")
    return 0


def saif_name(name):
    return re.sub(r"([\[\]\\/ ])", r"\\\1", name)


def saif(args):
    """Write a run's toggle counts as the activity of each standard cell's pins."""
    module, cells, _ = read_netlist(args.netlist)
    nets = watched_nets(cells)
    try:
        with open(args.toggles) as counts:
            header = counts.readline().split()
            rows = [line.split() for line in counts]
    except OSError as error:
        raise CheckError(str(error))
    if len(header) != 7 or header[0] != "window" or header[3] != "nets" or header[5] != "samples":
        raise CheckError(f"{args.toggles} does not start with its window")
    open_ps, last_ps, width, samples = int(header[1]), int(header[2]), int(header[4]), int(header[6])
    if width != len(nets) or len(rows) != width:
        raise CheckError(f"{args.toggles} counts {len(rows)} of {width} nets, the netlist has {len(nets)}")
    if samples < 2 or last_ps <= open_ps:
        raise CheckError(f"{args.toggles} has an empty window")

    # Take the samples' own spacing, since the bench's clock edges fall on whole picoseconds
    step = (last_ps - open_ps) / (samples - 1)
    duration = round(samples * step)
    if args.expect_ps and abs(duration - args.expect_ps) > 2 * step:
        raise CheckError(f"{args.toggles} counted {duration} ps, the window is {args.expect_ps} ps")
    toggles = [0] * width
    high = [0] * width
    for row in rows:
        index, count, high_samples = int(row[0]), int(row[1]), int(row[2])
        if count > samples or high_samples > samples:
            raise CheckError(f"{args.toggles}: net {index} has {count} toggles and {high_samples} samples high"
                             f" in {samples}")
        toggles[index] = count
        high[index] = round(high_samples * step)

    # Nest the cells under the scope of the level
    path = args.scope.split("/")
    with open(args.out, "w") as target:
        target.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        target.write(f"(DESIGN {module})\n(PROGRAM_NAME \"idle_ratio.py\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        target.write(f"(DURATION {duration})\n")
        for part in path:
            target.write(f"(INSTANCE {saif_name(part)}\n")
        for _, name, pins in cells:
            target.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, net in pins:
                if net is None:
                    continue
                index = nets[net]
                target.write(f"({pin} (T0 {duration - high[index]}) (T1 {high[index]}) (TX 0) (TC {toggles[index]}))\n")
            target.write("))\n")
        target.write(")" * len(path) + "\n)\n")
    clock = max(toggles)
    print(f"idle_ratio: {args.out}: {len(cells)} cells, {duration / 1000:.1f} ns, at most {clock} toggles on a net,"
          f" {sum(1 for count in toggles if count)} of {width} nets move")
    return 0


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ROOT_GATE = re.compile(r"(?:^|\.)u_(half|quarter|work)_gate\.")
GROUPS = (
    "clock tree above the root gates",
    "root gates",
    "clock tree of ck_half",
    "clock tree of ck_quarter",
    "clock tree of ck_work",
    "clock tree behind synthesis gates",
    "registers on ck_core",
    "registers on ck_half",
    "registers on ck_quarter",
    "registers on ck_work",
    "registers behind synthesis gates",
    "combinational logic",
)


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name).split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(top level)"


def classify(path, clock_ports):
    """Group and unit of every standard cell of a netlist, with the flops' clock domains."""
    _, cells, _ = read_netlist(path)
    loads = {}
    drivers = {}
    for index, (cell, _, pins) in enumerate(cells):
        for pin, net in pins:
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = index
            else:
                loads.setdefault(net, []).append((index, pin))
    group = {}
    domain = {}

    # Follow each clock from its port through buffers, inverters and gates to the registers
    queue = [(port, "ck_core", False) for port in clock_ports]
    seen = set()
    while queue:
        net, clock, below = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in loads.get(net, []):
            cell, name, pins = cells[index]
            if cell.startswith("ICG"):
                if pin != "CLK":
                    continue
                root = ROOT_GATE.search(name)
                group[index] = "root gates" if root else "clock tree behind synthesis gates"
                gated = "ck_" + root.group(1) if root else clock + "+"
                for out_pin, out_net in pins:
                    if out_pin == "GCLK" and out_net is not None:
                        queue.append((out_net, gated, True))
            elif pin == "CLK":
                if clock.endswith("+"):
                    group[index] = "registers behind synthesis gates"
                else:
                    group[index] = f"registers on {clock}"
                domain[index] = clock
            else:
                if not below:
                    group[index] = "clock tree above the root gates"
                elif clock.endswith("+"):
                    group[index] = "clock tree behind synthesis gates"
                else:
                    group[index] = f"clock tree of {clock}"
                for out_pin, out_net in pins:
                    if out_pin in OUTPUT_PINS and out_net is not None:
                        queue.append((out_net, clock, below))

    # Give the logic the unit of the nearest register that it feeds
    unit = {}
    frontier = []
    for index, (cell, name, pins) in enumerate(cells):
        if group.get(index, "").startswith("registers"):
            unit[index] = unit_of(name)
            frontier.append(index)
        elif index in group:
            unit[index] = "clock network"
    while frontier:
        following = []
        for index in frontier:
            for pin, net in cells[index][2]:
                if net is None or pin in OUTPUT_PINS or pin == "CLK":
                    continue
                driver = drivers.get(net)
                if driver is not None and driver not in unit:
                    unit[driver] = unit[index]
                    following.append(driver)
        frontier = following
    table = {}
    for index, (cell, name, _) in enumerate(cells):
        table[name] = (group.get(index, "combinational logic"), unit.get(index, "(outputs only)"), cell)
    return table


def read_power_table(path):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().split("\t")
            if header[0] != "instance":
                raise CheckError(f"{path} has no header")
            for line in table:
                name, cell, internal, switching, leakage = line.rstrip("\n").split("\t")
                rows[name] = (cell, float(internal), float(switching), float(leakage))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    return rows


def breakdown(args):
    """Idle and workload power by group and by unit, from the same runs as the ratio."""
    groups = {}
    units = {}
    leakage_vt = {}
    totals = {}
    for entry in args.part:
        scope, _, netlist = entry.partition("=")
        table = classify(netlist, args.clock_port)
        for run in ("idle", "workload"):
            rows = read_power_table(os.path.join(args.tables, f"{run}.{scope.split('/')[-1]}.tsv"))
            for name, (cell, internal, switching, leakage) in rows.items():
                if not STD_CELL.search(cell):
                    continue
                group, unit, _ = table.get(name, ("physical cells", "(physical)", cell))
                dynamic = internal + switching
                groups.setdefault(group, {}).setdefault(run, 0.0)
                groups[group][run] += dynamic
                groups.setdefault("leakage", {}).setdefault(run, 0.0)
                groups["leakage"][run] += leakage
                level = scope.split("/")[-1]
                key = (level if level.startswith("u_sub") else "top", unit)
                units.setdefault(key, {}).setdefault(run, 0.0)
                units[key][run] += dynamic + leakage
                flavor = STD_CELL.search(cell).group(1) if STD_CELL.search(cell) else "other"
                leakage_vt.setdefault(flavor, {}).setdefault(run, 0.0)
                leakage_vt[flavor][run] += leakage
                totals[run] = totals.get(run, 0.0) + dynamic + leakage

    # Print the groups, then the units that draw most in idle
    workload = totals.get("workload", 0.0)
    if workload <= 0:
        raise CheckError("no workload power in the tables")
    print(f"idle_ratio: {'group':40} {'idle mW':>9} {'load mW':>9} {'idle/load':>9} {'of idle':>8}")
    order = [group for group in GROUPS + ("physical cells", "leakage") if group in groups]
    for group in order:
        idle = groups[group].get("idle", 0.0)
        load = groups[group].get("workload", 0.0)
        share = f"{100 * idle / load:8.1f}%" if load > 0 else "        -"
        print(f"idle_ratio: {group:40} {idle * 1e3:9.3f} {load * 1e3:9.3f} {share} {100 * idle / totals['idle']:7.1f}%")
    for flavor in sorted(leakage_vt):
        idle = leakage_vt[flavor].get("idle", 0.0)
        print(f"idle_ratio:   leakage of {flavor:29} {idle * 1e3:9.3f}")
    print(f"idle_ratio: {'all standard cells':40} {totals['idle'] * 1e3:9.3f} {workload * 1e3:9.3f}"
          f" {100 * totals['idle'] / workload:8.1f}%")
    merged = {}
    for (level, unit), runs in units.items():
        name = f"{'partitions' if level.startswith('u_sub') else 'top'} {unit}"
        for run, watts in runs.items():
            merged.setdefault(name, {}).setdefault(run, 0.0)
            merged[name][run] += watts
    print(f"idle_ratio: {'unit (four partitions summed)':40} {'idle mW':>9} {'load mW':>9} {'idle/load':>9} {'of idle':>8}")
    for name, runs in sorted(merged.items(), key=lambda item: -item[1].get("idle", 0.0))[:args.units]:
        idle = runs.get("idle", 0.0)
        load = runs.get("workload", 0.0)
        share = f"{100 * idle / load:8.1f}%" if load > 0 else "        -"
        print(f"idle_ratio: {name:40} {idle * 1e3:9.3f} {load * 1e3:9.3f} {share} {100 * idle / totals['idle']:7.1f}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("models")
    step.add_argument("--out", required=True)
    step.add_argument("--netlist", nargs="+", required=True)
    step.add_argument("--bench", nargs="+", required=True)
    step.add_argument("--root", default=".")
    step.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    step = commands.add_parser("window")
    step.add_argument("log")
    step.add_argument("--period-ns", type=float, default=0.952381)
    step = commands.add_parser("watch")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("saif")
    step.add_argument("--netlist", required=True)
    step.add_argument("--toggles", required=True)
    step.add_argument("--scope", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--expect-ps", type=int, default=0)
    step = commands.add_parser("breakdown")
    step.add_argument("--tables", required=True)
    step.add_argument("--part", action="append", required=True, help="SCOPE=NETLIST")
    step.add_argument("--clock-port", action="append", default=None)
    step.add_argument("--units", type=int, default=15)
    step = commands.add_parser("judge")
    step.add_argument("reports", nargs="+")
    step.add_argument("--limit", type=float, default=15.0)
    step.add_argument("--least-annotated", type=float, default=0.95)
    args = parser.parse_args()
    if args.command == "breakdown" and not args.clock_port:
        args.clock_port = ["ck_core"]
    return {"models": models, "window": window, "watch": watch, "saif": saif, "breakdown": breakdown,
            "judge": judge}[args.command](args)


if __name__ == "__main__":
    run_main("idle_ratio", main)
