import argparse
import json
import re
import sys

arguments = argparse.ArgumentParser()
arguments.add_argument("--tolerance", type=float, required=True)
arguments.add_argument("--signoff")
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

# sign-off's own figures, for comparison only: its extraction and its sessions differ from the flow's
signoff = {}
if options.signoff:
    try:
        signoff = json.load(open(options.signoff)).get("figures", {})
    except (OSError, ValueError):
        print(f"note: no sign-off figures in {options.signoff}")

cases = sorted({key[:2] for key in figures})
missed = []
print(f"{'mode':6} {'corner':13} {'check':6} {'database':>9} {'views':>9} {'diff':>8} {'sign-off':>9}")
for mode, corner in cases:
    for index, check in enumerate(("setup", "hold")):
        if (mode, corner, "database") not in figures or (mode, corner, "views") not in figures:
            missed.append(f"{mode} {corner}: a run is missing")
            continue
        database = figures[(mode, corner, "database")][index]
        views = figures[(mode, corner, "views")][index]
        reference = signoff.get(f"{check}_slack_{mode}_{corner}_ns")
        reference_text = f"{reference:9.4f}" if reference is not None else f"{'-':>9}"
        difference = views - database
        line = f"{mode:6} {corner:13} {check:6} {database:9.4f} {views:9.4f} {difference * 1000:6.1f}ps {reference_text}"
        if abs(difference) > options.tolerance:
            line += "  FAIL"
            missed.append(f"{mode} {corner} {check}: views {views:.4f} ns, database {database:.4f} ns")
        print(line)

if not cases:
    missed.append("no runs")
for item in missed:
    print(f"view timing: FAIL, {item}")
if missed:
    sys.exit(1)
print(f"view timing: PASS, netlist, SPEF and SDC give the database's worst slack within {options.tolerance * 1000:.0f} ps in {len(cases)} mode and corner pairs")
