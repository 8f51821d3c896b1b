#!/usr/bin/env python3
# Idle power check

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
LIB_DIR = os.path.join(PLATFORM, "lib/NLDM")
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
VTS = ["RVT", "LVT", "SLVT"]
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
BENCH_TOP = "goethite_eye_tb"
WRAPPER_TOP = "power_top"
SCOPE = f"{WRAPPER_TOP}/bench/dut"
FIGURES = ["full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"]
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

WRAPPER = """// Power workload wrapper
module {top};

  {bench} bench ();

  // Dump the netlist's own nets
  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
"""

POWER_SCRIPT = """set_thread_count 1
read_db {odb}
{liberty}
read_sdc {sdc}
puts "idle_power: core_clk period [get_property [get_clocks core_clk] period]"
{parasitics}
read_vcd -scope {scope} {vcd}
puts "idle_power: activity"
report_activity_annotation
puts "idle_power: design power"
report_power -digits 6
set macros [get_cells -quiet -filter "is_macro==true" *]
if {{[llength $macros] == 0}} {{
  set macros [get_cells -quiet -filter "ref_name=~fakeregfile*" *]
}}
puts "idle_power: macro count [llength $macros]"
report_power -instances $macros -digits 6
puts "idle_power: report done"
"""


def say(message):
    print(f"idle_power: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def need(tool):
    path = shutil.which(tool)
    if not path:
        fail(f"{tool} is not installed")
    return path


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def liberty_files():
    files = []
    for vt in VTS:
        for pattern in LIBERTY:
            path = os.path.join(LIB_DIR, pattern.format(vt=vt))
            if not os.path.exists(path):
                fail(f"liberty file {path} is missing")
            files.append(path)
    return files


def macro_liberty(macros):
    files = []
    for name in macros:
        path = os.path.join(LIB_DIR, f"{name}.lib")
        if not os.path.exists(path):
            fail(f"liberty file {path} is missing")
        files.append(path)
    return files


def write_netlist(odb, out):
    netlist = os.path.join(out, os.path.basename(odb).replace(".odb", ".v"))
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    say(f"writing {netlist} from {odb}")
    if run([need("openroad"), "-no_init", "-no_splash", "-exit", script], os.path.join(out, "write_netlist.log")):
        fail("openroad could not write the netlist")
    return netlist


def build_models(out, masters):
    models = os.path.join(out, "cells_ss.v")
    if not os.path.exists(models):
        unpacked = []
        for source in liberty_files():
            target = os.path.join(out, os.path.basename(source).replace(".gz", ""))
            if source.endswith(".gz"):
                subprocess.run(f"gzip -dc {source} > {target}", shell=True, check=True)
            else:
                shutil.copy(source, target)
            unpacked.append(target)
        say("writing cell models with yosys read_liberty")
        command = [need("yosys"), "-q", "-p",
                   f"read_liberty -ignore_miss_func {' '.join(unpacked)}; write_verilog -noattr {models}.tmp"]
        code = run(command, os.path.join(out, "models.log"))
        for path in unpacked:
            os.remove(path)
        if code:
            fail("yosys could not read the liberty files")
        os.replace(models + ".tmp", models)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    # Add the clock gates and empty physical cells
    with open(os.path.join(ROOT, "tb/cells/ICGx1_ASAP7_75t_R.v")) as handle:
        gate_model = handle.read()
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(gate_model.replace("ICGx1_ASAP7_75t_R", master))
        elif PHYSICAL.match(master):
            extra.append(f"module {master}();\nendmodule\n")
        elif not master.startswith("fakeregfile"):
            fail(f"no model for cell {master}")
    extra_path = os.path.join(out, "extra_cells.v")
    with open(extra_path, "w") as handle:
        handle.write("\n".join(extra))
    return [models, extra_path]


def simulate(args, netlist, design):
    with open(netlist) as handle:
        masters = {master for master, _ in INSTANCE.findall(handle.read()) if master not in KEYWORDS}
    models = build_models(args.out, masters)
    wrapper = os.path.join(args.out, f"{WRAPPER_TOP}.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER.format(top=WRAPPER_TOP, bench=design["bench"]["top"]))
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in bench_files:
        if not os.path.exists(path):
            fail(f"bench file {path} is missing")

    # Build the gate-level bench
    sources = [wrapper] + bench_files + [netlist] + models
    mdir = os.path.join(args.out, "verilator")
    # Verilator dumps every scope whatever $dumpvars names, so the trace depth stops at the netlist's nets.
    build = [need("verilator"), "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "3",
             "-j", str(args.threads), "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", WRAPPER_TOP, "--Mdir", mdir,
             "-o", "power_bench"] + sources
    started = time.time()
    say(f"building the gate-level bench with verilator ({len(masters)} masters)")
    if run(build, os.path.join(args.out, "build.log")):
        fail(f"the bench did not build, see {os.path.join(args.out, 'build.log')}")
    say(f"built in {time.time() - started:.0f} s")

    # Run the workload
    vcd = os.path.join(args.out, "workload.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    period_ns = args.core_period_ps / 1000
    command = [os.path.join(mdir, "power_bench"), "+test=workload", f"+period_ns={period_ns:.3f}", f"+vcd={vcd}"]
    log = os.path.join(args.out, "workload.log")
    started = time.time()
    say(f"running +test=workload on the netlist, core_clk at {args.core_period_ps} ps")
    code = run(command, log, cwd=ROOT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+) (\S+)", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    verdict = [line for line in lines if line.startswith("BENCH ")]
    say(f"workload ran in {time.time() - started:.0f} s: {verdict[-1] if verdict else 'no verdict'}")
    if code or verdict[-1:] != ["BENCH PASS"]:
        for line in lines:
            if line.startswith("ERROR"):
                print(line)
        fail(f"the workload did not pass on the netlist, see {log}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"the workload printed no {', '.join(missing)}")
    if not os.path.exists(vcd):
        fail("the workload wrote no activity")
    return vcd, figures


# Cut one VCD into a file per window, each starting from the values held at its start
def split_vcd(vcd, windows, out):
    header = []
    values = {}
    outputs = {}
    pending = sorted(windows.items(), key=lambda item: item[1][0])
    now = 0
    with open(vcd) as source:
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        header_text = "".join(line for line in header if not line.startswith("$date"))

        def open_window(name, start):
            path = os.path.join(out, f"{name}.vcd")
            handle = open(path, "w")
            handle.write(header_text)
            handle.write("#0\n$dumpvars\n")
            for code, value in values.items():
                handle.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
            handle.write("$end\n")
            outputs[name] = [handle, start, windows[name][1], path]

        for line in source:
            if line.startswith("#"):
                now = int(line[1:])
                for name, (handle, start, end, path) in list(outputs.items()):
                    if now > end:
                        handle.write(f"#{end - start}\n")
                        handle.close()
                        del outputs[name]
                while pending and now > pending[0][1][0]:
                    name, (start, _) = pending.pop(0)
                    open_window(name, start)
                for name, (handle, start, end, path) in outputs.items():
                    handle.write(f"#{now - start}\n")
                continue
            if line.startswith("$"):
                continue
            text = line.strip()
            if not text:
                continue
            if text[0] in "bBrR":
                value, code = text.split()
            else:
                value, code = text[0], text[1:]
            values[code] = value
            for handle, _, _, _ in outputs.values():
                handle.write(line)
    for name, (handle, start, end, path) in outputs.items():
        handle.write(f"#{end - start}\n")
        handle.close()
    return {name: os.path.join(out, f"{name}.vcd") for name in windows}


def parse_power(text):
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                continue
    return groups


def parse_instances(text):
    total = [0.0, 0.0, 0.0, 0.0]
    count = 0
    section = text.split("idle_power: macro count", 1)[-1]
    for line in section.splitlines():
        fields = line.split()
        if len(fields) == 5:
            try:
                numbers = [float(value) for value in fields[:4]]
            except ValueError:
                continue
            total = [a + b for a, b in zip(total, numbers)]
            count += 1
    return total, count


def parse_annotation(text):
    counts = {}
    section = text.split("idle_power: activity", 1)[-1].split("idle_power: design power", 1)[0]
    for line in section.splitlines():
        found = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    if not counts:
        return None, None
    unannotated = counts.pop("unannotated", 0)
    return sum(counts.values()), unannotated


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle window over the full-load window")
    parser.add_argument("--core-period-ps", type=int, required=True,
                        help="core_clk period of the workload and of the functional SDC (889, or 833 for the 1.2 GHz grade)")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build/flow"))
    parser.add_argument("--odb", help="design database, default: <flow>/results/6_final.odb")
    parser.add_argument("--netlist", help="netlist to simulate, default: <flow>/results/6_final.v for the final "
                        "database, else written from the database")
    parser.add_argument("--parasitics", choices=["auto", "signoff", "flow", "placement"], default="auto",
                        help="auto: the signoff SPEF, else the flow's, else an estimate from placement")
    parser.add_argument("--spef", help="read this SPEF")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/idle_power"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest idle share in percent")
    parser.add_argument("--full-limit-mw", type=float, help="highest standard-cell power at full load in mW")
    parser.add_argument("--idle-limit-mw", type=float, help="highest standard-cell power idle in mW")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design description, relative to the project's root")
    parser.add_argument("--reuse-activity", action="store_true", help="keep the window activity of an earlier run")
    broken = parser.add_mutually_exclusive_group()
    broken.add_argument("--swap-windows", action="store_true", help="read the idle activity as full load and back")
    broken.add_argument("--scale-idle", type=float, metavar="FACTOR",
                        help="compress the idle window's time base by this factor, so that its toggles count that much more")
    args = parser.parse_args()
    started = time.time()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)

    # Check the period
    # The bench counts the period in whole ps and would hang on a clock of zero length, so a
    # period that it cannot run is refused before anything is built.
    if args.core_period_ps <= 0:
        fail(f"core period {args.core_period_ps} ps is not a positive time")
    for option, limit in (("--full-limit-mw", args.full_limit_mw), ("--idle-limit-mw", args.idle_limit_mw)):
        if limit is not None and limit <= 0:
            fail(f"{option} {limit:g} is not a positive power")
    say(f"core_clk at {args.core_period_ps} ps, cfg_clk at {2 * args.core_period_ps} ps")

    # Find the design, netlist and parasitics
    final = not args.odb
    odb = os.path.abspath(args.odb or os.path.join(args.flow, "results/6_final.odb"))
    if not os.path.exists(odb):
        fail(f"database {odb} is missing")
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
    elif final:
        netlist = os.path.join(args.flow, "results/6_final.v")
    else:
        netlist = None
    spef = args.spef
    candidates = {
        "signoff": sorted(glob.glob(os.path.join(ROOT, f"build/signoff/{design['top']}/parasitics/*.spef"))),
        "flow": [path for path in [os.path.join(args.flow, "results/6_final.spef")] if os.path.exists(path)],
    }
    if not spef and args.parasitics in ("signoff", "flow"):
        if not candidates[args.parasitics]:
            fail(f"no {args.parasitics} SPEF found")
        spef = candidates[args.parasitics][0]
    if not spef and args.parasitics == "auto" and final:
        spef = next((paths[0] for paths in candidates.values() if paths), None)
    if spef:
        spef = os.path.abspath(spef)
        if not os.path.exists(spef):
            fail(f"SPEF {spef} is missing")
        parasitics = f"read_spef {spef}"
        parasitics_note = f"extracted, {spef}"
    else:
        parasitics = "\n".join([f"source {os.path.join(PLATFORM, 'setRC.tcl')}",
                                f"source {os.path.join(ROOT, 'flow/layer_rc.tcl')}",
                                "estimate_parasitics -placement"])
        parasitics_note = "estimated from placement (estimate_parasitics -placement)"
    say(f"database {odb}")
    say(f"parasitics {parasitics_note}")
    need("openroad")

    # Simulate the workload and cut the windows
    windows_path = os.path.join(args.out, "windows.json")
    if args.reuse_activity and os.path.exists(windows_path):
        with open(windows_path) as handle:
            figures = json.load(handle)
        kept = figures.get("core_period_ps")
        if kept != args.core_period_ps:
            fail(f"the kept activity was simulated with core_clk at {kept} ps, not {args.core_period_ps} ps"
                 if kept else "the kept activity records no core period")
        window_files = {name: os.path.join(args.out, f"{name}.vcd") for name in WINDOWS}
        say("reusing the window activity of the last run")
    else:
        if os.path.exists(windows_path):
            os.remove(windows_path)
        if netlist is None:
            netlist = write_netlist(odb, args.out)
        if not os.path.exists(netlist):
            fail(f"netlist {netlist} is missing")
        say(f"netlist {netlist}")
        vcd, figures = simulate(args, netlist, design)
        spans = {name: (round(figures[first] * 1000), round(figures[last] * 1000))
                 for name, (first, last) in WINDOWS.items()}
        for name, (start, end) in spans.items():
            if end <= start:
                fail(f"the {name} window is empty ({start} to {end} ps)")
        say("cutting the windows: " + ", ".join(f"{name} {start / 1000:.3f} to {end / 1000:.3f} ns"
                                                 for name, (start, end) in spans.items()))
        split_started = time.time()
        window_files = split_vcd(vcd, spans, args.out)
        say(f"cut in {time.time() - split_started:.0f} s")
        os.remove(vcd)
        with open(windows_path, "w") as handle:
            json.dump(dict(figures, core_period_ps=args.core_period_ps), handle)
    for path in window_files.values():
        if not os.path.exists(path):
            fail(f"window activity {path} is missing")

    # Break the activity on purpose
    if args.swap_windows:
        say("swapping the windows on purpose")
        window_files = {"full": window_files["idle"], "idle": window_files["full"]}
    if args.scale_idle:
        say(f"scaling the idle window's activity by {args.scale_idle:g} on purpose")
        scaled = os.path.join(args.out, "idle_scaled.vcd")
        with open(window_files["idle"]) as source, open(scaled, "w") as target:
            for line in source:
                if line.startswith("#"):
                    line = f"#{round(int(line[1:]) / args.scale_idle)}\n"
                target.write(line)
        window_files["idle"] = scaled

    # Report power of each window
    liberty = "\n".join(f"read_liberty {path}" for path in liberty_files() + macro_liberty(design["macros"]))
    processes = {}
    for name, vcd in window_files.items():
        script = os.path.join(args.out, f"power_{name}.tcl")
        with open(script, "w") as handle:
            handle.write(POWER_SCRIPT.format(odb=odb, liberty=liberty, sdc=os.path.abspath(args.sdc),
                                             parasitics=parasitics, scope=SCOPE, vcd=vcd))
        log = open(os.path.join(args.out, f"power_{name}.log"), "w")
        processes[name] = (subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", script],
                                            stdout=log, stderr=subprocess.STDOUT,
                                            env=dict(os.environ, CORE_PERIOD_PS=str(args.core_period_ps))), log)
    say("reporting power of both windows at SS, 0.63 V, 100 C")
    results = {}
    for name, (process, log) in processes.items():
        code = process.wait()
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        if code or "idle_power: report done" not in text:
            fail(f"openroad did not report the {name} window, see {log.name}")
        found = re.search(r"^idle_power: core_clk period (\S+)", text, re.M)
        if not found or abs(float(found.group(1)) - args.core_period_ps) > 0.5:
            fail(f"the SDC read for the {name} window set core_clk to "
                 f"{found.group(1) if found else 'nothing'}, not {args.core_period_ps} ps")
        groups = parse_power(text)
        if "Total" not in groups:
            fail(f"no power table in {log.name}")
        macro_power, macro_count = parse_instances(text)
        if macro_count == 0:
            fail(f"no macro power in {log.name}")
        annotated, unannotated = parse_annotation(text)
        if annotated is None:
            fail(f"no activity annotation in {log.name}")
        share = 100.0 * annotated / max(1, annotated + unannotated)
        if share < MIN_ANNOTATED_PCT:
            fail(f"the {name} window annotates {share:.1f}% of the pins, below {MIN_ANNOTATED_PCT:g}%")
        cells = [total - macro for total, macro in zip(groups["Total"], macro_power)]
        results[name] = {"cells": cells, "macro": macro_power, "macros": macro_count, "annotated": share,
                         "groups": groups}

    # Report each window
    print(f"{'window':<6} {'from ns':>9} {'to ns':>9} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
          f"{'cells mW':>10} {'macros mW':>10} {'annotated':>10}")
    for name, (first, last) in WINDOWS.items():
        result = results[name]
        internal, switching, leakage, total = (1000.0 * value for value in result["cells"])
        print(f"{name:<6} {figures[first]:>9.3f} {figures[last]:>9.3f} {internal:>12.4f} {switching:>13.4f} "
              f"{leakage:>11.4f} {total:>10.4f} {1000.0 * result['macro'][3]:>10.4f} {result['annotated']:>9.1f}%")
    counts = {result["macros"] for result in results.values()}
    say(f"{' '.join(str(count) for count in sorted(counts))} macros left out of the cell figures")
    full = results["full"]["cells"][3]
    idle = results["idle"]["cells"][3]
    if full <= 0:
        fail("the full-load window shows no standard-cell power")
    ratio = 100.0 * idle / full
    say(f"{time.time() - started:.0f} s, parasitics {parasitics_note}")
    passed = ratio <= args.limit

    # Hold both windows to their own limits
    against = ""
    for name, power, limit in (("full", full, args.full_limit_mw), ("idle", idle, args.idle_limit_mw)):
        if limit is None:
            continue
        over = 1000.0 * power > limit
        if over:
            say(f"the {name} window's standard-cell power {1000.0 * power:.4f} mW is over its limit of {limit:g} mW")
        passed = passed and not over
        against += f" {name}_mw {1000.0 * power:.4f} (limit {limit:g}{', over' if over else ''})"
    verdict = "PASS" if passed else "FAIL"
    say(f"{verdict} idle_power_pct {ratio:.2f} (idle {1000.0 * idle:.4f} mW, full {1000.0 * full:.4f} mW, "
        f"limit {args.limit:g}, core_clk at {args.core_period_ps} ps){against}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
