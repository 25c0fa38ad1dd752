#!/usr/bin/env python3
"""Writes the 920 MS/s grade's design description from design.json and the grades' periods in
constraints/grade.sdc, or checks that both descriptions agree with them."""
import argparse
import json
import re
import sys

CLOCKS = ("clk_core", "clk_ref", "clk_reg")


def grade_periods(sdc):
    text = open(sdc).read()
    table = re.search(r"array set grade_periods \{(.*?)\}", text, re.S)
    if not table:
        sys.exit(f"{sdc}: no grade_periods table")
    periods = {}
    for grade, clock, period in re.findall(r"(\d+),(\w+)\s+([0-9.]+)", table.group(1)):
        periods.setdefault(grade, {})[clock] = float(period)
    for grade, clocks in periods.items():
        if set(clocks) != set(CLOCKS):
            sys.exit(f"{sdc}: grade {grade} gives {sorted(clocks)}, not {list(CLOCKS)}")
    return periods


def with_periods(design, periods):
    graded = json.loads(json.dumps(design))
    for clock in graded["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"design.json: clock {clock['port']} has no period in the grade table")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    return graded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/grade.sdc")
    parser.add_argument("--base-grade", default="840")
    parser.add_argument("--grade", default="920")
    parser.add_argument("--out", default="design920.json")
    parser.add_argument("--check", action="store_true", help="fail where a description differs from what it should be")
    args = parser.parse_args()

    periods = grade_periods(args.sdc)
    for grade in (args.base_grade, args.grade):
        if grade not in periods:
            sys.exit(f"{args.sdc}: no grade {grade}")
    design = json.load(open(args.design))
    text = json.dumps(with_periods(design, periods[args.grade]), indent=2) + "\n"

    if not args.check:
        open(args.out, "w").write(text)
        print(f"grade design: wrote {args.out} from {args.design} at grade {args.grade}")
        return

    failures = []
    if with_periods(design, periods[args.base_grade]) != design:
        failures.append(f"{args.design} does not carry grade {args.base_grade}'s periods")
    try:
        current = open(args.out).read()
    except OSError as error:
        failures.append(f"{args.out}: {error}")
        current = None
    if current is not None and current != text:
        failures.append(f"{args.out} is not what {args.design} and {args.sdc} give; run make grade-design")
    for failure in failures:
        print(f"grade design: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print(f"grade design: PASS, {args.design} at grade {args.base_grade} and {args.out} at grade {args.grade} "
          f"share files, runs and settings, periods {periods[args.grade]}")


if __name__ == "__main__":
    main()
