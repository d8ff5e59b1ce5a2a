import re
import sys
from collections import defaultdict

# Traces the core clock tree of a final netlist from the output of the core clock OR and writes the testbench's
# probes: every SRAM clock pin and one flop on each of a spread of leaf nets, half of them behind unit clock gates.
netlist, output = sys.argv[1:3]
flops_wanted = 40
root_cells = ("u_clocking.u_core_root.u_drive", "u_clocking.u_core_root.u_cell")

with open(netlist) as source:
    text = source.read()

# An instance is written as its master, its name and a pin list up to the closing semicolon.
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
cells = {}
loads = defaultdict(list)
for master, name, body in instance.findall(text):
    if master == "module":
        continue
    name = name.lstrip("\\")
    pins = dict(connection.findall(body))
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads[net].append((name, pin))

# The root is the wrapper's output cell: its inverter, or a single cell where the wrapper has one.
root_cell = next((name for name in root_cells if name in cells), root_cells[-1])
if root_cell not in cells or "Y" not in cells[root_cell][1]:
    sys.exit(f"no {root_cell} with an output Y in {netlist}")
root_net = cells[root_cell][1]["Y"]

# TREE
# Buffers, inverters and the clock pins of clock gates pass the clock on. Any other pin on the tree stops the
# trace, because the clock would reach it as data.
leaves = []
stray = []
pending = [(root_net, False, False)]
while pending:
    net, inverted, gated = pending.pop()
    for name, pin in loads[net]:
        master, pins = cells[name]
        if pin in ("Y", "GCLK"):
            continue
        if master.startswith("ICG") and pin == "CLK":
            pending.append((pins["GCLK"], inverted, True))
        elif re.match(r"(BUF|HB)", master) and pin == "A":
            pending.append((pins["Y"], inverted, gated))
        elif master.startswith("INV") and pin == "A":
            pending.append((pins["Y"], not inverted, gated))
        elif pin in ("CLK", "clk"):
            leaves.append((name, pin, master, net, inverted, gated))
        else:
            stray.append(f"{name}/{pin}")
if stray:
    sys.exit(f"the core clock tree reaches pins that are not clock pins: {' '.join(stray[:5])}")
if any(leaf[4] for leaf in leaves):
    sys.exit("a clock pin of the core tree sits behind an odd number of inverters")

# SAMPLE
def natural(word):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", word)]

memories = sorted((leaf for leaf in leaves if leaf[2].startswith("fakeram")), key=lambda leaf: leaf[0])
first_flop = {}
for leaf in sorted(leaves, key=lambda leaf: natural(leaf[0])):
    if not leaf[2].startswith("fakeram"):
        first_flop.setdefault(leaf[3], leaf)
chosen = []
for gated in (False, True):
    nets = sorted((net for net, leaf in first_flop.items() if leaf[5] == gated), key=natural)
    share = flops_wanted // 2
    chosen += [first_flop[net] for net in nets[::max(1, len(nets) // share)][:share]]
probes = memories + chosen
if len(memories) != 8 or len(chosen) < flops_wanted:
    sys.exit(f"{len(memories)} SRAM clock pins and {len(chosen)} flops found on the core tree")

# The package gives the probe count and names, and the module, placed in the testbench beside the netlist, reads
# the root and the leaf pins.
with open(output, "w") as target:
    target.write(f"// Written by tests/cases/clock_leaves.py from {netlist}.\n")
    target.write("package clock_leaves_pkg;\n")
    target.write(f"  localparam int LEAVES = {len(probes)};\n")
    target.write(f'  localparam string ROOT_NAME = "{root_cell}/Y";\n\n')
    target.write("  function automatic string leaf_name(int index);\n")
    target.write("    case (index)\n")
    for index, (name, pin, master, net, inverted, gated) in enumerate(probes):
        target.write(f'      {index}: return "{name}/{pin} on {net}{" (gated)" if gated else ""}";\n')
    target.write('      default: return "";\n')
    target.write("    endcase\n")
    target.write("  endfunction\n")
    target.write("endpackage\n\n")
    target.write("module clock_leaves (\n  output wire root_clock,\n")
    target.write("  output wire [clock_leaves_pkg::LEAVES-1:0] leaf_clock\n);\n\n")
    target.write(f"  assign root_clock = dut.\\{root_cell} .Y;\n")
    for index, (name, pin, master, net, inverted, gated) in enumerate(probes):
        target.write(f"  assign leaf_clock[{index}] = dut.\\{name} .{pin};\n")
    target.write("\nendmodule\n")

gated_leaves = sum(1 for leaf in leaves if leaf[5])
leaf_nets = len(set(leaf[3] for leaf in leaves))
print(f"core clock tree from {root_cell}/Y ({root_net}): {len(leaves)} clock pins on {leaf_nets} leaf nets, "
      f"{gated_leaves} behind unit clock gates; probes on the {len(memories)} SRAMs and {len(chosen)} flops")
