"""Fails unless a SPEF that a check reads was extracted from the layout that it checks.

The sign-off command writes its parasitics beside a report whose inputs give each file's sha256; a SPEF from
another layout reads with warnings only and gives wrong slews and slacks, so the check stops instead.
"""
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True, help="a SPEF in the parasitics folder of a sign-off run")
parser.add_argument("--layout", required=True, help="the DEF that the check reads")
args = parser.parse_args()


def fail(message):
    print(f"parasitics: FAIL, {message}")
    sys.exit(1)


report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.spef))), "report.json")
if not os.path.isfile(args.spef):
    fail(f"no SPEF {args.spef}")
if not os.path.isfile(args.layout):
    fail(f"no layout {args.layout}")
try:
    with open(report) as file:
        inputs = json.load(file)["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no sign-off report with its inputs beside {args.spef} ({error})")
with open(args.layout, "rb") as file:
    digest = hashlib.sha256(file.read()).hexdigest()
layouts = {path: value for path, value in inputs.items() if path.endswith(".def")}
if not layouts:
    fail(f"{report} names no DEF among its inputs")
if digest not in layouts.values():
    named = ", ".join(f"{path} {value[:12]}" for path, value in sorted(layouts.items()))
    fail(f"{args.spef} was extracted from {named}, not from {args.layout} {digest[:12]}")
print(f"parasitics: PASS, {args.spef} was extracted from {args.layout} ({digest[:12]})")
