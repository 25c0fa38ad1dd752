#!/usr/bin/env python3
"""Chain table of the integration notes, from the clocks of the traced chain order and the placement's listing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True, help="chain, position and clock of each flop")
    parser.add_argument("--listing", required=True, help="the chain listing that the placement writes")
    args = parser.parse_args()

    chains = {}
    for number, line in enumerate(open(args.clocks), 1):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("clk_core", "clk_ref", "clk_reg"):
            sys.exit(f"chain table: FAIL, line {number} of {args.clocks} not understood: {line.strip()}")
        chain, position, clock = int(fields[0]), int(fields[1]), fields[2]
        chains.setdefault(chain, []).append((position, clock))

    lockups = {}
    for line in open(args.listing):
        match = re.match(r"chain\s+(\d+):\s+(\d+) flops, (\d+) lockups", line)
        if not match:
            sys.exit(f"chain table: FAIL, line of {args.listing} not understood: {line.strip()}")
        lockups[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    if sorted(chains) != sorted(lockups):
        sys.exit("chain table: FAIL, the traced chains and the listing differ in number")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Chain")
    print("     - Clocks from ``scan_in``, in flops")
    print("     - Flops")
    print("     - Lockup latches")
    first = 0
    total = 0
    for chain in sorted(chains):
        flops = [clock for _, clock in sorted(chains[chain])]
        listed, count = lockups[chain]
        if listed != len(flops):
            sys.exit(f"chain table: FAIL, chain {chain} has {len(flops)} traced flops and {listed} listed")
        runs = []
        for clock in flops:
            if runs and runs[-1][0] == clock:
                runs[-1][1] += 1
            else:
                runs.append([clock, 1])
        names = [f"``scan_lockup_{n}``" for n in range(first, first + count)]
        latches = names[0] if count == 1 else (f"{names[0]}, {names[1]}" if count == 2 else f"{names[0]} to {names[-1]}")
        print(f"   * - {chain}")
        print("     - " + ", ".join(f"``{clock}`` {length}" for clock, length in runs))
        print(f"     - {len(flops)}")
        print(f"     - {latches if count else 'none'}")
        first += count
        total += len(flops)
    print(f"chain table: {total} flops, {first} lockup latches", file=sys.stderr)


if __name__ == "__main__":
    main()
