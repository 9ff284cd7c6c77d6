#!/usr/bin/env python3
# Flat timing verdict

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, run_main  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="one log a mode and corner")
    args = parser.parse_args()

    # Read each session's results
    rows = []
    notes = set()
    for path in args.logs:
        try:
            with open(path) as log:
                text = log.read()
        except OSError as error:
            raise CheckError(str(error))
        if not re.search(r"^flat_timing: DONE ", text, re.M):
            tail = "\n".join(text.strip().splitlines()[-8:])
            raise CheckError(f"{path} did not finish:\n{tail}")
        failures = re.findall(r"^flat_timing: FAIL (.*)$", text, re.M)
        if failures:
            raise CheckError(f"{path}: {failures[0]}")
        found = re.findall(r"^flat_timing: RESULT (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", text, re.M)
        if not found:
            raise CheckError(f"no results in {path}")
        rows.extend(found)
        notes.update(re.findall(r"^flat_timing: (parasitics from .*)$", text, re.M))

    # Judge every group
    for note in sorted(notes):
        print(f"flat_timing: {note}")
    print(f"flat_timing: {'mode':5} {'corner':6} {'group':10} {'setup ps':>9} {'hold ps':>9}")
    if not notes:
        raise CheckError("no session read parasitics")
    misses = []
    worst = {"setup": None, "hold": None}
    for mode, corner, group, setup, hold in rows:
        print(f"flat_timing: {mode:5} {corner:6} {group:10} {setup:>9} {hold:>9}")
        for kind, value in (("setup", setup), ("hold", hold)):
            if value == "-":
                if group == "all":
                    misses.append(f"{mode} {corner} has no {kind} path")
                continue
            if worst[kind] is None or float(value) < worst[kind][0]:
                worst[kind] = (float(value), f"{mode} {corner} {group}")
            if float(value) < 0:
                misses.append(f"{mode} {corner} {group} {kind} slack {value} ps")
    for miss in misses:
        print(f"flat_timing: miss: {miss}")
    figures = ", ".join(f"worst {kind} {value[0]:.1f} ps ({value[1]})" for kind, value in worst.items() if value)
    print(f"flat_timing: {'PASS' if not misses else 'FAIL'} {figures or 'no slack read'}, {len(args.logs)} sessions")
    return 0 if not misses else 1


if __name__ == "__main__":
    run_main("flat_timing", main)
