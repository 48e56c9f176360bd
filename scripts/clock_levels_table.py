#!/usr/bin/env python3
"""Side by side, by tree level, the clock_levels traces of one sink in several states."""
import argparse
import sys


def read_paths(path):
    paths = {}
    current = None
    traced = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "error":
                sys.exit(f"{path}: {line.strip()}")
            if fields[0] == "path":
                current = []
                paths[fields[1]] = current
            elif fields[0] == "traced":
                traced = True
            elif current is not None and line.startswith("  ") and fields[0] != "level":
                if fields[0] == "sink":
                    current.append({"level": "sink", "cell": fields[1], "in_late": float(fields[3]),
                                    "in_early": float(fields[4])})
                    current = None
                    continue
                level = fields[0]
                rest = fields[1:]
                if level in ("h-tree", "sub-tree", "gate", "memory") and rest[0].isdigit():
                    level = f"{level} {rest[0]}"
                    rest = rest[1:]
                elif level in ("gate", "memory") and rest[0] == "delay":
                    level = f"{level} delay"
                    rest = rest[1:]
                current.append({"level": level, "cell": rest[0], "master": rest[1],
                                "in_late": float(rest[2]), "in_early": float(rest[3]),
                                "out_late": float(rest[4]), "slew": float(rest[6]), "net": rest[7],
                                "fanout": int(rest[8]), "wire": float(rest[9]), "length": rest[11],
                                "hpwl": rest[12], "layers": " ".join(rest[13:])})
    if not traced:
        sys.exit(f"{path}: the trace did not finish")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sink")
    parser.add_argument("states", nargs="+", help="label=log, the first is the reference")
    args = parser.parse_args()

    states = []
    for entry in args.states:
        label, _, path = entry.partition("=")
        paths = read_paths(path)
        if args.sink not in paths:
            sys.exit(f"{path}: no trace of {args.sink}")
        states.append((label, {step["cell"]: (index, step) for index, step in enumerate(paths[args.sink])},
                       paths[args.sink]))

    # a step's share: its input to the next step's input, so cell and driven wire
    def shares(steps):
        result = {}
        for step, following in zip(steps, steps[1:]):
            result[step["cell"]] = following["in_late"] - step["in_late"]
        return result

    reference = states[0][2]
    all_shares = [shares(steps) for _, _, steps in states]
    header = ["level", "cell", "master"] + [f"{label} ns" for label, _, _ in states] + \
        [f"{label} step" for label, _, _ in states] + ["length um", "wire fF"]
    rows = []
    for step in reference:
        cell = step["cell"]
        row = [step["level"], cell.replace("u_core.", "").replace("$_DFF_PN0_/CLK", "/CLK"),
               step.get("master", "")]
        for _, by_cell, _ in states:
            row.append(f"{by_cell[cell][1]['in_late']:.3f}" if cell in by_cell else "\\-")
        for share in all_shares:
            row.append(f"{share[cell]:.3f}" if cell in share else "\\-")
        last = states[-1][1].get(cell)
        row.append(last[1].get("length", "\\-") if last else "\\-")
        row.append(f"{last[1]['wire']:.0f}" if last and "wire" in last[1] else "\\-")
        rows.append(row)
    for label, by_cell, steps in states[1:]:
        extra = [step["cell"] for step in steps if step["cell"] not in {s["cell"] for s in reference}]
        if extra:
            print(f"{label} has steps the first state lacks: {' '.join(extra)}", file=sys.stderr)

    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
