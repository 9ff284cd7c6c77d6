#!/usr/bin/env python3
# Setup margins into a timing view

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, run_main  # noqa: E402

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError(f"unclosed group at character {start}")


def margin_at(slews, margins, slew):
    """Margin at a data slew, linear between the measured slews and held beyond them."""
    if slew <= slews[0]:
        return margins[0]
    for index in range(1, len(slews)):
        if slew <= slews[index]:
            share = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
            return margins[index - 1] + share * (margins[index] - margins[index - 1])
    return margins[-1]


def numbers_of(text):
    return [float(value) for value in NUMBER.findall(text)]


def read_templates(text):
    """Variables and indices of each table template."""
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: numbers_of(values) for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match.group(1)] = (variables, indices)
    return templates


def shift_table(table, template, templates, slews, margins, owner):
    """Shift each entry of one constraint table by the margin at its data slew."""
    if template == "scalar":
        variables, indices = {}, {}
    elif template in templates:
        variables, indices = templates[template]
    else:
        raise CheckError(f"{owner}: unknown table template {template}")
    indices = dict(indices)
    for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', table):
        indices[number] = numbers_of(values)
    data = [number for number, name in variables.items() if name == "constrained_pin_transition"]
    values = re.search(r"values\((.*?)\)\s*;", table, re.S)
    if not values:
        raise CheckError(f"{owner}: a constraint table without values")
    rows = re.findall(r'"([^"]*)"', values.group(1))
    shifted = []
    for row_index, row in enumerate(rows):
        entries = numbers_of(row)
        for column, value in enumerate(entries):
            if not data:
                slew = 0.0
            elif data[0] == "2":
                slew = indices["2"][column]
            elif len(rows) > 1:
                slew = indices["1"][row_index]
            else:
                slew = indices["1"][column]
            entries[column] = value + margin_at(slews, margins, slew)
        shifted.append('"' + ",".join(f"{value:.2f}" for value in entries) + '"')
    return table[:values.start(1)] + ",\\\n ".join(shifted) + table[values.end(1):]


def shift_values(block, templates, slews, margins, owner):
    parts = []
    cursor = 0
    for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)\s*\{", block):
        stop = group_end(block, table.start())
        parts.append(block[cursor:table.start()])
        parts.append(shift_table(block[table.start():stop], table.group(2), templates, slews, margins, owner))
        cursor = stop
    parts.append(block[cursor:])
    return "".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="view as the router wrote it")
    parser.add_argument("margins", help="lines of port and margin in ps")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.raw) as view:
            text = view.read()
        with open(args.margins) as listing:
            lines = [line.split() for line in listing if line.strip()]
    except OSError as error:
        raise CheckError(str(error))
    if not lines or lines[0][0] != "slews":
        raise CheckError(f"{args.margins} does not begin with its slews")
    slews = [float(value) for value in lines[0][1:]]
    margins = {}
    for words in lines[1:]:
        if len(words) != len(slews) + 2 or words[1] not in ("clock", "bound"):
            raise CheckError(f"unreadable margin line: {' '.join(words)}")
        margins[words[0]] = [float(value) for value in words[2:]]
    templates = read_templates(text)
    if re.search(r'time_unit\s*:\s*"1ps"', text) is None:
        raise CheckError(f"{args.raw} is not in ps")

    # Shift every setup constraint of each listed pin
    pieces = []
    position = 0
    changed = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if name not in margins or match.start() < position:
            continue
        end = group_end(text, match.start())
        pin = text[match.start():end]
        arcs = 0
        parts = []
        cursor = 0
        for timing in re.finditer(r"timing\(\)\s*\{", pin):
            stop = group_end(pin, timing.start())
            block = pin[timing.start():stop]
            if re.search(r"timing_type\s*:\s*setup_(rising|falling)\s*;", block):
                block = shift_values(block, templates, slews, margins[name], f"pin {name}")
                arcs += 1
            parts.append(pin[cursor:timing.start()] + block)
            cursor = stop
        parts.append(pin[cursor:])
        if arcs == 0:
            raise CheckError(f"pin {name} has a margin but no setup arc in {args.raw}")
        pieces.append(text[position:match.start()] + "".join(parts))
        position = end
        changed += 1
    pieces.append(text[position:])
    missing = sorted(set(margins) - {match.group(1) for match in re.finditer(r'pin\("([^"]+)"\)', text)})
    if missing:
        raise CheckError(f"{len(missing)} ports with a margin are not in the view, first {missing[0]}")

    # Say so in the view's own comment
    result = "".join(pieces)
    note = (f"setup arcs of {changed} inputs carry the margin of their capture clock's uncertainty "
            f"or of the top's bound on resets, from {os.path.basename(args.margins)}")
    result, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{note}";', result, count=1)
    if count == 0:
        raise CheckError(f"{args.raw} has no comment attribute")
    with open(args.out, "w") as view:
        view.write(result)
    print(f"view_margins: {changed} pins shifted, {args.out}")
    return 0


if __name__ == "__main__":
    run_main("view_margins", main)
