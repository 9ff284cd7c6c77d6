#!/usr/bin/env python3
# Harness around one level for the view check

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, module_ports, run_main  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist that declares the level's module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="u_view")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    if any(direction == "inout" for direction, _, _ in ports):
        raise CheckError(f"{args.module} has inout ports, which the harness does not pass")

    # Pass every port straight through, so that the harness's ports stand where the level's pins do
    lines = [f"module {args.module}_harness ("]
    lines.append(",\n".join(f"  {name}" for _, name, _ in ports))
    lines.append(");")
    for direction, name, width in ports:
        bits = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bits}{name};")
    lines.append(f"  {args.module} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as harness:
        harness.write("\n".join(lines) + "\n")
    print(f"view_harness: {args.module}_harness with {len(ports)} ports in {args.out}")
    return 0


if __name__ == "__main__":
    run_main("view_harness", main)
