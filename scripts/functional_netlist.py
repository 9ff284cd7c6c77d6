#!/usr/bin/env python3
"""Functional copy of a layout netlist"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from strip_ports import strip  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    sys.exit(f"functional_netlist: FAIL {message}")


def lockup_names(chains_file):
    with open(chains_file) as source:
        chains = json.load(source)["chains"]
    names = []
    for chain in chains:
        for name in chain.get("lockups", []):
            if name not in names:
                names.append(name)
    return names


def tie_lockups(text, names, tie_cell):
    # Find every instance, and every pin on each net
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.start(), match.end())
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Check that each latch feeds scan inputs alone
    edits = []
    readers_total = 0
    for name in names:
        if name not in instances:
            fail(f"lockup latch {name} is not in the netlist")
        cell, pins, start, end = instances[name]
        if not {"D", "Q"} <= set(pins):
            fail(f"{name} ({cell}) has no D and Q pins")
        output = pins["Q"]
        scan_inputs = 0
        nets = [(output, (name, "Q"))]
        while nets:
            net, driver = nets.pop()
            if re.search(r"^\s*(assign|output|inout)\b[^;]*\b%s\b" % re.escape(net), text, re.M):
                fail(f"{name} drives a port or an assignment through {net}")
            readers = [load for load in loads.get(net, []) if load != driver]
            if not readers:
                fail(f"{name} reaches net {net}, which nothing reads")
            for inst, pin in readers:
                reader_cell, reader_pins = instances[inst][0], instances[inst][1]
                if pin == "SI" and reader_cell.startswith("SDF"):
                    scan_inputs += 1
                elif pin == "A" and re.match(r"(BUF|HB|INV)", reader_cell) and "Y" in reader_pins:
                    nets.append((reader_pins["Y"], (inst, "Y")))
                else:
                    fail(f"{name} reaches {inst}/{pin} ({reader_cell}), which is no scan input")
        edits.append((start, end, f" {tie_cell} {name} (.L({output}));"))
        readers_total += scan_inputs

    print(f"functional_netlist: {len(edits)} lockup latches tied low, read only by {readers_total} scan inputs")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--chains", help="chain description whose lockup latches are tied low")
    parser.add_argument("--tie-cell", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Take off the scan outputs
    if args.port:
        text = strip(text, args.module, args.port)
        print(f"functional_netlist: {' '.join(args.port)} taken off {args.module}")

    # Tie the lockup latches low
    # With scan enable held low every scan flop takes D, so a latch that only feeds SI pins is never seen.
    if args.chains:
        names = lockup_names(args.chains)
        text = tie_lockups(text, names, args.tie_cell)

    with open(args.output, "w") as target:
        target.write(text)
    print(f"functional_netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
