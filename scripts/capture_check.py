#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

MASK_START = ".. capture mask: start"
MASK_END = ".. capture mask: end"


def fail(message):
    print(f"capture: FAIL, {message}")
    sys.exit(1)


def count(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def read_order(path):
    flops = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain order {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\d+) (\d+) ([01]) (\S+)", line)
        if not match:
            fail(f"{path} line {number} not understood: {line}")
        flops.append((int(match[1]), int(match[2]), int(match[3]), match[4]))
    if not flops:
        fail(f"{path} lists no flops")
    return flops


def read_lines(path, what):
    try:
        return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def escaped(name):
    return "\\" + name + " "


def write_bench(arguments):
    flops = read_order(arguments.order)
    macros = read_lines(arguments.macros, "the macro list")
    out = Path(arguments.out)
    header = f"// written by scripts/capture_check.py from {arguments.order}"
    (out / "capture_size.svh").write_text(f"{header}\n\nlocalparam int FLOPS = {len(flops)};\n")
    lines = [header, ""]
    lines.append("function automatic void map_flops();")
    lines += [f"  place({index}, {chain}, {position}, 1'b{inverted});"
              for index, (chain, position, inverted, _) in enumerate(flops)]
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic void fixed_loads();")
    for setting in arguments.load:
        name, _, bit = setting.rpartition("=")
        if not name or bit not in ("0", "1"):
            fail(f"load setting {setting} not understood, give NAME=0 or NAME=1")
        found = [index for index, (*_, flop) in enumerate(flops) if flop.split("$")[0] == name]
        if len(found) != 1:
            fail(f"load setting {setting} names {len(found)} flops of the chains, not one")
        lines.append(f"  load_state[{found[0]}] = 1'b{bit};")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic void read_device();")
    lines += [f"  device_state[{index}] = dut.{escaped(name)}.Q;" for index, (*_, name) in enumerate(flops)]
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic void read_reference();")
    lines += [f"  expected[{index}] = reference.{escaped(name)}.Q;" for index, (*_, name) in enumerate(flops)]
    lines.append("endfunction")
    lines.append("")
    # the cell models written from the Liberty keep a flop's state in IQ, the variable of its ff group
    lines.append("function automatic void deposit_reference();")
    lines += [f"  reference.{escaped(name)}.IQ = load_state[{index}];" for index, (*_, name) in enumerate(flops)]
    lines.append("endfunction")
    lines.append("")
    # the read data that the shifting left at the macros' outputs
    lines.append("function automatic void copy_macro_outputs();")
    for macro in macros:
        for port in ("dout0", "dout1"):
            lines.append(f"  reference.{escaped(macro)}.{port} = dut.{escaped(macro)}.{port};")
    lines.append("endfunction")
    (out / "capture_flops.svh").write_text("\n".join(lines) + "\n")
    options = [f"+incdir+{out}", f"+seed={arguments.seed}", f"+result={out / 'result.txt'}",
               f"+clock_order={arguments.clock_order}"]
    (out / "capture.f").write_text("\n".join(options) + "\n")
    fixed = f", loaded {' '.join(arguments.load)}" if arguments.load else ""
    print(f"capture bench: {len(flops)} flops, {len(macros)} macros, seed {arguments.seed}{fixed}, clocks {arguments.clock_order}")


def read_result(path, flops):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the simulation result {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\d+) ([01xzXZ]) ([01xzXZ]) ([01xzXZ]) ([01xzXZ]) ([01xzXZ])", line)
        if not match or int(match[1]) != len(rows):
            fail(f"{path} line {number} not understood: {line}")
        rows.append(tuple(value.lower() for value in match.groups()[1:]))
    if len(rows) != len(flops):
        fail(f"{path} holds {len(rows)} flops, the chain order {len(flops)}")
    return rows


def simulated(log):
    text = "\n".join(read_lines(log, "the simulation log"))
    match = re.search(r"^capture: simulated .*$", text, re.M)
    if not match:
        fail(f"the simulation did not finish, see {log}")
    return match[0]


def compare(arguments):
    flops = read_order(arguments.order)
    summary = simulated(arguments.log)
    rows = read_result(arguments.result, flops)
    unknown = []
    mismatches = []
    load_faults = []
    unload_faults = []
    expected_unknown = 0
    for (chain, position, _, name), (pattern, loaded, captured, expected, unloaded) in zip(flops, rows):
        where = f"{name} (chain {chain}, position {position})"
        if loaded != pattern:
            load_faults.append(where)
        if unloaded != captured:
            unload_faults.append(where)
        if expected not in "01":
            expected_unknown += 1
        if unloaded not in "01":
            unknown.append(name)
        if expected in "01" and unloaded != expected:
            mismatches.append((chain, f"{where} unloaded {unloaded}, expected {expected}"))
    return flops, summary, unknown, mismatches, load_faults, unload_faults, expected_unknown


def read_mask(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the mask {path}: {error.strerror}")
    names = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not re.fullmatch(r"\S+", line):
            fail(f"{path} line {number} not understood: {line}")
        names.append(line)
    return names


def report(arguments, flops, unknown, mismatches, load_faults, unload_faults):
    lines = [f"unknown {name}" for name in unknown]
    lines += [f"mismatch {line}" for _, line in mismatches]
    lines += [f"load {line}" for line in load_faults]
    lines += [f"unload {line}" for line in unload_faults]
    Path(arguments.report).write_text("\n".join(lines) + ("\n" if lines else ""))


def check(arguments):
    flops, summary, unknown, mismatches, load_faults, unload_faults, expected_unknown = compare(arguments)
    report(arguments, flops, unknown, mismatches, load_faults, unload_faults)
    print(summary)
    print(f"capture: {count(len(flops), 'flop')} unloaded, {len(unknown)} unknown, {expected_unknown} unknown in the "
          f"reference, {len(mismatches)} differing from it")
    print(f"capture: {count(len(load_faults), 'flop')} loaded other than the pattern, "
          f"{len(unload_faults)} unloaded other than captured")
    failures = 0
    if mismatches:
        failures += 1
        chains = sorted({chain for chain, _ in mismatches})
        listed = ", ".join(str(chain) for chain in chains)
        print(f"capture: FAIL, the reference differs at {count(len(mismatches), 'flop')}, on "
              f"{'chain' if len(chains) == 1 else 'chains'} {listed}, the first {mismatches[0][1]}")
    mask = read_mask(arguments.mask)
    extra = sorted(set(unknown) - set(mask))
    missing = sorted(set(mask) - set(unknown))
    if extra:
        failures += 1
        print(f"capture: FAIL, {count(len(extra), 'unknown flop')} outside the mask {arguments.mask}, the first {extra[0]}")
    if missing:
        failures += 1
        print(f"capture: FAIL, {count(len(missing), 'known flop')} in the mask {arguments.mask}, the first {missing[0]}")
    if failures:
        print(f"capture: see {arguments.report}")
        sys.exit(1)
    print(f"capture: PASS, no flop differs from the reference and the {len(unknown)} unknown flops are the mask")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register(name):
    # one row per register: the bit index and the cell suffix are dropped
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "[*]", name)


def write_mask(arguments):
    _, _, unknown, mismatches, *_ = compare(arguments)
    if mismatches:
        fail(f"the reference differs at {count(len(mismatches), 'flop')}, so no mask is written; the first {mismatches[0][1]}")
    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()[:12]
    names = sorted(unknown, key=natural)
    header = [
        "# written by scripts/capture_check.py (make capture-mask) from run capture-sim, never by hand",
        f"# flops that capture an unknown value, seed {arguments.seed}, netlist sha256 {digest}",
    ]
    Path(arguments.mask).write_text("\n".join(header + names) + "\n")

    groups = {}
    for name in names:
        groups[register(name)] = groups.get(register(name), 0) + 1
    table = [MASK_START, "", "The table is written by ``make capture-mask``",
             f"(seed {arguments.seed}, netlist sha256 ``{digest}``).", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Register", "     - Flops"]
    for group, count in groups.items():
        table += [f"   * - ``{group}``", f"     - {count}"]
    table += ["   * - total", f"     - {len(names)}", "", MASK_END]
    document = Path(arguments.doc).read_text()
    start = document.find(MASK_START)
    end = document.find(MASK_END)
    if start < 0 or end < start:
        fail(f"{arguments.doc} has no mask markers")
    Path(arguments.doc).write_text(document[:start] + "\n".join(table) + document[end + len(MASK_END):])
    print(f"capture mask: {len(names)} flops in {len(groups)} registers written to {arguments.mask} and {arguments.doc}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--order", required=True)
    bench.add_argument("--macros", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--seed", type=int, required=True)
    bench.add_argument("--clock-order", default="together")
    bench.add_argument("--load", action="append", default=[], help="NAME=BIT, a flop's bit in place of the pattern's")
    bench.set_defaults(run=write_bench)
    for name, run in (("check", check), ("mask", write_mask)):
        command = commands.add_parser(name)
        command.add_argument("--order", required=True)
        command.add_argument("--result", required=True)
        command.add_argument("--log", required=True)
        command.add_argument("--mask", required=True)
        command.add_argument("--report", required=True)
        if name == "mask":
            command.add_argument("--netlist", required=True)
            command.add_argument("--seed", type=int, required=True)
            command.add_argument("--doc", required=True)
        command.set_defaults(run=run)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
