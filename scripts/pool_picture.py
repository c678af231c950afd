"""Picture of the routed pool with its partitions' contents, drawn from both final DEFs.

Usage: pool_picture.py POOL_DEF PART_DEF PNG PIXELS_PER_UM LEF ...

A whole-die view of the GDS shows neither the strip's cells nor the
partitions' logic, since every cell is far below a pixel and the rails and
straps cover them. Here each pixel counts the cells placed in it: flops in
red, other logic (repeaters and clock cells included) in green, so the
density reads as brightness. SRAMs are drawn blue, register files cyan and
partition outlines grey. Fill, decap and tap cells are left out.
"""

import re
import sys

import klayout.lay as lay

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SRAM_COLOUR = 0x2040c0
REGFILE_COLOUR = 0x00a0a0
OUTLINE_COLOUR = 0x808080
CELLS_FOR_FULL = 4.0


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


def read_components(path):
    units = 1000.0
    die = None
    components = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            words = line.split()
            die = [float(words[i]) / units for i in (2, 3, 6, 7)]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, float(x) / units, float(y) / units, orient))
    if die is None or not components:
        sys.exit(f"pool_picture: no die or no placed components in {path}")
    return die, components


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: pool_picture.py POOL_DEF PART_DEF PNG PIXELS_PER_UM LEF ...")
    pool_def, part_def, png, scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    sizes = macro_sizes(sys.argv[5:])
    die, pool = read_components(pool_def)
    part_die, part = read_components(part_def)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    flops = [[0] * width for _ in range(height)]
    logic = [[0] * width for _ in range(height)]
    macros = []
    outlines = []

    def place(master, x, y):
        if SKIPPED.match(master):
            return
        if master in sizes:
            macros.append((master, x, y) + sizes[master])
            return
        column = int((x - die[0]) * scale)
        row = int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            (flops if FLOP.match(master) else logic)[row][column] += 1

    # Partitions are placed unflipped, so their cells move by the offset alone
    for name, master, x, y, orient in pool:
        if master == "emt_part":
            if orient != "N":
                sys.exit(f"pool_picture: {name} is placed {orient}, only N is drawn")
            outlines.append((x, y, part_die[2] - part_die[0], part_die[3] - part_die[1]))
            for _, inner, inner_x, inner_y, _ in part:
                place(inner, x + inner_x, y + inner_y)
        else:
            place(master, x, y)

    image = lay.PixelBuffer(width, height)
    image.fill(0x000000)
    per_cell = 255.0 / (CELLS_FOR_FULL * (1.0 / scale) ** 2)
    for row in range(height):
        for column in range(width):
            red = min(255, int(flops[row][column] * per_cell))
            green = min(255, int(logic[row][column] * per_cell))
            if red or green:
                image.set_pixel(column, height - 1 - row, (red << 16) | (green << 8))

    def rectangle(x, y, w, h, colour, filled):
        x0, y0 = int((x - die[0]) * scale), int((y - die[1]) * scale)
        x1, y1 = int((x + w - die[0]) * scale), int((y + h - die[1]) * scale)
        for row in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                edge = row in (y0, y1) or column in (x0, x1)
                if filled or edge:
                    image.set_pixel(column, height - 1 - row, colour)

    for x, y, w, h in outlines:
        rectangle(x, y, w, h, OUTLINE_COLOUR, False)
    for master, x, y, w, h in macros:
        rectangle(x, y, w, h, SRAM_COLOUR if "ram" in master and "regfile" not in master else REGFILE_COLOUR, True)
    rectangle(die[0], die[1], die[2] - die[0], die[3] - die[1], OUTLINE_COLOUR, False)
    image.write_png(png)
    print(f"pool picture: {width} x {height} pixels, {len(macros)} macros, {len(outlines)} partitions, {png}")


if __name__ == "__main__":
    main()
