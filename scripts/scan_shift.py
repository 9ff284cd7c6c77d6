#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cell_models, module_ports, require, run_main  # noqa: E402

SHIFT_HALF_PERIOD_PS = 5000


def load_chains(path):
    try:
        with open(path) as description:
            data = json.load(description)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    chains = data.get("chains")
    if not chains:
        raise CheckError(f"{path} lists no chains")
    return data, chains


def chain_length(chain, partitions):
    """Flops between the ports, with a partition's chain spliced in where the entry names one."""
    if "flops" not in chain:
        return int(chain["length"])
    length = 0
    for flop in chain["flops"]:
        if isinstance(flop, dict):
            if "chain" not in flop:
                raise CheckError(f"chain {chain['name']} has a partition entry that names no chain")
            inner = partitions.get(flop["chain"])
            if inner is None:
                raise CheckError(f"chain {chain['name']} names partition chain {flop['chain']}, "
                                 "which the partition's description lacks")
            length += chain_length(inner, {})
        else:
            length += 1
    if "length" in chain and int(chain["length"]) != length:
        raise CheckError(f"chain {chain['name']} gives length {chain['length']} but lists {length} flops")
    return length


def partition_pins(chain, partitions):
    """Pins of the partition copies that a chain passes, each with the number of flops ahead of it."""
    pins = []
    ahead = 0
    for flop in chain.get("flops", []):
        if not isinstance(flop, dict):
            ahead += 1
            continue
        inner = partitions[flop["chain"]]
        inner_length = chain_length(inner, {})
        if "instance" in flop:
            pins.append((flop["instance"], inner["scan_in"], ahead))
            pins.append((flop["instance"], inner["scan_out"], ahead + inner_length))
        ahead += inner_length
    return pins


def hierarchical_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def port_bit(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match:
        raise CheckError(f"cannot read port {name}")
    return match.group(1), int(match.group(2) or 0)


def testbench(level, ports, chains, patterns):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    names = dict(inputs)
    shift_clock = "ck_scan" if "ck_scan" in names else "ck_core"
    longest = max(chain["length"] for chain in chains)
    cycles = longest + max(len(pattern) for pattern in patterns)
    lines = ["// Scan shift bench", "`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]

    # Declare the pins
    for name, width in inputs:
        lines.append(f"  logic [{width - 1}:0] {name};")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("  integer cycle;")
    for index in range(len(chains)):
        lines.append(f"  integer mismatches_{index};")
        lines.append(f"  integer unknowns_{index};")
        lines.append(f"  integer first_bad_{index};")
    pins = [(index, instance, pin, ahead) for index, chain in enumerate(chains)
            for instance, pin, ahead in chain.get("pins", [])]
    for number in range(len(pins)):
        lines.append(f"  integer pin_differ_{number};")
        lines.append(f"  integer pin_same_{number};")
        lines.append(f"  integer pin_unknowns_{number};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")

    # Hold everything but the shift clock still, in shift mode
    lines.append("  initial begin")
    for name, width in inputs:
        value = f"{width}'d0"
        if name in ("test_mode", "scan_en") or name.startswith("rst_"):
            value = f"{{{width}{{1'b1}}}}"
        lines.append(f"    {name} = {value};")
    for index in range(len(chains)):
        lines.append(f"    mismatches_{index} = 0;")
        lines.append(f"    unknowns_{index} = 0;")
        lines.append(f"    first_bad_{index} = -1;")
    for number in range(len(pins)):
        lines.append(f"    pin_differ_{number} = 0;")
        lines.append(f"    pin_same_{number} = 0;")
        lines.append(f"    pin_unknowns_{number} = 0;")
    lines.append(f'    $display("scan_shift: {level}, {len(chains)} chains, longest {longest}, {cycles} shift cycles on {shift_clock}");')
    lines.append("    #1000;")

    # Shift the patterns in and compare what leaves each chain
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, (chain, pattern) in enumerate(zip(chains, patterns)):
        port, bit = port_bit(chain["scan_in"])
        bits = "".join(str(value) for value in reversed(pattern))
        lines.append(f"      {port}[{bit}] = cycle < {len(pattern)} ? {len(pattern)}'b{bits} >> cycle : 1'b0;")
    lines.append(f"      #{SHIFT_HALF_PERIOD_PS} {shift_clock} = 1'b1;")
    lines.append(f"      #{SHIFT_HALF_PERIOD_PS} {shift_clock} = 1'b0;")
    for index, (chain, pattern) in enumerate(zip(chains, patterns)):
        port, bit = port_bit(chain["scan_out"])
        length = chain["length"]
        invert = "1'b1" if chain["inverting"] else "1'b0"
        bits = "".join(str(value) for value in reversed(pattern))
        lines.append(f"      if (cycle >= {length - 1} && cycle - {length - 1} < {len(pattern)}) begin")
        lines.append(f"        if ($isunknown({port}[{bit}])) begin")
        lines.append(f"          unknowns_{index} = unknowns_{index} + 1;")
        lines.append(f"          if (first_bad_{index} < 0) first_bad_{index} = cycle - {length - 1};")
        lines.append(f"        end else if ({port}[{bit}] !== ((({len(pattern)}'b{bits} >> (cycle - {length - 1})) & 1'b1) ^ {invert})) begin")
        lines.append(f"          mismatches_{index} = mismatches_{index} + 1;")
        lines.append(f"          if (first_bad_{index} < 0) first_bad_{index} = cycle - {length - 1};")
        lines.append("        end")
        lines.append("      end")

    # Compare the partition pins in either polarity
    # A pin behind the top's scan_in port carries the bit of the current cycle, and one behind a flop the bit
    # that flop took at the last edge.
    for number, (index, instance, pin, ahead) in enumerate(pins):
        port, bit = port_bit(pin)
        signal = f"dut.{hierarchical_name(instance)}.{port}[{bit}]"
        lag = max(ahead - 1, 0)
        pattern = patterns[index]
        bits = "".join(str(value) for value in reversed(pattern))
        lines.append(f"      if (cycle >= {lag} && cycle - {lag} < {len(pattern)}) begin")
        lines.append(f"        if ($isunknown({signal})) pin_unknowns_{number} = pin_unknowns_{number} + 1;")
        lines.append(f"        else if ({signal} !== ((({len(pattern)}'b{bits} >> (cycle - {lag})) & 1'b1)))")
        lines.append(f"          pin_differ_{number} = pin_differ_{number} + 1;")
        lines.append(f"        else pin_same_{number} = pin_same_{number} + 1;")
        lines.append("      end")
    lines.append("      if (cycle % 1000 == 999) begin")
    lines.append('        $display("scan_shift: %0d shift cycles", cycle + 1);')
    lines.append("      end")
    lines.append("    end")

    # Report each chain
    for index, (chain, pattern) in enumerate(zip(chains, patterns)):
        lines.append(f'    $display("scan_shift: CHAIN {chain["name"]} {chain["length"]} {len(pattern)} %0d %0d %0d", '
                     f"mismatches_{index}, unknowns_{index}, first_bad_{index});")
    for number, (index, instance, pin, ahead) in enumerate(pins):
        lines.append(f'    $display("scan_shift: PIN {chains[index]["name"]} {instance}.{pin} {len(patterns[index])} %0d %0d %0d", '
                     f"pin_differ_{number}, pin_same_{number}, pin_unknowns_{number});")
    done = f"DONE {len(chains)} chains" + (f", {len(pins)} pins" if pins else "")
    lines.append(f'    $display("scan_shift: {done}");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(args):
    root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # Read the chains, with the partition's spliced into the top's
    description, chains = load_chains(args.chains)
    partitions = {}
    if args.partition_chains:
        _, inner = load_chains(args.partition_chains)
        partitions = {index: chain for index, chain in enumerate(inner)}
        partitions.update({chain["name"]: chain for chain in inner})
    for chain in chains:
        for key in ("name", "scan_in", "scan_out"):
            if key not in chain:
                raise CheckError(f"a chain in {args.chains} has no {key}")
        chain["length"] = chain_length(chain, partitions)
        chain["pins"] = partition_pins(chain, partitions)
        if chain["length"] < 1:
            raise CheckError(f"chain {chain['name']} has no flops")
        if "inverting" not in chain:
            chain["inverting"] = chain["length"] % 2 == 1
            print(f"scan_shift: chain {chain['name']} states no polarity, taken as "
                  f"{'inverting' if chain['inverting'] else 'true'} from its {chain['length']} flops")
    if args.expect and len(chains) != args.expect:
        raise CheckError(f"{len(chains)} chains described, {args.expect} expected")
    print(f"scan_shift: {args.level}: {len(chains)} chains, lengths {min(c['length'] for c in chains)} "
          f"to {max(c['length'] for c in chains)}, {sum(c['length'] for c in chains)} flops", flush=True)
    pin_count = sum(len(chain["pins"]) for chain in chains)
    if pin_count:
        print(f"scan_shift: {pin_count} partition pins watched", flush=True)

    # Draw a pattern for each chain
    generator = random.Random(args.seed)
    patterns = []
    for chain in chains:
        pattern = [0, 1, 1, 0, 0, 1, 0, 1] + [generator.randint(0, 1) for _ in range(args.pattern - 8)]
        patterns.append(pattern)

    # Write the bench and the file list
    files = [os.path.abspath(path) for path in args.netlist]
    require(files)
    files += cell_models(args.flow_home, args.out)
    models = os.path.join(root, "rtl", "macro_models")
    files += [os.path.join(models, name) for name in sorted(os.listdir(models))]
    ports = module_ports(args.netlist[0], args.level)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as target:
        target.write(testbench(args.level, ports, chains, patterns))
    with open(os.path.join(args.out, "files.f"), "w") as target:
        target.write("\n".join(files + [bench]) + "\n")
    print(f"scan_shift: bench {bench}", flush=True)
    return 0


def judge(args):
    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        raise CheckError(str(error))
    done = re.search(r"^scan_shift: DONE (\d+) chains(?:, (\d+) pins)?$", text, re.M)
    if not done:
        tail = "\n".join(text.strip().splitlines()[-10:])
        raise CheckError(f"the simulation did not finish; last lines of {args.log}:\n{tail}")
    rows = re.findall(r"^scan_shift: CHAIN (\S+) (\d+) (\d+) (\d+) (\d+) (-?\d+)$", text, re.M)
    if len(rows) != int(done.group(1)):
        raise CheckError(f"{done.group(1)} chains shifted but {len(rows)} results read")
    pin_rows = re.findall(r"^scan_shift: PIN (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    if len(pin_rows) != int(done.group(2) or 0):
        raise CheckError(f"{done.group(2) or 0} partition pins watched but {len(pin_rows)} results read")

    # Judge each partition pin, which must carry the chain's pattern or its complement
    pin_faults = {}
    for chain, pin, bits, differ, same, unknowns in pin_rows:
        if int(unknowns) or (int(differ) and int(same)):
            pin_faults.setdefault(chain, []).append(
                f"{pin} carries neither the pattern nor its complement "
                f"({differ} of {bits} bits differ from it, {unknowns} unknown)")

    # Judge each chain
    broken = 0
    for name, length, bits, mismatches, unknowns, first in rows:
        faults = pin_faults.get(name, [])
        if int(mismatches) or int(unknowns):
            faults.insert(0, f"{mismatches} wrong and {unknowns} unknown bits, first at bit {first}")
        broken += bool(faults)
        detail = "BROKEN, " + "; ".join(faults) if faults else "intact"
        print(f"scan_shift: chain {name}: {length} flops, {bits} bits, {detail}")
    flops = sum(int(row[1]) for row in rows)
    print(f"scan_shift: {'PASS' if not broken else 'FAIL'} {args.label}, {len(rows) - broken} of {len(rows)} chains "
          f"intact, {flops} flops shifted")
    return 0 if not broken else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare", help="write the bench and file list")
    make.add_argument("--level", required=True)
    make.add_argument("--chains", required=True, help="the chain description of the level")
    make.add_argument("--partition-chains", help="the partition's chain description, at a top")
    make.add_argument("--netlist", nargs="+", required=True, help="netlists, the level's first")
    make.add_argument("--out", required=True)
    make.add_argument("--root", default=".")
    make.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    make.add_argument("--pattern", type=int, default=64, help="bits pushed through each chain")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--expect", type=int, help="number of chains the level must have")
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("log")
    verdict.add_argument("--label", default="")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    run_main("scan_shift", main)
