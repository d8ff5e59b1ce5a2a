import json
import os
import sys

# A copy of a passing drc run whose report counts three markers, for the coverage script's self-test.
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
report["checks"]["drc"]["figures"]["drc_violations"]["value"] = 3
report["checks"]["drc"]["status"] = "fail"
with open(os.path.join(target, "report.json"), "w") as handle:
    json.dump(report, handle)
link = os.path.join(target, "drc")
if not os.path.islink(link):
    os.symlink(os.path.abspath(os.path.join(source, "drc")), link)
