# Functional ECO on the routed database
import argparse
import json
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
BUFFERS = ("BUF", "HB", "CLKBUF")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def new_master(master):
    """The master for a copied gate: the synthesized cell, a flip-flop as its scan twin, SLVT taken as RVT."""
    match = re.match(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$", master)
    if match:
        master = "SDF{}x{}_{}".format(*match.groups())
    return re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_R", master)


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.insts = {plain(i.getName()): i for i in self.block.getInsts()}
        self.nets = {plain(n.getName()): n for n in self.block.getNets()}

    def macro_outputs(self):
        """Output pins of the macros placed in the block, by master."""
        macros = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() and master.getName() not in macros:
                macros[master.getName()] = {mterm.getName().split("[")[0] for mterm in master.getMTerms()
                                            if mterm.getIoType() == "OUTPUT"}
        return macros

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def loads(self, net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def location(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def prove_pairs(old, new, pairs, work):
    """Keep the (old net, new net) pairs that are proved to carry one function."""
    rounds = 0
    while pairs:
        names = {}
        anchors = {}

        def net_name(netlist, prefix, net):
            anchor = netlist.anchor(net)
            if anchor is not None and anchor[0] != "TIE":
                if anchor not in anchors:
                    anchors[anchor] = f"a{len(anchors)}"
                return anchors[anchor]
            key = (prefix, net)
            if key not in names:
                names[key] = f"{prefix}{len(names)}"
            return names[key]

        lines = []
        wanted = {("o", o) for o, _ in pairs} | {("n", n) for _, n in pairs}
        for prefix, netlist in (("o", old), ("n", new)):
            cone = set()
            stack = [net for p, net in wanted if p == prefix]
            while stack:
                net = stack.pop()
                if net in cone:
                    continue
                cone.add(net)
                if netlist.anchor(net) is None:
                    name, _ = netlist.driver[net]
                    master, pins = netlist.cells[name]
                    stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
            for net in cone:
                anchor = netlist.anchor(net)
                if anchor is not None:
                    if anchor[0] == "TIE":
                        lines.append(f".names {net_name(netlist, prefix, net)}")
                        if anchor[1] == "H":
                            lines.append("1")
                    continue
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                inputs, rows = netlist_diff.truth_rows(master, pin, netlist.functions)
                signals = [net_name(netlist, prefix, pins[p]) for p in inputs]
                lines.append(f".names {' '.join(signals)} {net_name(netlist, prefix, net)}")
                lines.extend(f"{row} 1" for row in rows)
        outputs = []
        for index, (old_net, new_net) in enumerate(pairs):
            outputs.append(f"x{index}")
            lines.append(f".names {net_name(old, 'o', old_net)} {net_name(new, 'n', new_net)} x{index}")
            lines.extend(["10 1", "01 1"])
        cover = []
        level = 0
        while len(outputs) > 1:
            grouped = []
            for start in range(0, len(outputs), 8):
                group = outputs[start:start + 8]
                name = f"or{level}_{start // 8}"
                cover.append(f".names {' '.join(group)} {name}")
                cover.extend("-" * i + "1" + "-" * (len(group) - i - 1) + " 1" for i in range(len(group)))
                grouped.append(name)
            outputs = grouped
            level += 1
        cover.extend([f".names {outputs[0]} diff", "1 1"])
        miter = os.path.abspath(os.path.join(work, "reuse.blif"))
        header = [".model reuse", ".inputs " + " ".join(anchors.values()), ".outputs diff"]
        with open(miter, "w") as handle:
            handle.write("\n".join(header + lines + cover + [".end", ""]))
        values = netlist_diff.prove(miter, {v: k for k, v in anchors.items()}, work)
        if values is None:
            return pairs
        patterns = netlist_diff.Counterexample(100 + rounds, values)
        old.simulate(patterns)
        new.simulate(patterns)
        kept = [(o, n) for o, n in pairs if old.values[o] == new.values[n]]
        if len(kept) == len(pairs):
            raise SystemExit("functional_eco: a reuse counterexample that no simulation repeats")
        pairs = kept
        rounds += 1
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-netlist", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", required=True, help="the frozen flow's scan chain list")
    parser.add_argument("--chains-out", required=True, help="the chain list with the new registers")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Read the layout, whose macros the netlists are read with
    print("functional_eco: reading the layout", flush=True)
    layout = Layout(args.input)
    macros = layout.macro_outputs()
    print(f"functional_eco: macros {', '.join(sorted(macros)) or 'none'}", flush=True)

    # Find the changed endpoints
    functions = netlist_diff.read_functions(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    print("functional_eco: reading the netlists", flush=True)
    old = netlist_diff.Netlist(args.frozen_netlist, functions, macros)
    new = netlist_diff.Netlist(args.patched_netlist, functions, macros)
    changed = netlist_diff.compare(old, new, args.work)
    new_endpoints = new.endpoints()
    old_regs = {n for n, (m, _) in old.cells.items() if old.sequential(m)}
    new_regs = {n for n, (m, _) in new.cells.items() if new.sequential(m)}
    added_regs = sorted(new_regs - old_regs)
    removed_regs = sorted(old_regs - new_regs)
    if removed_regs:
        raise SystemExit(f"functional_eco: the patched netlist drops registers: {removed_regs[:5]}")
    for name in added_regs:
        if not new.cells[name][0].startswith("DFFHQN"):
            raise SystemExit(f"functional_eco: cannot add {name}, a {new.cells[name][0]}")
    print(f"functional_eco: {len(changed)} changed endpoints, {len(added_regs)} new registers", flush=True)

    # Map the patched netlist's anchors onto the layout
    def anchor_net(anchor):
        kind = anchor[0]
        if kind == "PORT":
            bterm = layout.block.findBTerm(anchor[1])
            if bterm is None or bterm.getNet() is None:
                raise SystemExit(f"functional_eco: no port {anchor[1]} in the layout")
            net = bterm.getNet()
            loads = layout.loads(net)
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
                out = [i for i in loads[0].getInst().getITerms() if i.isOutputSignal()][0]
                return out.getNet()
            return net
        if kind == "REG":
            inst = layout.insts.get(anchor[1])
            if inst is None:
                return None
            pin = anchor[2]
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                raise SystemExit(f"functional_eco: {anchor[1]}/{pin} is not connected in the layout")
            return iterm.getNet()
        raise SystemExit(f"functional_eco: cannot map {anchor} onto the layout")

    # Offer frozen nets that compute what a patched cone net computes
    patterns = netlist_diff.Patterns(7)
    old.simulate(patterns)
    new.simulate(patterns)
    by_value = {}
    for net, value in old.values.items():
        if old.anchor(net) is None and netlist_diff.informative(value):
            by_value.setdefault(value, []).append(net)
    cone_nets = set()
    stack = [new_endpoints[e] for e in changed if e[1] != "CLK"]
    while stack:
        net = stack.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        if new.anchor(net) is None:
            name, _ = new.driver[net]
            master, pins = new.cells[name]
            stack.extend(n for p, n in pins.items() if not new.is_output(master, p))
    candidates = []
    for net in sorted(cone_nets):
        if new.anchor(net) is not None:
            continue
        for old_net in by_value.get(new.values[net], []):
            layout_net = layout.nets.get(old_net)
            if layout_net is None:
                continue
            driver = layout.driver(layout_net)
            old_driver = old.driver[old_net][0]
            if driver is not None and plain(driver.getInst().getName()) == old_driver:
                candidates.append((old_net, net))
                break
    print(f"functional_eco: {len(candidates)} frozen nets offered for reuse", flush=True)
    proved = dict((n, o) for o, n in prove_pairs(old, new, candidates, args.work))
    print(f"functional_eco: {len(proved)} reuses proved", flush=True)

    # Collect the gates to copy
    mapped = {}
    gates = []
    seen = set()
    stack = [new_endpoints[e] for e in changed if e[1] != "CLK"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        anchor = new.anchor(net)
        if anchor is not None:
            if anchor[0] == "REG" and anchor[1] in added_regs:
                continue
            target = anchor_net(anchor)
            if target is None:
                raise SystemExit(f"functional_eco: {anchor} has no place in the layout")
            mapped[net] = target
            continue
        if net in proved:
            mapped[net] = layout.nets[proved[net]]
            continue
        name, _ = new.driver[net]
        gates.append(name)
        master, pins = new.cells[name]
        stack.extend(n for p, n in pins.items() if not new.is_output(master, p))
    gates = sorted(set(gates))
    print(f"functional_eco: {len(gates)} gates to copy", flush=True)

    # Create the new registers and gates
    block = layout.block
    created = []
    counter = 0

    def new_net(net):
        nonlocal counter
        if net not in mapped:
            counter += 1
            mapped[net] = odb.dbNet_create(block, f"eco_net_{counter}")
            mapped[net].setSigType("SIGNAL")
        return mapped[net]

    instances = {}
    for index, name in enumerate(added_regs + gates):
        master_name = new_master(new.cells[name][0])
        master = layout.db.findMaster(master_name)
        if master is None:
            raise SystemExit(f"functional_eco: no master {master_name}")
        inst_name = escape(name) if name in added_regs else f"eco_cell_{index}"
        inst = odb.dbInst_create(block, master, inst_name)
        instances[name] = inst
        created.append(inst)
    for name, inst in instances.items():
        _, pins = new.cells[name]
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise SystemExit(f"functional_eco: {inst.getMaster().getName()} has no pin {pin}")
            iterm.connect(new_net(net))

    # Rewire the changed endpoints of the frozen cells
    rewired = []
    touched = set()
    for endpoint in changed:
        name, pin = endpoint
        if name in added_regs:
            continue
        if name == "PORT":
            raise SystemExit(f"functional_eco: output port {pin} changed, which the ECO does not handle")
        inst = layout.insts.get(name)
        if inst is None:
            raise SystemExit(f"functional_eco: no {name} in the layout")
        iterm = inst.findITerm(pin)
        if pin == "CLK" or iterm is None:
            raise SystemExit(f"functional_eco: cannot rewire {name}/{pin}")
        old_net = iterm.getNet()
        if old_net is not None:
            touched.add(old_net.getName())
        iterm.disconnect()
        iterm.connect(new_net(new_endpoints[endpoint]))
        rewired.append(f"{name}/{pin}")
    for net in mapped.values():
        touched.add(net.getName())

    # Sweep the gates that nothing reads now
    removed = []
    swept = True
    while swept:
        swept = False
        for inst in list(block.getInsts()):
            master = inst.getMaster()
            master_name = master.getName()
            if master.isBlock() or master_name.startswith(PHYSICAL) or inst in created:
                continue
            if netlist_diff.is_sequential(master_name) or inst.isDoNotTouch():
                continue
            outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
            if not outputs:
                continue
            if any(i.getNet() is not None and (layout.loads(i.getNet()) or i.getNet().getBTerms())
                   for i in outputs):
                continue
            if any(i.getNet() is not None and i.getNet().getSigType() == "CLOCK" for i in inst.getITerms()):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
                    touched.add(net.getName())
            removed.append((plain(inst.getName()), master_name, layout.location(inst)))
            odb.dbInst_destroy(inst)
            swept = True
    for net in list(block.getNets()):
        if net.getSigType() == "SIGNAL" and not net.getITerms() and not net.getBTerms():
            touched.discard(net.getName())
            odb.dbNet_destroy(net)
    print(f"functional_eco: {len(removed)} gates swept", flush=True)

    # Place each new cell at the centre of what it connects to
    position = {}
    for _ in range(4):
        for inst in created:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() not in ("SIGNAL",):
                    continue
                for other in net.getITerms():
                    if other.getInst() == inst:
                        continue
                    if other.getInst() in position:
                        points.append(position[other.getInst()])
                    elif other.getInst() not in created:
                        points.append(layout.location(other.getInst()))
            if points:
                position[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in created:
        if inst not in position:
            raise SystemExit(f"functional_eco: {inst.getName()} connects to nothing placed")

    # Join each new register to its region's clock leaf and scan chain
    clock_leaves = defaultdict(list)
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH") or inst in created:
            continue
        clock = inst.findITerm("CLK").getNet()
        clock_leaves[clock.getName()].append(inst)

    def clock_root(net):
        """The clock gate or port above a leaf net, through the tree's buffers."""
        hops = 0
        while hops < 64:
            driver = layout.driver(net)
            if driver is None:
                bterms = list(net.getBTerms())
                return ("PORT", bterms[0].getName()) if bterms else None
            master = driver.getInst().getMaster().getName()
            if master.startswith(BUFFERS):
                net = driver.getInst().findITerm("A").getNet()
                hops += 1
                continue
            if master.startswith("ICG"):
                return ("REG", plain(driver.getInst().getName()), "GCLK")
            return None
        return None

    roots = {}
    for leaf in clock_leaves:
        roots[leaf] = clock_root(layout.block.findNet(leaf))
    scan_links = []
    for name in added_regs:
        inst = instances[name]
        source = new.anchor(new.cells[name][1]["CLK"])
        if source is None:
            raise SystemExit(f"functional_eco: {name} has a clock through logic")
        if source[0] == "REG":
            source = ("REG", source[1], source[2])
        here = position[inst]
        best = None
        for leaf, flops in clock_leaves.items():
            if roots[leaf] != source:
                continue
            for flop in flops:
                si = flop.findITerm("SI").getNet()
                if si is None:
                    continue
                x, y = layout.location(flop)
                distance = abs(x - here[0]) + abs(y - here[1])
                if best is None or distance < best[0]:
                    best = (distance, leaf, flop)
        if best is None:
            raise SystemExit(f"functional_eco: no clock leaf under {source} for {name}")
        _, leaf, neighbour = best
        leaf_net = layout.block.findNet(leaf)
        inst.findITerm("CLK").connect(leaf_net)
        touched.add(leaf)
        si_net = neighbour.findITerm("SI").getNet()
        se_net = neighbour.findITerm("SE").getNet()
        qn_net = inst.findITerm("QN").getNet()
        inst.findITerm("SI").connect(si_net)
        inst.findITerm("SE").connect(se_net)
        neighbour.findITerm("SI").disconnect()
        neighbour.findITerm("SI").connect(qn_net)
        touched.update({si_net.getName(), se_net.getName(), qn_net.getName()})
        scan_links.append((name, plain(neighbour.getName()), leaf))

    # Leave the new cells placed at their targets for the legalizer
    for inst in created:
        x, y = position[inst]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")

    # Enter the new registers in the chain list, each ahead of its neighbour
    with open(args.chains) as handle:
        chains = json.load(handle)
    for name, neighbour, _ in scan_links:
        homes = [c for c in chains["chains"] if neighbour in c["flops"]]
        if len(homes) != 1:
            raise SystemExit(f"functional_eco: {neighbour} is in {len(homes)} chains")
        homes[0]["flops"].insert(homes[0]["flops"].index(neighbour), name)
        homes[0]["length"] = len(homes[0]["flops"])
    with open(args.chains_out, "w") as handle:
        json.dump(chains, handle, indent=1)

    odb.write_db(layout.db, args.output)
    report = {
        "changed_endpoints": [f"{n}/{p}" for n, p in changed],
        "added_registers": added_regs,
        "rewired": rewired,
        "reused_nets": len(proved),
        "gates_copied": len(gates),
        "cells_added": [plain(i.getName()) for i in created],
        "cells_removed": [r[0] for r in removed],
        "scan_links": scan_links,
        "touched_nets": sorted(touched),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(args.work, "new_cells.txt"), "w") as handle:
        handle.write("".join(f"{inst.getName()}\n" for inst in created))
    with open(os.path.join(args.work, "touched_nets.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(touched) if block.findNet(name) is not None))
    print(f"functional_eco: added {len(created)} cells ({len(added_regs)} registers), removed {len(removed)}, "
          f"{len(touched)} nets to reroute")
    return 0


if __name__ == "__main__":
    sys.exit(main())
