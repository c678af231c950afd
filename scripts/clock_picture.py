"""Picture of a routed level's clock nets, drawn from its DEF.

Usage: clock_picture.py DEF PNG [MACRO_LEF ...]

Clock wires are 24 to 80 nm wide, far below a pixel of a whole-die picture,
so each is drawn here as a path 1.2 um wide in its layer's colour, over the
outlines of the die and the macros. Nets count as clock nets where the DEF
marks them USE CLOCK or gives them the trunk rule.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYER_COLOURS = {
    "M1": 0x606060, "M2": 0x808080, "M3": 0x4080ff, "M4": 0x40c040,
    "M5": 0xffc000, "M6": 0xff6000, "M7": 0xff2080,
}
DRAWN_WIDTH_UM = 1.2


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    nets = []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[i]) / units for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement.extend(words)
            if words[-1] == ";":
                if section == "COMPONENTS":
                    macros.extend(placed_macro(statement, sizes, units))
                elif "CLOCK" in statement or "trunk_rule" in statement:
                    nets.append(wire_segments(statement, units))
                statement = []
    if die is None:
        sys.exit(f"clock_picture: no DIEAREA in {path}")
    return die, macros, nets


def placed_macro(words, sizes, units):
    if len(words) < 3 or words[2] not in sizes:
        return []
    if "PLACED" in words:
        at = words.index("PLACED")
    elif "FIXED" in words:
        at = words.index("FIXED")
    else:
        return []
    x = float(words[at + 2]) / units
    y = float(words[at + 3]) / units
    width, height = sizes[words[2]]
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [(x, y, x + width, y + height)]


def wire_segments(words, units):
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if last is not None and (x, y) != last:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = words.index(")", index) + 1
            continue
        index += 1
    return segments


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_path, png_path = sys.argv[1], sys.argv[2]
    die, macros, nets = read_def(def_path, macro_sizes(sys.argv[3:]))
    if not nets:
        sys.exit(f"clock_picture: no clock nets in {def_path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    outline = layout.layer(db.LayerInfo(100, 0, "outline"))
    top.shapes(outline).insert(db.DBox(*die))
    for box in macros:
        top.shapes(outline).insert(db.DBox(*box))
    layers = {name: layout.layer(db.LayerInfo(number, 0, name))
              for number, name in enumerate(LAYER_COLOURS, start=1)}
    drawn = 0
    for segments in nets:
        for layer, start, end in segments:
            if layer in layers:
                path = db.DPath([db.DPoint(*start), db.DPoint(*end)], DRAWN_WIDTH_UM)
                top.shapes(layers[layer]).insert(path)
                drawn += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, colour in [("outline", 0xc0c0c0)] + list(LAYER_COLOURS.items()):
        info = db.LayerInfo(100, 0) if name == "outline" else layout.get_info(layers[name])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name == "outline" else 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(*die).enlarged(5, 5))
    width = 600
    height = int(width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10))
    view.save_image(png_path, width, height)
    print(f"clock_picture: {len(nets)} clock nets, {drawn} wire segments, {png_path}")


if __name__ == "__main__":
    main()
