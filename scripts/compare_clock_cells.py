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
            if fields[0] == "cell" and len(fields) in (9, 10):
                name, master, x, y, net_in, net_out, loads = fields[1:8]
                wire = {}
                if len(fields) == 10 and fields[9]:
                    for part in fields[9].split(","):
                        layer, _, length = part.partition(":")
                        wire[layer] = float(length)
                cells[name] = (master, float(x), float(y), net_in, net_out, int(loads), fields[8], wire)
            elif fields[0] == "cells":
                done = True
            elif fields[0] == "error":
                sys.exit(f"{path}: {line.strip()}")
    if not done or not cells:
        sys.exit(f"{path}: no complete list of clock cells")
    return cells


def level(name):
    name = name.replace("\\", "")
    for prefix, label in (("clock_trunk_", "trunk"), ("clkbuf_regs_", "root"), ("clock_tap_", "tap"),
                          ("clock_leaf_", "gated leaf"), ("clkbuf_leaf_", "leaf"), ("clock_split_", "split"),
                          ("clock_delay_", "gate delay"), ("memory_clock_delay_", "memory delay"),
                          ("eco_", "memory delay"), ("u_pad_", "pad")):
        if name.startswith(prefix):
            return label
    if name.startswith("clkbuf_"):
        return "h-tree" if name.endswith("clk_core_regs") else "sub-tree"
    return "gate or mux"


def wires(states):
    layers = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
    print("wire by level, um: " + " ".join(layers))
    for label, cells in states:
        totals = {}
        for name, cell in cells.items():
            row = totals.setdefault(level(name), {"kind": set(), "nets": 0})
            row["kind"].add(cell[6])
            row["nets"] += 1
            for layer, length in cell[7].items():
                row[layer] = row.get(layer, 0.0) + length
        for name in sorted(totals):
            row = totals[name]
            total = sum(row.get(layer, 0.0) for layer in layers)
            shares = " ".join(f"{row.get(layer, 0.0):8.0f}" for layer in layers)
            print(f"  {label:8s} {name:13s} {'/'.join(sorted(row['kind'])):13s} {row['nets']:5d} nets "
                  f"{total:9.0f} um  {shares}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+", help="label=file, in flow order")
    parser.add_argument("--wires", action="store_true", help="wire length by tree level and layer")
    parser.add_argument("--move", type=float, default=1.0, help="least move reported, um")
    args = parser.parse_args()

    states = []
    for entry in args.lists:
        label, _, path = entry.partition("=")
        states.append((label, read_cells(path)))

    if args.wires:
        wires(states)
        return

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
            master, x, y, net_in, net_out, loads = after[name][:6]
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
