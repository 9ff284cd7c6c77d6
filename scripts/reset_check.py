#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cell_models, design_files, module_ports, require, run_main  # noqa: E402

TOP = "okehampton_dmc"
CONTROL = [
    r"valid$", r"ready$", r"credit", r"cs_n$", r"wrdata_en$", r"rddata_en$", r"^sts_summary$",
    r"^ck_half_phase$", r"^axil_(awready|wready|bvalid|bresp|arready|rvalid|rresp)$", r"^scan_out$",
]
CLOCKS = {"ck_core", "ck_scan"}
RESETS = {"rst_core_n", "rst_half_n", "rst_quarter_n"}


def idle_value(name, width):
    if name == "rsp_room" or name.endswith("_ready"):
        return f"{{{width}{{1'b1}}}}"
    return f"{width}'d0"


def testbench(level, ports, check_from, check_cycles, hold_cycles, restart_cycles, deposits=()):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    controls = [(name, width) for name, width in outputs if any(re.search(rule, name) for rule in CONTROL)]
    if not controls:
        raise CheckError(f"no control outputs found among the ports of {level}")
    top_level = any(name == "ck_half_phase" for name, _ in outputs)
    lines = ["// Reset check bench", "`timescale 1ps/1ps", "", "module reset_check_tb;", ""]

    # Declare the pins
    for name, width in inputs:
        lines.append(f"  logic [{width - 1}:0] {name};")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("  integer cycle;")
    lines.append("  integer release_cycle;")
    lines.append("  integer unknown_cycles [0:%d];" % (len(controls) - 1))
    lines.append("  integer first_unknown [0:%d];" % (len(controls) - 1))
    lines.append("  integer last_unknown [0:%d];" % (len(controls) - 1))
    lines.append("  integer high_cycles [0:%d];" % (len(controls) - 1))
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")

    # Run the clocks
    lines.append("  initial ck_core = 1'b0;")
    lines.append("  always #476 ck_core = ~ck_core;")
    if "ck_scan" in dict(inputs):
        lines.append("  initial ck_scan = 1'b0;")
        lines.append("  always #5000 ck_scan = ~ck_scan;")
    lines.append("  initial cycle = 0;")
    lines.append("  initial release_cycle = 0;")
    lines.append("  always @(posedge ck_core) cycle <= cycle + 1;")
    lines.append("")

    # Power up with every input known and idle
    lines.append("  initial begin")
    for name, width in inputs:
        if name in CLOCKS:
            continue
        value = f"{width}'d0" if name in RESETS or name == "div_sync" else idle_value(name, width)
        lines.append(f"    {name} = {value};")
    for index in range(len(controls)):
        lines.append(f"    unknown_cycles[{index}] = 0;")
        lines.append(f"    first_unknown[{index}] = -1;")
        lines.append(f"    last_unknown[{index}] = -1;")
        lines.append(f"    high_cycles[{index}] = 0;")
    lines.append('    $display("reset_check: power-up of %s, all resets low", "' + level + '");')
    if deposits:
        lines.append("    #1;")
    for deposit in deposits:
        path, value = deposit.split("=")
        lines.append(f"    dut.{path} = {value};")
        lines.append(f'    $display("reset_check: DEPOSIT dut.{path} = {value} (diagnosis only)");')
    lines.append("    repeat (4) @(negedge ck_core);")
    lines.append("    div_sync = 1'b1;")
    lines.append("    @(negedge ck_core);")
    lines.append("    div_sync = 1'b0;")
    lines.append('    $display("reset_check: div_sync pulsed in cycle %0d", cycle - 1);')
    if top_level:
        lines.append(f"    while (ck_half_phase !== 1'b1 && cycle < {restart_cycles * 4}) @(negedge ck_core);")
        lines.append("    if (ck_half_phase !== 1'b1) begin")
        lines.append('      $display("reset_check: MISS ck_half_phase = %b, never high after div_sync", ck_half_phase);')
        lines.append("    end else begin")
        lines.append('      $display("reset_check: ck_half_phase first high in cycle %0d", cycle);')
        lines.append("    end")
        lines.append(f"    repeat ({hold_cycles}) @(negedge ck_core);")
    else:
        lines.append(f"    repeat ({restart_cycles + hold_cycles}) @(negedge ck_core);")
    lines.append("    rst_core_n = 1'b1;")
    lines.append("    rst_half_n = 1'b1;")
    lines.append("    rst_quarter_n = 1'b1;")
    lines.append("    release_cycle = cycle;")
    lines.append('    $display("reset_check: resets released in cycle %0d at %0t", release_cycle, $time);')
    lines.append("")

    # Sample the control outputs mid-cycle
    lines.append(f"    repeat ({check_from}) @(negedge ck_core);")
    lines.append(f'    $display("reset_check: checking from cycle %0d ({check_from} after release) for {check_cycles} cycles", cycle);')
    lines.append(f"    repeat ({check_cycles}) begin")
    lines.append("      @(negedge ck_core);")
    for index, (name, _) in enumerate(controls):
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        if (first_unknown[{index}] < 0) begin")
        lines.append(f"          first_unknown[{index}] = cycle - release_cycle;")
        lines.append(f'          $display("reset_check: unknown {name} = %b in cycle %0d after release", {name}, cycle - release_cycle);')
        lines.append("        end")
        lines.append(f"        last_unknown[{index}] = cycle - release_cycle;")
        lines.append(f"        unknown_cycles[{index}] = unknown_cycles[{index}] + 1;")
        lines.append(f"      end else if (|{name}) begin")
        lines.append(f"        high_cycles[{index}] = high_cycles[{index}] + 1;")
        lines.append("      end")
    lines.append("      if ((cycle - release_cycle) % 2000 == 0) begin")
    lines.append('        $display("reset_check: cycle %0d after release", cycle - release_cycle);')
    lines.append("      end")
    lines.append("    end")
    lines.append("")

    # Summarize
    for index, (name, width) in enumerate(controls):
        lines.append(f'    $display("reset_check: RESULT {name} {width} %0d %0d %0d %0d", '
                     f"unknown_cycles[{index}], first_unknown[{index}], last_unknown[{index}], high_cycles[{index}]);")
    lines.append(f'    $display("reset_check: DONE {len(controls)} outputs");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    # Close the rebuild as the sparing controller would, so that req_ready can rise
    if "spr_cmd_valid" in dict(inputs):
        lines.append("  always @(negedge ck_core) begin")
        lines.append("    if (spr_cmd_valid && spr_ready === 1'b1) begin")
        lines.append("      spr_cmd_valid = 1'b0;")
        lines.append("      spr_cmd_op = 4'd0;")
        lines.append('      $display("reset_check: REBUILD_DONE taken in cycle %0d after release", cycle - release_cycle);')
        lines.append("    end else if (release_cycle > 0 && cycle == release_cycle + 300) begin")
        lines.append("      spr_cmd_valid = 1'b1;")
        lines.append("      spr_cmd_op = 4'd8;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(args):
    root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # Gather the design's files
    if args.netlist:
        files = [os.path.abspath(path) for path in args.netlist]
        require(files)
        files += cell_models(args.flow_home, args.out)
        files += [os.path.join(root, "rtl", "macro_models", name)
                  for name in sorted(os.listdir(os.path.join(root, "rtl", "macro_models")))]
        port_source = args.netlist[0]
    else:
        files = design_files(root, args.level, TOP)
        require(files)
        files += [os.path.join(root, "sim", "ICGx2_ASAP7_75t_R.sv")]
        files += [os.path.join(root, "rtl", "macro_models", name)
                  for name in sorted(os.listdir(os.path.join(root, "rtl", "macro_models")))]
        port_source = next(path for path in files if os.path.basename(path) == f"{args.level}.sv")
    print(f"reset_check: {args.level} from {'netlist' if args.netlist else 'RTL'}, ports from {port_source}", flush=True)

    # Write the bench and the file list
    ports = module_ports(port_source, args.level)
    bench = os.path.join(args.out, "reset_check_tb.sv")
    with open(bench, "w") as target:
        target.write(testbench(args.level, ports, args.check_from, args.check_cycles, args.hold,
                                 args.restart, args.deposit))
    with open(os.path.join(args.out, "files.f"), "w") as target:
        target.write("\n".join(files + [bench]) + "\n")
    print(f"reset_check: bench {bench}, {len(files) + 1} files", flush=True)
    return 0


def judge(args):
    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        raise CheckError(str(error))

    # Read the results
    results = re.findall(r"^reset_check: RESULT (\S+) (\d+) (\d+) (-?\d+) (-?\d+) (\d+)$", text, re.M)
    done = re.search(r"^reset_check: DONE (\d+) outputs$", text, re.M)
    if not done:
        tail = "\n".join(text.strip().splitlines()[-10:])
        raise CheckError(f"the simulation did not finish; last lines of {args.log}:\n{tail}")
    if len(results) != int(done.group(1)):
        raise CheckError(f"{done.group(1)} outputs checked but {len(results)} results read")
    misses = [line[len("reset_check: MISS "):] for line in text.splitlines() if line.startswith("reset_check: MISS")]
    misses += [line[len("reset_check: "):] for line in text.splitlines() if line.startswith("reset_check: DEPOSIT")]
    released = re.search(r"^reset_check: resets released in cycle (\d+) at (\d+)", text, re.M)
    exit_status = re.search(r"^simulator exit (\d+)$", text, re.M)
    if not released or not exit_status:
        raise CheckError(f"no reset release or simulator exit status in {args.log}")
    release_time = int(released.group(2))

    # Sort the simulator's errors into those while the resets were low and those after
    early, late = {}, {}
    if args.errors:
        try:
            with open(args.errors) as errors:
                error_lines = errors.read().splitlines()
        except OSError as error:
            raise CheckError(str(error))
        for line in error_lines:
            match = re.match(r"^sim_error: (\d+) (.*)$", line)
            if not match:
                raise CheckError(f"unparsed line in {args.errors}: {line}")
            group = early if int(match.group(1)) < release_time else late
            group[match.group(2)] = group.get(match.group(2), 0) + 1
    for message, count in sorted(early.items()):
        print(f"reset_check: note, while the resets were low ({count}x): {message}")
    for message, count in sorted(late.items()):
        misses.append(f"after release ({count}x): {message}")
    if int(exit_status.group(1)) != 0 and not early and not late:
        raise CheckError(f"the simulator exited with {exit_status.group(1)} and no error was read")

    # Judge each output
    for name, _, count, first, last, high in results:
        if int(count):
            misses.append(f"unknown {name}: {count} cycles, first {first}, last {last} cycles after release")
        elif name in args.expect_high and int(high) == 0:
            misses.append(f"{name} never high after release (the level does not come out of reset)")
        if name in args.expect_high:
            print(f"reset_check: {name} high in {high} checked cycles")
    for miss in misses:
        print(f"reset_check: {miss}")
    unknown = sum(1 for result in results if int(result[2]))
    print(f"reset_check: {'PASS' if not misses else 'FAIL'} {args.label}, {len(results) - unknown} of {len(results)} "
          f"control outputs known throughout, {len(misses)} misses")
    return 0 if not misses else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare", help="write the bench and file list")
    make.add_argument("--level", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--root", default=".")
    make.add_argument("--netlist", nargs="*", help="netlists in place of the RTL, the level's first")
    make.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    make.add_argument("--hold", type=int, default=32, help="cycles the resets stay low after the restart")
    make.add_argument("--restart", type=int, default=110,
                      help="cycles from div_sync to the end of the restart, where no ck_half_phase shows it")
    make.add_argument("--deposit", nargs="*", default=[],
                      help="INSTANCE.REGISTER=VALUE set at power-up, to diagnose a miss; never for a verdict")
    make.add_argument("--check-from", type=int, default=0, help="first checked cycle after release")
    make.add_argument("--check-cycles", type=int, default=20000)
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("log")
    verdict.add_argument("--label", default="")
    verdict.add_argument("--expect-high", nargs="*", default=["spr_ready", "req_ready", "ck_half_phase", "host_req0_ready", "axil_awready"],
                         help="outputs that must be high in some checked cycle")
    verdict.add_argument("--errors", help="the simulator's errors as 'sim_error: TIME MESSAGE' lines")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    run_main("reset_check", main)
