#!/usr/bin/env python3
# Insertion delay and crossing skew

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, run_main  # noqa: E402

PICOSECONDS = 1e12


class Level:
    def __init__(self, path):
        self.path = path
        self.registers = {}
        self.paths = {}
        self.blocks = {}
        try:
            with open(path) as table:
                lines = table.read().splitlines()
        except OSError as error:
            raise CheckError(str(error))
        if not lines or not lines[0].startswith("# level "):
            raise CheckError(f"{path} has no header")
        header = lines[0].split()
        self.name = header[2]
        self.buffers = int(header[4])
        self.propagated = header[6] == "1"
        for line in lines[1:]:
            words = line.split()
            if words[0] == "REG" and len(words) == 4:
                self.registers[words[1]] = (words[2], None if words[3] == "-" else float(words[3]))
            elif words[0] == "PATHS" and len(words) == 3:
                self.paths.setdefault(words[1], []).extend(self.read_paths(words[2]))
            elif words[0] == "BLOCK" and len(words) == 3:
                self.blocks[words[1]] = float(words[2])
            else:
                raise CheckError(f"unparsed line in {path}: {line}")
        if not self.registers:
            raise CheckError(f"no registers in {path}")

    def read_paths(self, path):
        try:
            with open(path) as report:
                text = report.read()
        except OSError as error:
            raise CheckError(str(error))
        if not text.strip():
            return []
        try:
            checks = json.loads(text[text.index("{"):])["checks"]
        except (ValueError, KeyError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        rows = []
        for check in checks:
            launch = check.get("source_clock_path") or []
            capture = check.get("target_clock_path") or []
            rows.append({
                "start": check["startpoint"],
                "end": check["endpoint"],
                "launch_pin": launch[-1]["pin"] if launch else None,
                "launch": self.edge(launch[-1]["arrival"]) if launch else None,
                "capture_pin": capture[-1]["pin"] if capture else None,
                "capture": self.edge(capture[-1]["arrival"]) if capture else None,
            })
        return rows

    def edge(self, seconds):
        return seconds * PICOSECONDS if self.propagated else 0.0


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def insertion(level, offset=0.0, prefix=""):
    by_clock = {}
    unclocked = 0
    for pin, (clock, arrival) in level.registers.items():
        if arrival is None or clock == "-":
            unclocked += 1
            continue
        for name in clock.split(","):
            by_clock.setdefault(name, []).append((arrival + offset, prefix + pin))
    return by_clock, unclocked


def summarize(title, by_clock, targets, misses):
    for clock in sorted(by_clock):
        arrivals = sorted(by_clock[clock])
        low, high = arrivals[0], arrivals[-1]
        mean = sum(value for value, _ in arrivals) / len(arrivals)
        target = targets.get(clock)
        verdict = "" if target is None else ("ok" if high[0] <= target else "MISS")
        if clock == "ck_core":
            FIGURES.append(f"{title} ck_core insertion {high[0]:.1f} ps")
        print(f"clock_report: {title} {clock}: {len(arrivals)} sinks, insertion min {low[0]:.1f} mean {mean:.1f} "
              f"max {high[0]:.1f} ps (target {target if target is not None else '-'}) {verdict}")
        if verdict == "MISS":
            misses.append(f"{title} {clock} insertion {high[0]:.1f} ps at {high[1]} above {target} ps")


FIGURES = []


def spread(title, by_clock, limit, misses):
    arrivals = sorted(value for values in by_clock.values() for value in values)
    low, high = arrivals[0], arrivals[-1]
    skew = high[0] - low[0]
    verdict = "ok" if skew <= limit else "MISS"
    print(f"clock_report: {title} skew {skew:.1f} ps across {', '.join(sorted(by_clock))} "
          f"(limit {limit} ps), earliest {low[1]} {low[0]:.1f}, latest {high[1]} {high[0]:.1f} {verdict}")
    FIGURES.append(f"{title} skew {skew:.1f} ps")
    if verdict == "MISS":
        misses.append(f"{title} skew {skew:.1f} ps above {limit} ps")


def crossings(top, partition):
    """Top and partition registers on each path across a partition's pins."""
    captured = {}
    for row in partition.paths.get("PORT_IN", []):
        captured.setdefault(row["start"], []).append(row)
    launched = {}
    for row in partition.paths.get("PORT_OUT", []):
        launched.setdefault(row["end"], []).append(row)
    rows = []
    for row in top.paths.get("PIN_IN", []):
        block = instance_of(row["end"])
        port = row["end"].rsplit("/", 1)[1]
        pin_arrival = top.blocks.get(block, 0.0)
        for inner in captured.get(port, []):
            if row["launch"] is None or inner["capture"] is None:
                continue
            rows.append(("in", block, port, row["launch_pin"], row["launch"],
                         f"{block}/{inner['capture_pin']}", pin_arrival + inner["capture"]))
    for row in top.paths.get("PIN_OUT", []):
        block = instance_of(row["start"])
        port = row["start"].rsplit("/", 1)[1]
        pin_arrival = top.blocks.get(block, 0.0)
        for inner in launched.get(port, []):
            if row["capture"] is None or inner["launch"] is None:
                continue
            rows.append(("out", block, port, f"{block}/{inner['launch_pin']}", pin_arrival + inner["launch"],
                         row["capture_pin"], row["capture"]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's arrival table")
    parser.add_argument("--top", help="the top's arrival table, for the boundary")
    parser.add_argument("--core-target", type=float, default=650.0)
    parser.add_argument("--divided-target", type=float, default=765.0)
    parser.add_argument("--within", type=float, default=60.0)
    parser.add_argument("--boundary", type=float, default=120.0)
    parser.add_argument("--crossings", help="file for the full crossing list")
    args = parser.parse_args()
    targets = {"ck_core": args.core_target, "ck_half": args.divided_target, "ck_quarter": args.divided_target}
    misses = []

    # The partition alone
    partition = Level(args.partition)
    print(f"clock_report: {partition.name}: {len(partition.registers)} register clock pins, "
          f"{partition.buffers} clock buffers, clocks {'propagated' if partition.propagated else 'ideal'}")
    if not partition.propagated:
        print("clock_report: ideal clocks, so insertion and skew are zero by definition and no tree is judged")
    inner, unclocked = insertion(partition)
    if unclocked:
        print(f"clock_report: {unclocked} register clock pins without a clock arrival")
    summarize(f"{partition.name} alone", inner, targets, misses)
    spread(f"{partition.name} within", inner, args.within, misses)

    # The top and each partition copy
    if args.top:
        top = Level(args.top)
        print(f"clock_report: {top.name}: {len(top.registers)} register clock pins, {top.buffers} clock buffers, "
              f"clocks {'propagated' if top.propagated else 'ideal'}, {len(top.blocks)} partitions")
        if not top.blocks:
            raise CheckError(f"no partition clock pins in {args.top}")
        own, _ = insertion(top)
        summarize(f"{top.name} own", own, targets, misses)
        for block, pin_arrival in sorted(top.blocks.items()):
            copy, _ = insertion(partition, pin_arrival, f"{block}/")
            print(f"clock_report: {block} clock pin arrival {pin_arrival:.1f} ps")
            summarize(block, copy, targets, misses)

        # List the crossings
        rows = crossings(top, partition)
        if not rows:
            raise CheckError("no crossing paths matched between the two levels")
        print(f"clock_report: {len(rows)} crossings between top and partition registers")
        worst = {}
        for row in rows:
            key = (row[1], row[0], re.sub(r"\[\d+\]$", "", row[2]).split("_")[0])
            skew = abs(row[4] - row[6])
            if key not in worst or skew > worst[key][0]:
                worst[key] = (skew, row)
        print(f"clock_report: {'partition':8} {'side':4} {'group':6} {'launch ps':>10} {'capture ps':>10} {'skew':>7}  port")
        for key in sorted(worst):
            skew, row = worst[key]
            print(f"clock_report: {key[0]:8} {key[1]:4} {key[2]:6} {row[4]:10.1f} {row[6]:10.1f} {skew:7.1f}  {row[2]}")
        worst_skew, worst_row = max(worst.values())
        verdict = "ok" if worst_skew <= args.boundary else "MISS"
        print(f"clock_report: boundary skew {worst_skew:.1f} ps (limit {args.boundary} ps), launch {worst_row[3]}, "
              f"capture {worst_row[5]} {verdict}")
        FIGURES.append(f"boundary skew {worst_skew:.1f} ps")
        if verdict == "MISS":
            misses.append(f"boundary skew {worst_skew:.1f} ps above {args.boundary} ps")
        if args.crossings:
            with open(args.crossings, "w") as target:
                target.write("side partition port launch_register launch_ps capture_register capture_ps\n")
                for row in rows:
                    target.write(f"{row[0]} {row[1]} {row[2]} {row[3]} {row[4]:.1f} {row[5]} {row[6]:.1f}\n")
            print(f"clock_report: crossing list in {args.crossings}")

    # Judge
    for miss in misses:
        print(f"clock_report: miss: {miss}")
    print(f"clock_report: {'PASS' if not misses else 'FAIL'} {', '.join(FIGURES)}")
    return 0 if not misses else 1


if __name__ == "__main__":
    run_main("clock_report", main)
