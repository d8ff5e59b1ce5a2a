import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

# UNITS
UNITS = [
    ("u_client_rx0", (31, 119, 180)),
    ("u_client_rx1", (120, 180, 230)),
    ("u_rx_frame", (23, 190, 207)),
    ("u_iu_decode", (148, 103, 189)),
    ("u_chain", (214, 39, 40)),
    ("u_resp_gen", (250, 150, 150)),
    ("u_recon", (227, 119, 194)),
    ("u_pending", (255, 127, 14)),
    ("u_line_tx", (140, 86, 75)),
    ("u_line_rx", (230, 190, 60)),
    ("u_client_tx0", (44, 160, 44)),
    ("u_client_tx1", (150, 220, 130)),
    ("u_reg_port", (160, 160, 30)),
    ("u_clocking", (0, 0, 0)),
]
CLOCK_TREE = (90, 90, 90)
UNATTRIBUTED = (175, 175, 175)
PIN_GROUPS = [
    ("client pins", r"cl[01]_|fc_", (25, 25, 112)),
    ("line pins", r"ln_|line_", (110, 60, 20)),
    ("register pins", r"rg_|reg_|core_rst", (85, 107, 47)),
    ("clock pins", r"ck_|scan_clk", (0, 0, 0)),
    ("scan pins", r"scan_", (75, 0, 130)),
]

# Clock, scan and high-fanout nets tie units together without saying where a cell belongs.
SKIPPED_PINS = {"CLK", "GCLK", "clk", "SE", "SI"}
MAX_NET_PINS = 32

# 5 x 8 glyphs, the last row for descenders
GLYPHS = {
    "a": "..... ..... .###. ....# .#### #...# .#### .....",
    "b": "#.... #.... ####. #...# #...# #...# ####. .....",
    "c": "..... ..... .###. #.... #.... #.... .###. .....",
    "d": "....# ....# .#### #...# #...# #...# .#### .....",
    "e": "..... ..... .###. #...# ##### #.... .###. .....",
    "f": "..##. .#... ####. .#... .#... .#... .#... .....",
    "g": "..... ..... .#### #...# #...# .#### ....# .###.",
    "h": "#.... #.... ####. #...# #...# #...# #...# .....",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###. .....",
    "j": "...#. ..... ..##. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#. .....",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.# .....",
    "n": "..... ..... ####. #...# #...# #...# #...# .....",
    "o": "..... ..... .###. #...# #...# #...# .###. .....",
    "p": "..... ..... ####. #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #.... .....",
    "s": "..... ..... .#### #.... .###. ....# ####. .....",
    "t": ".#... .#... ####. .#... .#... .#..# ..##. .....",
    "u": "..... ..... #...# #...# #...# #..## .##.# .....",
    "v": "..... ..... #...# #...# #...# .#.#. ..#.. .....",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#. .....",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...# .....",
    "y": "..... ..... #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... ##### .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###. .....",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "2": ".###. #...# ....# ...#. ..#.. .#... ##### .....",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###. .....",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#. .....",
    "5": "##### #.... ####. ....# ....# #...# .###. .....",
    "6": "..##. .#... #.... ####. #...# #...# .###. .....",
    "7": "##### ....# ...#. ..#.. .#... .#... .#... .....",
    "8": ".###. #...# #...# .###. #...# #...# .###. .....",
    "9": ".###. #...# #...# .#### ....# ...#. .##.. .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##.. .....",
    ",": "..... ..... ..... ..... ..... .##.. ..#.. .#...",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#. .....",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#... .....",
    "-": "..... ..... ..... .###. ..... ..... ..... .....",
    "/": "....# ....# ...#. ..#.. .#... #.... #.... .....",
    ":": "..... ..... ..#.. ..... ..... ..#.. ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. ..... .....",
    " ": "..... ..... ..... ..... ..... ..... ..... .....",
}


# READING
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    die = None
    cells = {}
    pins = {}
    section = None
    pin_name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]) / dbu, float(words[7]) / dbu)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1] in ("COMPONENTS", "PINS"):
                if words[1] == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = words.index("(")
                name = words[1].replace("\\", "")
                cells[name] = (words[2], float(words[place + 1]) / dbu, float(words[place + 2]) / dbu)
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1].replace("\\", "")
                elif words[1] in ("PLACED", "FIXED") and pin_name:
                    pins[pin_name] = (float(words[3]) / dbu, float(words[4]) / dbu)
    return die, cells, pins


def read_netlist(path):
    connections = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)$", re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for text in Path(path).read_text().split(";"):
        found = statement.match(text)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        name = found.group(2).lstrip("\\").strip()
        connections[name] = [(pin_name, net.strip()) for pin_name, net in pin.findall(found.group(3))]
    return connections


# ATTRIBUTION
def spread(connections, units, skipped_pins, excluded):
    net_cells = {}
    for name, pins in connections.items():
        if name not in excluded:
            for pin_name, net in pins:
                if pin_name not in skipped_pins:
                    net_cells.setdefault(net, []).append(name)
    skipped_nets = {net for net, names in net_cells.items() if len(names) > MAX_NET_PINS}

    # Breadth-first from every attributed cell at once. A cell takes the unit that most of its neighbours one
    # step nearer belong to.
    steps = Counter()
    step = 0
    frontier = list(units)
    while frontier:
        step += 1
        votes = {}
        for name in frontier:
            for pin_name, net in connections[name]:
                if pin_name in skipped_pins or net in skipped_nets:
                    continue
                for other in net_cells.get(net, ()):
                    if other not in units and other not in votes:
                        votes[other] = Counter()
                    if other in votes:
                        votes[other][units[name]] += 1
        for other, counter in votes.items():
            units[other] = counter.most_common(1)[0][0]
        steps[step] = len(votes)
        frontier = list(votes)
    del steps[step]
    return steps, len(skipped_nets)


def attribute(connections):
    units = {name: name.split(".")[0] for name in connections if name.startswith("u_")}
    named = set(units)
    clock_cells = {name for name in connections if name.startswith(("clkbuf_", "shift_balance_"))}
    gates = {name for name in connections if name.startswith("clockgate")}
    excluded = clock_cells | gates

    # Functional connections first. Cells reached only through scan pins, the scan_en tree and the buffers on
    # scan links, are attributed in a second pass.
    functional, skipped_nets = spread(connections, units, SKIPPED_PINS, excluded)
    scan, _ = spread(connections, units, SKIPPED_PINS - {"SE", "SI"}, excluded)

    # A clock gate belongs to the unit of the flops that it clocks, through the tree buffers below it.
    loads = {}
    for name, pins in connections.items():
        for pin_name, net in pins:
            loads.setdefault(net, []).append((name, pin_name))
    for gate in gates:
        votes = Counter()
        nets = [net for pin_name, net in connections[gate] if pin_name == "GCLK"]
        while nets:
            for name, pin_name in loads.get(nets.pop(), ()):
                if pin_name == "CLK" and name in named:
                    votes[units[name]] += 1
                elif pin_name == "A" and name in clock_cells:
                    nets += [net for output, net in connections[name] if output == "Y"]
        if votes:
            units[gate] = votes.most_common(1)[0][0]
    return units, named, clock_cells, gates, functional, scan, skipped_nets


# DRAWING
NOTE = b"Comment\x00Generated by flow/unit_picture.py (make unit-picture) from the final DEF and netlist"


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1)):
            offset = (y * self.width + max(0, x0)) * 3
            span = min(self.width, x1) - max(0, x0)
            if span > 0:
                self.pixels[offset:offset + 3 * span] = bytes(colour) * span

    def frame(self, x0, y0, x1, y1, colour):
        self.box(x0, y0, x1, y0 + 1, colour)
        self.box(x0, y1 - 1, x1, y1, colour)
        self.box(x0, y0, x0 + 1, y1, colour)
        self.box(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, words, colour=(0, 0, 0)):
        for index, char in enumerate(words):
            for row, bits in enumerate(GLYPHS[char].split()):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.put(x + 6 * index + column, y + row, colour)

    def write_png(self, path, note=NOTE):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note) +
                               chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def text_width(words):
    return 6 * len(words) - 1


def main():
    def_file, netlist, image_file = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    (die_width, die_height), cells, pins = read_def(def_file)
    connections = read_netlist(netlist)
    units, named, clock_cells, gates, functional, scan, skipped_nets = attribute(connections)

    # SHARE ATTRIBUTED
    others = [name for name in connections if name not in named and name not in clock_cells]
    missing = sum(1 for name in others if name not in units)
    gated = sum(1 for gate in gates if gate in units)
    print(f"unit picture: {len(connections)} cells, {len(named)} named, {len(clock_cells)} clock tree, "
          f"{len(others)} to attribute, {MAX_NET_PINS}-pin limit skips {skipped_nets} nets")
    print("unit picture: functional steps " + ", ".join(f"{step}: {count}" for step, count in functional.items()))
    print("unit picture: scan pin steps " + ", ".join(f"{step}: {count}" for step, count in scan.items()))
    print(f"unit picture: clock gates {gated} of {len(gates)}")
    print(f"unit picture: not attributed {missing} ({100.0 * missing / len(others):.2f}%)")

    # LAYOUT OF THE PICTURE
    scale = 3.3
    left, right, top, bottom, legend = 64, 64, 36, 36, 170
    core_width = round(die_width * scale)
    core_height = round(die_height * scale)
    image = Image(left + core_width + right + legend, top + core_height + bottom)

    def to_x(x):
        return left + x * scale

    def to_y(y):
        return top + (die_height - y) * scale

    # CELL COVERAGE BY UNIT
    names = [unit for unit, _ in UNITS]
    colours = [colour for _, colour in UNITS] + [CLOCK_TREE, UNATTRIBUTED]
    coverage = [[0.0] * (core_width * core_height) for _ in colours]
    unit_cells = Counter()
    macros = []
    for name, (master, x, y) in cells.items():
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((name, x, y, width, height))
            continue
        if name not in connections:
            continue
        if name in clock_cells:
            layer = len(names)
        elif name in units:
            layer = names.index(units[name])
            unit_cells[units[name]] += 1
        else:
            layer = len(names) + 1
        x0, x1 = x * scale, (x + width) * scale
        y0, y1 = (die_height - y - height) * scale, (die_height - y) * scale
        for row in range(int(y0), min(core_height, int(y1) + 1)):
            overlap_y = min(y1, row + 1) - max(y0, row)
            if overlap_y <= 0:
                continue
            for column in range(int(x0), min(core_width, int(x1) + 1)):
                overlap_x = min(x1, column + 1) - max(x0, column)
                if overlap_x > 0:
                    coverage[layer][row * core_width + column] += overlap_x * overlap_y

    for row in range(core_height):
        for column in range(core_width):
            index = row * core_width + column
            shares = [layer[index] for layer in coverage]
            total = sum(shares)
            if total <= 0:
                continue
            colour = colours[shares.index(max(shares))]
            alpha = min(1.0, 0.5 + total)
            image.put(left + column, top + row, [round(255 + (part - 255) * alpha) for part in colour])

    # MACROS
    for name, x, y, width, height in macros:
        x0, y0, x1, y1 = round(to_x(x)), round(to_y(y + height)), round(to_x(x + width)), round(to_y(y))
        image.box(x0, y0, x1, y1, (225, 225, 225))
        image.frame(x0, y0, x1, y1, (60, 60, 60))
        bank = re.search(r"_bank(\d)", name).group(1)
        lines = ["chain", "state", "bank" + bank] if "chain" in name else ["pending", "bank" + bank]
        line_y = (y0 + y1) // 2 - 5 * len(lines)
        for words in lines:
            image.text((x0 + x1 - text_width(words)) // 2, line_y, words, (40, 40, 40))
            line_y += 10

    # KEEP-OUT
    keep_colour = (170, 30, 30)
    x0, y0, x1, y1 = round(to_x(0)), round(to_y(15)), round(to_x(15)), round(to_y(0))
    image.box(x0, y0, x1, y1, (255, 255, 255))
    for y in range(y0, y1):
        for x in range(x0, x1):
            if (x - y) % 6 == 0:
                image.put(x, y, keep_colour)
    image.frame(x0, y0, x1, y1, keep_colour)

    image.frame(left - 1, top - 1, left + core_width + 1, top + core_height + 1, (0, 0, 0))

    # PINS
    families = {}
    for name, (x, y) in pins.items():
        group = next((index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
        if group is None:
            continue
        family = re.sub(r"\[\d+\]$", "", name)
        family = re.sub(r"^(cl[01]|ln_tx|ln_rx|rg|scan|fc|line|reg)_.*", r"\1_*", family)
        if family == "scan_*" and y > die_height / 2:
            family = name
        families.setdefault((group, family), []).append((x, y))
    for (group, family), places in families.items():
        colour = PIN_GROUPS[group][2]
        xs = [to_x(x) for x, _ in places]
        ys = [to_y(y) for _, y in places]
        x, y = places[0]
        if x <= 0.5:
            image.box(left - 6, round(min(ys)), left - 3, round(max(ys)) + 1, colour)
            image.text(left - 9 - text_width(family), round((min(ys) + max(ys)) / 2) - 4, family, colour)
        elif x >= die_width - 0.5:
            image.box(left + core_width + 3, round(min(ys)), left + core_width + 6, round(max(ys)) + 1, colour)
            image.text(left + core_width + 9, round((min(ys) + max(ys)) / 2) - 4, family, colour)
        elif y >= die_height - 0.5:
            image.box(round(min(xs)), top - 6, round(max(xs)) + 1, top - 3, colour)
        else:
            image.box(round(min(xs)), top + core_height + 3, round(max(xs)) + 1, top + core_height + 6, colour)
            image.text(round((min(xs) + max(xs) - text_width(family)) / 2), top + core_height + 10, family,
                       colour)
    north = {}
    for (group, family), places in families.items():
        if places[0][1] >= die_height - 0.5:
            north.setdefault(group, []).append((min(to_x(x) for x, _ in places), max(to_x(x) for x, _ in places),
                                                family))
    for group, entries in north.items():
        entries.sort()
        words = " ".join(family for _, _, family in entries)
        middle = (entries[0][0] + max(end for _, end, _ in entries)) / 2
        image.text(round(middle - text_width(words) / 2), top - 17, words, PIN_GROUPS[group][2])

    # LEGEND
    x = left + core_width + right
    y = top
    image.text(x, y, "units (cells)", (0, 0, 0))
    y += 14
    for unit, colour in UNITS:
        image.box(x, y, x + 12, y + 8, colour)
        image.text(x + 17, y, f"{unit} {unit_cells[unit]}", (0, 0, 0))
        y += 12
    for label, colour in (("clock tree", CLOCK_TREE), ("not attributed", UNATTRIBUTED)):
        image.box(x, y, x + 12, y + 8, colour)
        image.text(x + 17, y, label, (0, 0, 0))
        y += 12
    image.box(x, y, x + 12, y + 8, (225, 225, 225))
    image.frame(x, y, x + 12, y + 8, (60, 60, 60))
    image.text(x + 17, y, "sram macro", (0, 0, 0))
    y += 12
    for column in range(12):
        for row in range(8):
            if (column - row) % 6 == 0:
                image.put(x + column, y + row, keep_colour)
    image.frame(x, y, x + 12, y + 8, keep_colour)
    image.text(x + 17, y, "keep-out", (0, 0, 0))
    y += 22
    image.text(x, y, "pins", (0, 0, 0))
    y += 14
    for label, _, colour in PIN_GROUPS:
        image.box(x, y + 2, x + 12, y + 5, colour)
        image.text(x + 17, y, label, (0, 0, 0))
        y += 12
    y += 10
    for words in ("final layout", f"{die_width:.2f} x {die_height:.2f} um", "taps and fill", "not drawn"):
        image.text(x, y, words, (0, 0, 0))
        y += 12
    image.write_png(image_file)


if __name__ == "__main__":
    main()
