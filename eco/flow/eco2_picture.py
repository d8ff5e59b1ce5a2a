import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

build, picture = Path(sys.argv[1]), Path(sys.argv[2])
lef_paths = sys.argv[3:]

WIDTH = 1000
WIRE_WIDTH = 0.15
# Marked cells are drawn larger than they are, so that a single cell still shows at this scale.
GROWTH = {4: 0.4, 5: 1.2, 6: 1.2}
# (layer, name in the legend, colour), drawn in this order
LAYERS = [
    (1, "cells of 1.1", 0xD0D0D0),
    (2, "macros", 0x909090),
    (3, "nets added or rerouted", 0x1F5FD0),
    (4, "cells added", 0xE02020),
    (5, "new scan flops", 0xFF9900),
    (6, "spare cells used", 0x20A040),
    (7, "outline and legend", 0x000000),
]


# CELL SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          entry, re.S)
        if found:
            components[found[1]] = (found[2], int(found[3]), int(found[4]), found[5])
    wires = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or "ROUTED" not in entry:
            continue
        paths = []
        for segment in re.split(r"\bNEW\b", entry[entry.index("ROUTED") + 6:]):
            segment = re.sub(r"\b(RECT|VIRTUAL)\s*\([^)]*\)", " ", segment)
            points = []
            x = y = None
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = x if found[1] == "*" else int(found[1])
                y = y if found[2] == "*" else int(found[2])
                points.append((x, y))
            if len(points) > 1:
                paths.append(points)
        wires[name[1]] = paths
    return units, die, components, wires


def read_report(path):
    added, spares, nets = {}, [], set()
    for line in path.read_text().splitlines():
        if line.startswith("added: "):
            name, master = line[7:].split()[:2]
            added[name] = master
        elif line.startswith("spare used: "):
            spares.append(line[12:].strip())
        elif line.startswith(("rerouted: ", "net added: ")):
            nets.add(line.split(": ", 1)[1].strip())
    return added, spares, nets


sizes = read_sizes(lef_paths)
units, die, components, wires = read_def(build / "final.def")
added, spares, nets = read_report(build / "eco2_report.txt")

# LAYOUT
# One database unit is the DEF's, so every coordinate is taken as it stands.
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco2")
layers = {number: layout.layer(number, 0) for number, _, _ in LAYERS}


def box(name, master, x, y, orient):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


for name, (master, x, y, orient) in components.items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if name in added:
        layer = 5 if master.startswith("SDF") else 4
    elif name in spares:
        layer = 6
    elif master.startswith("fakeram"):
        layer = 2
    else:
        layer = 1
    grown = round(GROWTH.get(layer, 0.0) * units)
    top.shapes(layers[layer]).insert(box(name, master, x, y, orient).enlarged(grown, grown))

wire_width = round(WIRE_WIDTH * units)
for name in nets:
    for points in wires.get(name, []):
        top.shapes(layers[3]).insert(db.Path([db.Point(x, y) for x, y in points], wire_width))

x_min, y_min, x_max, y_max = die
outline = round(0.5 * units)
top.shapes(layers[7]).insert(db.Path([db.Point(x_min, y_min), db.Point(x_max, y_min), db.Point(x_max, y_max),
                                      db.Point(x_min, y_max), db.Point(x_min, y_min)], outline))

# LEGEND
# Right of the die, a swatch and a line of text for each colour, and the counts beneath.
generator = db.TextGenerator.default_generator()
text_height = (y_max - y_min) / 40
magnification = text_height / (generator.dheight() / layout.dbu) if generator.dheight() else 1.0
left = x_max + round(4 * units)
row = y_max - text_height
summary = [f"{len(added)} cells added", f"{len(spares)} spare cells used", f"{len(nets)} nets added or rerouted"]
for number, label, _ in LAYERS[2:6]:
    top.shapes(layers[number]).insert(db.Box(left, round(row), left + round(text_height), round(row + text_height)))
    region = generator.text(label, layout.dbu, magnification).moved(left + round(1.8 * text_height), round(row))
    top.shapes(layers[7]).insert(region)
    row -= 1.8 * text_height
row -= text_height
for line in summary:
    top.shapes(layers[7]).insert(generator.text(line, layout.dbu, magnification).moved(left, round(row)))
    row -= 1.6 * text_height

work = build / "eco2_picture.oas"
layout.write(str(work))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(str(work), True)
view.clear_layers()
for number, _, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1 if number != 3 else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.bbox()
height = round(WIDTH * bounds.height() / bounds.width() * 1.04)
view.save_image(str(picture), WIDTH, height)
print(f"picture: {picture}, {WIDTH} x {height} px, {len(added)} cells added, {len(spares)} spare cells used, "
      f"{len(nets)} nets added or rerouted")
