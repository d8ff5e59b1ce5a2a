import re
import sys

# Writes a copy of a synthesized netlist in which the inverter that drives one output port is a buffer, so that
# port alone carries the complement and no register changes.
netlist, output, port = sys.argv[1:4]

with open(netlist) as source:
    text = source.read()

driver = re.compile(r"^(\s*)INVx\d+_ASAP7_75t_(\w+)(\s+\S+\s*\(\s*\.Y\(" + re.escape(port) + r"\),)", re.M)
text, count = driver.subn(r"\1BUFx2_ASAP7_75t_\2\3", text, count=1)
if count != 1:
    sys.exit(f"no inverter drives {port} in {netlist}")

with open(output, "w") as target:
    target.write(text)
print(f"{port}: its inverter is a buffer in {output}")
