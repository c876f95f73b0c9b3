# Draws the boxes that boxes.tcl wrote as a PNG: hard macros and blocks, standard cells, blockages, ports, and
# the cells of a metal-only change.
# usage: python3 layout_png.py BOXES OUT.png WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = {
    "blockage": (0xf0e0c0, 0xc0a060),
    "cell": (0xa8b8c8, 0xa8b8c8),
    "block": (0x3060a0, 0x102850),
    "pin": (0xd02020, 0xd02020),
    "die": (0xffffff, 0x000000),
    "change": (0x10a040, 0x006020),
}
layers = {kind: layout.layer(1000 + number, 0) for number, kind in enumerate(styles)}

die = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = map(float, numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
        if kind == "pin":
            box = box.enlarged(0.5, 0.5)
        if kind == "change":
            # a cell of a metal-only change, drawn 3 um wide so that it shows at the picture's scale
            box = box.enlarged(max(0.0, (3.0 - box.width()) / 2), max(0.0, (3.0 - box.height()) / 2))
        top.shapes(layers[kind]).insert(box)
if die is None:
    sys.exit("layout_png: no die box in " + boxes_path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.clear_layers()
for kind, (fill, frame) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layers[kind]
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(die.enlarged(1.0, 1.0))
view.save_image(png_path, width, int(width * (die.height() + 2) / (die.width() + 2)))
