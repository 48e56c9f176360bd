#!/usr/bin/env python3
# deliberate test bug: multiplies every supply current of a sign-off grid run,
# as a grid drawn too thin for its load would carry, for the supply EM check's
# planted fault; the solver's instance powers are multiplied too, so that the
# pads still add up to the rail's total and the check fails on its bars

import csv
import re
import sys
from pathlib import Path

run, factor = Path(sys.argv[1]), float(sys.argv[2])
for net in ("VDD", "VSS"):
    path = run / "ir" / f"{net}.current.csv"
    with path.open() as handle:
        rows = list(csv.reader(handle))
    header, body = rows[0], rows[1:]
    column = header.index("Current")
    for row in body:
        row[column] = f"{float(row[column]) * factor:.6e}"
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(body)
    print(f"{path}: {len(body)} currents times {factor}")
    solver = run / "ir" / f"{net}.tcl"
    lines = solver.read_text().split("\n")
    found = [index for index, line in enumerate(lines) if line.startswith("set ::so::watts ")]
    if len(found) != 1:
        sys.exit(f"{solver}: {len(found)} settings of watts, one expected")
    index = found[0]
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', lines[index])
    names, values = words[0::2], [float(value) * factor for value in words[1::2]]
    lines[index] = "set ::so::watts [list " + " ".join(f'"{name}" "{value!r}"' for name, value in zip(names, values)) + "]"
    solver.write_text("\n".join(lines))
    print(f"{solver}: {len(values)} instance powers times {factor}")
