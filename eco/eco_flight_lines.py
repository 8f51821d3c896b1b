# Driver-to-load lines of the changed nets, for the ECO picture
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = 1.0
names = [line.strip() for line in open(sys.argv[2]) if line.strip()]
lines = 0
with open(sys.argv[3], "w") as out:
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"eco_flight_lines: no net {name}")
        pins = []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            pins.append((iterm.isOutputSignal(), int((box.xMin() + box.xMax()) / 2 * scale),
                         int((box.yMin() + box.yMax()) / 2 * scale)))
        drivers = [p for p in pins if p[0]]
        if not drivers:
            continue
        for load in [p for p in pins if not p[0]]:
            out.write(f"{name}\t{drivers[0][1]}\t{drivers[0][2]}\t{load[1]}\t{load[2]}\n")
            lines += 1
print(f"eco_flight_lines: {lines} lines for {len(names)} nets")
