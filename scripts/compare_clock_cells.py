#!/usr/bin/env python3
"""Compare the clock cells of several databases, in flow order."""
import argparse
import sys


def read_cells(path):
    cells = {}
    done = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell" and len(fields) == 8:
                name, master, x, y, net_in, net_out, loads = fields[1:]
                cells[name] = (master, float(x), float(y), net_in, net_out, int(loads))
            elif fields[0] == "cells":
                done = True
            elif fields[0] == "error":
                sys.exit(f"{path}: {line.strip()}")
    if not done or not cells:
        sys.exit(f"{path}: no complete list of clock cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+", help="label=file, in flow order")
    parser.add_argument("--move", type=float, default=1.0, help="least move reported, um")
    args = parser.parse_args()

    states = []
    for entry in args.lists:
        label, _, path = entry.partition("=")
        states.append((label, read_cells(path)))

    for (before_label, before), (after_label, after) in zip(states, states[1:]):
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        resized = []
        moved = []
        rewired = []
        for name in sorted(set(before) & set(after)):
            old, new = before[name], after[name]
            if old[0] != new[0]:
                resized.append(f"{name} {old[0]} -> {new[0]}")
            distance = abs(old[1] - new[1]) + abs(old[2] - new[2])
            if distance >= args.move:
                moved.append(f"{name} {new[0]} by {distance:.1f} um to ({new[1]:.1f}, {new[2]:.1f})")
            if old[3] != new[3]:
                rewired.append(f"{name} input {old[3]} -> {new[3]}")
        print(f"{before_label} -> {after_label}: {len(before)} -> {len(after)} clock cells, "
              f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, "
              f"{len(moved)} moved, {len(rewired)} on another net")
        for name in added:
            master, x, y, net_in, net_out, loads = after[name]
            print(f"  added {name} {master} at ({x:.1f}, {y:.1f}) on {net_in}, drives {loads}")
        for name in removed:
            print(f"  removed {name} {before[name][0]}")
        for line in resized:
            print(f"  resized {line}")
        for line in moved:
            print(f"  moved {line}")
        for line in rewired:
            print(f"  rewired {line}")


if __name__ == "__main__":
    main()
