#!/usr/bin/env python3
# Timing view against flat timing, port by port

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, run_main  # noqa: E402

HEAD = re.compile(r"^view_timing: (\S+) (flat|view), mode (\S+), corner (\S+)$", re.M)
PORT = re.compile(r"^view_timing: PORT (\S+) (\S+) (\S+)$", re.M)


def read_session(path):
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        raise CheckError(str(error))
    head = HEAD.search(text)
    if not head or not re.search(r"^view_timing: DONE ", text, re.M):
        raise CheckError(f"{path} did not finish")
    failure = re.search(r"^view_timing: FAIL (.*)$", text, re.M)
    if failure:
        raise CheckError(f"{path}: {failure.group(1)}")
    ports = {}
    for name, setup, hold in PORT.findall(text):
        ports[name] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    if not ports:
        raise CheckError(f"no ports in {path}")
    return head.groups(), ports


def group_of(port):
    """Interface group of a port: the first word of its name."""
    return port.split("[")[0].split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="pairs of flat and view session logs")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--skip", action="append", default=[], help="a group left out of the verdict")
    args = parser.parse_args()
    if len(args.logs) % 2:
        raise CheckError("logs come in pairs, flat then view")

    misses = []
    worst_port = (0.0, "")
    print(f"view_timing: {'level':15} {'mode':5} {'corner':6} {'group':8} {'kind':5} "
          f"{'flat ps':>9} {'view ps':>9} {'diff':>7}")
    for flat_path, view_path in zip(args.logs[::2], args.logs[1::2]):
        (level, source, mode, corner), flat = read_session(flat_path)
        (other, view_source, view_mode, view_corner), view = read_session(view_path)
        if source != "flat" or view_source != "view" or (level, mode, corner) != (other, view_mode, view_corner):
            raise CheckError(f"{flat_path} and {view_path} are not a flat and a view session of one case")
        if set(flat) != set(view):
            raise CheckError(f"{flat_path} and {view_path} time different ports")

        # Worst slack of each group, and the largest difference at one port
        groups = {}
        for port in flat:
            if group_of(port) not in args.skip:
                groups.setdefault(group_of(port), []).append(port)
        for group, ports in sorted(groups.items()):
            for index, kind in enumerate(("setup", "hold")):
                flat_values = [flat[port][index] for port in ports if flat[port][index] is not None]
                view_values = [view[port][index] for port in ports if view[port][index] is not None]
                for port in ports:
                    if flat[port][index] is not None and view[port][index] is not None:
                        difference = view[port][index] - flat[port][index]
                        if abs(difference) > abs(worst_port[0]):
                            worst_port = (difference, f"{level} {mode} {corner} {kind} {port}")
                if not flat_values and not view_values:
                    continue
                if not flat_values or not view_values:
                    misses.append(f"{level} {mode} {corner} {group} {kind}: timed on one side only")
                    continue
                low_flat, low_view = min(flat_values), min(view_values)
                difference = low_view - low_flat
                print(f"view_timing: {level:15} {mode:5} {corner:6} {group:8} {kind:5} "
                      f"{low_flat:9.1f} {low_view:9.1f} {difference:7.1f}")
                if abs(difference) > args.limit:
                    misses.append(f"{level} {mode} {corner} {group} {kind}: view {low_view:.1f} ps against "
                                  f"flat {low_flat:.1f} ps")

    print(f"view_timing: largest difference at one port {worst_port[0]:.1f} ps ({worst_port[1]})")
    for miss in misses:
        print(f"view_timing: miss: {miss}")
    skipped = f", {' '.join(args.skip)} left out" if args.skip else ""
    print(f"view_timing: {'PASS' if not misses else 'FAIL'} {len(args.logs) // 2} cases, "
          f"{len(misses)} groups beyond {args.limit:.0f} ps{skipped}")
    return 0 if not misses else 1


if __name__ == "__main__":
    run_main("view_timing", main)
