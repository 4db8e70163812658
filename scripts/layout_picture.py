"""Draws a placed level as a small PNG, one colour per unit, from the rows of dump_placement.tcl."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x4878d0, 0xee854a, 0x6acc64, 0xd65f5f, 0x956cb4, 0x8c613c, 0xdc7ec0, 0x797979, 0xd5bb67, 0x82c6e2]


def main(rows_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {}
    die = None
    for line in open(rows_path):
        group, *numbers = line.rstrip("\n").split("\t")
        box = db.DBox(*(float(value) for value in numbers))
        if group == "die":
            die = box
            group = "outline"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)
    if die is None:
        raise SystemExit(f"{rows_path}: no die row")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, (group, layer) in enumerate(layers.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0"
        colour = 0x000000 if group == "outline" else 0x303030 if group == "macro" else COLOURS[number % len(COLOURS)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if group == "outline" else 0
        props.name = group
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
    height = int(width * die.height() / die.width()) + 1
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
