#!/usr/bin/env python3
# Hand-off timing checks

import argparse
import os
import re
import sys

SDC_LIMIT = 0.1
MODEL_LIMIT = 3.0
INTERFACES = [
    ("record", r"^(rec_sample\[\d+\]|rec_bit|rec_valid|trig_stop)$"),
    ("AXI4-Stream", r"^m_axis_"),
    ("AXI4-Lite", r"^(s_axil_|cfg_irq$)"),
    ("scan", r"^scan_(in|out)\["),
    ("resets", r"_rst_n$"),
    ("test controls", r"^(scan_en|test_mode)$"),
    ("clocks", r"_clk$"),
]
FIGURES = {"setup": "setup", "hold": "hold", "clock_to_output_late": "clock to output, late",
           "clock_to_output_early": "clock to output, early"}


SDC_TITLE = f"""# Goethite-EYE SDC readback

Each mode's SDC was resolved at SS on the routed database and its parasitics, and then read
back in a session of its own without the sign-off helper. The table gives the worst slack
of each group of ports in both sessions and the largest difference at any port of the group.
Every port and every endpoint must agree within {SDC_LIMIT} ps.
"""

MODEL_TITLE = f"""# Goethite-EYE timing models against the flat block

Each corner's model was placed alone in a top level and timed with the drive, loads and
clocks of the functional SDC, and the flat block was timed with the same SDC on its routed
parasitics in the same corner. Setup and hold are the requirements at an input pin and
clock to output is the arrival at an output pin, all from the clock's edge at the driver of
its port. The plain columns leave out the derates, which the models do not carry, and the
derated column applies the SDC's global derates to both. Judged figures must agree within
{MODEL_LIMIT:.0f} ps without derates.
"""


def append(path, title, text, grade=None):
    fresh = not os.path.exists(path)
    with open(path, "a") as handle:
        if fresh:
            first, rest = title.split("\n", 1)
            handle.write((f"{first}, {grade}\n{rest}" if grade else title) + "\n")
        handle.write(text + "\n")


def interface(port):
    for name, pattern in INTERFACES:
        if re.search(pattern, port):
            return name
    return "other"


def interface_order(port):
    names = [name for name, _ in INTERFACES]
    return names.index(interface(port)) if interface(port) in names else len(names)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_slacks(path):
    ports, endpoints, worst = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3], fields[4])
            elif fields[0] == "endpoint":
                endpoints[(fields[1], fields[2])] = fields[3]
            elif fields[0] == "worst":
                worst[fields[1]] = fields[2]
    return ports, endpoints, worst


def difference(first, second):
    # Unconstrained figures (INF) must be unconstrained on both sides
    a, b = number(first), number(second)
    if a is None or b is None:
        return 0.0 if first == second else float("inf")
    return abs(a - b)


def worst_of(values):
    found = [number(value) for value in values if number(value) is not None and abs(number(value)) != float("inf")]
    return f"{min(found):.2f}" if found else "-"


def check_sdc(args):
    print(f"comparing {args.mode} slacks: {args.project} against {args.resolved}", flush=True)
    project_ports, project_ends, project_worst = read_slacks(args.project)
    resolved_ports, resolved_ends, resolved_worst = read_slacks(args.resolved)
    failures = []
    if not project_ports or not project_ends:
        failures.append(f"{args.project} holds no slacks")
    if set(project_ports) != set(resolved_ports):
        failures.append("the two sessions list different ports")
    if set(project_ends) != set(resolved_ends):
        missing = len(set(project_ends) ^ set(resolved_ends))
        failures.append(f"{missing} endpoints are timed in one session only")

    report = [f"### {args.mode.capitalize()} mode\n",
              "| Ports | Count | Setup, project SDC (ps) | Setup, resolved SDC (ps) | Hold, project SDC (ps) "
              "| Hold, resolved SDC (ps) | Largest difference (ps) |",
              "|---|---|---|---|---|---|---|"]
    groups = {}
    for port in sorted(project_ports):
        groups.setdefault(interface(port), []).append(port)
    for name, _ in INTERFACES + [("other", "")]:
        members = [port for port in groups.get(name, []) if port in resolved_ports]
        if not members:
            continue
        largest = 0.0
        for port in members:
            for side in (1, 2):
                gap = difference(project_ports[port][side], resolved_ports[port][side])
                largest = max(largest, gap)
                if gap > SDC_LIMIT:
                    failures.append(f"{port} {('setup', 'hold')[side - 1]}: {project_ports[port][side]} ps "
                                    f"against {resolved_ports[port][side]} ps")
        cells = [worst_of(ports[port][side] for port in members)
                 for side in (1, 2) for ports in (project_ports, resolved_ports)]
        report.append(f"| {name} | {len(members)} | {' | '.join(cells)} | {largest:.4f} |")

    largest = 0.0
    for key in set(project_ends) & set(resolved_ends):
        gap = difference(project_ends[key], resolved_ends[key])
        largest = max(largest, gap)
        if gap > SDC_LIMIT:
            failures.append(f"endpoint {key[1]} ({key[0]}): {project_ends[key]} ps against {resolved_ends[key]} ps")
    cells = [project_worst.get("max", "-"), resolved_worst.get("max", "-"),
             project_worst.get("min", "-"), resolved_worst.get("min", "-")]
    report.append(f"| every endpoint | {len(project_ends)} | {' | '.join(cells)} | {largest:.4f} |")
    report.append("")
    if failures:
        report.append(f"The resolved SDC does not time as the project SDC ({len(failures)} differences over "
                      f"{SDC_LIMIT} ps), such as:\n")
        report += [f"- {item}" for item in failures[:10]]
    else:
        report.append(f"Every port and endpoint agrees within {SDC_LIMIT} ps.")
    report.append("")
    text = "\n".join(report)
    print(text)
    if args.report:
        append(args.report, SDC_TITLE, text, args.grade)
    if args.must_fail:
        print("the SDC check failed the planted SDC, as it must" if failures else "the SDC check passed a planted SDC")
        return 0 if failures else 1
    return 1 if failures else 0


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            label, port, figure, clock, edge, value = line.rstrip("\n").split("\t")
            figures[(label, port, figure, clock, edge)] = float(value)
    return figures


# Judged figures
# The model holds one clock-to-output, the latest, so the earliest is shown and not judged.
# The scan outputs are shown and not judged, since the functional mode bounds them with a
# maximum delay only and their long unbuffered wires to the east edge are beyond the model.
def judged(port, figure):
    if figure == "clock_to_output_early":
        return False
    return not port.startswith("scan_out")


def compare_corner(corner, flat, model, failures, summary):
    rows = []
    keys = sorted({key[1:4] for key in flat if key[0] == "plain"},
                  key=lambda key: (list(FIGURES).index(key[1]), interface_order(key[0]), key[0]))
    for port, figure, clock in keys:
        values = {}
        for label in ("plain", "derated"):
            for source, figures in (("flat", flat), ("model", model)):
                values[(label, source)] = [figures.get((label, port, figure, clock, edge)) for edge in ("rise", "fall")]
        if None in values[("plain", "model")]:
            failures.append(f"{corner}: the model has no {figure} for {port} on {clock}")
            continue
        gaps = [m - f for m, f in zip(values[("plain", "model")], values[("plain", "flat")])]
        gap = max(gaps, key=abs)
        derated = [m - f for m, f in zip(values[("derated", "model")], values[("derated", "flat")])
                   if m is not None and f is not None]
        derated_gap = max(derated, key=abs) if derated else float("nan")
        judge = judged(port, figure)
        if judge and abs(gap) > MODEL_LIMIT:
            failures.append(f"{corner}: {port} {FIGURES[figure]} on {clock}: model {values[('plain', 'model')]} ps, "
                            f"flat {values[('plain', 'flat')]} ps")
        pair = lambda numbers: " / ".join(f"{value:.1f}" for value in numbers)
        summary.setdefault((corner, figure, judge), []).append((gap, derated_gap))
        rows.append(f"| {corner.upper()} | {port} | {interface(port)} | {FIGURES[figure]} | {clock} | "
                    f"{pair(values[('plain', 'model')])} | {pair(values[('plain', 'flat')])} | {gap:+.1f} | "
                    f"{derated_gap:+.1f} | {'yes' if judge else 'no'} |")
    return rows


def check_liberty(args):
    failures = []
    corners = []
    for corner, flat_path, model_path in args.corner:
        print(f"comparing the {corner} model {model_path} against flat timing {flat_path}", flush=True)
        flat, model = read_figures(flat_path), read_figures(model_path)
        if not flat or not model:
            failures.append(f"{corner}: no figures to compare")
        corners.append((corner, flat, model))
    if args.self_check:
        if len(corners) < 2:
            print("the self-check needs two corners")
            return 1
        # Pair each corner's flat timing with the next corner's model
        corners = [(f"{corner}/{corners[(index + 1) % len(corners)][0]}", flat, corners[(index + 1) % len(corners)][2])
                   for index, (corner, flat, _) in enumerate(corners)]

    rows = []
    summary = {}
    for corner, flat, model in corners:
        rows += compare_corner(corner, flat, model, failures, summary)
    report = ["| Corner | Figure | Ports | Model - flat (ps) | Model - flat, derated (ps) | Judged |",
              "|---|---|---|---|---|---|"]
    for (corner, figure, judge), gaps in summary.items():
        label = FIGURES[figure]
        if figure == "clock_to_output_late" and not judge:
            label += ", scan outputs"
        plain = [gap for gap, _ in gaps]
        derated = [gap for _, gap in gaps]
        report.append(f"| {corner.upper()} | {label} | {len(gaps)} | {min(plain):+.1f} to {max(plain):+.1f} | "
                      f"{min(derated):+.1f} to {max(derated):+.1f} | {'yes' if judge else 'no'} |")
    report += ["", "| Corner | Port | Interface | Figure | Clock | Model, rise / fall (ps) | Flat, rise / fall (ps) "
               "| Model - flat (ps) | Model - flat, derated (ps) | Judged |",
               "|---|---|---|---|---|---|---|---|---|---|"] + rows
    report.append("")
    if failures:
        report.append(f"The models miss the flat timing by more than {MODEL_LIMIT:.0f} ps ({len(failures)} figures), such as:\n")
        report += [f"- {item}" for item in failures[:10]]
    else:
        report.append(f"Every judged figure agrees within {MODEL_LIMIT:.0f} ps.")
    text = "\n".join(report)
    print(text)
    if args.self_check:
        print("the model check failed the crossed corners, as it must" if failures
              else "the model check passed the crossed corners")
        return 0 if failures else 1
    if args.report:
        append(args.report, MODEL_TITLE, text, args.grade)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off SDC and timing models with the block's own timing")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="slacks under the project SDC against those under the resolved SDC")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--project", required=True)
    sdc.add_argument("--resolved", required=True)
    sdc.add_argument("--report", help="markdown file to append the table to")
    sdc.add_argument("--grade", help="speed grade for the report's title, such as '1.2 GHz grade, core_clk at 833 ps'")
    sdc.add_argument("--must-fail", action="store_true", help="exit 0 only when the two disagree")
    liberty = commands.add_parser("liberty", help="each corner's model against flat timing at the same pins")
    liberty.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    liberty.add_argument("--report", help="markdown file to append the table to")
    liberty.add_argument("--grade", help="speed grade for the report's title")
    liberty.add_argument("--self-check", action="store_true",
                         help="compare each corner's flat timing with another corner's model, which must fail")
    args = parser.parse_args()
    return check_sdc(args) if args.command == "sdc" else check_liberty(args)


if __name__ == "__main__":
    sys.exit(main())
