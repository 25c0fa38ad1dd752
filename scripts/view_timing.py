import argparse
import json
import re
import sys

arguments = argparse.ArgumentParser()
arguments.add_argument("--tolerance", type=float, required=True)
arguments.add_argument("--signoff", required=True)
arguments.add_argument("logs", nargs="+")
options = arguments.parse_args()

figures = {}
for path in options.logs:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"view timing: FAIL, cannot read {path}: {error.strerror}")
        sys.exit(1)
    match = re.search(r"^view timing: (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", text, re.M)
    if not match:
        print(f"view timing: FAIL, no slack line in {path}")
        sys.exit(1)
    source, mode, corner, setup, hold = match.groups()
    figures[(mode, corner, source)] = (float(setup), float(hold))

# sign-off's figures for each mode and corner; the make rule has matched its report to the final layout
try:
    signoff = json.load(open(options.signoff)).get("figures", {})
except (OSError, ValueError) as error:
    print(f"view timing: FAIL, no sign-off figures in {options.signoff}: {error}")
    sys.exit(1)

cases = sorted({key[:2] for key in figures})
missed = []
print(f"{'mode':6} {'corner':13} {'check':6} {'views':>9} {'sign-off':>9} {'diff':>8}")
for mode, corner in cases:
    for index, check in enumerate(("setup", "hold")):
        if (mode, corner, "views") not in figures:
            missed.append(f"{mode} {corner}: the views run is missing")
            continue
        views = figures[(mode, corner, "views")][index]
        reference = signoff.get(f"{check}_slack_{mode}_{corner}_ns")
        if reference is None:
            missed.append(f"{mode} {corner} {check}: sign-off gives no {check}_slack_{mode}_{corner}_ns")
            continue
        difference = views - reference
        line = f"{mode:6} {corner:13} {check:6} {views:9.4f} {reference:9.4f} {difference * 1000:6.1f}ps"
        if abs(difference) > options.tolerance:
            line += "  FAIL"
            missed.append(f"{mode} {corner} {check}: views {views:.4f} ns, sign-off {reference:.4f} ns")
        print(line)

if not cases:
    missed.append("no runs")
for item in missed:
    print(f"view timing: FAIL, {item}")
if missed:
    sys.exit(1)
print(f"view timing: PASS, netlist, SPEF and SDC give sign-off's worst slack within {options.tolerance * 1000:.0f} ps in {len(cases)} mode and corner pairs")
