#!/usr/bin/env python3
# Idle ratio of standard-cell power

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cell_models, require, run_main  # noqa: E402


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
    for run in ("idle", "workload"):
        for scope, watts, annotated, total in power[run]:
            print(f"idle_ratio: {run:8} {scope:40} {watts * 1e3:9.3f} mW, activity on {annotated} of {total} pins")
    idle = sum(watts for _, watts, *_ in power["idle"])
    workload = sum(watts for _, watts, *_ in power["workload"])
    if workload <= 0:
        raise CheckError("the workload draws no power")
    ratio = 100.0 * idle / workload
    print(f"idle_ratio: standard cells {idle * 1e3:.3f} mW idle, {workload * 1e3:.3f} mW under workload")
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle_ratio: {verdict} idle ratio {ratio:.1f}% (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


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
    step = commands.add_parser("judge")
    step.add_argument("reports", nargs="+")
    step.add_argument("--limit", type=float, default=15.0)
    args = parser.parse_args()
    return {"models": models, "window": window, "judge": judge}[args.command](args)


if __name__ == "__main__":
    run_main("idle_ratio", main)
