# Layout picture of the ECO's new cells

import json
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"logic": 0xd8d8d8, "macro": 0x707070, "net": 0x10a010, "gate": 0xd02020, "register": 0x2040d0}
MARK_UM = 1.2


def main():
    table, report, image = sys.argv[1], sys.argv[2], sys.argv[3]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
    nets = sys.argv[5] if len(sys.argv) > 5 else None
    with open(report) as handle:
        plan = json.load(handle)
    # Take the new cells from a functional ECO's edit report or the spares of a metal-only one
    if "used" in plan:
        registers = {u["spare"] for u in plan["used"] if u["kind"].startswith("DFF")}
        added = {u["spare"] for u in plan["used"]}
    else:
        registers = {name.replace("\\", "") for name in plan["added_registers"]}
        added = {name.replace("\\", "") for name in plan["cells_added"]}

    # Read the instance boxes, with a mark of fixed size on each new cell
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS)}
    frame = layout.layer(99, 0)
    counts = dict.fromkeys(COLOURS, 0)
    half = int(MARK_UM * 500)
    with open(table) as lines:
        for line in lines:
            name, kind, *box = line.rstrip("\n").split("\t")
            shape = db.Box(*map(int, box))
            if name == "die":
                cell.shapes(frame).insert(shape)
                die = shape
                continue
            name = name.replace("\\", "")
            if name in added:
                kind = "register" if name in registers else "gate"
                centre = shape.center()
                shape = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
            elif kind != "macro":
                kind = "logic"
            cell.shapes(layers[kind]).insert(shape)
            counts[kind] += 1

    # Draw each changed net as lines from its driver to its loads
    if nets:
        for line in open(nets):
            name, *points = line.rstrip("\n").split("\t")
            x1, y1, x2, y2 = map(int, points)
            cell.shapes(layers["net"]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 600))
            counts["net"] += 1
    print("eco_image: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    if counts["gate"] + counts["register"] != len(added):
        raise SystemExit(f"eco_image: {len(added)} new cells listed, {counts['gate'] + counts['register']} found")

    # Render the new cells on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind in COLOURS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        node.fill_color = COLOURS[kind]
        node.frame_color = COLOURS[kind]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "99/0@1"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    print(f"eco_image: writing {image}")
    view.save_image(image, width, int(width * die.height() / die.width()) + 20)


main()
