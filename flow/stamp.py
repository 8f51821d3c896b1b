# Flow stages redone by content

import argparse
import hashlib
import os
import pathlib
import re
import sys
import time

# Stage, result prefix, input patterns relative to the project root
STAGES = [
    ("synth", "1_", ["design.json", "rtl/*.sv", "flow/config.mk", "flow/Makefile", "flow/goethite_eye_flow.sdc",
                     "constraints/func.sdc"]),
    ("floorplan", "2_", ["flow/setup.tcl", "flow/outline.tcl", "flow/pins.tcl", "flow/floorplan.tcl",
                         "flow/scan.tcl", "flow/pdn.tcl"]),
    ("place", "3_", ["flow/regions.tcl", "flow/scan_stitch.tcl", "flow/spares.tcl"]),
    ("cts", "4_", ["flow/cts*.tcl", "flow/post_cts.tcl", "flow/memory_clock.tcl", "flow/shift_hold.tcl", "constraints/shift.sdc"]),
    ("route", "5_", ["flow/route*.tcl", "flow/layer_rc.tcl"]),
    ("eco", "5_4_", ["flow/eco*.tcl", "flow/eco*.py", "signoff/clock_trunk_layers.py"]),
    ("final", "6_", ["flow/final*.tcl"]),
]

# Stages of the functional ECO's build, on top of the frozen build's own stamps
ECO_STAGES = [
    ("synth", "1_", ["design.json", "eco/*.patch", "rtl/*.sv", "flow/config.mk", "flow/Makefile",
                     "flow/goethite_eye_flow.sdc", "constraints/func.sdc"]),
    ("edit", "5_5_", ["FROZEN/stamps/*.sha", "eco/*.py", "eco/*.tcl", "eco/*.pads", "eco/*.merged",
                      "eco/*.avoid", "eco/*.plan.json", "eco/Makefile", "flow/layer_rc.tcl"]),
    ("eco", "5_6_", ["flow/eco.tcl"]),
    ("final", "6_", ["flow/final*.tcl"]),
]


def stage_digest(root, patterns, before):
    hasher = hashlib.sha256(before.encode())
    for pattern in patterns:
        for path in sorted(root.glob(pattern)):
            if path.is_file():
                hasher.update(str(path.relative_to(root)).encode() + b"\0" + path.read_bytes())
    return hasher.hexdigest()


def results_of(build, prefix):
    return sorted((build / "results").glob(prefix + "*"))


def main():
    parser = argparse.ArgumentParser(description="Keep flow results whose inputs are unchanged in content.")
    parser.add_argument("action", choices=["refresh", "record"])
    parser.add_argument("build", help="the flow's build folder")
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--frozen", help="the frozen flow's build folder, for the stages of the ECO's build")
    parser.add_argument("--patch", help="the ECO's own patch, in place of every patch in eco/")
    parser.add_argument("--pads", help="the ECO's own pad list, in place of every pad list in eco/")
    parser.add_argument("--merged", help="the ECO's own list of merged registers, in place of every such list in eco/")
    parser.add_argument("--avoid", help="the ECO's own list of spares to leave unused, in place of every such list in eco/")
    parser.add_argument("--plan", help="the ECO's own patch plan, in place of every plan in eco/")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root).resolve()
    build = pathlib.Path(arguments.build).resolve()
    stages = STAGES
    if arguments.frozen:
        frozen = arguments.frozen.rstrip("/")
        if os.path.isabs(frozen):
            frozen = os.path.relpath(frozen, root)
        # Hash only this ECO's patch and lists, so that a later release's leave it alone
        own = {}
        for key, value in (("eco/*.patch", arguments.patch), ("eco/*.pads", arguments.pads),
                           ("eco/*.merged", arguments.merged), ("eco/*.avoid", arguments.avoid),
                           ("eco/*.plan.json", arguments.plan)):
            if value is not None:
                own[key] = [os.path.relpath(os.path.abspath(value), root)] if value else []
        stages = [(name, prefix, [q.replace("FROZEN", frozen) for p in patterns for q in own.get(p, [p])])
                  for name, prefix, patterns in ECO_STAGES]
    stamps = build / "stamps"
    digest = ""
    keep = True

    # A core period given on the command line or in the environment changes synthesis onward
    # The flow settings' default counts as unset, so that naming it rebuilds nothing.
    default = re.search(r"^export CORE_PERIOD_PS \?= *(\S+)", (root / "flow/config.mk").read_text(), re.M)
    if not default:
        print("stamp: no CORE_PERIOD_PS default in flow/config.mk")
        return 1
    period = os.environ.get("CORE_PERIOD_PS", default.group(1))
    digest = "" if period == default.group(1) else "CORE_PERIOD_PS=" + period
    for name, prefix, patterns in stages:
        digest = stage_digest(root, patterns, digest)
        stamp = stamps / f"{name}.sha"
        results = results_of(build, prefix)

        # Record what a finished run used
        if arguments.action == "record":
            if results:
                stamp.parent.mkdir(parents=True, exist_ok=True)
                stamp.write_text(digest + "\n")
            elif stamp.exists():
                stamp.unlink()
            continue

        # Keep an unchanged stage, newer than its sources
        same = stamp.exists() and stamp.read_text().strip() == digest and results
        if keep and same:
            now = time.time()
            if name == "synth":
                for path in sorted((build / "objects").rglob("*")):
                    path.touch()
            for path in results:
                path.touch()
            while time.time() - now < 0.01:
                pass
            print(f"stamp: {name} kept")
            continue

        # Drop a changed stage and everything after it
        keep = False
        for path in results:
            path.unlink()
        stamp.unlink(missing_ok=True)
        if results:
            print(f"stamp: {name} dropped, its inputs changed")
    return 0


sys.exit(main())
