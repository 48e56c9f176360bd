#!/usr/bin/env python3
"""Total wire capacitance, coupling share and resistance of named nets in a SPEF."""
import argparse
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    wanted = set(args.nets)
    names = {}
    cap_unit = res_unit = None
    found = {}
    current = None
    section = None
    with open(args.spef) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2 and current is None:
                plain = fields[1].replace("\\", "")
                if plain in wanted:
                    names[key] = plain
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1].replace("\\", ""))
                if name in wanted:
                    current = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0}
                    found[name] = current
                else:
                    current = None
                section = None
            elif key == "*END":
                current = None
            elif current is not None:
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif section == "*CAP" and len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif section == "*CAP" and len(fields) == 4:
                    current["coupling"] += float(fields[3])
                elif section == "*RES" and len(fields) == 4:
                    current["res"] += float(fields[3])
    if cap_unit is None or res_unit is None:
        sys.exit(f"{args.spef}: no *C_UNIT or *R_UNIT")
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"{args.spef}: no D_NET for {' '.join(missing)}")
    print(f"{'net':56s} {'total fF':>9s} {'ground fF':>9s} {'coupling fF':>11s} {'R ohm':>8s}")
    for name in args.nets:
        net = found[name]
        print(f"{name:56s} {net['total'] * cap_unit * 1e15:9.1f} {net['ground'] * cap_unit * 1e15:9.1f} "
              f"{net['coupling'] * cap_unit * 1e15:11.1f} {net['res'] * res_unit:8.1f}")


if __name__ == "__main__":
    main()
