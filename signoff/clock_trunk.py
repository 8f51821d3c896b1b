#!/usr/bin/env python3
# Clock trunk latency and skew

import argparse
import ast
import glob
import os
import statistics
import subprocess
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
MACRO_LEAD_LIMIT = 30.0
MACRO_LAG_LIMIT = 0.0
CFG_OFFSET_LIMIT = 25.0
TRUNK_LAYERS = ["M5", "M6", "M7"]
ACCESS_REACH = 5.0
JOG_LIMIT = 1.0
REGIONS = ["front_west", "front_east", "bank0", "bank1", "bank2", "bank3", "mean", "readout", "control"]
CORNERS = {"slow": "SS", "fast": "FF"}
VTS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
MODE_CLOCKS = {"func": {"core_clk": "core_clk", "cfg_clk": "cfg_clk", "rd_clk": "rd_clk"},
               "shift": {"core_clk": "scan_clk", "cfg_clk": "scan_clk", "rd_clk": "scan_clk"}}

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
failures = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


def corner_libraries(flow_home, corner):
    # One file per library group and Vt; the newest release where several lie side by side
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in VTS:
        for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_*.lib*")))
            found = [path for path in found if ".lib" in path and "ccs" not in path]
            if not found:
                raise FileNotFoundError(f"no {group} {vt} {corner} library in {directory}")
            libraries.append(found[-1])
    libraries += [os.path.join(directory, name + ".lib") for name in MACROS]
    return libraries


def measure(args, corner, mode):
    for _ in [0]:
        out = os.path.join(args.work, f"clock_trunk_{corner}_{mode}.txt")
        if os.path.exists(out):
            os.remove(out)
        env = dict(os.environ)
        env.update({
            "CLOCK_TRUNK_LIBS": " ".join(corner_libraries(args.flow_home, corner)),
            "CLOCK_TRUNK_ODB": os.path.abspath(args.odb),
            "CLOCK_TRUNK_SDC": os.path.join(ROOT, "constraints", mode + ".sdc"),
            "CLOCK_TRUNK_MODE": mode,
            "CLOCK_TRUNK_SPEF": os.path.abspath(args.spef.replace("CORNER", CORNERS[corner])) if args.spef else "",
            "CLOCK_TRUNK_RC": os.path.join(args.flow_home, "platforms", "asap7", "setRC.tcl"),
            "CLOCK_TRUNK_CLOCK_LAYER": args.clock_layer,
            "CLOCK_TRUNK_OUT": out,
            "CORE_PERIOD_PS": f"{args.core_period_ps:g}",
        })
        command = ["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(args.threads),
                   os.path.join(ROOT, "signoff", "clock_trunk.tcl")]
        log_path = os.path.join(args.work, f"clock_trunk_{corner}_{mode}.log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        if result.returncode != 0 or not os.path.exists(out):
            fail(f"{corner} {mode}: openroad stopped (exit {result.returncode}), see {log_path}")
            return None
        records = []
        with open(out) as handle:
            for line in handle:
                if line.strip():
                    records.append(parse_record(line))
        return records


def parse_record(line):
    fields = line.rstrip("\n").replace("\\", "").split("\t")
    kind = fields[0]
    if kind == "sink":
        arrivals = {}
        for word in fields[5].split():
            clock, early, late = word.split(":")
            arrivals[clock] = (float(early), float(late))
        return [kind, fields[1], fields[2], fields[3], fields[4], arrivals]
    if kind == "drivers":
        return [kind, fields[1], fields[2].split() if len(fields) > 2 else []]
    return fields


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def analyse(args, records, corner, mode, report):
    clocks = MODE_CLOCKS[mode]
    sinks = []
    unmeasured = []
    macro_pins = {}
    drivers = {}
    memory_inputs = []
    enables = []
    slack = None
    period = None
    for record in records:
        kind = record[0]
        if kind == "sink":
            _, name, port, group, sink_kind, arrivals = record
            clock = clocks[port]
            if clock not in arrivals:
                unmeasured.append(name)
                continue
            early, late = arrivals[clock]
            sinks.append({"name": name, "port": port, "group": group, "kind": sink_kind,
                          "arrival": (early + late) / 2, "late": late})
        elif kind == "macro_clock":
            macro_pins[record[1]] = record[2] if len(record) > 2 else ""
        elif kind == "drivers":
            drivers[record[1]] = record[2]
        elif kind == "memory_input":
            memory_inputs.append((record[1], int(record[2])))
        elif kind == "enable":
            enables.append((record[1], record[2], record[3]))
        elif kind == "slack":
            slack = (float(record[1]), float(record[2]))
        elif kind == "period":
            period = float(record[1])

    label = f"{corner} {mode}"
    if mode == "func" and period is None:
        fail(f"{label}: the SDC gave core_clk no period")
    elif mode == "func" and abs(period - args.core_period_ps) > 0.5:
        fail(f"{label}: the SDC set core_clk to {period:g} ps, not {args.core_period_ps:g} ps")
    if unmeasured:
        fail(f"{label}: {len(unmeasured)} clock pins have no arrival, such as {unmeasured[0]}")
    reached = {sink["name"] for sink in sinks if sink["kind"] == "macro"}
    for pin, net in macro_pins.items():
        if pin not in reached:
            fail(f"{label}: memory clock pin {pin} is not reached from a clock port (net '{net}')")

    core = [sink for sink in sinks if sink["port"] == "core_clk" and sink["kind"] != "gate"]
    report.append(f"### {corner.capitalize()} corner, {mode} mode\n")
    report.append("| Group | Sinks | Memories | Min (ps) | Mean (ps) | Max (ps) | Spread (ps) | Gate input (ps) |")
    report.append("|---|---|---|---|---|---|---|---|")
    means = {}
    for region in REGIONS:
        members = [sink for sink in core if sink["group"] == region]
        if not members:
            fail(f"{label}: region {region} has no measured sinks")
            continue
        low, mean, high = summary([sink["arrival"] for sink in members])
        means[region] = mean
        gates = [sink["arrival"] for sink in sinks if sink["kind"] == "gate" and sink["group"] == region]
        gate = f"{statistics.fmean(gates):.1f}" if gates else "-"
        memories = sum(1 for sink in members if sink["kind"] == "macro")
        report.append(f"| {region} | {len(members)} | {memories} | {low:.1f} | {mean:.1f} | {high:.1f} | {high - low:.1f} | {gate} |")
    for port, group in [("cfg_clk", "cfg_clk"), ("rd_clk", "rd_clk")]:
        members = [sink for sink in sinks if sink["port"] == port and sink["kind"] != "gate"]
        if not members:
            fail(f"{label}: {port} has no measured sinks")
            continue
        low, mean, high = summary([sink["arrival"] for sink in members])
        means[port] = mean
        report.append(f"| {group} domain | {len(members)} | 0 | {low:.1f} | {mean:.1f} | {high:.1f} | {high - low:.1f} | - |")
    report.append("")

    if not core:
        fail(f"{label}: core_clk reaches no register")
        return
    low, mean, high = summary([sink["arrival"] for sink in core])
    late = max(sink["late"] for sink in core)
    skew = high - low
    region_means = [means[region] for region in REGIONS if region in means]
    between = max(region_means) - min(region_means) if region_means else float("nan")
    earliest = min(core, key=lambda sink: sink["arrival"])
    latest = max(core, key=lambda sink: sink["arrival"])
    report.append(f"core_clk over {len(core)} register and memory clock pins: insertion {low:.1f} to {high:.1f} ps "
                  f"(mean {mean:.1f}, late {late:.1f}), skew {skew:.1f} ps, region means within {between:.1f} ps.")
    report.append(f"Earliest `{earliest['name']}` ({earliest['group']}), latest `{latest['name']}` ({latest['group']}).\n")
    if high > INSERTION_LIMIT:
        fail(f"{label}: core_clk insertion {high:.1f} ps exceeds {INSERTION_LIMIT:.0f} ps")
    if skew > SKEW_LIMIT:
        fail(f"{label}: core_clk skew {skew:.1f} ps exceeds {SKEW_LIMIT:.0f} ps")

    # Memory lead over their drivers
    arrival_of = {sink["name"].split("/")[0]: sink["arrival"] for sink in sinks if sink["kind"] == "register"}
    worst_lead = None
    leads = []
    for pin in sorted(macro_pins):
        sink = next((item for item in sinks if item["name"] == pin), None)
        instance = pin.split("/")[0]
        times = [arrival_of[name] for name in drivers.get(instance, []) if name in arrival_of]
        if sink is None or not times:
            fail(f"{label}: no lead for memory clock pin {pin}")
            continue
        lead = min(times) - sink["arrival"]
        leads.append((lead, pin, sink["arrival"], min(times), max(times), len(times)))
    if leads:
        leads.sort(reverse=True)
        worst_lead = leads[0]
        report.append(f"Memory clock lead over their earliest driving register: most {worst_lead[0]:.1f} ps at `{worst_lead[1]}` "
                      f"(memory {worst_lead[2]:.1f} ps, drivers {worst_lead[3]:.1f} to {worst_lead[4]:.1f} ps), "
                      f"least {leads[-1][0]:.1f} ps.")
        if corner == "slow" and worst_lead[0] > MACRO_LEAD_LIMIT:
            fail(f"{label}: memory clock {worst_lead[1]} leads its earliest driver by {worst_lead[0]:.1f} ps, over {MACRO_LEAD_LIMIT:.0f} ps")

        # Memory pins after their earliest driver
        lags = sorted(((sink_arrival - earliest, pin, sink_arrival, earliest) for _, pin, sink_arrival, earliest, _, _ in leads),
                      reverse=True)
        worst_lag = lags[0]
        report.append(f"Memory clock after their earliest driving register: worst {worst_lag[0]:+.1f} ps at `{worst_lag[1]}` "
                      f"(memory {worst_lag[2]:.1f} ps, earliest driver {worst_lag[3]:.1f} ps), "
                      f"{sum(1 for lag in lags if lag[0] > MACRO_LAG_LIMIT)} of {len(lags)} pins later than their earliest driver.")
        if corner == "slow" and worst_lag[0] > MACRO_LAG_LIMIT:
            fail(f"{label}: memory clock {worst_lag[1]} arrives {worst_lag[0]:.1f} ps after its earliest driver")
    if not memory_inputs:
        fail(f"{label}: no memory input was found")
    else:
        delayed = [cells for _, cells in memory_inputs if cells]
        report.append(f"Memory inputs with hold delay: {len(delayed)} of {len(memory_inputs)} data, address and enable pins, "
                      f"{sum(delayed)} delay cells and hold buffers in all.")
    if mode == "func" and "cfg_clk" in means:
        offset = means["cfg_clk"] - mean
        report.append(f"cfg_clk mean leaf arrival lies {offset:+.1f} ps from the core_clk mean.")
        if abs(offset) > CFG_OFFSET_LIMIT:
            fail(f"{label}: cfg_clk lands {offset:+.1f} ps from the core_clk leaves, over {CFG_OFFSET_LIMIT:.0f} ps")
    if enables:
        setup = min(float(item[1]) for item in enables)
        hold = min(float(item[2]) for item in enables)
        report.append(f"Gate enables: worst setup slack {setup:.1f} ps, worst hold slack {hold:.1f} ps over {len(enables)} gates.")
        if mode == "func" and (setup < 0 or hold < 0):
            fail(f"{label}: a gate enable misses timing (setup {setup:.1f} ps, hold {hold:.1f} ps)")
    if slack:
        report.append(f"Worst slack over every path: setup {slack[0]:.1f} ps, hold {slack[1]:.1f} ps.")
    report.append("")


def trunk_layers(args, report):
    out = os.path.join(args.work, "clock_trunk_layers.txt")
    if os.path.exists(out):
        os.remove(out)
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.join(ROOT, "signoff", "clock_trunk_layers.py"),
               "--odb", os.path.abspath(args.odb), "--out", out]
    log_path = os.path.join(args.work, "clock_trunk_layers.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(out):
        fail(f"trunk layers: openroad stopped (exit {result.returncode}), see {log_path}")
        return
    report.append("### Trunk layers\n")
    report.append(f"Each trunk net must run on {TRUNK_LAYERS[0]} to {TRUNK_LAYERS[-1]}. Wire below {TRUNK_LAYERS[0]} "
                  f"within {ACCESS_REACH:.0f} um of one of the net's pins is pin access. Farther away, jogs of at most "
                  f"{JOG_LIMIT:.0f} um in all per net (around a blockage) are allowed, and more fails.\n")
    report.append("| Net | " + " | ".join(f"M{index} (um)" for index in range(1, 8)) + " | Below M5 (um) | Away from pins (um) |")
    report.append("|---|" + "---|" * 9)
    nets = 0
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"trunk layers: unreadable line '{line.strip()}'")
                continue
            name, remote, words = fields[0], float(fields[1]), fields[2].split()
            lengths = {word.split(":")[0]: float(word.split(":")[1]) for word in words}
            nets += 1
            below = sum(length for layer, length in lengths.items() if layer not in TRUNK_LAYERS)
            cells = " | ".join(f"{lengths.get(f'M{index}', 0.0):.1f}" for index in range(1, 8))
            report.append(f"| {name} | {cells} | {below:.1f} | {remote:.1f} |")
            if not lengths:
                fail(f"trunk net {name} has no routed wire")
            elif remote > JOG_LIMIT:
                fail(f"trunk net {name} has {remote:.1f} um below {TRUNK_LAYERS[0]} farther than "
                     f"{ACCESS_REACH:.0f} um from its pins")
    report.append("")
    if nets < len(REGIONS) + 2:
        fail(f"trunk layers: found {nets} trunk nets, expected at least {len(REGIONS) + 2}")


def main():
    parser = argparse.ArgumentParser(
        description="Per-region clock latency and skew",
        epilog="The stock tree must fail: clock_trunk.py --odb build/int/flow/results/4_cts.odb --core-period-ps 889 --must-fail")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--core-period-ps", type=float, required=True,
                        help="core_clk period for the functional SDC, as CORE_PERIOD_PS (889, or 833 for the 1.2 GHz grade)")
    parser.add_argument("--spef", default="", help="routed parasitics, with CORNER for the corner's name (SS, FF)")
    parser.add_argument("--clock-layer", default="M5", help="layer for estimated clock wires, empty for the platform's")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "clock_trunk", "report.md"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--must-fail", action="store_true", help="exit 0 only when the limits are missed")
    parser.add_argument("--placed", action="store_true", help="an unrouted database: leave out the trunk layers")
    args = parser.parse_args()
    args.work = os.path.dirname(os.path.abspath(args.report))
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.odb):
        fail(f"no database at {args.odb}")
        return 0 if args.must_fail else 1
    if not args.core_period_ps > 0:
        fail(f"core period {args.core_period_ps:g} ps is not a positive time")
        return 0 if args.must_fail else 1

    parasitics = "routed parasitics" if args.spef else (
        f"placement estimates, clock wires as {args.clock_layer}" if args.clock_layer else "placement estimates")
    report = ["# Clock latency and skew per region", "",
              f"The figures are the propagated clock arrivals at every register and memory clock pin of "
              f"`{os.path.relpath(os.path.abspath(args.odb), ROOT)}`, measured from the clock port with its driving cell, "
              f"midway between the early and late derates, from {parasitics}. One corner is loaded at a time. "
              f"The limits are {INSERTION_LIMIT:.0f} ps of core_clk insertion, {SKEW_LIMIT:.0f} ps of skew over all regions "
              f"and the control branch, memory clock pins no later than their earliest driving register and at most "
              f"{MACRO_LEAD_LIMIT:.0f} ps ahead of it at the slow corner, and "
              f"{CFG_OFFSET_LIMIT:.0f} ps between the cfg_clk and core_clk means. The functional mode runs "
              f"core_clk at {args.core_period_ps:g} ps and cfg_clk at {2 * args.core_period_ps:g} ps, and its regional "
              f"gate enables must meet setup and hold there.", ""]
    for corner in args.corners.split():
        for mode in args.modes.split():
            print(f"measuring {corner} {mode}", flush=True)
            records = measure(args, corner, mode)
            if records is None:
                continue
            analyse(args, records, corner, mode, report)
    if args.placed:
        report.append("The trunk layers are not judged on an unrouted database.\n")
    else:
        trunk_layers(args, report)
    report.append("## Result\n")
    if failures:
        report.append("The clock trunk fails:\n")
        report += [f"- {item}" for item in failures]
    else:
        report.append("Every limit is met.")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report written to {args.report}")
    if args.must_fail:
        print("clock_trunk failed the bad tree as it must" if failures else "clock_trunk passed a bad tree")
        return 0 if failures else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
