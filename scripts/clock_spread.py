#!/usr/bin/env python3
"""Spread of clock arrivals by clock source.

    python3 scripts/clock_spread.py CLOCK_LOG [SOURCES]

CLOCK_LOG is one mode and corner's log of scripts/clock_report.tcl, SOURCES
the list that scripts/clock_sources.tcl writes for the same database.
"""

import statistics
import sys
from collections import defaultdict


def arrivals(path):
    late, early, macros = {}, {}, []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "register":
            late[fields[1]] = float(fields[2])
            early[fields[1]] = float(fields[3])
        elif fields and fields[0] == "macro":
            macros.append(float(fields[3]))
    if not late:
        sys.exit(f"{path}: no register arrivals")
    return late, early, macros


def main():
    late, early, macros = arrivals(sys.argv[1])
    mean = statistics.mean(late.values())
    ordered = sorted(late.values())
    count = len(ordered)
    gaps = [late[name] - early[name] for name in late]
    print(f"registers {count}  mean {mean:.3f}  latest {ordered[-1]:.3f}  earliest early {min(early.values()):.3f}"
          f"  skew {ordered[-1] - min(early.values()):.3f}  1% {ordered[count // 100]:.3f}"
          f"  99% {ordered[count * 99 // 100]:.3f}")
    print(f"late less early of one register: {min(gaps):.3f} to {max(gaps):.3f}, mean {statistics.mean(gaps):.3f}")
    print("memory leads " + " ".join(f"{mean - arrival:.3f}" for arrival in macros))
    if len(sys.argv) < 3:
        return
    groups = defaultdict(list)
    for line in open(sys.argv[2]):
        fields = line.split()
        name = fields[0].replace("\\", "") + "/CLK"
        if name in late:
            groups[fields[1].replace("\\", "")].append(late[name])
    rows = sorted(((max(values) - min(values), source, values) for source, values in groups.items()), reverse=True)
    print(f"{'source':64s} {'flops':>5s} {'first':>6s} {'mean':>6s} {'last':>6s} {'spread':>6s}")
    for spread, source, values in rows[:16]:
        print(f"{source[-64:]:64s} {len(values):5d} {min(values):6.3f} {statistics.mean(values):6.3f}"
              f" {max(values):6.3f} {spread:6.3f}")


if __name__ == "__main__":
    main()
