import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from unit_picture import Image, read_def, read_sizes, text_width  # noqa: E402

# COLOURS
MACRO = (205, 205, 205)
TREE = (120, 150, 220)
GATE = (190, 190, 190)
LEG = (200, 30, 30)
PATH = (230, 120, 20)
SPARE = (40, 150, 40)
INK = (0, 0, 0)

# The cells ahead of the core tree, from the pins to the root, and the tree's first inverter.
LEGS = [
    ("ck_a", ["ck_a_port_buffer", "u_clocking.u_cut_a.u_cell", "u_clocking.u_gate_a.u_cell"]),
    ("ck_b", ["ck_b_port_buffer", "u_clocking.u_cut_b.u_cell", "u_clocking.u_gate_b.u_cell"]),
    ("scan_clk", ["scan_clk_port_buffer", "u_clocking.u_gate_scan.u_cell"]),
]
ROOT = ["u_clocking.u_core_root.u_cell", "u_clocking.u_core_root.u_drive"]


def find(cells, prefix):
    # Buffers that insert_buffer made carry a number after the name that they were given.
    if prefix in cells:
        return prefix
    matches = sorted(name for name in cells if name.startswith(prefix))
    if not matches:
        sys.exit(f"clock picture: no cell {prefix} in the DEF")
    return matches[0]


def line(image, x0, y0, x1, y1, colour, width=2):
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        half = width // 2
        image.box(int(x) - half, int(y) - half, int(x) - half + width, int(y) - half + width, colour)


def main():
    def_file, path_csv, image_file = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    (die_width, die_height), cells, pins = read_def(def_file)
    with open(path_csv) as stream:
        stages = list(csv.DictReader(stream))
    if not stages:
        sys.exit(f"clock picture: no stage in {path_csv}")

    # LAYOUT OF THE PICTURE
    scale = 4.0
    left, top, bottom, legend = 40, 30, 30, 250
    width = left + round(die_width * scale) + 20 + legend
    height = top + round(die_height * scale) + bottom
    image = Image(width, height)

    def to_x(x):
        return left + x * scale

    def to_y(y):
        return top + (die_height - y) * scale

    def centre(name):
        master, x, y = cells[name]
        cell_width, cell_height = sizes[master]
        return to_x(x + cell_width / 2), to_y(y + cell_height / 2)

    # MACROS, TREE AND GATES
    for name, (master, x, y) in cells.items():
        cell_width, cell_height = sizes[master]
        if master.startswith("fakeram"):
            image.box(round(to_x(x)), round(to_y(y + cell_height)), round(to_x(x + cell_width)), round(to_y(y)),
                      MACRO)
    tree = [name for name in cells if name.startswith("clkbuf_") and cells[name][0].startswith("INV")]
    gates = [name for name in cells if name.startswith("clockgate")]
    spares = [name for name in cells if name.startswith("spare_") and cells[name][0].startswith("SDF")]
    for names, colour, size in ((gates, GATE, 2), (tree, TREE, 3), (spares, SPARE, 4)):
        for name in names:
            x, y = centre(name)
            image.box(round(x) - size // 2, round(y) - size // 2, round(x) - size // 2 + size,
                      round(y) - size // 2 + size, colour)
    image.frame(left, top, left + round(die_width * scale), top + round(die_height * scale), INK)

    # LEGS FROM THE PINS TO THE ROOT
    root = [find(cells, name) for name in ROOT]
    for pin, chain in LEGS:
        if pin not in pins:
            sys.exit(f"clock picture: no pin {pin} in the DEF")
        points = [(to_x(pins[pin][0]), to_y(pins[pin][1]))]
        points += [centre(find(cells, name)) for name in chain + root]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            line(image, x0, y0, x1, y1, LEG)

    # PATH TO THE LATEST SINK
    # The clock-path trace gives each stage's place, from the ck_a pin through the root to the latest sink.
    points = [(to_x(float(stage["x_um"])), to_y(float(stage["y_um"]))) for stage in stages]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        line(image, x0, y0, x1, y1, PATH, 1)
    for x, y in points:
        image.box(round(x) - 2, round(y) - 2, round(x) + 3, round(y) + 3, PATH)
    for x, y in points[:1] + [centre(name) for name in root]:
        image.box(round(x) - 3, round(y) - 3, round(x) + 4, round(y) + 4, LEG)

    # LEGEND
    latest = stages[-1]
    entries = [
        (LEG, "pins to the root"),
        (PATH, "ck_a to the latest sink"),
        (TREE, "core tree inverters"),
        (GATE, "unit clock gates"),
        (SPARE, "spare flops"),
        (MACRO, "srams"),
    ]
    x0 = left + round(die_width * scale) + 20
    y = top
    for colour, words in entries:
        image.box(x0, y + 1, x0 + 8, y + 8, colour)
        image.text(x0 + 12, y, words)
        y += 14
    y += 8
    for words in (f"latest sink {float(latest['arrival_ps']):.1f} ps", f"{len(stages) - 1} stages from ck_a",
                  f"{len(tree)} tree inverters"):
        image.text(x0, y, words)
        y += 12
    if text_width("pins to the root") > legend:
        sys.exit("clock picture: legend too narrow")

    image.write_png(image_file, b"Comment\x00Generated by flow/clock_picture.py (make clock-picture) from the final DEF "
                    b"and the clock-path trace")
    print(f"clock picture: {len(stages)} path stages, {len(tree)} tree inverters, {len(gates)} gates, "
          f"{len(spares)} spare flops, written to {image_file}")


if __name__ == "__main__":
    main()
