import re
import sys

# Each side of the core clock mux stops waiting for the other: the AND in front of each select synchronizer's
# first flop takes a constant 1 where it took the other side's enable, so both legs can pass a clock at once.
netlist, output = sys.argv[1:3]

with open(netlist) as source:
    text = source.read()

instance = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)(\s*\()(.*?)(\);)", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
found = {}
drivers = {}
for match in instance.finditer(text):
    master, name, body = match.group(2), match.group(3).lstrip("\\"), match.group(5)
    pins = dict(connection.findall(body))
    found[name] = (match, master, pins)
    if "Y" in pins:
        drivers[pins["Y"]] = name


def flop(name):
    if name not in found:
        sys.exit(f"{name} is not in {netlist}")
    return found[name][2]


edits = []
for side, other in (("a", "b"), ("b", "a")):
    first = flop(f"u_clocking.select_{side}_meta$_DFF_PP0_")
    enable_n = flop(f"u_clocking.select_{other}$_DFF_PP0_")["QN"]
    gate = drivers.get(first["D"])
    if gate is None or not found[gate][1].startswith("AND2"):
        sys.exit(f"select_{side}_meta is not fed by an AND2 in {netlist}")
    match, master, pins = found[gate]
    taken = [pin for pin, net in pins.items() if net == enable_n]
    if len(taken) != 1:
        sys.exit(f"{gate} does not take select_{other} on exactly one pin")
    body = re.sub(r"\." + taken[0] + r"\(\s*" + re.escape(enable_n) + r"\s*\)", f".{taken[0]}(1'b1)", match.group(5))
    edits.append((match.start(5), match.end(5), body))
    print(f"side {side}: {gate} ({master}) takes 1'b1 on {taken[0]} in place of {enable_n} from select_{other}")

for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]

with open(output, "w") as target:
    target.write(text)
