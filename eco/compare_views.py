#!/usr/bin/env python3
"""Hand-off views of two releases compared for the chip"""

import argparse
import os
import re
import sys

LIBS = ["ss", "ff", "1g2_ss", "1g2_ff"]
SDCS = ["func", "1g2_func", "shift"]


def say(text):
    print(f"compare_views: {text}", flush=True)


def read(path):
    if not os.path.exists(path):
        raise SystemExit(f"compare_views: {path} is missing")
    with open(path) as handle:
        return handle.read()


def lef_pins(text):
    """Size, and every pin's direction, use and shapes, from an abstract."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit("compare_views: no SIZE in the abstract")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        shapes = sorted(re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([^;]+);", body))
        shapes = [(layer, " ".join(rect.split())) for layer, rect in shapes]
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        pins[match.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "", tuple(shapes))
    if not pins:
        raise SystemExit("compare_views: no pins in the abstract")
    return size.groups(), pins


def liberty_arcs(text):
    """Every pin's direction and the values of each of its timing groups, keyed by arc."""
    pins = {}
    arcs = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        name = match.group(1)
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else ""
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6,8}\}", body, re.S):
            group = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            key = (name, related.group(1) if related else "", kind.group(1) if kind else "")
            values = []
            for table in re.finditer(r"(\w+)\s*\([^)]*\)\s*\{[^{}]*?values\s*\(([^;]*)\)\s*;", group, re.S):
                numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(2))]
                values.append((table.group(1), numbers))
            arcs[key] = values
    if not pins:
        raise SystemExit("compare_views: no pins in a Liberty view")
    return pins, arcs


REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def sdc_lines(text):
    return [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="views folder of the earlier release")
    parser.add_argument("--new", required=True, help="views folder of this release")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-ps", type=float, help="largest arc change that passes, default: arcs are reported only")
    args = parser.parse_args()
    lines = ["# Hand-off views against the earlier release", "",
             f"Earlier release: {os.path.abspath(args.old)}", f"This release: {os.path.abspath(args.new)}", ""]
    failed = []
    moved = {}

    # Compare the abstracts
    say("comparing the abstracts")
    old_size, old_pins = lef_pins(read(os.path.join(args.old, "goethite_eye.lef")))
    new_size, new_pins = lef_pins(read(os.path.join(args.new, "goethite_eye.lef")))
    same_shapes = sum(1 for name in old_pins if new_pins.get(name) == old_pins[name])
    lines += ["## Abstract", "", "| Item | Earlier | This release |", "|---|---|---|",
              f"| Size (um) | {' x '.join(old_size)} | {' x '.join(new_size)} |",
              f"| Pins | {len(old_pins)} | {len(new_pins)} |",
              f"| Pins with the same direction, use, layer and shapes | | {same_shapes} |", ""]
    if old_size != new_size:
        failed.append("the block's size changed")
    if set(old_pins) != set(new_pins):
        failed.append(f"pins differ: {sorted(set(old_pins) ^ set(new_pins))[:10]}")
    if same_shapes != len(old_pins):
        failed.append(f"{len(old_pins) - same_shapes} pins moved or changed")

    # Compare the timing models
    lines += ["## Timing models", "", "| View | Pins | Arcs | Arcs changed | Largest change (ps) | Arc |",
              "|---|---|---|---|---|---|"]
    for tag in LIBS:
        name = f"goethite_eye_{tag}.lib"
        say(f"comparing {name}")
        old_lib, old_arcs = liberty_arcs(read(os.path.join(args.old, name)))
        new_lib, new_arcs = liberty_arcs(read(os.path.join(args.new, name)))
        if old_lib != new_lib:
            failed.append(f"{name}: pins or directions differ")
        if set(old_arcs) != set(new_arcs):
            failed.append(f"{name}: arcs differ: {sorted(set(old_arcs) ^ set(new_arcs))[:5]}")
        largest = (0.0, "")
        changed = 0
        groups = moved.setdefault(name, {})
        for key in sorted(set(old_arcs) & set(new_arcs)):
            old_tables, new_tables = old_arcs[key], new_arcs[key]
            if [t for t, _ in old_tables] != [t for t, _ in new_tables]:
                failed.append(f"{name}: tables of {key} differ")
                continue
            delta = 0.0
            signed = 0.0
            for (_, old_values), (_, new_values) in zip(old_tables, new_tables):
                if len(old_values) != len(new_values):
                    failed.append(f"{name}: table sizes of {key} differ")
                    continue
                for a, b in zip(old_values, new_values):
                    if abs(b - a) > delta:
                        delta, signed = abs(b - a), b - a
            if delta > 0:
                changed += 1
                # Arcs of one bus, clock and type are listed together
                group = groups.setdefault((re.sub(r"\[\d+\]$", "[*]", key[0]), key[1], key[2]), [])
                group.append(signed)
            if delta > largest[0]:
                largest = (delta, f"{key[0]} from {key[1]} ({key[2]})")
        lines.append(f"| {name} | {len(new_lib)} | {len(new_arcs)} | {changed} | {largest[0]:.2f} | {largest[1]} |")
        if args.limit_ps is not None and largest[0] > args.limit_ps:
            failed.append(f"{name}: {largest[1]} moved by {largest[0]:.2f} ps, over {args.limit_ps} ps")
    lines.append("")

    # List the arcs that moved, by bus, clock and type: the largest change of each arc's tables,
    # new less old, so a positive change is a later output or a larger setup or hold requirement
    lines += ["## Arcs that moved", "",
              "Each row counts the arcs of one bus, clock and type whose tables changed, with the smallest and",
              "largest of their largest changes (new less old, ps).", ""]
    for name, groups in moved.items():
        lines += [f"### {name}", "", "| Pin | Related | Type | Arcs | Smallest (ps) | Largest (ps) |",
                  "|---|---|---|---|---|---|"]
        order = sorted(groups.items(), key=lambda item: -max(abs(v) for v in item[1]))
        for (pin, related, kind), values in order:
            low = min(values, key=abs)
            high = max(values, key=abs)
            lines.append(f"| {pin} | {related} | {kind} | {len(values)} | {low:+.2f} | {high:+.2f} |")
        lines.append("")

    # Compare the constraints
    # The resolved budgets name the register whose clock arrival is nearest the mean as their
    # reference pin, which moves with the clock wires, so a change of that pin alone is counted apart.
    lines += ["## Constraints", "", "| View | Lines | Lines changed | Of them only in the reference pin |",
              "|---|---|---|---|"]
    for tag in SDCS:
        name = f"goethite_eye_{tag}.sdc"
        say(f"comparing {name}")
        old_lines = sdc_lines(read(os.path.join(args.old, name)))
        new_lines = sdc_lines(read(os.path.join(args.new, name)))
        pairs = list(zip(old_lines, new_lines))
        differ = sum(1 for a, b in pairs if a != b) + abs(len(old_lines) - len(new_lines))
        reference = sum(1 for a, b in pairs if a != b and REFERENCE.sub("", a) == REFERENCE.sub("", b))
        lines.append(f"| {name} | {len(new_lines)} | {differ} | {reference} |")
        if differ != reference:
            failed.append(f"{name}: {differ - reference} lines differ beyond their reference pin")
    lines.append("")

    lines += ["## Result", ""]
    arcs = "arcs reported" if args.limit_ps is None else f"arcs within {args.limit_ps} ps"
    lines += [f"- FAIL {item}" for item in failed] or [f"PASS: same size and pins, constraints the same but for reference pins, {arcs}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for item in failed:
        say(f"FAIL {item}")
    say("pass" if not failed else f"{len(failed)} differences over the limits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
