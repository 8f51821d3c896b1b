# Nets routed beside changed nets

import argparse
import sys

import odb
from openroad import Design, Tech

BIN_UM = 2.0


# Collect a net's wire and via boxes by routing level
# A segment is drawn at its layer's default width and extended by half of it at both ends, as
# routed wires are.
def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if layer is not None and layer.getRoutingLevel() > 0:
                half = layer.getWidth() // 2
                start = last if last is not None else point
                boxes.append((layer.getRoutingLevel(), min(start[0], point[0]) - half, min(start[1], point[1]) - half,
                              max(start[0], point[0]) + half, max(start[1], point[1]) + half))
            last = point
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                for box in via.getBoxes():
                    via_layer = box.getTechLayer()
                    if via_layer is None or via_layer.getRoutingLevel() == 0:
                        continue
                    boxes.append((via_layer.getRoutingLevel(), last[0] + box.xMin(), last[1] + box.yMin(),
                                  last[0] + box.xMax(), last[1] + box.yMax()))
            layer = via.getTopLayer()
        operation = decoder.next()
    return boxes


def gap(first, second):
    dx = max(0, second[1] - first[3], first[1] - second[3])
    dy = max(0, second[2] - first[4], first[2] - second[4])
    return (dx * dx + dy * dy) ** 0.5


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--nets", required=True, help="nets to test, one a line")
    parser.add_argument("--distance-um", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    reach = args.distance_um * dbu
    size = int(BIN_UM * dbu)
    layers = {layer.getRoutingLevel(): layer.getName() for layer in block.getTech().getLayers()
              if layer.getRoutingLevel() > 0}

    # Match the timer's names, which carry no escapes
    nets = {net.getName().replace("\\", ""): net for net in block.getNets()}

    # Index the changed nets' boxes on a coarse grid
    bins = {}
    missing = []
    for name in read_names(args.changed):
        net = nets.get(name.replace("\\", ""))
        if net is None:
            missing.append(name)
            continue
        for box in wire_boxes(net):
            for column in range(int((box[1] - reach) // size), int((box[3] + reach) // size) + 1):
                for row in range(int((box[2] - reach) // size), int((box[4] + reach) // size) + 1):
                    bins.setdefault((column, row), []).append((name, box))

    # Find each tested net's nearest changed wire on its own or an adjacent layer
    found = {}
    for name in read_names(args.nets):
        net = nets.get(name.replace("\\", ""))
        if net is None:
            continue
        for box in wire_boxes(net):
            seen = set()
            for column in range(int(box[1] // size), int(box[3] // size) + 1):
                for row in range(int(box[2] // size), int(box[4] // size) + 1):
                    for changed, other in bins.get((column, row), ()):
                        if changed == name or abs(other[0] - box[0]) > 1 or (changed, other) in seen:
                            continue
                        seen.add((changed, other))
                        distance = gap(box, other)
                        key = (name, changed)
                        if distance <= reach and (key not in found or distance < found[key][0]):
                            found[key] = (distance, layers[box[0]], layers[other[0]])

    with open(args.out, "w") as handle:
        for name in missing:
            handle.write(f"missing\t{name}\n")
        for (name, changed), (distance, layer, other_layer) in sorted(found.items()):
            handle.write(f"near\t{name}\t{changed}\t{layer}\t{other_layer}\t{distance / dbu:.4f}\n")
        handle.write("end\n")
    print(f"wire_neighbours: {len(found)} pairs within {args.distance_um} um, {len(missing)} changed nets not in "
          f"{args.odb}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
