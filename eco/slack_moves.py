#!/usr/bin/env python3
"""Endpoint slack moves between two sign-off runs"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))
CORNERS = ("SS", "FF")
JOBS = 4

# A dump that differs from its own run's sta.tsv by more than this at more than this share of
# endpoints was not loaded as the run was, and its paths can not be trusted.
AGREEMENT_PS = 0.1
AGREEMENT_SHARE = 0.01


class Unreadable(Exception):
    pass


def say(text):
    print(f"slack_moves: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    return path


def read_names(path):
    with open(need(path)) as handle:
        return [line.strip() for line in handle if line.strip()]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


# Read the worst slack of each endpoint on one side from a run's sta.tsv
# Lines are "slack SIDE ROLE PORT NS ENDPOINT STARTPOINT", one for each path group that
# reaches the endpoint, so the worst is kept.
def read_facts(path, side):
    slacks = {}
    ended = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise Unreadable(f"{path}:{number}: a slack line with {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {fields[4]!r} is no number")
            pin = fields[5]
            if pin not in slacks or slack < slacks[pin][0]:
                slacks[pin] = (slack, fields[2], fields[6])
    if not ended:
        raise Unreadable(f"{path} has no end line, so its run stopped early")
    if not slacks:
        raise Unreadable(f"{path} holds no {side} slack")
    return slacks


def read_spares(path):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}")
    if not isinstance(report, dict) or "used" not in report:
        raise Unreadable(f"{path} has no \"used\" list")
    used = set()
    for item in report["used"]:
        name = item.get("spare") if isinstance(item, dict) else item
        if not isinstance(name, str):
            raise Unreadable(f"{path}: a used entry without a spare name: {item!r}")
        used.add(name)
    leaves = {}
    for item in report.get("registers", []):
        if not isinstance(item, dict) or "spare" not in item:
            raise Unreadable(f"{path}: a register entry without a spare name: {item!r}")
        used.add(item["spare"])
        if item.get("clock_leaf"):
            leaves[item["clock_leaf"]] = item["spare"]
    return used, leaves


class Dump:
    def __init__(self, path):
        self.paths = {}
        self.clocks = {}
        self.spare_paths = []
        ended = False
        with open(need(path)) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "path" and len(fields) == 9:
                    role, slack, end, start, launch, capture, nets, cells = fields[1:]
                    slack = float(slack) * 1000
                    if end not in self.paths or slack < self.paths[end]["slack"]:
                        self.paths[end] = {"role": role, "slack": slack, "start": start, "launch": launch,
                                           "capture": capture, "nets": set(nets.split()), "cells": set(cells.split())}
                elif kind == "clock" and len(fields) == 4:
                    self.clocks[fields[1]] = (set(fields[2].split()), set(fields[3].split()))
                elif kind == "spare_path" and len(fields) == 7:
                    side, role, slack, start, end, on = fields[1:]
                    self.spare_paths.append((side, role, float(slack) * 1000, start, end, on))
                elif kind == "end":
                    ended = True
                elif kind != "run":
                    raise Unreadable(f"{path}:{number}: unparsed line")
        if not ended:
            raise Unreadable(f"{path} has no end line")

    def clock_nets(self, end):
        entry = self.paths.get(end)
        nets, cells = set(), set()
        if entry:
            for key in (entry["launch"], entry["capture"]):
                if key in self.clocks:
                    nets |= self.clocks[key][0]
                    cells |= self.clocks[key][1]
        return nets, cells


# Run openroad jobs, at most JOBS at a time with one thread each
def run_jobs(jobs):
    waiting = list(jobs)
    running = []
    failed = []
    while waiting or running:
        while waiting and len(running) < JOBS:
            command, environment, log_path, out = waiting.pop(0)
            log = open(log_path, "w")
            say(f"running {os.path.basename(log_path)}")
            process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=log,
                                       stderr=subprocess.STDOUT, cwd=ROOT)
            running.append((process, log, log_path, out))
        time.sleep(1)
        for item in list(running):
            process, log, log_path, out = item
            if process.poll() is None:
                continue
            log.close()
            running.remove(item)
            if process.returncode != 0 or not os.path.exists(out):
                failed.append(f"openroad stopped (exit {process.returncode}), see {log_path}")
    if failed:
        raise Unreadable("; ".join(failed))


# Dump each run's endpoint paths at SS setup and FF hold in both modes
# A dump is reused when it is complete and newer than its run's sta.tsv, so a second report on
# the same runs costs no timer session.
def dump_runs(runs, work, spares):
    spare_file = ""
    tag = "plain"
    if spares:
        text = "".join(f"{name}\n" for name in sorted(spares))
        tag = hashlib.sha1(text.encode()).hexdigest()[:10]
        spare_file = os.path.join(work, f"spares_{tag}.txt")
        with open(spare_file, "w") as handle:
            handle.write(text)
    jobs = []
    dumps = {}
    for label, folder in runs.items():
        key = hashlib.sha1(os.path.realpath(folder).encode()).hexdigest()[:10]
        for mode in MODES:
            for corner, side, _ in CHECKS:
                timing = os.path.join(folder, "timing", mode, corner)
                with_spares = label == "after" and spares
                out = os.path.join(work, f"{key}_{mode}_{corner}_{tag if with_spares else 'plain'}.tsv")
                dumps[(label, mode, corner)] = out
                fresh = os.path.exists(out) and os.path.getmtime(out) > os.path.getmtime(os.path.join(timing, "sta.tsv"))
                if fresh:
                    with open(out, "rb") as handle:
                        handle.seek(max(0, os.path.getsize(out) - 8))
                        fresh = handle.read().endswith(b"end\n")
                if fresh or any(job[3] == out for job in jobs):
                    continue
                environment = {"SLACK_RUN": timing, "SLACK_SIDE": side, "SLACK_OUT": out,
                               "SLACK_SPARES": spare_file if with_spares else ""}
                command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                           os.path.join(ROOT, "eco", "endpoint_slack.tcl")]
                jobs.append((command, environment, out[:-4] + ".log", out))
    run_jobs(jobs)
    return {key: Dump(path) for key, path in dumps.items()}, (len(jobs), len(set(dumps.values())))


# Find the nets that run within reach of a changed net in either layout
def neighbours(runs, work, changed, nets, distance):
    changed_file = os.path.join(work, "changed_nets.txt")
    nets_file = os.path.join(work, "tested_nets.txt")
    with open(changed_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(changed)))
    with open(nets_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(nets)))
    jobs = []
    outs = {}
    for label, folder in runs.items():
        out = os.path.join(work, f"neighbours_{label}.tsv")
        if os.path.exists(out):
            os.remove(out)
        outs[label] = out
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.join(ROOT, "eco", "wire_neighbours.py"),
                   "--odb", need(os.path.join(folder, "layout", "final.odb")), "--changed", changed_file,
                   "--nets", nets_file, "--distance-um", str(distance), "--out", out]
        jobs.append((command, {}, out[:-4] + ".log", out))
    run_jobs(jobs)
    near = {}
    missing = {}
    for label, out in outs.items():
        missing[label] = set()
        for fields in (line.rstrip("\n").split("\t") for line in open(out)):
            if fields[0] == "missing":
                missing[label].add(fields[1])
            elif fields[0] == "near":
                net, other, layer, other_layer, gap = fields[1:]
                near.setdefault(net, []).append((float(gap), other, layer, other_layer, label))
    return near, missing["before"] & missing["after"]


def check_agreement(dump, facts, where):
    differ = [pin for pin, entry in dump.paths.items()
              if pin in facts and abs(entry["slack"] - facts[pin][0]) > AGREEMENT_PS]
    if len(differ) > AGREEMENT_SHARE * max(1, len(facts)):
        raise Unreadable(f"{where}: the dump differs from sta.tsv at {len(differ)} of {len(facts)} endpoints, "
                         f"so it was not timed as the run was")
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off out folder of the released run")
    parser.add_argument("--after", required=True, help="sign-off out folder of the ECO's run")
    parser.add_argument("--changed-nets", help="nets that the ECO rerouted, one a line")
    parser.add_argument("--spares", help="the ECO's JSON report with the used spares")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--coupling-um", type=float, default=0.1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", help="folder for the timer's dumps, kept for a later report")
    parser.add_argument("--rows", type=int, default=100, help="largest rows in each report table")
    args = parser.parse_args()
    began = time.time()
    try:
        return compare(args, began)
    except Unreadable as error:
        say(f"FAIL {error}")
        return 2


def compare(args, began):
    runs = {"before": os.path.abspath(args.before), "after": os.path.abspath(args.after)}
    for label, folder in runs.items():
        if not os.path.isdir(folder):
            raise Unreadable(f"{label} folder {folder} is missing")

    # Read the ECO's own lists
    changed = {name.replace("\\", "") for name in read_names(args.changed_nets)} if args.changed_nets else set()
    spares, leaves = read_spares(args.spares) if args.spares else (set(), {})
    say(f"{len(changed)} changed nets, {len(spares)} used spares, {len(leaves)} new clock loads")

    # Read sign-off's endpoint slack
    facts = {}
    for label, folder in runs.items():
        for mode in MODES:
            for corner, side, _ in CHECKS:
                path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
                facts[(label, mode, corner)] = read_facts(path, side)
                for name in ("sta.tcl", "effective.sdc"):
                    need(os.path.join(folder, "timing", mode, corner, name))
    say(f"read sta.tsv of both runs in {time.time() - began:.0f} s")

    # Compare each endpoint
    moves = {}
    for mode in MODES:
        for corner, side, check in CHECKS:
            before = facts[("before", mode, corner)]
            after = facts[("after", mode, corner)]
            moved, within = [], 0
            for pin in sorted(set(before) & set(after)):
                delta = after[pin][0] - before[pin][0]
                if abs(delta) > args.threshold_ps:
                    moved.append(pin)
                else:
                    within += 1
            moves[(mode, corner)] = {"moved": moved, "within": within, "only_before": sorted(set(before) - set(after)),
                                     "only_after": sorted(set(after) - set(before))}
            say(f"{mode} {corner} {check}: {len(moved)} endpoints moved, {within} within {args.threshold_ps} ps")
    any_moved = any(entry["moved"] or entry["only_after"] for entry in moves.values())

    # Time the paths when there is an ECO list to hold them against
    dumps, sessions, agreement = {}, (0, 0), {}
    work = None
    if (changed or spares) and (any_moved or spares):
        work = os.path.abspath(args.work) if args.work else tempfile.mkdtemp(prefix="slack_moves_")
        os.makedirs(work, exist_ok=True)
        say(f"timing both runs' paths in {work}")
        dumps, sessions = dump_runs(runs, work, spares)
        for key, dump in dumps.items():
            agreement[key] = check_agreement(dump, facts[key], "/".join(key))
        say(f"{sessions[0]} timer sessions run, {sessions[1] - sessions[0]} dumps reused, at {time.time() - began:.0f} s")

    # Sort the moved endpoints into touched and untouched
    rows = []
    for mode in MODES:
        for corner, side, check in CHECKS:
            before = facts[("before", mode, corner)]
            after = facts[("after", mode, corner)]
            for pin in moves[(mode, corner)]["moved"] + moves[(mode, corner)]["only_after"]:
                row = {"mode": mode, "corner": corner, "check": check, "pin": pin,
                       "before": before[pin][0] if pin in before else None, "after": after[pin][0],
                       "start": after[pin][2], "touched": [], "causes": []}
                row["move"] = None if row["before"] is None else row["after"] - row["before"]
                if instance_of(pin) in spares:
                    row["touched"].append(f"pin of spare {instance_of(pin)}")
                for label in ("before", "after"):
                    dump = dumps.get((label, mode, corner))
                    entry = dump.paths.get(pin) if dump else None
                    if not entry:
                        continue
                    for net in sorted(entry["nets"] & changed)[:2]:
                        row["touched"].append(f"{label} path net {net}")
                    for cell in sorted(entry["cells"] & spares)[:2]:
                        row["touched"].append(f"{label} path spare {cell}")
                rows.append(row)
    untouched = [row for row in rows if not row["touched"] and row["move"] is not None]

    # Look for a clock leaf's new load
    tested = set()
    for row in untouched:
        for label in ("before", "after"):
            dump = dumps.get((label, row["mode"], row["corner"]))
            if not dump:
                continue
            nets, cells = dump.clock_nets(row["pin"])
            for net in sorted(nets & changed)[:2]:
                row["causes"].append(f"leaf load: {label} clock net {net} changed")
            for leaf in sorted((nets | cells) & set(leaves))[:2]:
                row["causes"].append(f"leaf load: {label} clock passes {leaf}, new load {leaves[leaf]}")
            entry = dump.paths.get(row["pin"])
            tested |= entry["nets"] if entry else set()
    for row in untouched:
        row["causes"] = sorted(set(row["causes"]))

    # Look for coupling to a changed wire
    # Only the data path's nets are tried. A clock trunk crosses so many wires that one crossing
    # would explain every endpoint below it, and a changed clock net is a leaf load already.
    lost = set()
    if changed and tested:
        say(f"looking for changed wires within {args.coupling_um} um of {len(tested)} nets")
        near, lost = neighbours(runs, work, changed, tested, args.coupling_um)
        for row in untouched:
            found = []
            for label in ("before", "after"):
                dump = dumps.get((label, row["mode"], row["corner"]))
                entry = dump.paths.get(row["pin"]) if dump else None
                for net in entry["nets"] if entry else ():
                    found += [(gap, net, other, layer, other_layer) for gap, other, layer, other_layer, _ in near.get(net, [])]
            for gap, net, other, layer, other_layer in sorted(set(found))[:2]:
                row["causes"].append(f"coupling: {net} ({layer}) {gap:.3f} um from changed {other} ({other_layer})")
    for row in untouched:
        if not row["causes"]:
            row["causes"].append("unexplained")

    write_report(args, runs, facts, moves, rows, untouched, dumps, agreement, changed, spares, leaves, lost,
                 sessions, time.time() - began)
    say(f"wrote {args.report} in {time.time() - began:.0f} s")
    return 0


def cell(value):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.2f}"
    return str(value).replace("|", "\\|")


def table(header, body):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(cell(value) for value in line) + " |" for line in body]
    return lines


def write_report(args, runs, facts, moves, rows, untouched, dumps, agreement, changed, spares, leaves, lost,
                 sessions, seconds):
    lines = ["# Endpoint slack moves", "", "Generated by eco/slack_moves.py.", "",
             f"The endpoints of `{runs['after']}` are compared with those of `{runs['before']}` at SS setup and FF "
             f"hold in both modes. An endpoint has moved when its worst slack changed by more than "
             f"{args.threshold_ps:g} ps. The ECO lists {len(changed)} changed nets, {len(spares)} used spares and "
             f"{len(leaves)} new loads on a clock leaf.", ""]
    if not (changed or spares):
        lines += ["No changed-net list or spare report was given, so no endpoint counts as touched and every move "
                  "is unexplained.", ""]

    # Summary
    lines += ["## Summary", ""]
    body = []
    for mode in MODES:
        for corner, side, check in CHECKS:
            entry = moves[(mode, corner)]
            mine = [row for row in rows if row["mode"] == mode and row["corner"] == corner and row["move"] is not None]
            largest = max((row["move"] for row in mine), key=abs, default=None)
            body.append([mode, check, corner, len(facts[("after", mode, corner)]), entry["within"],
                         sum(1 for row in mine if row["touched"]), sum(1 for row in mine if not row["touched"]),
                         len(entry["only_before"]), len(entry["only_after"]), largest])
    lines += table(["Mode", "Check", "Corner", "Endpoints", "Within threshold", "Moved, touched", "Moved, untouched",
                    "Only before", "Only after", "Largest move (ps)"], body)
    lines += ["", f"Every moved endpoint is listed in `{os.path.basename(tsv_path(args.report))}`. The tables below "
              f"hold the largest {args.rows} moves of each kind.", ""]

    # Untouched moves
    causes = {}
    for row in untouched:
        kind = row["causes"][0].split(":")[0]
        causes[kind] = causes.get(kind, 0) + 1
    lines += ["## Untouched endpoints that moved", ""]
    if untouched:
        lines += [f"Causes: {', '.join(f'{kind} {count}' for kind, count in sorted(causes.items()))}.", ""]
        body = [[row["mode"], row["check"], row["pin"], row["before"], row["after"], row["move"], "; ".join(row["causes"])]
                for row in sorted(untouched, key=lambda row: -abs(row["move"]))[:args.rows]]
        lines += table(["Mode", "Check", "Endpoint", "Before (ps)", "After (ps)", "Move (ps)", "Cause"], body)
    else:
        lines += ["None."]
    lines += [""]

    # Touched moves
    touched = [row for row in rows if row["touched"]]
    lines += ["## Touched endpoints that moved or are new", ""]
    if touched:
        body = [[row["mode"], row["check"], row["pin"], row["before"], row["after"], row["move"], "; ".join(row["touched"])]
                for row in sorted(touched, key=lambda row: -abs(row["move"] or 1e9))[:args.rows]]
        lines += table(["Mode", "Check", "Endpoint", "Before (ps)", "After (ps)", "Move (ps)", "Reason"], body)
    else:
        lines += ["None."]
    lines += [""]

    # Endpoints in one run only
    lost_ends = [(mode, corner, pin) for (mode, corner), entry in moves.items() for pin in entry["only_before"]]
    new_ends = [row for row in rows if row["move"] is None and not row["touched"]]
    if lost_ends or new_ends:
        lines += ["## Endpoints in one run only", "",
                  f"{len(lost_ends)} endpoints are timed only before and {len(new_ends)} only after without touching "
                  f"the ECO. The first are listed.", ""]
        body = [[mode, corner, pin, "before"] for mode, corner, pin in lost_ends[:args.rows // 2]]
        body += [[row["mode"], row["corner"], row["pin"], "after"] for row in new_ends[:args.rows // 2]]
        lines += table(["Mode", "Corner", "Endpoint", "Timed"], body) + [""]

    # Worst paths through the spares
    if spares:
        lines += ["## Worst paths through the used spares", ""]
        for mode in MODES:
            for corner in CORNERS:
                dump = dumps.get(("after", mode, corner))
                for side, check in (("max", "setup"), ("min", "hold")):
                    found = sorted((path for path in dump.spare_paths if path[0] == side), key=lambda path: path[2])
                    lines += [f"### {mode}, {corner}, {check}", ""]
                    if found:
                        lines += table(["Startpoint", "Endpoint", "Slack (ps)", "Spares on the path"],
                                       [[start, end, f"{slack:.2f}", on] for _, _, slack, start, end, on in found[:10]])
                    else:
                        lines += ["No constrained path passes a used spare."]
                    lines += [""]

    # Timer agreement
    if dumps:
        lines += ["## Path dumps", "",
                  f"The paths come from a timer session on each run's database, parasitics and effective.sdc for "
                  f"every mode and corner ({sessions[0]} run now, {sessions[1] - sessions[0]} reused). "
                  f"Their slack is held against the run's own sta.tsv, and an endpoint that differs by "
                  f"more than {AGREEMENT_PS} ps is counted below.", ""]
        lines += table(["Run", "Mode", "Corner", "Endpoints", "Differ from sta.tsv"],
                       [[label, mode, corner, len(dumps[(label, mode, corner)].paths), len(agreement[(label, mode, corner)])]
                        for label, mode, corner in sorted(dumps)])
        lines += [""]
        for key, differ in sorted(agreement.items()):
            for pin in differ[:5]:
                lines.append(f"- {'/'.join(key)}: `{pin}` sta.tsv {facts[key][pin][0]:.3f} ps, timer "
                             f"{dumps[key].paths[pin]['slack']:.3f} ps")
        if lost:
            lines += [f"- {len(lost)} changed nets are in neither layout, for example `{sorted(lost)[0]}`."]
        lines += [""]
    lines += [f"The comparison took {seconds:.0f} s.", ""]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    with open(tsv_path(args.report), "w") as handle:
        handle.write("# Generated by eco/slack_moves.py\n")
        handle.write("mode\tcheck\tendpoint\tbefore_ps\tafter_ps\tmove_ps\tstartpoint\ttouched\tcause\n")
        for row in rows:
            handle.write("\t".join([row["mode"], row["check"], row["pin"],
                                    "" if row["before"] is None else f"{row['before']:.3f}", f"{row['after']:.3f}",
                                    "" if row["move"] is None else f"{row['move']:.3f}", row["start"],
                                    "; ".join(row["touched"]), "; ".join(row["causes"])]) + "\n")


def tsv_path(report):
    return os.path.splitext(report)[0] + ".tsv"


if __name__ == "__main__":
    sys.exit(main())
