# Layout picture from a placement dump

import json
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf,
           0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd, 0x31a354, 0x756bb1, 0xe6550d, 0x636363]


def main():
    dump, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(dump) as source:
        shapes = json.load(source)

    # Build one layer for the outline, the macros and each unit
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    names = ["die", "macros"] + sorted(shapes["cells"])
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(names)}

    def add(layer, rect):
        top.shapes(layer).insert(db.DBox(*rect))

    add(layers["die"], shapes["die"])
    for macro in shapes["macros"]:
        add(layers["macros"], macro["box"])
    for unit, rects in shapes["cells"].items():
        for rect in rects:
            add(layers[unit], rect)

    # Label each unit at the middle of its cells
    labels = layout.layer(100, 0, "labels")
    for unit, rects in shapes["cells"].items():
        if unit == "other" or len(rects) < 50:
            continue
        xs = sorted((rect[0] + rect[2]) / 2 for rect in rects)
        ys = sorted((rect[1] + rect[3]) / 2 for rect in rects)
        middle = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
        top.shapes(labels).insert(db.DText(unit.removeprefix("u_"), db.DTrans(middle)))

    # Colour the layers
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for index, name in enumerate(names):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.name = name
        if name == "die":
            node.frame_color = 0x000000
            node.fill_color = 0xffffff
            node.dither_pattern = 0
        elif name == "macros":
            node.fill_color = 0x404040
            node.frame_color = 0x000000
            node.dither_pattern = 0
        else:
            colour = COLOURS[(index - 2) % len(COLOURS)]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.max_hier()
    view.zoom_box(db.DBox(*shapes["die"]).enlarged(5, 5))

    # Save the picture
    die = shapes["die"]
    height = int(width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10))
    view.save_image(picture, width, height)
    print(f"layout_picture: {dump} -> {picture} ({width} x {height} pixels)")


main()
