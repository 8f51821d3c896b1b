#!/usr/bin/env python3
"""Clock leaves that gained a sink in a metal-only ECO"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402


def fail(message):
    print(f"leaf_report: FAIL {message}")
    sys.exit(2)


def arrivals(path):
    """Early and late rising arrival in ps of each sink pin, from a clock_trunk dump."""
    if not os.path.exists(path):
        fail(f"no clock dump {path}")
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "sink" or len(words) < 6:
            continue
        for item in words[5].split():
            clock, early, late = item.rsplit(":", 2)
            found[words[1].replace("\\", "")] = (float(early), float(late))
    if not found:
        fail(f"{path} lists no sink")
    return found


def hold_slacks(path):
    """Worst hold slack in ps of each endpoint pin, from a sign-off timing run."""
    if not os.path.exists(path):
        fail(f"no timing facts {path}")
    found = {}
    ended = False
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "end":
            ended = True
        if words[0] != "slack" or words[1] != "min" or words[2] != "hold":
            continue
        slack = float(words[4]) * 1000.0
        pin = words[5].replace("\\", "")
        found[pin] = min(slack, found.get(pin, slack))
    if not ended:
        fail(f"{path} has no end line, so its run did not finish")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--spares", required=True, help="the spare mapping report")
    parser.add_argument("--before", required=True, help="the released layout's clock_trunk folder")
    parser.add_argument("--after", required=True, help="the ECO's clock_trunk folder")
    parser.add_argument("--before-signoff", required=True, help="the released layout's sign-off folder")
    parser.add_argument("--after-signoff", required=True, help="the ECO's sign-off folder")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Find each new register's leaf and its other sinks
    plan = json.load(open(args.spares))
    registers = plan.get("registers")
    if not registers:
        fail(f"{args.spares} lists no new register")
    functions = netlist_diff.read_functions(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    macros = {"fakeregfile_128x64": {"rdata_out"}, "fakeregfile_64x64": {"rdata_out"}}
    netlist = netlist_diff.Netlist(args.netlist, functions, macros)
    lines = ["# Clock leaves with new sinks", "",
             f"Netlist `{args.netlist}`, arrivals from `{args.before}` and `{args.after}` (clock_trunk, func), "
             f"hold from `{args.before_signoff}` and `{args.after_signoff}` (sign-off, FF).", ""]
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        before = arrivals(os.path.join(args.before, f"clock_trunk_{corner}_func.txt"))
        after = arrivals(os.path.join(args.after, f"clock_trunk_{corner}_func.txt"))
        lines += [f"## {name}", "",
                  "| Leaf | New sink | Sinks | Late arrival of the other sinks, before | After | New sink, late | "
                  "Spread on the leaf, after |",
                  "|---|---|---:|---|---|---:|---:|"]
        for register in registers:
            leaf = register["clock_leaf"]
            spare = register["spare"]
            sinks = [f"{n}/{p}" for n, p in netlist.loads.get(leaf, []) if n != "PORT"]
            if f"{spare}/CLK" not in sinks:
                fail(f"{spare}/CLK is not on {leaf} in {args.netlist}")
            others = [s for s in sinks if s != f"{spare}/CLK"]
            missing = [s for s in sinks if s not in after] + [s for s in others if s not in before]
            if missing:
                fail(f"no arrival for {missing[0]} at {name}")
            old = [before[s][1] for s in others]
            new = [after[s][1] for s in others]
            every = [after[s][1] for s in sinks]
            lines.append(f"| `{leaf}` | `{spare}` | {len(sinks)} | {min(old):.1f} to {max(old):.1f} | "
                         f"{min(new):.1f} to {max(new):.1f} | {after[spare + '/CLK'][1]:.1f} | "
                         f"{max(every) - min(every):.1f} |")
        lines.append("")

    # Hold at FF on every register of those leaves
    lines += ["## Hold at FF on the leaves' registers", "", "| Mode | Leaf | Worst hold before | After |",
              "|---|---|---:|---:|"]
    for mode in ("func", "shift"):
        before = hold_slacks(os.path.join(args.before_signoff, "timing", mode, "FF", "sta.tsv"))
        after = hold_slacks(os.path.join(args.after_signoff, "timing", mode, "FF", "sta.tsv"))
        for register in registers:
            leaf = register["clock_leaf"]
            names = {n for n, p in netlist.loads.get(leaf, []) if n != "PORT"}
            old = [v for k, v in before.items() if k.rsplit("/", 1)[0] in names]
            new = [v for k, v in after.items() if k.rsplit("/", 1)[0] in names]
            if not new:
                fail(f"no hold slack on the registers of {leaf} in {mode}")
            lines.append(f"| {mode} | `{leaf}` | {min(old):.1f} ps | {min(new):.1f} ps |" if old else
                         f"| {mode} | `{leaf}` | none | {min(new):.1f} ps |")
    lines.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
