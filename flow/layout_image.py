# Layout picture, cells coloured by unit

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "highlight": 0xff00c0, "macro": 0x505050, "front": 0xd03030, "bank0": 0xe08020, "bank1": 0xc8b000,
    "bank2": 0x30a8a8, "bank3": 0x70b030, "mean": 0x3060d0, "readout": 0x20a050, "csr": 0xa040c0,
    "clock": 0x000000, "other": 0xc0c0c0,
}


def main():
    table, image = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

    # Read the instance boxes
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = {unit: layout.layer(number, 0) for number, unit in enumerate(COLOURS)}
    frame = layout.layer(99, 0)
    counts = {}
    print(f"Reading {table}")
    with open(table) as lines:
        for line in lines:
            name, kind, *box = line.rstrip("\n").split("\t")
            shape = db.Box(*map(int, box))
            if name == "die":
                cell.shapes(frame).insert(shape)
                die = shape
                continue
            kind = kind.replace("[", "").replace("]", "")
            # Draw marked cells 0.5 um larger on each side, so that one cell still shows at 800 pixels
            if kind == "highlight":
                shape = shape.enlarged(500, 500)
            cell.shapes(layers[kind]).insert(shape)
            counts[kind] = counts.get(kind, 0) + 1
    print("Instances per unit: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))

    # Render, logic first and macros on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for unit in COLOURS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[unit]).layer}/0@1"
        node.fill_color = COLOURS[unit]
        node.frame_color = COLOURS[unit]
        node.dither_pattern = 0
        view.insert_layer(view.begin_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "99/0@1"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    print(f"Writing {image}")
    view.save_image(image, width, int(width * die.height() / die.width()) + 20)


main()
