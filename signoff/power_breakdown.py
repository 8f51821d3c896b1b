#!/usr/bin/env python3
# Standard-cell power breakdown

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402

ROOT = idle_power.ROOT
MATCH_PCT = 0.5
TIMEOUT_S = 3600
WINDOWS = ["full", "idle"]
CLASSES = [
    ("clock", "Clock tree"),
    ("registers", "Registers"),
    ("hold", "Hold delay cells"),
    ("buffers", "Other buffers and inverters"),
    ("logic", "Combinational logic"),
    ("physical", "Tie, filler, tap and decap"),
]
CLOCK_PARTS = [
    ("buffers", "Clock buffers and inverters"),
    ("loads", "Clock load cells (no output net)"),
    ("regional", "Regional clock gates"),
    ("gates", "Other clock gates"),
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TIEHI|TIELO|TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
DELAY = re.compile(r"^HB\d")
GATE = re.compile(r"^ICG")
HOLD_NAME = re.compile(r"^hold\d+$")
REGIONAL_GATE = "u_clock_regions.u_gate_"

POWER_SCRIPT = """set_thread_count {threads}
read_db {odb}
{liberty}
read_sdc {sdc}
puts "power_breakdown: core_clk period [get_property [get_clocks core_clk] period]"
read_spef {spef}
read_vcd -scope {scope} {vcd}
puts "power_breakdown: activity"
report_activity_annotation
puts "power_breakdown: design power"
report_power -digits 6

# Mark the macros and registers
set macros [get_cells -quiet -filter "is_macro==true" *]
if {{[llength $macros] == 0}} {{
  set macros [get_cells -quiet -filter "ref_name=~fakeregfile*" *]
}}
foreach cell $macros {{
  set macro([get_full_name $cell]) 1
}}
foreach cell [all_registers -cells] {{
  set register([get_full_name $cell]) 1
}}

# Write every instance's power and pins
set scene [sta::cmd_scene]
set cells [open {cells} w]
set pins [open {pins} w]
set count 0
foreach cell [get_cells *] {{
  set name [get_full_name $cell]
  set kind cell
  if {{[info exists macro($name)]}} {{
    set kind macro
  }} elseif {{[info exists register($name)]}} {{
    set kind register
  }}
  puts $cells [join [concat [list $name [get_property $cell ref_name] $kind] [sta::instance_power $cell $scene]] "\\t"]
  set iterator [$cell pin_iterator]
  while {{[$iterator has_next]}} {{
    set pin [$iterator next]
    if {{[$pin is_pwr_gnd]}} {{
      continue
    }}
    set net [$pin net]
    set net_name [expr {{$net eq "NULL" ? "-" : [get_full_name $net]}}]
    puts $pins [join [list $name [$pin port_name] [$pin is_driver] $net_name [sta::is_clock $pin]] "\\t"]
  }}
  $iterator finish
  incr count
}}
close $cells
close $pins
puts "power_breakdown: instances $count"
puts "power_breakdown: report done"
"""


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def liberty_files(macros):
    files = [os.path.join(idle_power.LIB_DIR, pattern.format(vt=vt))
             for vt in idle_power.VTS for pattern in idle_power.LIBERTY]
    files += [os.path.join(idle_power.LIB_DIR, f"{name}.lib") for name in macros]
    for path in files:
        if not os.path.exists(path):
            fail(f"liberty file {path} is missing")
    return files


def read_activity(folder, period_ps):
    windows_path = os.path.join(folder, "windows.json")
    if not os.path.exists(windows_path):
        fail(f"window figures {windows_path} are missing")
    with open(windows_path) as handle:
        figures = json.load(handle)
    kept = figures.get("core_period_ps")
    if kept != period_ps:
        fail(f"the activity in {folder} was simulated with core_clk at {kept} ps, not {period_ps} ps"
             if kept else f"{windows_path} records no core period")
    files = {}
    for name in WINDOWS:
        first, last = idle_power.WINDOWS[name]
        if first not in figures or last not in figures:
            fail(f"{windows_path} gives no {name} window")
        path = os.path.join(folder, f"{name}.vcd")
        if not os.path.exists(path):
            fail(f"window activity {path} is missing")
        files[name] = path
    return figures, files


def parse_power(text):
    groups = {}
    section = text.split("power_breakdown: design power", 1)[-1]
    for line in section.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                continue
    return groups


def parse_annotation(text):
    counts = {}
    section = text.split("power_breakdown: activity", 1)[-1].split("power_breakdown: design power", 1)[0]
    for line in section.splitlines():
        found = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    if not counts:
        return None
    unannotated = counts.pop("unannotated", 0)
    annotated = sum(counts.values())
    return 100.0 * annotated / max(1, annotated + unannotated)


def report_window(args, name, vcd, liberty):
    cells_path = os.path.join(args.out, f"cells_{name}.tsv")
    pins_path = os.path.join(args.out, f"pins_{name}.tsv")
    log_path = os.path.join(args.out, f"power_{name}.log")
    script = os.path.join(args.out, f"power_{name}.tcl")
    for path in (cells_path, pins_path):
        if os.path.exists(path):
            os.remove(path)
    with open(script, "w") as handle:
        handle.write(POWER_SCRIPT.format(threads=args.threads, odb=args.odb, liberty=liberty, sdc=args.sdc,
                                         spef=args.spef, scope=idle_power.SCOPE, vcd=vcd,
                                         cells=cells_path, pins=pins_path))
    started = time.time()
    say(f"reporting the {name} window with openroad ({args.threads} threads)")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", script], stdout=log,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT_S,
                                  env=dict(os.environ, CORE_PERIOD_PS=str(args.core_period_ps))).returncode
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past {TIMEOUT_S} s on the {name} window, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    if code or "power_breakdown: report done" not in text:
        fail(f"openroad did not report the {name} window, see {log_path}")
    say(f"{name} window reported in {time.time() - started:.0f} s")

    # Check the clock and the annotation
    found = re.search(r"^power_breakdown: core_clk period (\S+)", text, re.M)
    if not found or abs(float(found.group(1)) - args.core_period_ps) > 0.5:
        fail(f"the SDC read for the {name} window set core_clk to "
             f"{found.group(1) if found else 'nothing'}, not {args.core_period_ps} ps")
    share = parse_annotation(text)
    if share is None:
        fail(f"no activity annotation in {log_path}")
    if share < idle_power.MIN_ANNOTATED_PCT:
        fail(f"the {name} window annotates {share:.1f}% of the pins, below {idle_power.MIN_ANNOTATED_PCT:g}%")
    groups = parse_power(text)
    for group in ("Total", "Macro"):
        if group not in groups:
            fail(f"no {group} line in the power table of {log_path}")

    # Read the instances
    found = re.search(r"^power_breakdown: instances (\d+)", text, re.M)
    cells = {}
    with open(cells_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{cells_path} line {number} is not an instance line: {line.strip()}")
            try:
                power = [float(value) for value in fields[3:]]
            except ValueError:
                fail(f"{cells_path} line {number} holds no power figures: {line.strip()}")
            cells[fields[0]] = {"master": fields[1], "kind": fields[2], "power": power}
    if not found or int(found.group(1)) != len(cells) or not cells:
        fail(f"{cells_path} holds {len(cells)} instances, openroad counted {found.group(1) if found else 'none'}")
    return {"cells": cells, "pins": pins_path, "groups": groups, "annotated": share}


def read_pins(path, cells):
    pins = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in cells:
                fail(f"{path} line {number} is not a pin line: {line.strip()}")
            name, port, driver, net, clock = fields
            pins[name].append({"port": port, "driver": driver == "1", "net": None if net == "-" else net,
                               "clock": clock == "1"})
    return pins


def classify(name, cell, pins):
    master = cell["master"]
    if cell["kind"] == "macro":
        return "memories", None
    if PHYSICAL.match(master):
        return "physical", None
    if any(pin["driver"] and pin["clock"] for pin in pins):
        if GATE.match(master):
            return "clock", "regional" if name.startswith(REGIONAL_GATE) else "gates"
        if not any(pin["driver"] and pin["net"] for pin in pins):
            return "clock", "loads"
        return "clock", "buffers"
    if cell["kind"] == "register":
        return "registers", None
    if DELAY.match(master) or (BUFFER.match(master) and HOLD_NAME.match(name)):
        return "hold", None
    if BUFFER.match(master):
        return "buffers", None
    return "logic", None


# Give every cell the clock region of its own clock pin, else of the nearest register or memory that it feeds
def find_regions(cells, pins, classes):
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell_pins in pins.items():
        for pin in cell_pins:
            if pin["net"] is None:
                continue
            if pin["driver"]:
                driver[pin["net"]] = name
            else:
                loads[pin["net"]].append(name)
    roots = {}

    def label(gate):
        base = gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate
        return base[len(REGIONAL_GATE):] if base.startswith(REGIONAL_GATE) else base

    # Trace a clock net up to its gate or port
    def clock_region(net):
        seen = []
        while True:
            if net in roots:
                region = roots[net]
                break
            seen.append(net)
            source = driver.get(net)
            if source is None:
                region = (f"{net} ungated", net)
                break
            inputs = [pin["net"] for pin in pins[source] if not pin["driver"] and pin["clock"] and pin["net"]]
            if GATE.match(cells[source]["master"]):
                parent = clock_region(inputs[0])[1] if inputs else "?"
                region = (label(source), parent)
                break
            if classes[source][0] != "clock" or not inputs:
                region = (source, "?")
                break
            net = inputs[0]
        for name in seen:
            roots[name] = region
        return region

    regions = {}
    for name in sorted(cells):
        group = classes[name][0]
        cell_pins = pins.get(name, [])
        if group == "clock":
            outputs = [pin["net"] for pin in cell_pins if pin["driver"] and pin["clock"] and pin["net"]]
            inputs = [pin["net"] for pin in cell_pins if not pin["driver"] and pin["clock"] and pin["net"]]
            if outputs or inputs:
                regions[name] = clock_region((outputs or inputs)[0])
        elif group in ("registers", "memories"):
            inputs = [pin["net"] for pin in cell_pins if not pin["driver"] and pin["clock"] and pin["net"]]
            if inputs:
                regions[name] = clock_region(inputs[0])

    # Walk back from the clocked cells, then forward to what feeds only ports
    queue = collections.deque(sorted(regions))
    while queue:
        name = queue.popleft()
        for pin in pins.get(name, []):
            if pin["driver"] or pin["clock"] or pin["net"] is None:
                continue
            source = driver.get(pin["net"])
            if source and source not in regions:
                regions[source] = regions[name]
                queue.append(source)
    queue = collections.deque(sorted(regions))
    while queue:
        name = queue.popleft()
        for pin in pins.get(name, []):
            if not pin["driver"] or pin["net"] is None:
                continue
            for load in loads[pin["net"]]:
                if load not in regions:
                    regions[load] = regions[name]
                    queue.append(load)
    return {name: regions.get(name, ("no region", "-")) for name in cells}


def units(names):
    prefixes = collections.Counter(name.split(".", 1)[0].replace("\\", "") for name in names if "." in name)
    banks = sorted(int(found.group(1)) for found in (re.match(r"g_bank\[(\d+)\]$", prefix) for prefix in prefixes)
                   if found)
    listed = [prefix for prefix in sorted(prefixes) if not prefix.startswith("g_bank[")]
    if banks:
        if banks == list(range(banks[0], banks[-1] + 1)) and len(banks) > 1:
            listed.insert(0, f"g_bank[{banks[0]}..{banks[-1]}]")
        else:
            listed[:0] = [f"g_bank[{bank}]" for bank in banks]
    return ", ".join(listed)


def add(total, power):
    for index, value in enumerate(power):
        total[index] += value


def breakdown(result, classes, regions, drop):
    sums = {key: [0.0] * 4 for key, _ in CLASSES}
    counts = collections.Counter()
    parts = {key: [0.0] * 4 for key, _ in CLOCK_PARTS}
    part_counts = collections.Counter()
    memories = [0.0] * 4
    memory_count = 0
    flavours = {name: [0.0] * 4 for name in FLAVOURS.values()}
    flavour_counts = collections.Counter()
    region_sums = collections.defaultdict(lambda: [0.0] * 4)
    masters = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in result["cells"].items():
        group, part = classes[name]
        power = cell["power"]
        if group == "memories":
            add(memories, power)
            memory_count += 1
            continue
        if group == drop:
            continue
        add(sums[group], power)
        counts[group] += 1
        if part:
            add(parts[part], power)
            part_counts[part] += 1
        found = FLAVOUR.search(cell["master"])
        if found and group != "physical":
            add(flavours[FLAVOURS[found.group(1)]], power)
            flavour_counts[FLAVOURS[found.group(1)]] += 1
        add(region_sums[regions[name]], power)
        masters[cell["master"]][0] += 1
        masters[cell["master"]][1] += power[2]
    ranked = sorted((name for name, cell in result["cells"].items() if classes[name][0] not in ("memories", drop)),
                    key=lambda name: -result["cells"][name]["power"][3])
    return {
        "classes": {key: {"cells": counts[key], "power_mw": milliwatts(sums[key])} for key, _ in CLASSES},
        "clock_parts": {key: {"cells": part_counts[key], "power_mw": milliwatts(parts[key])} for key, _ in CLOCK_PARTS},
        "memories": {"cells": memory_count, "power_mw": milliwatts(memories)},
        "flavours": {key: {"cells": flavour_counts[key], "power_mw": milliwatts(value)}
                     for key, value in flavours.items()},
        "regions": {region: milliwatts(value) for region, value in region_sums.items()},
        "masters": {master: {"cells": count, "leakage_mw": 1000.0 * leakage}
                    for master, (count, leakage) in masters.items()},
        "top": [{"instance": name, "master": result["cells"][name]["master"], "class": classes[name][0],
                 "region": regions[name][0], "power_mw": milliwatts(result["cells"][name]["power"])}
                for name in ranked[:20]],
    }


def milliwatts(power):
    return [1000.0 * value for value in power]


# Hold the class sums to report_power's own standard-cell and macro totals
def check_sums(name, result, window):
    groups = result["groups"]
    expected = [total - macro - pad for total, macro, pad in
                zip(groups["Total"], groups["Macro"], groups.get("Pad", [0.0] * 4))]
    summed = [sum(entry["power_mw"][index] for entry in window["classes"].values()) / 1000.0 for index in range(4)]
    messages = []
    for index, component in enumerate(["internal", "switching", "leakage", "total"]):
        if abs(summed[index] - expected[index]) > MATCH_PCT / 100.0 * expected[3]:
            messages.append(f"{component} {1000.0 * summed[index]:.4f} mW against {1000.0 * expected[index]:.4f} mW")
    memories = window["memories"]["power_mw"][3] / 1000.0
    if abs(memories - groups["Macro"][3]) > MATCH_PCT / 100.0 * max(groups["Macro"][3], 1e-12):
        messages.append(f"memories {1000.0 * memories:.4f} mW against the Macro group's "
                        f"{1000.0 * groups['Macro'][3]:.4f} mW")
    if messages:
        fail(f"the {name} window's class sums do not add up to report_power within {MATCH_PCT:g}%: "
             + ", ".join(messages))
    difference = 100.0 * (summed[3] - expected[3]) / expected[3] if expected[3] else 0.0
    say(f"{name} window: classes add up to {1000.0 * summed[3]:.4f} mW, report_power {1000.0 * expected[3]:.4f} mW "
        f"({difference:+.4f}%)")
    return 1000.0 * expected[3], difference


def table(header, rows):
    numeric = [all(re.match(r"^[-+]?[\d.]+%?$|^-$", str(row[index])) for row in rows) for index in range(len(header))]
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---:" if right else "---" for right in numeric) + "|"]
    lines += ["| " + " | ".join(str(value) for value in row) + " |" for row in rows]
    return "\n".join(lines)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if round(whole, 4) else "-"


def write_markdown(path, report):
    windows = report["windows"]
    full_total = windows["full"]["cell_total_mw"]
    idle_total = windows["idle"]["cell_total_mw"]
    lines = [
        f"# Standard-cell power breakdown, core_clk at {report['core_period_ps']} ps",
        "",
        f"Power is reported at SS (0.63 V, 100 C) by OpenSTA on `{report['odb']}` with the parasitics of "
        f"`{report['spef']}` and the window activity of `{report['activity']}`. The standard cells draw "
        f"{full_total:.3f} mW at full load and {idle_total:.3f} mW idle ({share(idle_total, full_total)}). "
        "The class sums match report_power's standard-cell total to within "
        f"{max(abs(windows[name]['difference_pct']) for name in WINDOWS):.4f}%.",
        "",
    ]

    # Classes of each window
    for name in WINDOWS:
        window = windows[name]
        start, end = window["span_ns"]
        lines += [f"## {name.capitalize()} window, {start:.3f} to {end:.3f} ns", ""]
        rows = []
        for key, title in CLASSES:
            entry = window["classes"][key]
            internal, switching, leakage, total = entry["power_mw"]
            rows.append([title, entry["cells"], f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}",
                         f"{total:.4f}", share(total, window["cell_total_mw"])])
        internal, switching, leakage, total = [sum(window["classes"][key]["power_mw"][index] for key, _ in CLASSES)
                                               for index in range(4)]
        rows.append(["Standard cells", sum(window["classes"][key]["cells"] for key, _ in CLASSES),
                     f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}", f"{total:.4f}", "100.0%"])
        memory = window["memories"]
        internal, switching, leakage, total = memory["power_mw"]
        rows.append(["Memories (not in the sums)", memory["cells"], f"{internal:.4f}", f"{switching:.4f}",
                     f"{leakage:.4f}", f"{total:.4f}", "-"])
        lines += [table(["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows), ""]

    # Clock tree parts
    lines += ["## Clock tree", ""]
    rows = [[title, windows["full"]["clock_parts"][key]["cells"],
             f"{windows['full']['clock_parts'][key]['power_mw'][3]:.4f}",
             f"{windows['idle']['clock_parts'][key]['power_mw'][3]:.4f}"] for key, title in CLOCK_PARTS]
    lines += [table(["Part", "Cells", "Full mW", "Idle mW"], rows), ""]
    lines += [f"report_power's own Clock group holds {windows['full']['groups_mw']['Clock'][3]:.4f} mW at full load "
              f"and {windows['idle']['groups_mw']['Clock'][3]:.4f} mW idle. It counts every cell in the clock "
              "network, the clock gates among them.", ""]

    # Leakage by threshold voltage
    lines += ["## Leakage by threshold voltage", ""]
    rows = []
    for flavour in FLAVOURS.values():
        full = windows["full"]["flavours"][flavour]
        idle = windows["idle"]["flavours"][flavour]
        leakage = sum(entry["power_mw"][2] for entry in windows["full"]["flavours"].values())
        rows.append([flavour, full["cells"], f"{full['power_mw'][2]:.4f}", share(full["power_mw"][2], leakage),
                     f"{idle['power_mw'][2]:.4f}"])
    lines += [table(["Threshold", "Cells", "Full leakage mW", "Share", "Idle leakage mW"], rows), "",
              "Tie, filler, tap and decap cells are left out. Leakage depends on the state of each cell, so it "
              "differs between the windows.", ""]

    # Regions
    lines += ["## Clock regions", "",
              "A register or clock cell is counted in the region of its own clock. Any other cell is counted in "
              "the region of the nearest register or memory that it feeds, and a cell that feeds only ports in "
              "the region of its driver. Memories are left out, and unconnected physical cells are in no region.", ""]
    rows = []
    for region in report["regions"]:
        full = windows["full"]["regions"].get(region["name"], [0.0] * 4)[3]
        idle = windows["idle"]["regions"].get(region["name"], [0.0] * 4)[3]
        leakage = windows["idle"]["regions"].get(region["name"], [0.0] * 4)[2]
        rows.append([region["name"], region["clock"], region["units"] or "-", region["cells"], region["registers"],
                     f"{full:.4f}", f"{idle:.4f}", f"{leakage:.4f}", share(idle, full)])
    lines += [table(["Region", "Clock", "Register units", "Cells", "Registers", "Full mW", "Idle mW",
                     "Idle leakage mW", "Idle/full"], rows), ""]

    # Highest instances and masters
    for name in WINDOWS:
        lines += [f"## Highest standard cells, {name} window", ""]
        rows = [[f"`{entry['instance']}`", entry["master"], entry["class"], entry["region"],
                 f"{entry['power_mw'][3]:.5f}"] for entry in windows[name]["top"]]
        lines += [table(["Instance", "Master", "Class", "Region", "Total mW"], rows), ""]
    lines += ["## Masters by leakage, full window", ""]
    leakage = sum(entry["power_mw"][2] for entry in windows["full"]["flavours"].values())
    ranked = sorted(windows["full"]["masters"].items(), key=lambda item: -item[1]["leakage_mw"])[:10]
    rows = [[master, entry["cells"], f"{entry['leakage_mw']:.4f}", share(entry["leakage_mw"], leakage)]
            for master, entry in ranked]
    lines += [table(["Master", "Cells", "Leakage mW", "Share"], rows), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def self_check(args):
    work = os.path.join(args.out, "self_check")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    command = [sys.executable, os.path.abspath(__file__), "--odb", args.odb, "--spef", args.spef,
               "--core-period-ps", str(args.core_period_ps), "--sdc", args.sdc, "--threads", str(args.threads),
               "--design", args.design]

    # Plant an activity folder without its idle window
    planted = os.path.join(work, "missing_window")
    os.makedirs(planted)
    shutil.copy(os.path.join(args.activity, "windows.json"), planted)
    os.symlink(os.path.join(args.activity, "full.vcd"), os.path.join(planted, "full.vcd"))
    cases = [("a missing idle window", command + ["--activity", planted, "--out", os.path.join(work, "missing_out")],
              "idle.vcd is missing"),
             ("the registers left out of the sums",
              command + ["--activity", args.activity, "--drop-class", "registers", "--out", os.path.join(work, "sums")],
              "do not add up")]

    # Run each planted case and expect its own failure
    for title, case, expected in cases:
        say(f"self-check: running with {title}")
        result = subprocess.run(case, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("power_breakdown:")]
        for line in lines[-2:]:
            print(f"  {line}", flush=True)
        if result.returncode == 0 or not any(expected in line for line in lines):
            fail(f"self-check: the run with {title} did not fail with '{expected}'")
        say(f"self-check: {title} fails as it must")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by class, threshold voltage and clock region")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="SS parasitics of the database")
    parser.add_argument("--activity", required=True, help="an idle_power output folder with windows.json, "
                        "full.vcd and idle.vcd")
    parser.add_argument("--core-period-ps", type=int, required=True, help="core_clk period of the activity")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--design", default="design.json", help="design description, relative to the project's root")
    parser.add_argument("--self-check", action="store_true", help="also run the planted broken inputs and expect "
                        "each to fail")
    parser.add_argument("--drop-class", choices=[key for key, _ in CLASSES],
                        help="leave this class out of the sums on purpose")
    args = parser.parse_args()
    started = time.time()
    for option in ("odb", "spef", "activity", "out", "sdc"):
        setattr(args, option, os.path.abspath(getattr(args, option)))
    for label, path in (("database", args.odb), ("SPEF", args.spef), ("SDC", args.sdc)):
        if not os.path.exists(path):
            fail(f"{label} {path} is missing")
    if args.threads < 1:
        fail(f"{args.threads} threads is not a thread count")
    args.openroad = shutil.which("openroad")
    if not args.openroad:
        fail("openroad is not installed")
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    figures, vcds = read_activity(args.activity, args.core_period_ps)
    os.makedirs(args.out, exist_ok=True)
    say(f"database {args.odb}")
    say(f"parasitics {args.spef}")
    say(f"activity {args.activity}, core_clk at {args.core_period_ps} ps")

    # Report each window in turn
    liberty = "\n".join(f"read_liberty {path}" for path in liberty_files(design["macros"]))
    results = {name: report_window(args, name, vcds[name], liberty) for name in WINDOWS}

    # Sort the cells
    cells = results["full"]["cells"]
    if set(cells) != set(results["idle"]["cells"]):
        fail("the two windows list different instances")
    pins = read_pins(results["full"]["pins"], cells)
    classes = {name: classify(name, cell, pins.get(name, [])) for name, cell in cells.items()}
    regions = find_regions(cells, pins, classes)
    unplaced = sum(1 for name in cells if regions[name][0] == "no region" and classes[name][0] not in ("physical",
                                                                                                      "memories"))
    say(f"{len(cells)} instances, {sum(1 for group, _ in classes.values() if group == 'memories')} memories, "
        f"{unplaced} logic cells in no region")

    # Break down and check each window
    report = {"odb": args.odb, "spef": args.spef, "activity": args.activity, "core_period_ps": args.core_period_ps,
              "windows": {}}
    for name in WINDOWS:
        window = breakdown(results[name], classes, regions, args.drop_class)
        first, last = idle_power.WINDOWS[name]
        window["span_ns"] = [figures[first], figures[last]]
        window["annotated_pct"] = results[name]["annotated"]
        window["groups_mw"] = {group: milliwatts(value) for group, value in results[name]["groups"].items()}
        window["regions"] = {region[0]: value for region, value in window["regions"].items()}
        window["cell_total_mw"], window["difference_pct"] = check_sums(name, results[name], window)
        report["windows"][name] = window
    members = collections.defaultdict(list)
    for name, region in regions.items():
        if classes[name][0] != "memories":
            members[region].append(name)
    report["regions"] = [{"name": region, "clock": clock, "cells": len(names),
                          "registers": sum(1 for name in names if classes[name][0] == "registers"),
                          "units": units(name for name in names if classes[name][0] == "registers")}
                         for (region, clock), names in sorted(members.items(), key=lambda item: (item[0][1] == "-",
                                                                                               item[0][1], item[0][0]))]

    # Write the report
    json_path = os.path.join(args.out, "power_breakdown.json")
    with open(json_path, "w") as handle:
        json.dump(report, handle, indent=1)
    markdown = os.path.join(args.out, "power_breakdown.md")
    write_markdown(markdown, report)
    for name in WINDOWS:
        window = report["windows"][name]
        say(f"{name}: " + ", ".join(f"{key} {window['classes'][key]['power_mw'][3]:.4f}" for key, _ in CLASSES)
            + f", memories {window['memories']['power_mw'][3]:.4f} mW")
    say(f"wrote {markdown} and {json_path} in {time.time() - started:.0f} s")

    if args.self_check:
        self_check(args)
    say("PASS")


if __name__ == "__main__":
    main()
