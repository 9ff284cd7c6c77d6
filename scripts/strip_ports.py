#!/usr/bin/env python3
"""Strip ports from a netlist"""

import argparse
import re
import sys


def strip(text, module, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"strip_ports: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header = body[:header_end]
    rest = body[header_end:]

    # Drop the names from the port list
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ");"

    # Turn each declaration into a wire
    for port in ports:
        pattern = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        rest, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", rest)
        if count != 1:
            sys.exit(f"strip_ports: {count} declarations of {port} in {module}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = strip(text, args.module, args.port)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"strip_ports: {' '.join(args.port)} taken off {args.module} in {args.output}")


if __name__ == "__main__":
    main()
