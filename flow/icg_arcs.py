import gzip
import os
import re
import sys

# Copies of the kit's sequential libraries for OpenSTA sessions. The kit's clock gates carry the open gate's
# condition on the fall arc from CLK to GCLK, and with it OpenSTA passes no rising edge through a gate that case
# analysis holds open, as scan_mode and scan_en hold the scan leg of the core mux in shift. The copies drop that
# condition and keep the arc for a closed gate as it is.
if len(sys.argv) < 3:
    raise SystemExit("usage: icg_arcs.py OUT_DIR LIBERTY...")
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

for path in sys.argv[2:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    cell = ""
    dropped = 0
    kept = []
    for index, line in enumerate(lines):
        named = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
        if named:
            cell = named[1]
        if (cell.startswith("ICG") and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line)
                and re.match(r"\s*timing_type\s*:\s*combinational_fall\s*;", lines[index - 1])):
            dropped += 1
            continue
        kept.append(line)
    cells = sum(1 for line in lines if re.match(r"\s*cell\s*\(\s*ICG", line))
    if cells and dropped != cells:
        raise SystemExit(f"{path}: {cells} clock gates, but {dropped} conditional fall arcs")
    name = os.path.basename(path).removesuffix(".gz")
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write("\n".join(kept))
    print(f"{name}: {dropped} clock gate arcs without a condition")
