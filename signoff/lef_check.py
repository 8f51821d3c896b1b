#!/usr/bin/env python3
# Abstract against layout

import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb

SUPPLY_LAYERS = ["M8", "M9"]
METALS = [f"M{index}" for index in range(1, 10)]
# LEF coordinates are kept to 1 nm, the layout's to 0.25 nm.
TOLERANCE = 0.0006


def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None, "macro": None}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                lef["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    lef["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
                section = None
    return lef


def layer_map(tech):
    # Layer names to GDS numbers, from the platform's KLayout technology
    with open(tech) as handle:
        text = handle.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def to_box(layout, rect):
    return kdb.Box(*(round(value / layout.dbu) for value in rect))


def near(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def check(lef_path, gds_path, tech_path):
    failures = []

    def fail(message):
        print("FAIL  " + message)
        failures.append(message)

    def passed(message):
        print("PASS  " + message)

    print(f"reading {lef_path} and {gds_path}", flush=True)
    lef = read_lef(lef_path)
    numbers = layer_map(tech_path)
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if lef["macro"] != top.name:
        fail(f"the LEF macro is {lef['macro']}, the layout's top cell {top.name}")

    # Compare the outline
    outline = (0.0, 0.0) + lef["size"]
    die = kdb.Region(top.begin_shapes_rec(layout.layer(*numbers["DIEAREA"]))).bbox()
    die_um = (die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu)
    if near(outline, die_um):
        passed(f"outline {lef['size'][0]} x {lef['size'][1]} um matches the layout's die area")
    else:
        fail(f"outline {outline} against the layout's die area {die_um}")

    # Collect the layout's pin shapes and labels per metal
    shapes, labels = {}, {}
    for metal in METALS:
        pin_layer = layout.find_layer(*numbers[f"{metal}.PIN"])
        label_layer = layout.find_layer(*numbers[f"{metal}.LABEL"])
        shapes[metal] = []
        labels[metal] = []
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                if shape.is_box() or shape.is_polygon():
                    box = shape.bbox()
                    shapes[metal].append((box.left * layout.dbu, box.bottom * layout.dbu,
                                          box.right * layout.dbu, box.top * layout.dbu))
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels[metal].append((shape.text.string, point.x * layout.dbu, point.y * layout.dbu))

    # Match every pin shape and its label
    signals = [pin for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    matched = 0
    for pin in signals + supplies:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape in the LEF")
        for metal, box in pin["shapes"]:
            if metal not in shapes:
                fail(f"pin {pin['name']} lies on {metal}, which is no metal")
                continue
            if not any(near(box, other) for other in shapes[metal]):
                fail(f"pin {pin['name']} at {box} on {metal} has no pin shape there in the layout")
                continue
            matched += 1
        named = [(metal, x, y) for metal in METALS for name, x, y in labels[metal] if name == pin["name"]]
        if not named:
            fail(f"pin {pin['name']} has no label in the layout")
        for metal, x, y in named:
            inside = [box for layer, box in pin["shapes"]
                      if layer == metal and box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                      and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]
            if not inside:
                fail(f"pin {pin['name']} is labelled on {metal} at ({x:.3f}, {y:.3f}), outside its LEF shapes")
    if not signals:
        fail("the LEF has no signal pins")
    shape_count = sum(len(pin["shapes"]) for pin in signals + supplies)
    if matched == shape_count and not failures:
        passed(f"{len(signals)} signal pins and {len(supplies)} supply pins: {matched} shapes lie on the layout's "
               f"pin shapes, on the same layer, with their labels")

    # Find layout pins that the LEF lacks
    known = set(lef["pins"])
    extra = sorted({name for metal in METALS for name, _, _ in labels[metal] if name not in known})
    if extra:
        fail(f"{len(extra)} layout pins are missing from the LEF, such as {extra[0]}")

    # Check the supplies
    for name in ("VDD", "VSS"):
        pin = lef["pins"].get(name)
        if pin is None:
            fail(f"no {name} pin")
            continue
        layers = sorted({metal for metal, _ in pin["shapes"]})
        if layers != SUPPLY_LAYERS:
            fail(f"{name} lies on {', '.join(layers)}, not on {' and '.join(SUPPLY_LAYERS)}")
        else:
            passed(f"{name} ({pin['use'].lower()}) has {len(pin['shapes'])} straps on {' and '.join(SUPPLY_LAYERS)}")

    # Check that the obstructions cover the outline on every used metal
    used = [metal for metal in METALS if not kdb.Region(top.begin_shapes_rec(layout.layer(*numbers[metal]))).is_empty()]
    if not used:
        fail("the layout uses no metal")
    whole = kdb.Region(to_box(layout, outline))
    for metal in METALS[:METALS.index(used[-1]) + 1] if used else []:
        cover = kdb.Region()
        for box in lef["obstructions"].get(metal, []):
            cover.insert(to_box(layout, box))
        left = whole - cover
        if left.is_empty():
            continue
        area = left.area() * layout.dbu ** 2
        fail(f"the obstruction on {metal} leaves {area:.2f} um2 of the outline open, within {left.bbox().to_dtype(layout.dbu)}")
    if used and not [item for item in failures if item.startswith("the obstruction")]:
        passed(f"obstructions cover the whole outline on M1 to {used[-1]}, the highest metal in the layout")
    return failures


# Plant faults in copies of the LEF
def moved_pin(text):
    match = re.search(r"(  PIN (\S+)\n(?:(?!  END).*\n)*?\s+RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text)
    head, name = match.group(1), match.group(2)
    x1, y1, x2, y2 = (float(match.group(index)) for index in range(3, 7))
    shifted = f"{head}{x1 + 1.0:g} {y1:g} {x2 + 1.0:g} {y2:g}"
    return text[:match.start()] + shifted + text[match.end():], f"pin {name} moved 1 um east"


def short_obstruction(text, size):
    height = size[1]
    start = text.index("  OBS")
    body = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                  lambda match: f"RECT  {match.group(1)} {match.group(2)} {match.group(3)} {height - 2.0:g}",
                  text[start:])
    return text[:start] + body, "obstructions stopped 2 um short of the north edge"


def self_check(lef_path, gds_path, tech_path):
    with open(lef_path) as handle:
        text = handle.read()
    size = read_lef(lef_path)["size"]
    caught = 0
    for planted, label in (moved_pin(text), short_obstruction(text, size)):
        with tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False) as handle:
            handle.write(planted)
            path = handle.name
        print(f"checking a copy with the {label}", flush=True)
        try:
            failures = check(path, gds_path, tech_path)
        finally:
            os.remove(path)
        if failures:
            print(f"lef_check failed the copy with the {label}, as it must")
            caught += 1
        else:
            print(f"lef_check passed the copy with the {label}")
    return 0 if caught == 2 else 1


def main():
    parser = argparse.ArgumentParser(description="Check the abstract's pins, supplies and obstructions against the GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7", "KLayout", "asap7.lyt"),
                        help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--self-check", action="store_true", help="plant faults in copies of the LEF, which must fail")
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.tech):
        if not os.path.exists(path):
            print(f"FAIL  no file {path}")
            return 1
    if args.self_check:
        return self_check(args.lef, args.gds, args.tech)
    failures = check(args.lef, args.gds, args.tech)
    print("lef_check: " + (f"{len(failures)} failures" if failures else "the abstract matches the layout"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
