#!/usr/bin/env python3
# LEF abstract against its GDS

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, run_main  # noqa: E402

# GDS layers of the kit's metals: drawn, pin and label datatypes
METALS = {f"M{index}": number for index, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def read_lef(path, macro):
    """Size, pins and blockages of one macro, in microns."""
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise CheckError(str(error))
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"no macro {macro} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"macro {macro} has no SIZE")
    pins = {}
    uses = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, content = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", content, re.M)
        uses[name] = use.group(1) if use else "SIGNAL"
        pins[name] = layer_rects(content, f"pin {name}")
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blockages = layer_rects(obs.group(1), "OBS") if obs else []
    return (float(size.group(1)), float(size.group(2))), pins, uses, blockages


def layer_rects(text, owner):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise CheckError(f"{owner}: unreadable line '{line.strip()}'")
            rects.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] in ("POLYGON", "VIA"):
            raise CheckError(f"{owner}: {words[0]} is not read by this check")
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    import klayout.db as db

    (width, height), pins, uses, blockages = read_lef(args.lef, args.macro)
    print(f"abstract_check: {args.macro}, {len(pins)} pins and {len(blockages)} blockage rectangles in {args.lef}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {args.gds}: {error}")
    cell = layout.cell(args.macro)
    if cell is None:
        raise CheckError(f"no cell {args.macro} in {args.gds}")
    to_dbu = db.CplxTrans(layout.dbu).inverted()

    def box(rect):
        return to_dbu * db.DBox(*rect)

    misses = []

    # Outline against the cell's extent
    extent = cell.dbbox()
    if extent.left < -0.001 or extent.bottom < -0.001 or extent.right > width + 0.001 or extent.top > height + 0.001:
        misses.append(f"the GDS reaches {extent}, outside the LEF size {width} by {height}")
    print(f"abstract_check: size {width} by {height} um, GDS extent {extent}")

    # Pins: every LEF pin shape drawn in the GDS on its layer, and each signal pin labelled inside its shapes
    # Only the shapes that touch a pin are read, because the whole layout holds millions.
    drawn_layers = {}
    labels = {}
    for name, number in METALS.items():
        drawn_layers[name] = [index for index in (layout.find_layer(number, 0), layout.find_layer(number, PIN_DATATYPE))
                              if index is not None]
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))

    def drawn_near(layer, area, pins_only=False):
        region = db.Region()
        for index in drawn_layers[layer]:
            if pins_only and layout.get_info(index).datatype != PIN_DATATYPE:
                continue
            region.insert(cell.begin_shapes_rec_touching(index, area))
        return region

    checked = 0
    for pin, rects in sorted(pins.items()):
        if not rects:
            misses.append(f"pin {pin} has no shape in the LEF")
            continue
        for layer, rect in rects:
            if layer not in drawn_layers:
                misses.append(f"pin {pin} on {layer}, which this check does not map")
                continue
            # A signal pin must be drawn as a pin shape, and a supply pin at least as metal
            uncovered = db.Region(box(rect)) - drawn_near(layer, box(rect), pins_only=uses[pin] == "SIGNAL")
            if not uncovered.is_empty():
                misses.append(f"pin {pin} at {rect} on {layer} is not drawn in the GDS")
        if uses[pin] == "SIGNAL":
            found = [position for layer, position in labels.get(pin, [])
                     if any(other == layer and box(rect).enlarged(1, 1).contains(position) for other, rect in rects)]
            if not found:
                misses.append(f"pin {pin} has no label inside its shapes in the GDS")
        checked += 1
    for label in sorted(set(labels) - set(pins)):
        if "[" in label or label in ("VDD", "VSS"):
            misses.append(f"GDS label {label} names no LEF pin")
    print(f"abstract_check: {checked} pins compared with the GDS")

    # Blockages: every metal drawn in the GDS lies under a LEF blockage or pin of its layer
    # A layer whose drawn extent lies inside its cover passes at once; only the rest is compared shape by shape.
    for name in METALS:
        extent = db.Box()
        for index in drawn_layers[name]:
            extent += cell.bbox(index)
        if extent.empty():
            continue
        cover = db.Region()
        for layer, rect in blockages:
            if layer == name:
                cover.insert(box(rect))
        for rects in pins.values():
            for layer, rect in rects:
                if layer == name:
                    cover.insert(box(rect))
        outside = db.Region(extent) - cover
        if not outside.is_empty():
            outside = drawn_near(name, outside.bbox()) - cover
        area = outside.area() * layout.dbu * layout.dbu
        state = "covered" if outside.is_empty() else f"{area:.3f} um2 outside the abstract"
        print(f"abstract_check: {name} drawn over {extent.width() * layout.dbu:.1f} by "
              f"{extent.height() * layout.dbu:.1f} um, {state}")
        if not outside.is_empty():
            misses.append(f"{name}: {area:.3f} um2 of drawn metal has neither blockage nor pin in the LEF, "
                          f"first at {outside.bbox()}")

    for miss in misses[:20]:
        print(f"abstract_check: miss: {miss}")
    if len(misses) > 20:
        print(f"abstract_check: ... {len(misses) - 20} more misses")
    print(f"abstract_check: {'PASS' if not misses else 'FAIL'} {args.macro}, {checked} pins, {len(misses)} misses")
    return 0 if not misses else 1


if __name__ == "__main__":
    run_main("abstract_check", main)
