# Metal-only ECO with the spare cells
import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402
import spare_patch  # noqa: E402

FLAVOUR = "ASAP7_75t_L"
MIX = ["NAND2x1", "NOR2x1", "AND2x2", "AND4x1", "XNOR2x1", "XOR2x1", "AOI21x1", "OA21x2", "AO22x1", "INVx1", "BUFx2"]
SPARE_NAME = re.compile(r"^spare_([a-z]+\d+)_(\d+)$")

def plain(name):
    return name.replace("\\", "")


def base(master):
    return master.rsplit("_ASAP7_75t_", 1)[0]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def top_layer(net):
    """Highest metal of a net's wire, 0 when it has none."""
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = None
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif operation == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif operation == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        if layer is not None and re.match(r"^M\d+$", layer.getName()):
            top = max(top, int(layer.getName()[1:]))
        operation = decoder.next()
    return top


class Layout:
    def __init__(self, path, top_metal):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.insts = {plain(i.getName()): i for i in self.block.getInsts()}
        self.nets = {plain(n.getName()): n for n in self.block.getNets()}
        self.top_metal = top_metal

    def centre(self, inst):
        box = inst.getBBox()
        return (microns(self.block, (box.xMin() + box.xMax()) / 2), microns(self.block, (box.yMin() + box.yMax()) / 2))

    def net_info(self):
        """Each signal net's highest metal and pin count; a net is reroutable when the ECO's layers can hold it."""
        info = {}
        for name, net in self.nets.items():
            if net.isSpecial():
                continue
            top = top_layer(net)
            info[name] = {"top": top, "fanout": len(net.getITerms()) + len(net.getBTerms()),
                          "reroutable": top <= self.top_metal and net.getSigType() in ("SIGNAL", "CLOCK", "RESET")
                          and len(net.getBTerms()) == 0 and not name.startswith("spare_")}
        return info

    def pin_places(self, net):
        return [self.centre(i.getInst()) for i in net.getITerms()]

    def spares(self):
        """Free spare cells by group and kind, each group's tie nets by level, and group centres."""
        groups = defaultdict(lambda: {"cells": defaultdict(list), "ties": {}, "places": []})
        for name, inst in self.insts.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            group = groups[match.group(1)]
            group["places"].append(self.centre(inst))
            kind = base(inst.getMaster().getName())
            if kind.startswith("TIE"):
                for iterm in inst.getITerms():
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        group["ties"].setdefault(1 if kind == "TIEHIx1" else 0, []).append(iterm.getNet())
                continue
            output = [i for i in inst.getITerms() if i.isOutputSignal()]
            used = any(i.getNet() is not None for i in output)
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None and \
                        not plain(iterm.getNet().getName()).startswith("spare_"):
                    used = True
            if not used:
                group["cells"][kind].append(inst)
        for name, group in groups.items():
            xs = [p[0] for p in group["places"]]
            ys = [p[1] for p in group["places"]]
            group["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
        return groups


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="the frozen routed database")
    parser.add_argument("--frozen-netlist", required=True, help="its netlist, as the flow wrote it")
    parser.add_argument("--patched-netlist", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--output", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold", default="scan_en=0,test_mode=0", help="input ports held in function")
    parser.add_argument("--keep-ports", default="scan_out*", help="output ports that only the layout drives")
    parser.add_argument("--reach-um", type=float, default=20.0, help="farthest a spare may stand from its pins")
    parser.add_argument("--top-metal", type=int, default=4, help="highest metal that a changed net may use")
    parser.add_argument("--pads", help="pins to pad with spare buffers for hold, a pin and a count a line")
    parser.add_argument("--plan", help="a proved patch plan of an earlier run, to skip the search")
    parser.add_argument("--frozen-registers", help="spare report of the metal-only ECO that made the frozen database")
    parser.add_argument("--avoid", help="spare cells to leave unused, one a line")
    parser.add_argument("--prefix", default="eco", help="prefix of the patch's new nets and gates")
    parser.add_argument("--merged", help="registers that the new synthesis keeps under another name of a merged group, "
                        "a new name and the final netlist's name a line")
    parser.add_argument("--attempts", type=int, default=6, help="patches tried, each on the patterns that showed the last wrong")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Read the layout and both netlists
    print("spare_eco: reading the layout", flush=True)
    layout = Layout(args.input, args.top_metal)
    macros = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = {m.getName().split("[")[0] for m in master.getMTerms()
                                        if m.getIoType() == "OUTPUT"}
    functions = netlist_diff.read_functions(flow_home)

    # Name the registers of an earlier metal-only ECO as its new netlist did
    # They stand on spare flip-flops, and the patched netlist knows them only by their register names.
    alias = {}
    frozen_netlist = args.frozen_netlist
    if args.frozen_registers:
        with open(args.frozen_registers) as handle:
            alias = {r["name"]: r["spare"] for r in json.load(handle)["registers"]}
        text = open(frozen_netlist).read()
        for name, spare in alias.items():
            text, count = re.subn(rf"(?m)^(\s*\S+\s+){re.escape(spare)}(\s*\()", lambda m: f"{m.group(1)}\\{name} {m.group(2)}", text)
            if count != 1:
                raise SystemExit(f"spare_eco: {spare}, the earlier register {name}, is found {count} times in {frozen_netlist}")
            print(f"spare_eco: {spare} is read as {name}", flush=True)
        frozen_netlist = os.path.join(args.work, "frozen_named.v")
        with open(frozen_netlist, "w") as handle:
            handle.write(text)

    def inst_of(name):
        return layout.insts.get(alias.get(name, name))

    # Name a merged register as the final netlist does
    # Synthesis merges equal registers, such as the banks' write_mark, and keeps one name of the group,
    # which a change elsewhere can move to another member. The proof still judges the renamed register.
    patched_netlist = args.patched_netlist
    if args.merged:
        text = open(patched_netlist).read()
        for line in open(args.merged):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f"spare_eco: cannot read the merged line '{line.strip()}' in {args.merged}")
            new_name, old_name = words
            text, count = re.subn(rf"(?m)^(\s*\S+\s+)\\?{re.escape(new_name)}(\s*\()",
                                  lambda m: f"{m.group(1)}\\{old_name} {m.group(2)}", text)
            if count != 1:
                raise SystemExit(f"spare_eco: {new_name} is found {count} times in {patched_netlist}")
            print(f"spare_eco: {new_name} of the new netlist is read as {old_name}", flush=True)
        patched_netlist = os.path.join(args.work, "patched_named.v")
        with open(patched_netlist, "w") as handle:
            handle.write(text)

    old = netlist_diff.Netlist(frozen_netlist, functions, macros)
    new = netlist_diff.Netlist(patched_netlist, functions, macros)

    # Keep the patch's names apart from the frozen netlist's
    # An earlier metal-only ECO's nets carry a prefix too, and a new net of the same name would take
    # over their values in the search.
    spare_patch.set_prefix(args.prefix)
    taken = sorted(n for n in set(old.driver) | set(old.loads) | set(old.cells) if n.startswith(f"{args.prefix}_"))
    if taken:
        raise SystemExit(f"spare_eco: the frozen netlist already has {len(taken)} names that begin with "
                         f"'{args.prefix}_', such as {taken[:3]}; give the ECO a prefix of its own")
    missing = [n for n in old.cells if inst_of(n) is None]
    if missing:
        raise SystemExit(f"spare_eco: {len(missing)} cells of {args.frozen_netlist} are not in the layout, "
                         f"such as {missing[:3]}")
    info = layout.net_info()
    held = {}
    for item in filter(None, args.hold.split(",")):
        port, level = item.split("=")
        held[port] = int(level)
    keep_ports = list(filter(None, args.keep_ports.split(",")))

    # Find the patch, and learn from the patterns that show it wrong
    liberty_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    sources = sorted(p for p in glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
                     if "FAKE" not in p)
    liberty = os.path.join(args.work, "spare_mix.lib")
    spare_patch.spare_liberty(sources, [f"{k}_{FLAVOUR}" for k in MIX], liberty)
    blocks = [(11, None)]
    plan_path = os.path.join(args.work, "patch_plan.json")
    if args.plan:
        with open(args.plan) as handle:
            saved = json.load(handle)
        planned = saved["planned"]
        moves = {tuple(k.rsplit("|", 1)): v for k, v in saved["moves"].items()}
        registers = saved["registers"]
        fixes = saved["fixes"]
        print(f"spare_eco: patch read from {args.plan}, not searched", flush=True)
    for attempt in range(1, args.attempts + 1):
        if args.plan:
            break
        print(f"spare_eco: attempt {attempt} on {len(blocks)} blocks of patterns", flush=True)
        patcher = spare_patch.Patcher(old, new, held, keep_ports, info, blocks=blocks)
        patcher.simulate()
        patcher.targets()
        patcher.solve()
        patcher.clock_nets()
        functions_only = [f for f in patcher.fixes if f["kind"] != "signal" or f["invert"]]
        gates, assigns, names = spare_patch.map_patch(functions_only, liberty, args.work) \
            if functions_only else ([], {}, {})
        planned, moves, registers = spare_patch.patch_plan(patcher, gates, assigns, names)
        clocks = {r["name"]: r["clock_nets"][0] for r in registers}
        cells = spare_patch.patched_cells(old, planned, moves, registers, clocks)
        wrong, shown = spare_patch.verify(old, new, cells, keep_ports, held, os.path.join(args.work, "proof"))
        if not wrong:
            break
        print(f"spare_eco: attempt {attempt} leaves {len(wrong)} endpoints unequal, such as {wrong[:3]}", flush=True)
        blocks.extend(shown)
    else:
        raise SystemExit(f"spare_eco: no patch proved equal after {args.attempts} attempts")
    if not args.plan:
        fixes = [{k: v for k, v in f.items() if k != "table"} for f in patcher.fixes]
        with open(plan_path, "w") as handle:
            json.dump({"planned": planned, "moves": {f"{n}|{p}": s for (n, p), s in moves.items()},
                       "registers": registers, "fixes": fixes}, handle, indent=1, default=str)
    print(f"spare_eco: {len(fixes)} fixes, {len(planned)} mapped gates "
          f"({', '.join(f'{n} {base(k)}' for k, n in sorted(Counter(g['master'] for g in planned).items()))}), "
          f"{len(moves)} moved pins, {len(registers)} new registers", flush=True)

    # Place each gate and register on a free spare near the pins of its fix
    groups = layout.spares()

    # Leave out the spares that the avoid list names
    # A spare whose pins the metal route can not reach cleanly among the held wires is listed there.
    if args.avoid:
        avoided = set()
        for line in open(args.avoid):
            words = line.split("#", 1)[0].split()
            avoided.update(words)
        found = set()
        for group in groups.values():
            for kind, insts in group["cells"].items():
                kept = [i for i in insts if plain(i.getName()) not in avoided]
                found.update(plain(i.getName()) for i in insts if plain(i.getName()) in avoided)
                group["cells"][kind] = kept
        if avoided - found:
            raise SystemExit(f"spare_eco: the avoid list names {sorted(avoided - found)}, which are not free spares")
        print(f"spare_eco: {len(found)} spares left out by {args.avoid}", flush=True)
    net_pins = {}

    def anchor_places(signals, pins):
        places = []
        for signal in signals:
            net = layout.nets.get(signal)
            if net is not None:
                driver = [i for i in net.getITerms() if i.isOutputSignal()]
                places.extend(layout.centre(i.getInst()) for i in driver)
        for name, _ in pins:
            if inst_of(name) is not None:
                places.append(layout.centre(inst_of(name)))
        return places

    readers = defaultdict(list)
    for pin, signal in moves.items():
        readers[signal].append(pin)
    targets = {}
    for gate in planned:
        signals = [n for p, n in gate["pins"].items() if p not in ("Y", "H", "L")]
        output = [n for p, n in gate["pins"].items() if p in ("Y", "H", "L")][0]
        places = anchor_places(signals, readers.get(output, []))
        targets[gate["name"]] = places

    # Give the gates of one connected cluster one target
    # The target is the mean of the cluster's outside pins, with the pins that it drives counted
    # twice, so that a chain sits together near its loads instead of spreading along its wires.
    def centroid(places):
        if not places:
            return None
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    parent = {g["name"]: g["name"] for g in planned}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_output = {g["pins"].get("Y"): g["name"] for g in planned if "Y" in g["pins"]}
    for gate in planned:
        for pin, net in gate["pins"].items():
            if pin != "Y" and net in by_output:
                parent[root(gate["name"])] = root(by_output[net])
    clusters = defaultdict(list)
    for gate in planned:
        clusters[root(gate["name"])].append(gate)
    for members in clusters.values():
        places = []
        for gate in members:
            places.extend(targets[gate["name"]])
            output = gate["pins"].get("Y")
            places.extend(anchor_places([], readers.get(output, [])))
        want = centroid(places)
        for gate in members:
            targets[gate["name"]] = [want] if want else []
    register_targets = {}
    for register in registers:
        places = []
        for gate in planned:
            if register["qn"] in gate["pins"].values() or gate["pins"].get("Y") == register["d_net"]:
                places.extend(targets[gate["name"]])

        # Place a register that no new gate touches between its D net's driver and the pins that read it
        if not places:
            places = anchor_places([register["d_net"]], readers.get(register["qn"], []))
        register_targets[register["name"]] = places

    inventory = defaultdict(list)
    spare_insts = {}
    for name, group in groups.items():
        for kind, insts in group["cells"].items():
            for inst in insts:
                inventory[kind].append((plain(inst.getName()), name, layout.centre(inst)))
                spare_insts[plain(inst.getName())] = inst
    wants = {g["name"]: centroid(targets[g["name"]]) for g in planned}
    chosen = spare_patch.assign_spares(planned, wants, inventory, args.reach_um)
    assignment = {}
    for gate_name, (spare, group_name, spare_kind, pin_map, ties, _) in chosen.items():
        inst = spare_insts[spare]
        groups[group_name]["cells"][spare_kind].remove(inst)
        assignment[gate_name] = (group_name, inst, spare_kind, pin_map, ties, wants[gate_name])

    register_assignment = {}
    for register in registers:
        want = centroid(register_targets[register["name"]])
        if want is None:
            raise SystemExit(f"spare_eco: the new register {register['name']} touches no placed cell")
        options = sorted(((distance(want, layout.centre(i)), n, i) for n, g in groups.items()
                          for i in g["cells"].get("DFFHQNx1", [])), key=lambda o: (o[0], o[1]))
        if not options or options[0][0] > args.reach_um:
            raise SystemExit(f"spare_eco: no free spare flip-flop within {args.reach_um} um of "
                             f"({want[0]:.1f}, {want[1]:.1f}) for {register['name']}")
        _, group_name, inst = options[0]
        groups[group_name]["cells"]["DFFHQNx1"].remove(inst)

        # Take the clock from the nearest leaf of the register's own clock that the ECO may reroute
        leaves = []
        for net_name in register["clock_nets"]:
            net = layout.nets.get(net_name)
            if net is None or not info.get(net_name, {}).get("reroutable"):
                continue
            sinks = [i for i in net.getITerms() if i.isInputSignal()]
            if not sinks or not all(i.getMTerm().getName() == "CLK" or i.getMTerm().getSigType() == "CLOCK"
                                    for i in sinks):
                continue
            place = centroid([layout.centre(i.getInst()) for i in sinks])
            leaves.append((distance(place, layout.centre(inst)), net_name))
        if not leaves:
            raise SystemExit(f"spare_eco: no clock leaf of {register['name']} within M1 to M{args.top_metal}")
        leaves.sort()
        register_assignment[register["name"]] = (group_name, inst, leaves[0][1], want, leaves[0][0])

    # Pad the listed pins with spare buffers to mend hold
    # A pad list names a pin (a new register by its name in the new netlist, or a cell of the
    # layout) and the buffers to put in front of it. The buffers stand near the pin.
    pads = []
    if args.pads:
        for line in open(args.pads):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or "/" not in words[0] or not words[1].isdigit():
                raise SystemExit(f"spare_eco: cannot read the pad line '{line.strip()}' in {args.pads}")
            name, pin = words[0].rsplit("/", 1)
            pads.append((name, pin, int(words[1])))
    by_name = {r["name"]: r for r in registers}
    for index, (name, pin, count) in enumerate(pads):
        if name in by_name and pin == "D":
            source = by_name[name]["d_net"]
            place = layout.centre(register_assignment[name][1])
        elif inst_of(name) is not None and inst_of(name).findITerm(pin) is not None:
            iterm = inst_of(name).findITerm(pin)
            source = moves.get((name, pin), plain(iterm.getNet().getName()) if iterm.getNet() else None)
            place = layout.centre(inst_of(name))
        else:
            raise SystemExit(f"spare_eco: the pad list names {name}/{pin}, which is neither a new register's D "
                             "nor a pin of the layout")
        if source is None:
            raise SystemExit(f"spare_eco: {name}/{pin} reads no net to pad")
        chain = []
        for step in range(count):
            output = f"{spare_patch.PREFIX}_spare_pad{index}_{step}"
            chain.append({"name": f"{spare_patch.PREFIX}_pad{index}_{step}", "master": "BUFx2_ASAP7_75t_L",
                          "pins": {"A": source, "Y": output}})
            source = output
        chosen = spare_patch.assign_spares(chain, {g["name"]: place for g in chain}, inventory, args.reach_um)
        for gate_name, (spare, group_name, spare_kind, pin_map, ties, _) in chosen.items():
            inst = spare_insts[spare]
            groups[group_name]["cells"][spare_kind].remove(inst)
            assignment[gate_name] = (group_name, inst, spare_kind, pin_map, ties, place)
        planned.extend(chain)
        if name in by_name:
            by_name[name]["d_net"] = source
        else:
            moves[(name, pin)] = source
        print(f"spare_eco: {count} spare buffers in front of {name}/{pin}", flush=True)

    # Prove the patch as it will stand, with the chosen clock leaves
    clocks = {name: value[2] for name, value in register_assignment.items()}
    cells = spare_patch.patched_cells(old, planned, moves, registers, clocks)
    wrong, _ = spare_patch.verify(old, new, cells, keep_ports, held, os.path.join(args.work, "proof"))
    if wrong:
        raise SystemExit(f"spare_eco: the patch leaves {len(wrong)} endpoints unequal, such as {wrong[:4]}")

    # Rewire the layout
    block = layout.block
    changed = set()

    def net_for(signal):
        net = layout.nets.get(signal)
        if net is None:
            net = odb.dbNet_create(block, signal)
            layout.nets[signal] = net
        return net

    # A dont_touch net refuses new pins, so the flag is lifted for the edit and put back after it
    retouch = set()

    def connect(iterm, net):
        before = iterm.getNet()
        for touched in (before, net):
            if touched is not None and touched.isDoNotTouch():
                touched.setDoNotTouch(False)
                retouch.add(plain(touched.getName()))
        if before is not None:
            changed.add(plain(before.getName()))
            iterm.disconnect()
        iterm.connect(net)
        changed.add(plain(net.getName()))

    used = []
    for gate in planned:
        group_name, inst, spare_kind, pin_map, ties, want = assignment[gate["name"]]
        inst.setDoNotTouch(False)
        for pin, net_name in gate["pins"].items():
            spare_pin = "Y" if pin == "Y" else pin_map[pin]
            connect(inst.findITerm(spare_pin), net_for(net_name))
        for pin, level in ties.items():
            # Take the tie net of the level with the fewest loads, to keep each tie's fanout low
            nets = groups[group_name]["ties"].get(level, [])
            if not nets:
                raise SystemExit(f"spare_eco: group {group_name} has no tie-{'high' if level else 'low'} net")
            tie = min(nets, key=lambda n: (len(n.getITerms()), n.getName()))
            if len(tie.getITerms()) - 1 >= 8:
                raise SystemExit(f"spare_eco: every tie-{'high' if level else 'low'} net of group {group_name} "
                                 "already drives 8 inputs, the tie cells' limit")
            if tie.isDoNotTouch():
                retouch.add(plain(tie.getName()))
            tie.setDoNotTouch(False)
            connect(inst.findITerm(pin), tie)
        inst.setDoNotTouch(True)
        used.append({"spare": plain(inst.getName()), "group": group_name, "kind": spare_kind,
                     "stands_for": base(gate["master"]), "gate": gate["name"],
                     "pins": {("Y" if p == "Y" else pin_map[p]): n for p, n in gate["pins"].items()},
                     "tied": {p: l for p, l in ties.items()},
                     "distance_um": round(distance(want, layout.centre(inst)), 2)})
    for register in registers:
        group_name, inst, leaf, want, leaf_distance = register_assignment[register["name"]]
        inst.setDoNotTouch(False)
        connect(inst.findITerm("CLK"), layout.nets[leaf])
        connect(inst.findITerm("D"), net_for(register["d_net"]))
        connect(inst.findITerm("QN"), net_for(register["qn"]))
        inst.setDoNotTouch(True)
        used.append({"spare": plain(inst.getName()), "group": group_name, "kind": "DFFHQNx1",
                     "stands_for": register["name"], "clock_leaf": leaf,
                     "distance_um": round(distance(want, layout.centre(inst)), 2)})
    # Lift dont_touch from a cell whose pin moves, such as a spare of an earlier ECO, for the move alone
    for (name, pin), signal in sorted(moves.items()):
        inst = inst_of(name)
        kept = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        connect(inst.findITerm(pin), net_for(signal))
        inst.setDoNotTouch(kept)
    for name in retouch:
        layout.nets[name].setDoNotTouch(True)

    # Prove the rewired database itself, spare kinds and tie levels included
    # The cells are read back from the database, each new register under its name in the new
    # netlist, so that a wrong stand-in or tie level fails here and not at sign-off.
    renamed = {plain(value[1].getName()): name for name, value in register_assignment.items()}
    renamed.update({spare: name for name, spare in alias.items()})
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or \
                master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pins[iterm.getMTerm().getName()] = plain(iterm.getNet().getName())
        if not pins:
            continue
        name = plain(inst.getName())
        cells[renamed.get(name, name)] = (master.getName(), pins)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and plain(net.getName()) != bterm.getName():
            raise SystemExit(f"spare_eco: port {bterm.getName()} sits on net {net.getName()}, which the proof can not read")
    wrong, _ = spare_patch.verify(old, new, cells, keep_ports, held, os.path.join(args.work, "proof_layout"))
    if wrong:
        raise SystemExit(f"spare_eco: the rewired database differs from the new netlist at {len(wrong)} endpoints, "
                         f"such as {wrong[:4]}")

    # Check every changed net before writing anything
    for name in sorted(changed):
        net = layout.nets[name]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()] + [b for b in net.getBTerms()
                                                                         if b.getIoType() == "INPUT"]
        if len(drivers) != 1:
            raise SystemExit(f"spare_eco: {name} has {len(drivers)} drivers after the patch")
        old_top = info.get(name, {}).get("top", 0)
        if old_top > args.top_metal:
            raise SystemExit(f"spare_eco: {name} changes but is routed up to M{old_top}, above M{args.top_metal}")
    unread = [n for n in changed if not [i for i in layout.nets[n].getITerms() if i.isInputSignal()]]
    for name in unread:
        print(f"spare_eco: {name} has no load after the patch")

    odb.write_db(layout.db, args.output)
    with open(args.nets, "w") as handle:
        handle.write("".join(f"{n}\n" for n in sorted(changed)))

    # Report the spares used and left
    left_counts = {name: {k: len(v) for k, v in sorted(g["cells"].items())} for name, g in sorted(groups.items())}
    report = {
        "fixes": fixes,
        "moved_pins": [[n, p, s] for (n, p), s in sorted(moves.items())],
        "used": used,
        "registers": [{"name": r["name"], "spare": plain(register_assignment[r["name"]][1].getName()),
                       "clock_leaf": register_assignment[r["name"]][2], "d_net": r["d_net"], "qn_net": r["qn"]}
                      for r in registers],
        "changed_nets": sorted(changed),
        "groups_left": left_counts,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, default=str)
    for item in used:
        print(f"spare_eco: {item['spare']} ({item['kind']}) stands for {item['stands_for']}, "
              f"{item['distance_um']} um from its pins")
    print(f"spare_eco: {len(used)} spares used in {len({u['group'] for u in used})} groups, "
          f"{len(changed)} nets changed, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
