#!/usr/bin/env python3
# Top's boundary timing on the partition's views against flat timing

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, run_main  # noqa: E402

RESULT = re.compile(r"^boundary_timing: RESULT (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)


def read_session(path, source):
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        raise CheckError(str(error))
    if not re.search(rf"^boundary_timing: DONE {source} ", text, re.M):
        tail = "\n".join(text.strip().splitlines()[-5:])
        raise CheckError(f"{path} did not finish:\n{tail}")
    failure = re.search(r"^boundary_timing: FAIL (.*)$", text, re.M)
    if failure:
        raise CheckError(f"{path}: {failure.group(1)}")
    results = {}
    for mode, corner, group, setup, hold in RESULT.findall(text):
        results[(mode, corner, group)] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    if not results:
        raise CheckError(f"no results in {path}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="pairs of flat and views session logs")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    args = parser.parse_args()
    if len(args.logs) % 2:
        raise CheckError("logs come in pairs, flat then views")

    misses = []
    print(f"boundary_timing: {'mode':5} {'corner':6} {'group':16} {'setup flat':>10} {'views':>8} "
          f"{'hold flat':>10} {'views':>8}")
    for flat_path, views_path in zip(args.logs[::2], args.logs[1::2]):
        flat = read_session(flat_path, "flat")
        views = read_session(views_path, "views")
        if set(flat) != set(views):
            raise CheckError(f"{flat_path} and {views_path} report different groups")
        for key in sorted(flat):
            mode, corner, group = key
            cells = []
            for index, kind in enumerate(("setup", "hold")):
                low_flat, low_views = flat[key][index], views[key][index]
                cells += ["-" if low_flat is None else f"{low_flat:.1f}", "-" if low_views is None else f"{low_views:.1f}"]
                if (low_flat is None) != (low_views is None):
                    misses.append(f"{mode} {corner} {group} {kind}: timed on one side only")
                elif low_flat is not None and abs(low_views - low_flat) > args.limit:
                    misses.append(f"{mode} {corner} {group} {kind}: views {low_views:.1f} ps against flat "
                                  f"{low_flat:.1f} ps")
            print(f"boundary_timing: {mode:5} {corner:6} {group:16} {cells[0]:>10} {cells[1]:>8} "
                  f"{cells[2]:>10} {cells[3]:>8}")

    for miss in misses:
        print(f"boundary_timing: miss: {miss}")
    print(f"boundary_timing: {'PASS' if not misses else 'FAIL'} {len(args.logs) // 2} cases, "
          f"{len(misses)} groups beyond {args.limit:.0f} ps")
    return 0 if not misses else 1


if __name__ == "__main__":
    run_main("boundary_timing", main)
