#!/usr/bin/env python3
# SLVT share check

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIMIT_PCT = 15.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Masters of a database, read in the OpenROAD Python shell
ODB_LISTER = """import odb
database = odb.dbDatabase.create()
odb.read_db(database, {odb!r})
block = database.getChip().getBlock()
with open({out!r}, "w") as handle:
    for instance in block.getInsts():
        master = instance.getMaster()
        handle.write(f"{{master.getName()}} {{int(master.isBlock())}}\\n")
"""


def fail(message):
    print(f"slvt_share: {message}")
    print("slvt_share: FAIL")
    sys.exit(1)


def masters_from_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        fail(f"{path} holds no module")
    counts = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] += 1
    return counts, set()


def masters_from_odb(path, out):
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not installed")
    os.makedirs(out, exist_ok=True)
    listing = os.path.join(out, "masters.txt")
    script = os.path.join(out, "list_masters.py")
    with open(script, "w") as handle:
        handle.write(ODB_LISTER.format(odb=os.path.abspath(path), out=listing))
    if os.path.exists(listing):
        os.remove(listing)
    result = subprocess.run([openroad, "-python", "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not os.path.exists(listing):
        print(result.stdout[-2000:])
        fail(f"openroad could not read {path}")
    counts = collections.Counter()
    blocks = set()
    with open(listing) as handle:
        for line in handle:
            master, block = line.split()
            counts[master] += 1
            if block == "1":
                blocks.add(master)
    return counts, blocks


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="default: build/flow/results/6_final.v")
    source.add_argument("--odb", help="read the cells of this database instead")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/slvt_share"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share in percent")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        macro_names = set(json.load(handle).get("macros", []))

    # Read the cells
    if args.odb:
        path = args.odb
        if not os.path.exists(path):
            fail(f"database {path} is missing")
        print(f"slvt_share: reading {path}")
        counts, blocks = masters_from_odb(path, args.out)
    else:
        path = args.netlist or os.path.join(ROOT, "build/flow/results/6_final.v")
        if not os.path.exists(path):
            fail(f"netlist {path} is missing")
        print(f"slvt_share: reading {path}")
        counts, blocks = masters_from_netlist(path)
    if not counts:
        fail(f"{path} holds no cells")

    # Sort them by kind
    threshold = collections.Counter()
    physical = macros = 0
    unknown = []
    for master, count in counts.items():
        if master in macro_names or master in blocks:
            macros += count
        elif PHYSICAL.match(master):
            physical += count
        elif STANDARD.search(master):
            threshold[STANDARD.search(master).group(1)] += count
        else:
            unknown.append(master)
    if unknown:
        fail(f"{len(unknown)} masters are neither standard cells nor macros, such as {sorted(unknown)[0]}")
    cells = sum(threshold.values())
    if not cells:
        fail(f"{path} holds no standard cells")

    # Report the share
    print(f"slvt_share: {cells} standard cells, {physical} tap, fill and decap cells and {macros} macros left out")
    print(f"{'threshold':<10} {'cells':>8} {'share':>7}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if threshold[flavour] or flavour != "SRAM":
            print(f"{name:<10} {threshold[flavour]:>8} {100.0 * threshold[flavour] / cells:>6.2f}%")
    share = 100.0 * threshold["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict} slvt_share_pct {share:.2f} (limit {args.limit:g})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
