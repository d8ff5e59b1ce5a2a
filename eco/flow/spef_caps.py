"""Compares the total capacitance of each net in two SPEF files of one layout."""
import statistics
import sys


def net_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    return caps


first = net_caps(sys.argv[1])
second = net_caps(sys.argv[2])
common = [name for name in first if name in second and first[name] > 0]
if len(common) < 0.9 * max(len(first), len(second)):
    print(f"SPEF FAIL only {len(common)} of {len(first)} and {len(second)} nets match")
    sys.exit(1)
ratios = [second[name] / first[name] for name in common]
print(f"nets {len(common)}")
print(f"second/first capacitance: median {statistics.median(ratios):.3f}, mean {statistics.mean(ratios):.3f}")
print(f"total capacitance: first {sum(first[name] for name in common):.4f}, "
      f"second {sum(second[name] for name in common):.4f} (SPEF units)")
