#!/usr/bin/env python3
"""Run a command and record the peak memory of its process tree.

Every second the resident memory (RSS) of the command and all its descendants is summed from /proc, with the
machine's available memory beside it. The record gives the peak sum, when it came, the largest single process at
that moment, the lowest available memory, the wall time and the exit status, and the command's exit status is
passed on. RSS counts pages shared between processes once for each, so the sum errs high.

    peak_memory.py --out FILE [--label NAME] -- COMMAND ...
"""
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def processes():
    """pid -> (parent pid, rss bytes, command name) for every readable process."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue
        # the name is in parentheses and may hold spaces
        name = stat[stat.index("(") + 1:stat.rindex(")")]
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[21]) * PAGE, name)
    return table


def tree(root, table):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            found.append(pid)
        todo.extend(children.get(pid, []))
    return found


def available():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def total():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) * 1024
    raise RuntimeError("no MemTotal in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    gib = 1024 ** 3
    start = time.time()
    child = subprocess.Popen(command)
    peak, peak_at, peak_top, lowest = 0, 0.0, ("", 0), available()
    while child.poll() is None:
        table = processes()
        pids = tree(child.pid, table)
        rss = sum(table[pid][1] for pid in pids)
        if rss > peak:
            top = max(pids, key=lambda pid: table[pid][1])
            peak, peak_at, peak_top = rss, time.time() - start, (table[top][2], table[top][1])
        lowest = min(lowest, available())
        time.sleep(1.0)
    wall = time.time() - start
    status = child.returncode
    line = (f"peak memory {args.label}: {peak / gib:.1f} GiB resident in the process tree at {peak_at:.0f} s "
            f"(largest process {peak_top[0]} {peak_top[1] / gib:.1f} GiB); lowest available "
            f"{lowest / gib:.1f} of {total() / gib:.1f} GiB; {wall:.0f} s; exit {status}")
    with open(args.out, "w") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
