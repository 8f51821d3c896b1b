#!/usr/bin/env python3
# Spare cell rules

import argparse
import copy
import fnmatch
import math
import os
import re
import sys

import odb

BANK_MASTER = "fakeregfile_128x64"
MEAN_MASTER = "fakeregfile_64x64"
FLAVOUR = "L"

# Planned group mix: count and inputs tied high, every other input tied low
MIX = {
    "NAND2x1": (1, ()), "NOR2x1": (1, ("A", "B")), "AND2x2": (1, ()), "AND4x1": (1, ()),
    "XNOR2x1": (1, ()), "XOR2x1": (1, ()), "AOI21x1": (1, ("A1", "A2", "B")), "OA21x2": (1, ()),
    "AO22x1": (1, ("A1", "A2", "B1", "B2")), "INVx1": (2, ()), "BUFx2": (1, ("A",)), "DFFHQNx1": (1, ("CLK",)),
}
TIES = {"TIEHIx1": "H", "TIELOx1": "L"}
SHARE = 0.01
REACH_UM = 20.0
GROUP_RADIUS_UM = 5.0
LOCAL_UM = 5.0
INPUTS_PER_TIE = 8
SAMPLE_UM = 1.0
PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
LOCAL_SETS = {
    "csr1": ["u_csr.s_axil_r*", "u_csr.cfg_irq*"],
    "csr2": ["u_csr.events*", "u_csr.irq_enable*", "u_csr.stop_on_full*", "u_csr.write_*"],
    "stop1": ["u_readout.stop_on_full_run*", "u_readout.full_q*", "u_readout.trig_q*", "u_readout.*_marked*",
              "u_readout.closing_*"],
    "stop2": ["u_readout.stop_index*", "u_readout.events*", "u_readout.event_pending*", "u_readout.status*"],
}
SPARE_NAME = re.compile(r"^spare_([a-z]+\d+)_\w+$")
REGISTER = re.compile(r"^(DFF|SDF)")


def plain(name):
    return name.replace("\\", "")


def base_master(name):
    return name.rsplit("_ASAP7_75t_", 1)[0]


def load(arguments):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    database = odb.dbDatabase.create()
    if arguments.odb:
        if not os.path.exists(arguments.odb):
            print(f"FAIL  database {arguments.odb} is missing")
            sys.exit(1)
        odb.read_db(database, arguments.odb)
    else:
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", BANK_MASTER + ".lef", MEAN_MASTER + ".lef"):
            odb.read_lef(database, os.path.join(platform, "lef", name))
        odb.read_def(database.getTech(), arguments.def_file)
    return database.getChip().getBlock()


def centre(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale


# Read what the rules need into plain data, so that planted faults can change a copy
def extract(block, from_def):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    data = {
        "core": tuple(value / scale for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())),
        "rows": [tuple(value / scale for value in (row.getBBox().xMin(), row.getBBox().yMin(),
                                                   row.getBBox().xMax(), row.getBBox().yMax()))
                 for row in block.getRows()],
        "dont_touch_known": not from_def,
        "placed": 0, "bank_memories": 0, "registers": [], "spares": {}, "nets": {},
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        if master.getType() not in PHYSICAL:
            data["placed"] += 1
        if master.getName() == BANK_MASTER:
            data["bank_memories"] += 1
        if not name.startswith("spare_"):
            if REGISTER.match(master.getName()):
                data["registers"].append((name, *centre(block, inst.getBBox())))
            continue
        spare = {
            "master": master.getName(), "place": centre(block, inst.getBBox()),
            "status": inst.getPlacementStatus(), "dont_touch": inst.isDoNotTouch(),
            "inputs": {}, "outputs": {}, "supplies": True,
        }
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if mterm.getSigType() in ("POWER", "GROUND"):
                spare["supplies"] = spare["supplies"] and net is not None
                continue
            net_name = plain(net.getName()) if net is not None else None
            if mterm.getIoType() == "INPUT":
                spare["inputs"][mterm.getName()] = net_name
            else:
                spare["outputs"][mterm.getName()] = net_name
            if net is not None and net_name not in data["nets"]:
                data["nets"][net_name] = {
                    "drivers": [plain(term.getInst().getName()) for term in net.getITerms() if term.isOutputSignal()],
                    "loads": [(plain(term.getInst().getName()), term.getMTerm().getName())
                              for term in net.getITerms() if term.isInputSignal()],
                    "ports": len(net.getBTerms()), "dont_touch": net.isDoNotTouch(),
                }
        data["spares"][name] = spare
    return data


def sample_points(data):
    x0, y0, x1, y1 = data["core"]
    points = []
    y = y0 + SAMPLE_UM / 2
    while y < y1:
        for rx0, ry0, rx1, ry1 in data["rows"]:
            if ry0 <= y < ry1:
                x = x0 + SAMPLE_UM / 2 + math.ceil((rx0 - x0 - SAMPLE_UM / 2) / SAMPLE_UM) * SAMPLE_UM
                while x < rx1:
                    points.append((x, y))
                    x += SAMPLE_UM
        y += SAMPLE_UM
    return points


def in_use(data, spare):
    if base_master(spare["master"]) in TIES:
        return False
    return any(net is not None and data["nets"][net]["loads"] for net in spare["outputs"].values())


def groups_of(data):
    groups = {}
    for name, spare in data["spares"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    return groups


def group_centre(data, names):
    places = [data["spares"][name]["place"] for name in names]
    return sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)


def local_anchors(data):
    sets = dict(LOCAL_SETS)
    for name, _, _ in data["registers"]:
        match = re.match(r"^g_bank\[(\d+)\]\.u_bank\.commit", name)
        if match:
            sets[f"bank{match.group(1)}"] = [f"g_bank[[]{match.group(1)}].u_bank.commit*"]
    anchors = {}
    for group, patterns in sets.items():
        members = [register for register in data["registers"]
                   if any(fnmatch.fnmatchcase(register[0], pattern) for pattern in patterns)]
        if not members:
            anchors[group] = None
            continue
        mean_x = sum(member[1] for member in members) / len(members)
        mean_y = sum(member[2] for member in members) / len(members)
        anchors[group] = min(members, key=lambda member: (member[1] - mean_x) ** 2 + (member[2] - mean_y) ** 2)
    return anchors


# Judge one data set and return the rules as (met, text)
def evaluate(data, points):
    results = []

    def rule(condition, text):
        results.append((bool(condition), text))

    groups = groups_of(data)
    unnamed = [name for name in data["spares"] if not SPARE_NAME.match(name)]
    rule(groups and not unnamed, f"spare groups found ({len(groups)} groups"
         + (f", {len(unnamed)} spares without a group name such as {unnamed[0]})" if unnamed else ")"))
    if not groups:
        return results

    # Check the mix and flavour
    used = {name for name, spare in data["spares"].items() if in_use(data, spare)}
    planned = {f"{name}_ASAP7_75t_{FLAVOUR}": count for name, (count, _) in MIX.items()}
    wrong = []
    for group, names in sorted(groups.items()):
        held = {}
        for name in names:
            master = data["spares"][name]["master"]
            if base_master(master) not in TIES:
                held[master] = held.get(master, 0) + 1
        if held != planned:
            wrong.append(group)
    rule(not wrong, f"every group holds the planned LVT mix of {sum(planned.values())} cells"
         + (f" ({len(wrong)} do not, such as {wrong[0]})" if wrong else ""))
    scan = [name for name, spare in data["spares"].items() if spare["master"].startswith("SDF")]
    rule(not scan, "no spare is a scan flip-flop" + (f" ({scan[0]})" if scan else ""))

    # Count against the placed instances
    logic = [name for name, spare in data["spares"].items()
             if base_master(spare["master"]) not in TIES and name not in used]
    share = len(logic) / data["placed"] if data["placed"] else 0.0
    rule(share >= SHARE, f"spare cells {len(logic)} are {100 * share:.2f}% of {data['placed']} placed instances "
         f"without taps and fill (at least {100 * SHARE:.0f}%, ties and {len(used)} spares in use left out)")

    # Check the placement and grouping
    unplaced = [name for name, spare in data["spares"].items() if spare["status"] not in ("PLACED", "FIRM", "LOCKED")]
    rule(not unplaced, "every spare placed" + (f" ({len(unplaced)} not, such as {unplaced[0]})" if unplaced else ""))
    centres = {group: group_centre(data, names) for group, names in groups.items()}
    spread = 0.0
    spread_name = ""
    for group, names in groups.items():
        gx, gy = centres[group]
        for name in names:
            x, y = data["spares"][name]["place"]
            distance = math.hypot(x - gx, y - gy)
            if distance > spread:
                spread, spread_name = distance, name
    rule(spread <= GROUP_RADIUS_UM, f"every spare within {GROUP_RADIUS_UM:.0f} um of its group's centre "
         f"(farthest {spread_name} at {spread:.2f} um)")

    # Measure the coverage of the standard-cell area
    if not points:
        rule(False, "standard-cell area sampled (no rows)")
    else:
        worst = -1.0
        worst_point = None
        places = list(centres.values())
        for px, py in points:
            nearest = min((px - gx) ** 2 + (py - gy) ** 2 for gx, gy in places)
            if nearest > worst:
                worst, worst_point = nearest, (px, py)
        worst = math.sqrt(worst)
        rule(worst <= REACH_UM, f"every standard-cell point within {REACH_UM:.0f} um of a group centre "
             f"(worst {worst:.2f} um at ({worst_point[0]:.1f}, {worst_point[1]:.1f}), {len(points)} points "
             f"on a {SAMPLE_UM:.0f} um grid)")

    # Check the local groups beside the logic that the 2.2 ECO changed
    anchors = local_anchors(data)
    banks = [group for group in anchors if group.startswith("bank")]
    rule(len(banks) == data["bank_memories"] and banks,
         f"commit registers found for every bank ({len(banks)} of {data['bank_memories']})")
    for group, anchor in sorted(anchors.items()):
        if anchor is None:
            rule(False, f"{group}: registers of its set found")
            continue
        if group not in centres:
            rule(False, f"{group}: a group beside {anchor[0]}")
            continue
        distance = math.hypot(centres[group][0] - anchor[1], centres[group][1] - anchor[2])
        rule(distance <= LOCAL_UM, f"{group}: group centre {distance:.2f} um from {anchor[0]} "
             f"(at most {LOCAL_UM:.0f} um)")

    # Check the ties
    untied = []
    bad_level = []
    for name, spare in data["spares"].items():
        if name in used or base_master(spare["master"]) in TIES:
            continue
        group = SPARE_NAME.match(name).group(1) if SPARE_NAME.match(name) else ""
        high = MIX.get(base_master(spare["master"]), (0, ()))[1]
        for pin, net in spare["inputs"].items():
            drivers = data["nets"][net]["drivers"] if net else []
            ties = [driver for driver in drivers if driver in data["spares"]
                    and base_master(data["spares"][driver]["master"]) in TIES]
            if not net or len(drivers) != 1 or not ties or data["nets"][net]["ports"] \
                    or SPARE_NAME.match(ties[0]).group(1) != group:
                untied.append(f"{name}/{pin}")
                continue
            level = "TIEHIx1" if pin in high else "TIELOx1"
            if base_master(data["spares"][ties[0]]["master"]) != level:
                bad_level.append(f"{name}/{pin}")
    rule(not untied, "every spare input tied by a tie cell of its own group"
         + (f" ({len(untied)} not, such as {untied[0]})" if untied else ""))
    rule(not bad_level, "every spare input at its planned level"
         + (f" ({len(bad_level)} not, such as {bad_level[0]})" if bad_level else ""))
    fanouts = []
    for name, spare in data["spares"].items():
        if base_master(spare["master"]) not in TIES:
            continue
        net = spare["outputs"].get(TIES[base_master(spare["master"])])
        loads = data["nets"][net]["loads"] if net else []
        foreign = [load for load in loads if load[0] not in data["spares"]]
        fanouts.append((len(loads) if not foreign else 99, name))
    heaviest = max(fanouts) if fanouts else (0, "none")
    rule(fanouts and heaviest[0] <= INPUTS_PER_TIE, f"every tie cell drives at most {INPUTS_PER_TIE} spare inputs "
         f"(most {heaviest[0]} on {heaviest[1]})")

    # Check the supplies and dont_touch
    unsupplied = [name for name, spare in data["spares"].items() if not spare["supplies"]]
    rule(not unsupplied, "every spare on VDD and VSS" + (f" ({unsupplied[0]} not)" if unsupplied else ""))
    if not data["dont_touch_known"]:
        rule(False, "every spare and tie net dont_touch (a DEF holds no dont_touch, so it was not judged)")
    else:
        loose = [name for name, spare in data["spares"].items() if name not in used and not spare["dont_touch"]]
        tie_nets = {spare["outputs"].get(TIES[base_master(spare["master"])]) for spare in data["spares"].values()
                    if base_master(spare["master"]) in TIES}
        loose_nets = [net for net in tie_nets if net and not data["nets"][net]["dont_touch"]]
        rule(not loose and not loose_nets, "every spare and tie net dont_touch"
             + (f" ({len(loose)} cells and {len(loose_nets)} nets not, such as {(loose + loose_nets)[0]})"
                if loose or loose_nets else ""))
    return results


def free_reach(data, points):
    """Groups that still hold a free cell of every kind, and how far the farthest point lies from one."""
    groups = groups_of(data)
    used = {name for name, spare in data["spares"].items() if in_use(data, spare)}
    complete = []
    for group, names in sorted(groups.items()):
        free = {base_master(data["spares"][n]["master"]) for n in names if n not in used}
        if all(kind in free for kind in MIX):
            complete.append(group)
    partial = sorted(set(groups) - set(complete))
    print(f"info  {len(complete)} of {len(groups)} groups hold a free cell of every kind"
          + (f"; used cells leave {', '.join(partial)} short" if partial else ""))
    if points and complete:
        centres_full = [group_centre(data, groups[g]) for g in complete]
        far = max(min(math.hypot(px - gx, py - gy) for gx, gy in centres_full) for px, py in points)
        print(f"info  every standard-cell point lies within {far:.2f} um of such a group")


def report(data, points):
    results = evaluate(data, points)
    if groups_of(data):
        free_reach(data, points)
    for met, text in results:
        print(("ok    " if met else "FAIL  ") + text)
    return [text for met, text in results if not met]


def summary(data):
    masters = {}
    for spare in data["spares"].values():
        masters[spare["master"]] = masters.get(spare["master"], 0) + 1
    print("info  cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))


# Plant faults, each of which one rule must catch
def plant_faults(data):
    groups = groups_of(data)
    centres = {group: group_centre(data, names) for group, names in groups.items()}
    x0, y0, x1, y1 = data["core"]
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    hole = min((group for group in centres if group.startswith("grid")),
               key=lambda group: math.hypot(centres[group][0] - middle[0], centres[group][1] - middle[1]))
    faults = []

    def drop(copy_data, keep):
        for name in [name for name in copy_data["spares"] if SPARE_NAME.match(name).group(1) not in keep]:
            del copy_data["spares"][name]

    planted = copy.deepcopy(data)
    cx, cy = centres[hole]
    drop(planted, {group for group, (gx, gy) in centres.items() if math.hypot(gx - cx, gy - cy) > REACH_UM + 1})
    faults.append((f"spares of every group within {REACH_UM + 1:.0f} um of {hole} dropped", planted,
                   "every standard-cell point within"))

    planted = copy.deepcopy(data)
    drop(planted, set(sorted(groups)[::3]))
    faults.append(("two groups in three dropped", planted, "spare cells "))

    planted = copy.deepcopy(data)
    flop = next(name for name, spare in planted["spares"].items() if spare["master"].startswith("DFF"))
    planted["spares"][flop]["inputs"]["CLK"] = None
    faults.append((f"{flop}/CLK left floating", planted, "every spare input tied"))

    planted = copy.deepcopy(data)
    gate = next(name for name, spare in planted["spares"].items() if spare["master"].startswith("NAND2"))
    gate_net = planted["spares"][gate]["inputs"]["A"]
    other = next(name for name, spare in planted["spares"].items() if spare["master"].startswith("NOR2")
                 and SPARE_NAME.match(name).group(1) != SPARE_NAME.match(gate).group(1))
    planted["spares"][gate]["inputs"]["A"] = planted["spares"][other]["inputs"]["A"]
    planted["nets"][gate_net]["loads"].remove((gate, "A"))
    faults.append((f"{gate}/A tied high by another group's tie cell", planted, "every spare input tied"))

    planted = copy.deepcopy(data)
    tie = next(name for name, spare in planted["spares"].items() if base_master(spare["master"]) in TIES)
    net = planted["spares"][tie]["outputs"][TIES[base_master(planted["spares"][tie]["master"])]]
    planted["nets"][net]["loads"] += planted["nets"][net]["loads"][:1] * INPUTS_PER_TIE
    faults.append((f"{tie} given {len(planted['nets'][net]['loads'])} loads", planted, "every tie cell drives"))

    planted = copy.deepcopy(data)
    planted["spares"][flop]["dont_touch"] = False
    faults.append((f"dont_touch cleared on {flop}", planted, "every spare and tie net dont_touch"))

    planted = copy.deepcopy(data)
    x, y = planted["spares"][gate]["place"]
    planted["spares"][gate]["place"] = (x + 2 * GROUP_RADIUS_UM, y)
    faults.append((f"{gate} moved {2 * GROUP_RADIUS_UM:.0f} um from its group", planted, "every spare within"))

    planted = copy.deepcopy(data)
    bank = next(group for group in groups if group.startswith("bank"))
    drop(planted, set(groups) - {bank})
    faults.append((f"group {bank} dropped", planted, f"{bank}: a group beside"))
    return faults


def self_check(data, points):
    print("Self-check on the database as read")
    failures = report(data, points)
    summary(data)
    if failures:
        print(f"spare_cells: {len(failures)} rule(s) missed on the database itself, so no fault was planted")
        sys.exit(1)
    missed = 0
    faults = plant_faults(data)
    for label, planted, expected in faults:
        failed = [text for met, text in evaluate(planted, points) if not met]
        caught = [text for text in failed if text.startswith(expected)]
        if caught:
            print(f"ok    planted {label}: failed '{caught[0]}'")
        else:
            missed += 1
            print(f"FAIL  planted {label}: no rule starting '{expected}' failed")
    if missed:
        print(f"spare_cells: self-check FAIL, {missed} of {len(faults)} planted faults passed")
        sys.exit(1)
    print(f"spare_cells: self-check passed, each of {len(faults)} planted faults failed its rule")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--self-check", action="store_true",
                        help="check the database, then plant faults in a copy of what was read, "
                        "each of which must fail")
    arguments = parser.parse_args()

    path = arguments.odb or arguments.def_file
    print(f"Checking the spare cells of {path}")
    data = extract(load(arguments), arguments.def_file is not None)
    points = sample_points(data)
    if arguments.self_check:
        self_check(data, points)
        return
    failures = report(data, points)
    summary(data)
    if failures:
        print(f"spare_cells: {len(failures)} rule(s) missed")
        sys.exit(1)
    print("spare_cells: every rule met")


main()
