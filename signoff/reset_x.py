#!/usr/bin/env python3
# Four-state reset check
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "reset_x"
BENCH = "tb/reset_x_tb.sv"
CELLS = ["tb/cells/ICGx1_ASAP7_75t_R.v"]
BREAKS = ["cfg_reset", "x_arvalid"]


def say(text):
    print(f"reset_x: {text}", flush=True)


def stop(text):
    print(f"reset_x FAIL: {text}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Write empty modules for the macros and cells
# Yosys only needs their ports, and their models use constructs that it does not read.
def write_boxes(models, path):
    boxes = []
    for model in models:
        text = (ROOT / model).read_text()
        header = re.search(r"\bmodule\s.*?\);", text, re.S)
        if not header:
            stop(f"no module header in {model}")
        ports = "".join(line + "\n" for line in re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M))
        if model.endswith(".sv"):
            ports = ""
        boxes.append(header.group(0) + "\n" + ports + "endmodule\n")
    path.write_text("\n".join(boxes))


# Build the simulation once
# Icarus 13 cannot elaborate member selects of the unpacked tag array in readout, so the RTL goes through
# read_slang and proc first. Its if/else then becomes ?: muxes, which carry X at least as far as the RTL does.
def build(timeout, design_path, bench):
    for tool in ["yosys", "iverilog", "vvp"]:
        if not shutil.which(tool):
            stop(f"{tool} is not installed")

    design = json.loads((ROOT / design_path).read_text())
    models = [f"tb/macros/{name}.sv" for name in design["macros"]] + CELLS
    BUILD.mkdir(parents=True, exist_ok=True)

    say("writing the macro and cell boxes")
    write_boxes(models, BUILD / "boxes.v")

    say("reading the RTL with Yosys")
    netlist = BUILD / "goethite_eye_rtl.v"
    script = BUILD / "convert.ys"
    script.write_text(
        f"read_verilog -sv -lib {BUILD / 'boxes.v'}\n"
        f"read_slang --top {design['top']} --single-unit --ignore-timing --ignore-assertions -Irtl "
        + " ".join(design["files"]) + "\n"
        "proc\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n")
    if run(["yosys", "-q", "-s", str(script)], BUILD / "convert.log", timeout) != 0:
        stop(f"Yosys failed, see {BUILD / 'convert.log'}")

    say("compiling with Icarus Verilog")
    command = ["iverilog", "-g2012", "-o", str(BUILD / "sim"), "-s", "reset_x_tb", bench, str(netlist)] + models
    if run(command, BUILD / "compile.log", timeout) != 0:
        stop(f"iverilog failed, see {BUILD / 'compile.log'}")


# Run once and judge the last line
def simulate(broken, timeout):
    name = broken or "clean"
    log = BUILD / f"{name}.log"
    say(f"simulating ({name})")
    command = ["vvp", "-n", str(BUILD / "sim")] + ([f"+break={broken}"] if broken else [])
    code = run(command, log, timeout)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("reset_x"):
            print(f"  {line}", flush=True)
    if code is None:
        say(f"simulation did not finish in {timeout} s")
        return False
    verdicts = [line for line in lines if line.startswith("reset_x PASS") or line.startswith("reset_x FAIL")]
    return code == 0 and verdicts == ["reset_x PASS"]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL in Icarus Verilog")
    parser.add_argument("--break", dest="broken", choices=BREAKS, help="run with one input broken on purpose")
    parser.add_argument("--self-check", action="store_true", help="also run every broken input and expect each to fail")
    parser.add_argument("--design", default="design.json", help="design description, relative to the project's root")
    parser.add_argument("--out", help="build folder, default: build/reset_x")
    parser.add_argument("--bench", default=BENCH, help="reset bench, relative to the project's root")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    args = parser.parse_args()

    if args.out:
        global BUILD
        BUILD = pathlib.Path(args.out).resolve()
    build(args.timeout, args.design, args.bench)

    if not simulate(args.broken, args.timeout):
        stop("X or Z on an output after reset, a failed access, or no finish")

    if args.self_check and not args.broken:
        for broken in BREAKS:
            if simulate(broken, args.timeout):
                stop(f"broken input {broken} was not detected")
            say(f"broken input {broken} fails as it must")

    print("reset_x PASS", flush=True)


if __name__ == "__main__":
    main()
