import glob
import json
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    left, bottom, right, top = (int(value) / units for value in box.groups())
    return left, bottom, right, top


# A window's GDS holds every shape near its square, flat and whole, so that long wires and straps reach far out
# of it. The square is taken as the one that holds the median of the shapes' centres.
def square_of(gds_path, grid):
    left, bottom, columns, lines, width, height = grid
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            centre = shape.dbbox().center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        raise SystemExit(f"DRC COVERAGE FAIL: {gds_path} holds no shape")
    column = min(columns - 1, max(0, int((statistics.median(xs) - left) / width)))
    line = min(lines - 1, max(0, int((statistics.median(ys) - bottom) / height)))
    return column, line


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drc_coverage.py DEF RUN_FOLDER...")
    left, bottom, right, top = die_size(sys.argv[1])
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    grid = (left, bottom, columns, lines, (right - left) / columns, (top - bottom) / lines)
    total = columns * lines

    covered = set()
    failed = False
    print("run,seed,windows,violations,stock_markers,new_windows,covered_windows,covered_pct")
    for folder in sys.argv[2:]:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        check = report["checks"].get("drc")
        if not isinstance(check, dict) or "figures" not in check:
            raise SystemExit(f"DRC COVERAGE FAIL: {folder} has no drc check")
        notes = " ".join(check.get("notes", []))
        stated = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not stated or int(stated[2]) != total:
            raise SystemExit(f"DRC COVERAGE FAIL: {folder} does not state its windows against {total}")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        squares = {square_of(path, grid) for path in paths}
        if len(squares) != int(stated[1]) or len(paths) != int(stated[1]):
            raise SystemExit(f"DRC COVERAGE FAIL: {folder} states {stated[1]} windows, "
                             f"{len(paths)} files map to {len(squares)} squares")
        violations = check["figures"]["drc_violations"]["value"]
        stock = check["figures"].get("drc_stock_markers", {}).get("value", "")
        seed = re.search(r"seed(\d+)", folder)
        new = squares - covered
        covered |= squares
        if check.get("status") != "pass" or violations:
            failed = True
        print(f"{os.path.basename(folder.rstrip('/'))},{seed[1] if seed else 0},{len(squares)},{violations},{stock},"
              f"{len(new)},{len(covered)},{100.0 * len(covered) / total:.1f}")

    print(f"DRC COVERAGE: {len(covered)} of {total} windows, {100.0 * len(covered) / total:.1f}% of the die")
    if failed:
        raise SystemExit("DRC COVERAGE FAIL: a run found markers or did not pass")


if __name__ == "__main__":
    main()
