import re
import sys
from pathlib import Path

# STAGES
# A hold buffer is credited to the stage from which its name stays in every stage through to the final layout,
# so a name that was taken out and later used again counts for the later stage.
STAGES = [
    ("placed", None),
    ("tree", None),
    ("balanced", None),
    ("cts", "tree step, gfc32"),
    ("global_route", None),
    ("routed", "route step, gfc32"),
    ("eco_shift", "ECO, shift"),
    ("eco_gfc16", "ECO, gfc16"),
    ("eco_gfc32", "ECO, gfc32"),
    ("final", None),
]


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
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_components(def_file):
    components = {}
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if words and words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
    return components


# The rebuffer cells all come from timing-driven global placement, which repairs the design as it goes. Most
# of those on scan_en form its tree to every scan flop and clock gate, so they are counted apart.
def scan_enable_tree(netlist):
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    outputs = {}
    loads = {}
    for text in Path(netlist).read_text().split(";"):
        words = text.split(None, 2)
        if len(words) < 3 or words[0] in ("module", "input", "output", "wire"):
            continue
        name = words[1].lstrip("\\")
        for pin_name, net in pin.findall(words[2]):
            if pin_name == "Y":
                outputs[name] = net.strip()
            else:
                loads.setdefault(net.strip(), []).append(name)
    tree = set()
    nets = ["scan_en"]
    while nets:
        for name in loads.get(nets.pop(), ()):
            if name.startswith(("rebuffer", "port_buffer", "input")) and name in outputs and name not in tree:
                tree.add(name)
                nets.append(outputs[name])
    return tree


# KINDS
def kind_of(name, master, hold_stage, scan_tree):
    if master.startswith("fakeram"):
        return "SRAM macros"
    if name.startswith("spare_"):
        return "Spare flops" if master.startswith("SDF") else "Spare gates and ties"
    if master.startswith("TAPCELL"):
        return "Tap and end cells"
    if master.startswith("DECAP"):
        return "Decap cells"
    if master.startswith("FILLER"):
        return "Filler cells"
    if master.startswith("SDF"):
        return "Scan flops"
    if master.startswith("DFF"):
        if re.match(r"u_clocking\.select_", name):
            return "Non-scan flops, clock select"
        return "Non-scan flops, reset synchronizers"
    if name.startswith("clockgate"):
        return "Unit clock gates (ICG)"
    if name.startswith("u_clocking.u_") and name.endswith(("u_cell", "u_drive", "u_select_inverter")):
        return "Clock wrapper cells (gates, muxes, OR)"
    if name.startswith(("ck_a_port_buffer", "ck_b_port_buffer", "scan_clk_port_buffer")):
        return "Core clock port buffers"
    if name.startswith("clock_sram_"):
        return "SRAM clock inverters"
    if name.startswith("clkbuf_"):
        inverter = master.startswith(("INV", "CKINV"))
        return "Clock tree inverters" if inverter else "Clock tree buffers"
    if name.startswith("shift_balance_"):
        return "Shift-balance buffers"
    if re.fullmatch(r"hold\d+", name):
        return f"Hold buffers, {hold_stage}"
    if re.fullmatch(r"rebuffer\d+", name):
        nets = "scan_en tree" if name in scan_tree else "other nets"
        return f"Placement repair (rebuffer), {nets}"
    if re.fullmatch(r"load_slew\d+", name):
        return "Design repair (load_slew)"
    if re.fullmatch(r"(input|output)\d+|port_buffer\d*", name):
        return "Port buffers"
    if master.startswith(("TIEHI", "TIELO")):
        return "Tie cells"
    if re.fullmatch(r"[a-z_]+\d+", name):
        return "Repair, other (" + re.sub(r"\d+$", "", name) + ")"
    return "Logic"


ORDER = [
    "Logic",
    "Tie cells",
    "Scan flops",
    "Non-scan flops, clock select",
    "Non-scan flops, reset synchronizers",
    "Unit clock gates (ICG)",
    "Clock wrapper cells (gates, muxes, OR)",
    "Core clock port buffers",
    "Clock tree buffers",
    "Clock tree inverters",
    "SRAM clock inverters",
    "Shift-balance buffers",
    "Spare flops",
    "Spare gates and ties",
] + [f"Hold buffers, {stage}" for _, stage in STAGES if stage] + [
    "Hold buffers, unknown stage",
    "Placement repair (rebuffer), scan_en tree",
    "Placement repair (rebuffer), other nets",
    "Design repair (load_slew)",
]
TAIL = ["Port buffers", "Tap and end cells", "Decap cells", "Filler cells"]


# TABLE
def main():
    build = Path(sys.argv[1])
    sizes = read_sizes(sys.argv[2:])
    present = [set(read_components(build / f"{stage}.def")) for stage, _ in STAGES[:-1]]
    final = read_components(build / "final.def")
    scan_tree = scan_enable_tree(build / "final.v")

    counts = {}
    areas = {}
    for name, master in final.items():
        hold_stage = "unknown stage"
        if re.fullmatch(r"hold\d+", name):
            index = len(present)
            while index > 0 and name in present[index - 1]:
                index -= 1
            if index < len(present):
                hold_stage = STAGES[index][1] or f"unknown stage ({STAGES[index][0]})"
        kind = kind_of(name, master, hold_stage, scan_tree)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + sizes[master]

    others = sorted(kind for kind in counts if kind not in ORDER + TAIL + ["SRAM macros"])
    rows = [kind for kind in ORDER + others + TAIL if kind in counts]
    width = max(len(kind) for kind in rows + ["Standard cells, total"])
    rule = "=" * width + "  " + "=" * 7 + "  " + "=" * 10

    def line(label, count, area):
        return f"{label:<{width}}  {count:>7,}  {area:>10,.1f}"

    print(rule)
    print(f"{'Kind':<{width}}  {'Cells':>7}  {'Area (um2)':>10}")
    print(rule)
    for kind in rows:
        print(line(kind, counts[kind], areas[kind]))
    cell_count = sum(counts[kind] for kind in rows)
    cell_area = sum(areas[kind] for kind in rows)
    print(line("Standard cells, total", cell_count, cell_area))
    print(line("SRAM macros", counts.get("SRAM macros", 0), areas.get("SRAM macros", 0.0)))
    print(line("Instances", len(final), cell_area + areas.get("SRAM macros", 0.0)))
    print(rule)


if __name__ == "__main__":
    main()
