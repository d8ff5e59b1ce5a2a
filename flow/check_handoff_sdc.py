#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SESSION_SCRIPT = "flow/check_handoff_sdc.tcl"
TOLERANCE_PS = 1.0
SESSION_TIMEOUT_S = 1800

INTERFACES = ("", " client", " line", " register", " scan")
CHECKS = ("setup", "hold") + tuple(f"{check} {side}{interface}" for side in ("inputs", "outputs")
                                   for interface in INTERFACES for check in ("setup", "hold"))

slack_line = re.compile(r"^slack: ((?:setup|hold)(?: (?:inputs|outputs)(?: [a-z]+)?)?) (\S+)$", re.M)
no_path_line = re.compile(r"^no (setup|hold) path from or to the( [a-z]+)? (inputs|outputs)$", re.M)
time_unit = re.compile(r"^\s*time 1ps\s*$", re.M)
complaint = re.compile(r"\b(warning|error)\b", re.I)


def run_session(job):
    mode, corner, session, sdc, log = job
    env = dict(os.environ, MODE=mode, CORNER=corner, SESSION=session, SDC=sdc, HANDOFF=arguments.handoff)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", SESSION_SCRIPT], env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
            return result.returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nsession stopped after {SESSION_TIMEOUT_S} s\n")
            return "timeout"
        except OSError as error:
            stream.write(f"\nsession did not start: {error}\n")
            return "no start"


def figures(log):
    with open(log) as stream:
        text = stream.read()
    found = {}
    for check, value in slack_line.findall(text):
        try:
            found[check] = float(value)
        except ValueError:
            pass
    # A group with no path in it, such as scan hold outside shift, is recorded as none.
    for check, interface, side in no_path_line.findall(text):
        found.setdefault(f"{check} {side}{interface}", None)
    if not time_unit.search(text):
        found = {}
    return text, found


parser = argparse.ArgumentParser(description="Times the hand-off netlist and SPEF with the sign-off constraints "
                                 "and with the hand-off SDC of each mode and corner, and compares the worst slacks.")
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--sdc-dir", help="folder of the hand-off SDC files under test (the hand-off folder if not given)")
parser.add_argument("--out", required=True, help="folder for the session logs")
parser.add_argument("--modes", nargs="+", default=["gfc32", "gfc16", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()
sdc_dir = arguments.sdc_dir or arguments.handoff
os.makedirs(arguments.out, exist_ok=True)

# SESSIONS
# A reads the sign-off constraints, B the hand-off SDC alone.
jobs = []
for mode in arguments.modes:
    for corner in arguments.corners:
        sources = {"A": f"constraints/{mode}.sdc", "B": f"{sdc_dir}/beryl_fcx_{mode}_{corner}.sdc"}
        for session, sdc in sources.items():
            jobs.append((mode, corner, session, sdc, f"{arguments.out}/{mode}_{corner}_{session}.log"))
missing = [path for path in [f"{arguments.handoff}/beryl_fcx.v"]
           + [f"{arguments.handoff}/beryl_fcx_{corner}.spef" for corner in arguments.corners]
           + [job[3] for job in jobs] if not os.path.isfile(path)]
if missing:
    for path in sorted(set(missing)):
        print(f"HANDOFF SDC FAIL: no {path}")
    sys.exit(1)
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    statuses = list(pool.map(run_session, jobs))

# COMPARISON
faults = []
results = {}
for (mode, corner, session, sdc, log), status in zip(jobs, statuses):
    text, found = figures(log)
    results[mode, corner, session] = found
    where = f"{mode} {corner} {session}"
    if status != 0:
        faults.append(f"{where}: the session ended with {status} ({log})")
    for check in CHECKS:
        if check not in found:
            faults.append(f"{where}: no {check} slack in ps in {log}")
    if session == "B":
        for line in text.splitlines():
            if complaint.search(line):
                faults.append(f"{where}: {line.strip()}")

worst = {}
for mode in arguments.modes:
    print(f"\n{mode}")
    print(f"{'corner':8} {'check':24} {'A (ps)':>10} {'B (ps)':>10} {'B - A (ps)':>11}")
    for corner in arguments.corners:
        for check in CHECKS:
            a = results[mode, corner, "A"].get(check)
            b = results[mode, corner, "B"].get(check)
            if a is None or b is None:
                print(f"{corner:8} {check:24} {'none' if a is None else f'{a:.2f}':>10} "
                      f"{'none' if b is None else f'{b:.2f}':>10} {'-':>11}")
                if (a is None) != (b is None):
                    faults.append(f"{mode} {corner}: {check} has a path in one session only")
                continue
            difference = b - a
            print(f"{corner:8} {check:24} {a:10.2f} {b:10.2f} {difference:11.2f}")
            if mode not in worst or abs(difference) > abs(worst[mode][0]):
                worst[mode] = (difference, f"{corner} {check}")
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{mode} {corner}: {check} slack differs by {difference:.2f} ps "
                              f"(A {a:.2f}, B {b:.2f}), more than {TOLERANCE_PS:g} ps")
print()
for mode in arguments.modes:
    if mode in worst:
        print(f"worst difference: {mode} {worst[mode][0]:.2f} ps ({worst[mode][1]})")
for fault in faults:
    print(f"HANDOFF SDC FAIL {fault}")
if faults:
    print("HANDOFF SDC FAIL")
    sys.exit(1)
print(f"HANDOFF SDC PASS: {len(jobs)} sessions, the worst slack of all paths, from the inputs and to the outputs "
      f"and of each interface within {TOLERANCE_PS:g} ps, no warning in B")
