#!/usr/bin/env python3
# Mask comparison for metal-only ECOs

import argparse
import os
import re
import resource
import shutil
import sys
import tempfile
import time
from collections import Counter

import klayout.db as kdb

PASS, FAIL, ERROR = 0, 1, 2
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
ROUTING_NAME = re.compile(r"^[MV][1-9]$")
GEOMETRY = kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths
SAMPLES = 5


class CheckError(Exception):
    pass


def log(message):
    print(f"mask_compare: {message}", flush=True)


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


# Kit layer names

def read_layer_names(flow_home):
    kit = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    technology = os.path.join(kit, "asap7.lyt")
    properties = os.path.join(kit, "asap7.lyp")
    for path in (technology, properties):
        if not os.path.isfile(path):
            raise CheckError(f"kit layer file {path} not found")
    names = {}

    # Take the stream names of the DEF reader first, as the flow writes them
    with open(technology) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)

    # Fill in the remaining layers from the layer properties
    with open(properties) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        label = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", block)
        if not source or not label:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        words = label.group(1).split()
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name = words[0] + PURPOSES[words[1].lower()]
        else:
            name = " ".join(words)
        names.setdefault(key, name)

    if not names:
        raise CheckError("no layer names found in the kit's layer files")
    return names


def routing_layers(names):
    return {layer for (layer, datatype), name in names.items() if datatype == 0 and ROUTING_NAME.match(name)}


def parse_allow(text, names):
    by_name = {name.upper(): key for key, name in names.items()}
    allowed = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            allowed.add((int(number.group(1)), int(number.group(2))))
        elif item.upper() in by_name:
            allowed.add(by_name[item.upper()])
        else:
            raise CheckError(f"--allow names {item}, which is not a layer of the kit (give L/D for others)")
    return allowed


def layer_label(key, names):
    return names.get(key, "(not in kit)")


# Layout reading

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read as a layout ({str(error).splitlines()[0]})")
    if layout.cells() == 0:
        raise CheckError(f"{path} contains no cells")
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells())
        raise CheckError(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, layout.cell(top_name)


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def is_via_cell(cell, layout, routing):
    # Via cells hold routing only and are judged by the layer table, not as placements.
    if cell.is_empty() or cell.child_cells() > 0:
        return False
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty() and layout.get_info(index).layer not in routing:
            return False
    return True


def placement_key(instance):
    key = [instance.cell.name, str(instance.dcplx_trans)]
    if instance.is_regular_array():
        key.append(f"array {instance.da} x{instance.na} {instance.db} x{instance.nb}")
    return tuple(key)


def text_key(text):
    return (text.string, str(text.trans), text.size, int(text.halign), int(text.valign))


def flat_texts(top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    texts = Counter()
    while not iterator.at_end():
        texts[text_key(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return texts


def flat_multiplicity(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


def flat_shape_count(layout, multiplicity, index):
    # Count the stream's own shapes, because the deep store splits large polygons into pieces.
    total = 0
    for cell_index, repeat in multiplicity.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        texts = sum(1 for shape in shapes.each(kdb.Shapes.STexts))
        total += (shapes.size() - texts) * repeat
    return total


def polygon_samples(region, dbu):
    samples = []
    for polygon in region.each():
        box = polygon.bbox()
        samples.append(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if len(samples) == SAMPLES:
            break
    return samples


# Flat layer comparison

def compare_layer(key, sides, store, dbu):
    regions, counts = [], []
    for layout, top, layers, multiplicity in sides:
        if key in layers:
            iterator = top.begin_shapes_rec(layers[key])
            iterator.shape_flags = GEOMETRY
            regions.append(kdb.Region(iterator, store))
            counts.append(flat_shape_count(layout, multiplicity, layers[key]))
        else:
            regions.append(kdb.Region())
            counts.append(0)
    before, after = regions
    row = {"kind": "shapes", "before": counts[0], "after": counts[1]}
    if row["before"] == 0 and row["after"] == 0:
        return None
    for field, difference in (("added", after - before), ("removed", before - after)):
        if difference.is_empty():
            row[field], row[field + "_area"], row[field + "_samples"] = 0, 0.0, []
            continue

        # Flatten and merge the difference so it counts whole polygons, not cell fragments
        difference.flatten()
        difference.merge()
        row[field] = difference.count()
        row[field + "_area"] = difference.area() * dbu * dbu
        row[field + "_samples"] = polygon_samples(difference, dbu)
    return row


def compare_texts(key, sides):
    counters = []
    for layout, top, layers, multiplicity in sides:
        counters.append(flat_texts(top, layers[key]) if key in layers else Counter())
    before, after = counters
    total_before, total_after = sum(before.values()), sum(after.values())
    if total_before == 0 and total_after == 0:
        return None
    added, removed = after - before, before - after
    return {"kind": "texts", "before": total_before, "after": total_after,
            "added": sum(added.values()), "removed": sum(removed.values()),
            "added_area": None, "removed_area": None,
            "added_samples": [f"{string} at {trans}" for string, trans, *rest in list(added)[:SAMPLES]],
            "removed_samples": [f"{string} at {trans}" for string, trans, *rest in list(removed)[:SAMPLES]]}


# Placement comparison

def compare_placements(sides, routing):
    counters, via_counts = [], []
    for layout, top, layers, multiplicity in sides:
        via_cells = {cell.cell_index() for cell in layout.each_cell() if is_via_cell(cell, layout, routing)}
        placements, vias = Counter(), 0
        for instance in top.each_inst():
            if instance.cell_index in via_cells:
                vias += 1
            else:
                placements[placement_key(instance)] += 1
        counters.append(placements)
        via_counts.append(vias)
    before, after = counters
    return {"before": sum(before.values()), "after": sum(after.values()),
            "vias_before": via_counts[0], "vias_after": via_counts[1],
            "added": sorted((after - before).elements()), "removed": sorted((before - after).elements())}


# Library cell comparison

def cell_content(layout, cell):
    shapes, texts = {}, {}
    for key, index in layer_map(layout).items():
        region = kdb.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[key] = region
        cell_texts = Counter(text_key(shape.text) for shape in cell.shapes(index).each(kdb.Shapes.STexts))
        if cell_texts:
            texts[key] = cell_texts
    children = Counter(placement_key(instance) for instance in cell.each_inst())
    return shapes, texts, children


def compare_cells(sides, routing, names):
    cells = []
    for layout, top, layers, multiplicity in sides:
        below = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
        cells.append(below)
    before, after = cells
    findings = []
    for name in sorted(set(before) | set(after)):
        present = [name in before, name in after]
        via = any(is_via_cell(side[name], sides[i][0], routing) for i, side in enumerate(cells) if name in side)
        if not all(present):
            where = "before" if present[0] else "after"
            findings.append({"cell": name, "via": via, "detail": f"only in the {where} layout"})
            continue
        old = cell_content(sides[0][0], before[name])
        new = cell_content(sides[1][0], after[name])
        details = []
        for key in sorted(set(old[0]) | set(new[0])):
            old_region = old[0].get(key, kdb.Region())
            new_region = new[0].get(key, kdb.Region())
            if not (old_region ^ new_region).is_empty():
                details.append(f"shapes on {key[0]}/{key[1]} {layer_label(key, names)}")
        for key in sorted(set(old[1]) | set(new[1])):
            if old[1].get(key, Counter()) != new[1].get(key, Counter()):
                details.append(f"texts on {key[0]}/{key[1]} {layer_label(key, names)}")
        if old[2] != new[2]:
            details.append("child instances")
        if details:
            findings.append({"cell": name, "via": via, "detail": "differs in " + ", ".join(details)})
    return {"before": len(before), "after": len(after), "findings": findings}


# Whole comparison

def compare(before_path, after_path, top_name, allowed, names, threads):
    start = time.time()
    routing = routing_layers(names)
    sides = []
    for path in (before_path, after_path):
        log(f"reading {path}")
        layout, top = read_layout(path, top_name)
        sides.append((layout, top, layer_map(layout), flat_multiplicity(layout, top)))
    dbus = {round(layout.dbu, 9) for layout, top, layers, multiplicity in sides}
    if len(dbus) != 1:
        raise CheckError(f"database units differ ({', '.join(str(dbu) for dbu in sorted(dbus))} um)")
    dbu = sides[0][0].dbu

    # Compare every layer of either file on the flattened top cell
    store = kdb.DeepShapeStore()
    store.threads = threads
    rows = []
    keys = sorted(set(sides[0][2]) | set(sides[1][2]))
    for key in keys:
        layer_start = time.time()
        for row in (compare_layer(key, sides, store, dbu), compare_texts(key, sides)):
            if row is None:
                continue
            row["key"] = key
            row["name"] = layer_label(key, names)
            row["allowed"] = key in allowed
            changed = row["added"] or row["removed"]
            if not changed:
                row["result"] = "same" if row["before"] == row["after"] else "same geometry"
            else:
                row["result"] = "changed" if row["allowed"] else "FAIL"
            rows.append(row)
            log(f"{key[0]}/{key[1]} {row['name']} {row['kind']}: {row['before']} -> {row['after']}, "
                f"+{row['added']} -{row['removed']}, {row['result']} ({time.time() - layer_start:.1f} s)")

    log("comparing top cell placements")
    placements = compare_placements(sides, routing)
    log(f"placements {placements['before']} -> {placements['after']}, "
        f"+{len(placements['added'])} -{len(placements['removed'])}")

    log("comparing cells below the top cell")
    cells = compare_cells(sides, routing, names)
    for finding in cells["findings"]:
        log(f"cell {finding['cell']} {finding['detail']}")

    failures = [f"{row['key'][0]}/{row['key'][1]} {row['name']} {row['kind']}" for row in rows
                if row["result"] == "FAIL"]
    if placements["added"] or placements["removed"]:
        failures.append("top cell placements")
    failures += [f"cell {finding['cell']}" for finding in cells["findings"] if not finding["via"]]
    return {"before": before_path, "after": after_path, "top": top_name, "rows": rows,
            "placements": placements, "cells": cells, "failures": failures,
            "allowed": sorted(allowed), "seconds": time.time() - start, "memory_mb": peak_memory_mb(),
            "code": FAIL if failures else PASS, "error": None}


# Report

def format_area(value):
    return "" if value is None else f"{value:.4f}"


def write_report(result, path, names):
    lines = ["# Mask comparison", ""]
    if result.get("error"):
        lines += [f"The comparison could not run: {result['error']}.", "", "Result: ERROR (exit 2)", ""]
    else:
        verdict = "PASS" if result["code"] == PASS else "FAIL"
        allowed = ", ".join(f"{layer_label(key, names)} ({key[0]}/{key[1]})" for key in result["allowed"]) or "none"
        lines += [f"Before: `{result['before']}`", "", f"After: `{result['after']}`", "",
                  f"Top cell `{result['top']}` was flattened and compared layer by layer. "
                  f"Layers that may change: {allowed}.", "",
                  f"Result: {verdict} (exit {result['code']}), "
                  f"{result['seconds']:.0f} s, peak memory {result['memory_mb']:.0f} MB.", ""]
        if result["failures"]:
            lines += ["Failures:", ""] + [f"- {failure}" for failure in result["failures"]] + [""]

        lines += ["## Layers", "",
                  "| Layer | Name | Kind | Before | After | Added | Removed | Added area (um2) | "
                  "Removed area (um2) | Allowed | Result |",
                  "| --- | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | --- | --- |"]
        for row in result["rows"]:
            lines.append(f"| {row['key'][0]}/{row['key'][1]} | {row['name']} | {row['kind']} | {row['before']} | "
                         f"{row['after']} | {row['added']} | {row['removed']} | {format_area(row['added_area'])} | "
                         f"{format_area(row['removed_area'])} | {'yes' if row['allowed'] else 'no'} | "
                         f"{row['result']} |")
        lines.append("")
        changed = [row for row in result["rows"] if row["added"] or row["removed"]]
        if changed:
            lines += ["## Changed shapes", "", "The first few differences of each changed layer (boxes in um):", ""]
            for row in changed:
                for field in ("added", "removed"):
                    if row[field + "_samples"]:
                        lines.append(f"- {row['name']} {row['kind']} {field}: " + "; ".join(row[field + "_samples"]))
            lines.append("")

        placements = result["placements"]
        lines += ["## Placements", "",
                  "Instances of the top cell other than via cells must be placed exactly as before, "
                  "because a metal-only ECO keeps every cell, spare, filler and macro.", "",
                  "| Side | Placed instances | Via instances |", "| --- | ---: | ---: |",
                  f"| Before | {placements['before']} | {placements['vias_before']} |",
                  f"| After | {placements['after']} | {placements['vias_after']} |", ""]
        if placements["added"] or placements["removed"]:
            lines.append(f"{len(placements['removed'])} placements were removed and "
                         f"{len(placements['added'])} added (first 20 of each):")
            lines.append("")
            for field in ("removed", "added"):
                for entry in placements[field][:20]:
                    lines.append(f"- {field}: {' '.join(entry)}")
        else:
            lines.append("Every placement is unchanged.")
        lines.append("")

        cells = result["cells"]
        lines += ["## Cells", "",
                  f"The cells below the top cell ({cells['before']} before, {cells['after']} after) were compared "
                  "by their own shapes, texts and child instances. A difference in a via cell is judged by the "
                  "layer table instead.", ""]
        if cells["findings"]:
            lines += ["| Cell | Via cell | Difference |", "| --- | --- | --- |"]
            for finding in cells["findings"]:
                lines.append(f"| {finding['cell']} | {'yes' if finding['via'] else 'no'} | {finding['detail']} |")
        else:
            lines.append("Every cell is identical in both layouts.")
        lines.append("")

    lines.append("Generated by signoff/mask_compare.py.")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(before, after, top, allow, names, threads, report):
    try:
        allowed = parse_allow(allow, names)
        result = compare(before, after, top, allowed, names, threads)
    except CheckError as error:
        log(f"ERROR: {error}")
        result = {"error": str(error), "code": ERROR}
    except Exception as error:
        log(f"ERROR: comparison stopped by {type(error).__name__}: {error}")
        result = {"error": f"{type(error).__name__}: {error}", "code": ERROR}
    if report:
        write_report(result, report, names)
        log(f"report written to {report}")
    if result["code"] == ERROR:
        return result
    verdict = "PASS" if result["code"] == PASS else "FAIL"
    log(f"{verdict}: {len(result['failures'])} failures in {result['seconds']:.1f} s, "
        f"peak memory {result['memory_mb']:.0f} MB")
    for failure in result["failures"]:
        log(f"  failed: {failure}")
    return result


# Synthetic layouts for the self-check

def build_reference(path):
    layout = kdb.Layout()
    layout.dbu = 0.00025

    def layer(number, datatype=0):
        return layout.layer(number, datatype)

    def box(cell, number, datatype, left, bottom, right, top):
        cell.shapes(layer(number, datatype)).insert(kdb.DBox(left, bottom, right, top))

    # Build two library cells with base layers and M1 pins
    library = {}
    for name, width in (("INVx1_ASAP7_75t_R", 0.162), ("DFFHQNx1_ASAP7_75t_R", 1.080)):
        cell = layout.create_cell(name)
        box(cell, 1, 0, 0, 0.135, width, 0.270)
        box(cell, 2, 0, 0, 0.020, width, 0.250)
        box(cell, 7, 0, 0.071, 0, 0.091, 0.270)
        box(cell, 12, 0, 0, 0, width, 0.135)
        box(cell, 13, 0, 0, 0.135, width, 0.270)
        box(cell, 18, 0, 0.072, 0.126, 0.090, 0.144)
        box(cell, 19, 0, 0.063, 0.036, 0.099, 0.234)
        box(cell, 19, 251, 0.063, 0.036, 0.099, 0.234)
        cell.shapes(layer(19, 251)).insert(kdb.DText("A", kdb.DTrans(0.081, 0.135)))
        box(cell, 100, 0, 0, 0, width, 0.270)
        library[name] = cell

    # Build via cells of the kind the DEF reader writes
    via12 = layout.create_cell("VIA_VIA12")
    box(via12, 19, 0, -0.009, -0.027, 0.009, 0.027)
    box(via12, 21, 0, -0.009, -0.009, 0.009, 0.009)
    box(via12, 20, 0, -0.027, -0.009, 0.027, 0.009)
    via45 = layout.create_cell("VIA_VIA45")
    box(via45, 40, 0, -0.024, -0.024, 0.024, 0.024)
    box(via45, 45, 0, -0.012, -0.012, 0.012, 0.012)
    box(via45, 50, 0, -0.024, -0.024, 0.024, 0.024)

    # Keep the memory macro an empty cell, as it is in the final layout
    macro = layout.create_cell("fakeregfile_64x64")
    top = layout.create_cell("goethite_eye")

    # Place rows of cells with alternate orientations
    for row in range(4):
        flip = kdb.DTrans.M0 if row % 2 else kdb.DTrans.R0
        y = 0.270 * (row + (1 if row % 2 else 0))
        for column in range(6):
            cell = library["DFFHQNx1_ASAP7_75t_R" if column % 3 == 0 else "INVx1_ASAP7_75t_R"]
            top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(flip, 1.296 * column, y)))
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(10.0, 0.0)))

    # Route on M2 to M5 with vias
    for index in range(4):
        y = 0.135 + 0.270 * index
        box(top, 20, 0, 0.05, y - 0.009, 7.5, y + 0.009)
        top.insert(kdb.DCellInstArray(via12.cell_index(), kdb.DTrans(0.081 + 1.296 * index, y)))
        box(top, 30, 0, 1.0 + index, 0.0, 1.036 + index, 1.2)
    box(top, 40, 0, 0.0, 2.0, 8.0, 2.048)
    box(top, 50, 0, 3.0, 1.5, 3.048, 3.0)
    box(top, 50, 0, 5.0, 1.5, 5.048, 3.0)
    for x in (3.024, 5.024):
        top.insert(kdb.DCellInstArray(via45.cell_index(), kdb.DTrans(x, 2.024)))

    # Add a top pin with its label and the die area
    box(top, 50, 251, 3.0, 2.9, 3.048, 3.0)
    top.shapes(layer(50, 2)).insert(kdb.DText("trig_stop", kdb.DTrans(3.024, 2.95)))
    box(top, 235, 0, 0, 0, 12.0, 4.0)
    layout.write(path)


def rename_top(layout, top):
    top.name = "other_top"


def mutate(source, target, change):
    layout = kdb.Layout()
    layout.read(source)
    change(layout, layout.cell("goethite_eye"))
    layout.write(target)


def add_box(number, datatype, *corners):
    def change(layout, top):
        top.shapes(layout.layer(number, datatype)).insert(kdb.DBox(*corners))
    return change


def remove_instance(cell_name, index):
    def change(layout, top):
        found = [instance for instance in top.each_inst() if instance.cell.name == cell_name]
        found[index].delete()
    return change


def move_instance(cell_name, dx, dy):
    def change(layout, top):
        found = [instance for instance in top.each_inst() if instance.cell.name == cell_name]
        found[0].transform(kdb.DTrans(dx, dy))
    return change


def widen_library_pin(layout, top):
    shapes = layout.cell("DFFHQNx1_ASAP7_75t_R").shapes(layout.layer(19, 0))
    shape = next(iter(shapes.each()))
    shape.dbox = kdb.DBox(0.063, 0.036, 0.117, 0.234)


def route_m2_v1(layout, top):
    top.shapes(layout.layer(20, 0)).insert(kdb.DBox(0.05, 1.341, 7.5, 1.359))
    top.shapes(layout.layer(21, 0)).insert(kdb.DBox(1.368, 1.341, 1.386, 1.359))


def route_new_via(layout, top):
    via = layout.cell("VIA_VIA12")
    top.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans(2.673, 1.215)))
    top.shapes(layout.layer(20, 0)).insert(kdb.DBox(2.6, 1.206, 6.0, 1.224))


def move_label(layout, top):
    shapes = top.shapes(layout.layer(50, 2))
    shape = next(iter(shapes.each()))
    shape.text = kdb.Text(shape.text.string, kdb.Trans(shape.text.trans.disp + kdb.Vector(200, 0)))


def self_check(names, work, threads):
    metal_eco = "M1,V1,M2,V2,M3,V3,M4"
    os.makedirs(work, exist_ok=True)
    reference = os.path.join(work, "reference.gds")
    log(f"self-check in {work}")
    build_reference(reference)

    unreadable = os.path.join(work, "unreadable.gds")
    with open(unreadable, "w") as handle:
        handle.write("this is not a stream file\n")
    renamed = os.path.join(work, "renamed_top.gds")
    mutate(reference, renamed, rename_top)

    # List the planted cases with their expected code and failures
    cases = [
        ("identical copy", lambda layout, top: None, metal_eco, PASS, [], []),
        ("M2 wire and V1 cut only", route_m2_v1, metal_eco, PASS, [], ["M2", "V1"]),
        ("new VIA12 instance with M2 wire", route_new_via, metal_eco, PASS, [], ["M1", "V1", "M2"]),
        ("M3 wire with an empty allow list", add_box(30, 0, 6.0, 0.0, 6.036, 1.2), "", FAIL, ["M3"], []),
        ("M5 shape added", add_box(50, 0, 7.0, 1.5, 7.048, 3.0), metal_eco, FAIL, ["M5"], []),
        ("V4 via removed", remove_instance("VIA_VIA45", 1), metal_eco, FAIL, ["V4"], []),
        ("standard cell moved by one site", move_instance("INVx1_ASAP7_75t_R", 0.054, 0.0), metal_eco, FAIL,
         ["top cell placements"], []),
        ("macro moved", move_instance("fakeregfile_64x64", 0.5, 0.0), metal_eco, FAIL,
         ["top cell placements"], []),
        ("M1 shape changed inside a library cell", widen_library_pin, metal_eco, FAIL,
         ["cell DFFHQNx1_ASAP7_75t_R"], ["M1"]),
        ("shape on layer 123/0 not in the kit", add_box(123, 0, 1.0, 1.0, 2.0, 2.0), metal_eco, FAIL,
         ["123/0"], []),
        ("M5 label moved", move_label, metal_eco, FAIL, ["M5.LABEL texts"], []),
    ]

    passed, failed = 0, 0

    def judge(description, good, detail):
        nonlocal passed, failed
        if good:
            passed += 1
            log(f"self-check ok: {description} ({detail})")
        else:
            failed += 1
            log(f"self-check WRONG: {description} ({detail})")

    for number, (description, change, allow, expected, must_fail, must_change) in enumerate(cases):
        log(f"self-check case: {description}")
        target = os.path.join(work, f"case{number:02d}.gds")
        mutate(reference, target, change)
        result = run(reference, target, "goethite_eye", allow, names, threads,
                     os.path.join(work, f"case{number:02d}.md"))
        if result["code"] == ERROR:
            judge(description, False, f"could not run: {result['error']}")
            continue
        changed = {row["name"] for row in result["rows"] if row["added"] or row["removed"]}
        missing = [item for item in must_fail if not any(item in failure for failure in result["failures"])]
        unchanged = [name for name in must_change if name not in changed]
        good = result["code"] == expected and not missing and not unchanged
        judge(description, good, f"exit {result['code']}, expected {expected}, "
              f"failures [{'; '.join(result['failures'])}], changed [{', '.join(sorted(changed))}]")

    # Check that the comparison refuses inputs it cannot read
    for description, before, after in (("missing file", reference, os.path.join(work, "missing.gds")),
                                       ("unreadable file", reference, unreadable),
                                       ("no top cell goethite_eye", renamed, reference)):
        log(f"self-check case: {description}")
        result = run(before, after, "goethite_eye", metal_eco, names, threads, None)
        judge(description, result["code"] == ERROR, f"exit {result['code']}, expected {ERROR}")

    result = run(reference, reference, "goethite_eye", "M1,M99", names, threads, None)
    judge("unknown name in --allow", result["code"] == ERROR, f"exit {result['code']}, expected {ERROR}")

    print(f"mask_compare self-check: {passed} passed, {failed} failed", flush=True)
    return PASS if failed == 0 else FAIL


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of the block mask by mask")
    parser.add_argument("--before", help="layout of the released design")
    parser.add_argument("--after", help="layout after the ECO")
    parser.add_argument("--top", default="goethite_eye")
    parser.add_argument("--allow", default="", help="comma separated kit layer names or L/D that may change")
    parser.add_argument("--report", help="markdown report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--self-check", action="store_true", help="run the planted synthetic cases instead")
    parser.add_argument("--work", help="folder for the self-check layouts (default: a temporary folder)")
    args = parser.parse_args()

    try:
        names = read_layer_names(args.flow_home)
    except CheckError as error:
        log(f"ERROR: {error}")
        return ERROR

    if args.self_check:
        if args.work:
            return self_check(names, args.work, args.threads)
        work = tempfile.mkdtemp(prefix="mask_compare_")
        try:
            return self_check(names, work, args.threads)
        finally:
            shutil.rmtree(work)

    if not args.before or not args.after:
        log("ERROR: --before and --after are needed unless --self-check is given")
        return ERROR
    return run(args.before, args.after, args.top, args.allow, names, args.threads, args.report)["code"]


if __name__ == "__main__":
    sys.exit(main())
