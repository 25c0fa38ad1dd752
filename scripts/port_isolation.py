import argparse
import json
import os
import re
import sys
import tomllib

IHP = re.compile(r"sg13g2|RM_IHPSG13|ihp-sg13g2|rtl/ihp/|constraints/ihp/", re.IGNORECASE)
SKY130_CELL = re.compile(r"sky130_fd_sc_hd__\w+|sky130_sram_\w+")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "endmodule"}

faults = []


def fault(where, what):
    faults.append(f"{where}: {what}")


def scan(path, role):
    if not os.path.isfile(path):
        fault(path, f"{role} missing, so it cannot be checked")
        return ""
    with open(path, errors="replace") as file:
        text = file.read()
    for number, line in enumerate(text.splitlines(), 1):
        if IHP.search(line):
            fault(f"{path}:{number}", f"{role} names the IHP kit: {line.strip()[:120]}")
    return text


def check_path(path, role):
    if IHP.search(path) or IHP.search(os.path.realpath(path)):
        fault(path, f"{role} lies in the IHP kit or the IHP sources")


def file_list(path):
    text = scan(path, "file list")
    names = json.loads(text)["files"] if path.endswith(".json") else text.split()
    for name in names:
        check_path(name, "listed source")
        scan(name, "listed source")
    return len(names)


def netlist(path):
    text = scan(path, "netlist")
    types = {}
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    for cell, _ in INSTANCE.findall(text):
        if cell not in KEYWORDS and cell not in modules:
            types[cell] = types.get(cell, 0) + 1
    for cell, count in sorted(types.items()):
        if not SKY130_CELL.fullmatch(cell):
            fault(path, f"{count} instances of {cell}, which is no sky130 cell or macro")
    return sum(types.values()), len(types)


def constraints(path, seen):
    if path in seen:
        return
    seen.add(path)
    check_path(path, "constraint file")
    text = scan(path, "constraint file")
    for sourced in SOURCE.findall(text):
        constraints(sourced, seen)


def signoff(path):
    check_path(path, "sign-off configuration")
    scan(path, "sign-off configuration")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    variables = config.get("vars", {})

    def expand(text):
        # the configuration's [vars] entries ($flow and the like), as the sign-off command reads them
        for name, value in sorted(variables.items(), key=lambda item: -len(item[0])):
            text = text.replace(f"${name}", value)
        if "$" in text:
            fault(path, f"unexpanded variable in {text}")
        return text

    for macro in config.get("macro", []):
        lef = expand(macro["lef"])
        check_path(lef, "macro view")
        scan(lef, "macro view")
    return [expand(sdc) for mode in config.get("mode", []) for sdc in mode["sdc"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--views", nargs="*", default=[])
    parser.add_argument("--logs", nargs="*", default=[])
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--layouts", nargs="*", default=[])
    parser.add_argument("--scripts", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--signoff", nargs="*", default=[])
    args = parser.parse_args()

    for path in args.files:
        print(f"{path}: {file_list(path)} sources")
    for path in args.views:
        check_path(path, "kit view")
        print(f"{path}: kit view")
    for path in args.logs:
        scan(path, "run log")
        print(f"{path}: run log")
    for path in args.netlists:
        instances, types = netlist(path)
        print(f"{path}: {instances} instances of {types} cell types")
    for path in args.layouts:
        scan(path, "layout")
        print(f"{path}: layout")
    for path in args.scripts:
        scan(path, "flow script")
    print(f"{len(args.scripts)} flow scripts")
    sdc = list(args.sdc)
    for path in args.signoff:
        sdc += signoff(path)
        print(f"{path}: sign-off configuration")
    seen = set()
    for path in sdc:
        constraints(path, seen)
    print(f"{len(seen)} constraint files: {' '.join(sorted(seen))}")

    if faults:
        print("\n".join(faults[:20]))
        print(f"PORT ISOLATION FAIL: {len(faults)} findings")
        return 1
    print("PORT ISOLATION PASS: the sky130 build reads no IHP cell, macro or constraint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
