#!/usr/bin/env python3
# Floorplan and scan rules

import argparse
import os
import re
import sys

import odb

BANK_MASTER = "fakeregfile_128x64"
MEAN_MASTER = "fakeregfile_64x64"
CHANNELS = {BANK_MASTER: (12.0, 20.0), MEAN_MASTER: (16.0, 26.0)}
DIE = (0.0, 0.0, 215.46, 109.89)
CORE = (2.16, 2.16, 213.30, 107.73)
HALO_LIMIT = 2.0
TOP_LAYER = "M7"
CHAINS = 16
CORE_CHAINS = 14
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["cfg_clk", "rd_clk"]
LONGEST_OVER_MEAN = 1.15

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def plain(name):
    return name.replace("\\", "")


def load(arguments):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    database = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(database, arguments.odb)
    else:
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", BANK_MASTER + ".lef", MEAN_MASTER + ".lef"):
            odb.read_lef(database, os.path.join(platform, "lef", name))
        odb.read_def(database.getTech(), arguments.def_file)
    return database.getChip().getBlock()


def load_floorplan(path):
    if not os.path.exists(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(settings):
    print("Flow settings")
    derived = [key for key in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "CORE_MARGIN", "FLOORPLAN_DEF", "FOOTPRINT")
               if settings.get(key)]
    check(not derived, "outline not derived from a utilization, aspect or footprint"
          + (f" ({', '.join(derived)} set)" if derived else ""))
    check(settings.get("PRE_FLOORPLAN_TCL", "").endswith("outline.tcl"), "outline fixed before the floorplan")
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"top routing layer is {TOP_LAYER}")
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(settings.get(key, "99"))
        check(value <= HALO_LIMIT, f"{key} {value} um within {HALO_LIMIT} um")
    check(bool(settings.get("POST_MACRO_PLACE_TCL", "").endswith("scan.tcl")), "scan swap runs after the floorplan")
    check(bool(settings.get("POST_GLOBAL_PLACE_TCL", "").endswith("scan_stitch.tcl")),
          "scan stitch runs after global placement")


def cell_areas(block):
    cells = memories = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            memories += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            cells += area
    return cells, memories


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def box_text(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})"


def utilization_text(block, path, label):
    cells, memories = cell_areas(block)
    core = box_microns(block, block.getCoreArea())
    area = (core[2] - core[0]) * (core[3] - core[1])
    return (f"{label} utilization {100.0 * (cells + memories) / area:.2f}% in {path} "
            f"(cells {cells:.1f}, memories {memories:.1f} um2, taps and fill left out)")


def check_outline(block, path, floorplan, floorplan_path):
    print("Outline")

    # Compare both boxes with the fixed outline to one manufacturing grid step
    grid = block.getDataBase().getTech().getManufacturingGrid() or 1
    step = microns(block, grid)
    for name, box, fixed in (("die", block.getDieArea(), DIE), ("core", block.getCoreArea(), CORE)):
        measured = box_microns(block, box)
        error = max(abs(value - target) for value, target in zip(measured, fixed))
        check(error <= step + 1e-9, f"{name} {box_text(measured)} um is {box_text(fixed)} um "
              f"({1000 * error:.0f} nm off, {1000 * step:.0f} nm allowed)")

    # Report the utilization, which the fixed outline leaves free
    if floorplan is None:
        print(f"info  starting utilization not measured (no {floorplan_path})")
    elif floorplan is not block:
        print("info  " + utilization_text(floorplan, floorplan_path, "starting"))
    print("info  " + utilization_text(block, path, "placed"))


def pin_side(master):
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
    return "west" if sum(xs) / len(xs) < master.getWidth() / 2 else "east"


def facing(inst):
    side = pin_side(inst.getMaster())
    orientation = inst.getOrient()
    if orientation in ("MY", "R180"):
        return "east" if side == "west" else "west"
    if orientation in ("R0", "MX"):
        return side
    return "rotated"


def check_memories(block):
    print("Memories")
    core = block.getCoreArea()
    rows = [row.getBBox() for row in block.getRows()]
    site = 54
    row_height = 270
    memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {BANK_MASTER: 0, MEAN_MASTER: 0}
    for inst in memories:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check(counts[BANK_MASTER] == 16 and counts[MEAN_MASTER] == 8,
          f"16 bank and 8 mean memories found ({counts[BANK_MASTER]}, {counts[MEAN_MASTER]})")
    for inst in memories:
        name = plain(inst.getName())
        box = inst.getBBox()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed")
        on_grid = (box.xMin() - core.xMin()) % site == 0 and (box.yMin() - core.yMin()) % row_height == 0
        check(on_grid, f"{name} on the site grid and flush with a row boundary")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
              and box.yMax() <= core.yMax(), f"{name} inside the core")
        side = facing(inst)
        if side == "rotated":
            check(False, f"{name} is rotated ({inst.getOrient()})")
            continue

        # The nearest memory on the pin side must face back across a channel of the planned width
        partners = []
        for other in memories:
            if other is inst or other.getMaster().getName() != inst.getMaster().getName():
                continue
            other_box = other.getBBox()
            if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            gap = other_box.xMin() - box.xMax() if side == "east" else box.xMin() - other_box.xMax()
            if gap > 0:
                partners.append((gap, other))
        low, high = CHANNELS[inst.getMaster().getName()]
        if not partners:
            check(False, f"{name} pins face {side} with no memory across a channel")
        else:
            gap, other = min(partners, key=lambda item: item[0])
            back = "west" if side == "east" else "east"
            width = microns(block, gap)
            check(facing(other) == back and low <= width <= high,
                  f"{name} pins face {side} across a {width:.2f} um channel to {plain(other.getName())}")

        # Rows on the pin side end within the halo
        edge = box.xMax() if side == "east" else box.xMin()
        distances = []
        for row in rows:
            if row.yMax() <= box.yMin() or row.yMin() >= box.yMax():
                continue
            if side == "east" and row.xMin() >= edge:
                distances.append(row.xMin() - edge)
            if side == "west" and row.xMax() <= edge:
                distances.append(edge - row.xMax())
        halo = microns(block, min(distances)) if distances else 99.0
        check(halo <= HALO_LIMIT + 0.06, f"{name} halo on the pin side {halo:.2f} um")


def pin_place(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = microns(block, (box.xMin() + box.xMax()) / 2)
            y = microns(block, (box.yMin() + box.yMax()) / 2)
            return x, y, box.getTechLayer().getName()
    return None


def side_of(block, x, y):
    die = block.getDieArea()
    distances = {"south": y - microns(block, die.yMin()), "north": microns(block, die.yMax()) - y,
                 "west": x - microns(block, die.xMin()), "east": microns(block, die.xMax()) - x}
    return min(distances, key=distances.get)


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def check_pins(block):
    print("Pins")
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        place = pin_place(block, bterm)
        if place is None:
            check(False, f"pin {bterm.getName()} placed")
        else:
            places[bterm.getName()] = place
    die_width = microns(block, block.getDieArea().dx())
    record_width = len([name for name in places if name.startswith("rec_sample[")])

    def group(names, side, layer, axis, span=None):
        missing = [name for name in names if name not in places]
        if missing:
            check(False, f"{names[0]} group complete (missing {missing[0]})")
            return
        wrong = [name for name in names if side_of(block, places[name][0], places[name][1]) != side
                 or places[name][2] != layer]
        check(not wrong, f"{names[0]} .. {names[-1]} on the {side} edge on {layer}"
              + (f" (first miss {wrong[0]})" if wrong else ""))
        coordinates = [places[name][axis] for name in names]
        ordered = all(a < b for a, b in zip(coordinates, coordinates[1:]))
        check(ordered, f"{names[0]} .. {names[-1]} in order")
        if span:
            inside = span[0] <= min(coordinates) and max(coordinates) <= span[1]
            check(inside, f"{names[0]} .. {names[-1]} within {span[0]:.1f} .. {span[1]:.1f} um")

    half = record_width // 2
    controls = ["rec_bit", "rec_valid", "trig_stop", "core_clk", "core_rst_n"]
    group(bits("rec_sample", record_width)[:half] + controls + bits("rec_sample", record_width)[half:], "south", "M5", 0)
    if record_width:
        first = places["rec_sample[0]"][0]
        last = places[f"rec_sample[{record_width - 1}]"][0]
        check(first < 0.05 * die_width and last > 0.95 * die_width, "record pins span the whole south edge")
        middle = [places[name][0] for name in controls if name in places]
        check(all(abs(x - die_width / 2) < 0.05 * die_width for x in middle), "record controls and core_clk at the middle")
    group(bits("m_axis_tdata", 128) + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready", "rd_clk", "rd_rst_n"],
          "south", "M7", 0, (die_width / 3 - 0.5, 2 * die_width / 3 + 0.5))
    settings = (["cfg_clk", "cfg_rst_n"] + bits("s_axil_awaddr", 8) + ["s_axil_awvalid", "s_axil_awready"]
                + bits("s_axil_wdata", 32) + bits("s_axil_wstrb", 4) + ["s_axil_wvalid", "s_axil_wready"]
                + bits("s_axil_bresp", 2) + ["s_axil_bvalid", "s_axil_bready"] + bits("s_axil_araddr", 8)
                + ["s_axil_arvalid", "s_axil_arready"] + bits("s_axil_rdata", 32) + bits("s_axil_rresp", 2)
                + ["s_axil_rvalid", "s_axil_rready", "cfg_irq"])
    group(settings, "west", "M4", 1)
    group(["scan_en", "test_mode"] + bits("scan_in", 16) + bits("scan_out", 16), "east", "M4", 1)
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = [name for name, place in places.items() if tech.findLayer(place[2]).getRoutingLevel() > top]
    check(not high, f"no pin above {TOP_LAYER}")


def clock_source(iterm):
    gate = ""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            break
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName(), gate
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            gate = gate or plain(inst.getName())
            net = inst.findITerm("CLK").getNet()
        else:
            inputs = [candidate for candidate in inst.getITerms() if candidate.isInputSignal()]
            if not inputs:
                break
            net = inputs[0].getNet()
    return "", gate


def first_stage(inst):
    return (odb.dbBoolProperty_find(inst, "synchronizer_first_stage") is not None
            or ".u_sync.first_stage" in plain(inst.getName()))


# Find what a chain net reaches next, looking through buffers and inverters
# A routed database can hold a dozen hold buffers between a scan input and its first flip-flop.
def next_stage(net, port):
    frontier = [net]
    for _ in range(64):
        flops = []
        reached = False
        following = []
        for current in frontier:
            reached = reached or any(bterm.getName() == port for bterm in current.getBTerms())
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                    flops.append(iterm.getInst())
                elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                    following += [out.getNet() for out in iterm.getInst().getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
        if flops or reached:
            if len(flops) + reached != 1:
                return "fork", None
            return ("flop", flops[0]) if flops else ("port", None)
        frontier = following
    return "open", None


# Follow a chain from its scan_in port through SI and QN
def trace_chain(block, chain, limit):
    flops = []
    term = block.findBTerm(f"scan_in[{chain}]")
    net = term.getNet() if term else None
    while net is not None and len(flops) <= limit:
        kind, inst = next_stage(net, f"scan_out[{chain}]")
        if kind == "port":
            return flops, True
        if kind != "flop":
            return flops, False
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
    return flops, False


def check_scan(block):
    print("Scan")
    # Leave out the spare flip-flops, which stay plain and out of the chains
    spare_flops = [inst for inst in block.getInsts()
                   if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("DFF")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"DFF[HL]QN", inst.getMaster().getName())
                   and not inst.getName().startswith("spare_")]
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    check(not plain_flops, f"every DFFHQN swapped ({len(plain_flops)} left, {len(scan_flops)} scan flip-flops, "
          f"{len(spare_flops)} spare flip-flops left out)")
    unconnected = [inst for inst in scan_flops if inst.findITerm("SE").getNet() is None]
    check(scan_flops and not unconnected, "every scan enable connected")

    # Trace every chain between its ports
    chains = {}
    for chain in range(CHAINS):
        flops, complete = trace_chain(block, chain, len(scan_flops))
        check(complete and flops, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] "
              f"({len(flops)} flip-flops{'' if complete else ', broken'})")
        chains[chain] = flops
    chained = [plain(inst.getName()) for flops in chains.values() for inst in flops]
    check(len(chained) == len(set(chained)) == len(scan_flops),
          f"every scan flip-flop in exactly one chain ({len(set(chained))} of {len(scan_flops)} chained)")

    # Keep each chain on its clock and off synchronizer first stages at its end
    for chain, flops in chains.items():
        if not flops:
            continue
        ports = sorted({clock_source(inst.findITerm("CLK"))[0] for inst in flops})
        check(ports == [CHAIN_CLOCKS[chain]], f"chain {chain}: {len(flops)} flip-flops on {CHAIN_CLOCKS[chain]} "
              f"({', '.join(port or 'no port' for port in ports)})")
        check(not first_stage(flops[-1]), f"chain {chain} ends on {plain(flops[-1].getName())}, "
              f"not a synchronizer first stage")

    # Balance the chains against the core mean
    lengths = [len(chains[chain]) for chain in range(CORE_CHAINS)]
    mean = sum(lengths) / len(lengths)
    longest = max(len(flops) for flops in chains.values())
    check(mean > 0 and longest <= LONGEST_OVER_MEAN * mean,
          f"longest chain {longest} within {100 * (LONGEST_OVER_MEAN - 1):.0f}% of the core mean "
          f"{mean:.1f} (core chains {min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--floorplan", help="database before taps and scan, for the starting utilization, "
                        "default: 2_1_floorplan.odb beside --odb")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    arguments = parser.parse_args()

    print(f"Checking {arguments.odb or arguments.def_file} against {arguments.settings}")
    block = load(arguments)
    floorplan = arguments.floorplan
    if floorplan is None and arguments.odb:
        floorplan = os.path.join(os.path.dirname(os.path.abspath(arguments.odb)), "2_1_floorplan.odb")
    check_settings(read_settings(arguments.settings))
    check_outline(block, arguments.odb or arguments.def_file, load_floorplan(floorplan) if floorplan else block,
                  floorplan)
    check_memories(block)
    check_pins(block)
    check_scan(block)
    if failures:
        print(f"floorplan_rules: {len(failures)} rule(s) missed")
        sys.exit(1)
    print("floorplan_rules: every rule met")


main()
