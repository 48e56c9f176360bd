#!/usr/bin/env python3

import argparse
import json
import os

VARIANTS = ("clean", "over_limit", "unknown_layer", "bad_line", "missing_file", "stray_cut", "pad_sum",
            "crowded_entry")

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current\n")


def um(value):
    return round(value * 1000)


def rect(layer, x0, y0, x1, y1):
    return [layer, um(x0), um(y0), um(x1), um(y1)]


def cut_array(layer, x0, y0, x1, y1, size, pitch):
    columns = int((x1 - x0 - size) / pitch) + 1
    rows = int((y1 - y0 - size) / pitch) + 1
    cuts = []
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * pitch
            y = y0 + row * pitch
            cuts.append(rect(layer, x, y, x + size, y + size))
    return cuts


def via_definition(bottom, top, half_x, half_y, cut, size, pitch, margin):
    return {"bottom": bottom, "top": top,
            "metal": [rect(bottom, -half_x, -half_y, half_x, half_y), rect(top, -half_x, -half_y, half_x, half_y)],
            "cuts": cut_array(cut, -half_x + margin, -half_y + margin, half_x - margin, half_y - margin, size, pitch)}


def stack_definitions():
    # rail to strap, 10 um across and 0.44 um high, as pdngen draws them
    definitions = {}
    for bottom, cut, top, size, pitch in (("Metal1", "Via1", "Metal2", 0.19, 0.41),
                                          ("Metal2", "Via2", "Metal3", 0.19, 0.41),
                                          ("Metal3", "Via3", "Metal4", 0.19, 0.41),
                                          ("Metal4", "Via4", "Metal5", 0.19, 0.41),
                                          ("Metal5", "TopVia1", "TopMetal1", 0.42, 0.84)):
        definitions[f"block:stack_{cut}"] = via_definition(bottom, top, 5.0, 0.22 if cut != "TopVia1" else 0.63,
                                                           cut, size, pitch, 0.03 if cut != "TopVia1" else 0.1)
    return definitions


# one pad, its entry, a ring side, one strap and one rail with its via stack
def net_case(net, pad_layer, pin_span, pad_current, variant):
    records = []

    def wire(layer, x0, y0, x1, y1, milliamps):
        records.append(f"{layer},{x0:.4f},{y0:.4f},{layer},{x1:.4f},{y1:.4f},{milliamps * 1e-3:.4e}\n")

    def via(bottom, top, x, y, milliamps):
        records.append(f"{bottom},{x:.4f},{y:.4f},{top},{x:.4f},{y:.4f},{milliamps * 1e-3:.4e}\n")

    wires = []
    definitions = stack_definitions()
    vias = []
    left, right = pin_span
    pins = [["PAD_POWER", f"u_pad_{net.lower()}_s0", pad_layer, um(left), um(0), um(right), um(15)]]

    # pad entry up to the ring, and the ring side
    wires.append(rect(pad_layer, left, 0, right, 60))
    ring_layer = "TopMetal2"
    wires.append(rect(ring_layer, -200, 40, 280, 58))
    if pad_layer == ring_layer:
        wire(pad_layer, 40, 9, 40, 49, pad_current)
    else:
        # entry on TopMetal1 into the ring by a TopVia2 array outside the pad
        vias.append(["block:entry", um(40), um(49)])
        wire(pad_layer, 40, 9, 40, 49, pad_current)
        if variant == "crowded_entry":
            # 28 cuts, within the bar on average but not at the cuts nearest the leads
            definitions["block:entry"] = via_definition("TopMetal1", "TopMetal2", 4.0, 7.0, "TopVia2", 0.9, 1.96, 0.5)
            for x in (35, 45):
                wire(pad_layer, 40, 49, x, 49, pad_current / 2)
                via("TopMetal1", "TopMetal2", x, 49, pad_current / 2)
        else:
            definitions["block:entry"] = via_definition("TopMetal1", "TopMetal2", 39.0, 8.0, "TopVia2", 0.9, 1.96, 0.5)
            for x in range(5, 80, 10):
                wire(pad_layer, 40, 49, x, 49, pad_current / 16)
                via("TopMetal1", "TopMetal2", x, 49, pad_current / 8)
    wire(ring_layer, 40, 49, 105, 49, pad_current / 2)
    wire(ring_layer, -100, 49, 40, 49, pad_current / 2)

    # strap with its TopVia2 array on the ring
    wires.append(rect("TopMetal1", 100, 40, 110, 400))
    definitions["block:strap"] = via_definition("TopMetal1", "TopMetal2", 5.0, 9.0, "TopVia2", 0.9, 1.96, 0.5)
    vias.append(["block:strap", um(105), um(49)])
    via("TopMetal1", "TopMetal2", 105, 49, 20.0)
    wire("TopMetal1", 105, 49, 105, 200.22, 20.0)

    # rail fed from the strap by a stack of vias
    wires.append(rect("Metal1", -200, 200, 280, 200.44))
    pins.append(["CORE", "u_cell", "Metal1", um(150), um(200), um(152), um(200.44)])
    for cut in ("Via1", "Via2", "Via3", "Via4", "TopVia1"):
        vias.append([f"block:stack_{cut}", um(105), um(200.22)])
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    for bottom, top in zip(layers, layers[1:]):
        via(bottom, top, 105, 200.22, 0.2)
    wire("Metal1", 105, 200.22, 151, 200.22, 0.1)
    wire("Metal1", 60, 200.22, 105, 200.22, 0.1)

    if variant == "unknown_layer" and net == "VDD":
        records.append("Metal9,10.0000,10.0000,Metal9,20.0000,10.0000,1.0e-04\n")
    if variant == "bad_line" and net == "VSS":
        records.append("Metal1,10.0000,200.2200,Metal1,20.0000,200.2200\n")
    if variant == "stray_cut" and net == "VSS":
        vias.append(["block:stack_Via1", um(250), um(200.22)])

    # the solver's inputs: its supply, the cells' power and a source on the pad
    drawn = pad_current * (0.8 if variant == "pad_sum" and net == "VSS" else 1.0)
    solver = (f'set ::so::volts "1.2"\n'
              f'set ::so::watts [list "u_cell" "{drawn * 1.2e-3:.6e}"]\n'
              f'set ::so::sources [list [list "{pad_layer}" [list "{um(left)}" "0" "{um(right)}" "{um(15)}"]]]\n')

    geometry = {"wires": wires, "vias": vias, "via_definitions": definitions, "pins": pins}
    return geometry, HEADER + "".join(records), solver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", choices=VARIANTS, default="clean")
    arguments = parser.parse_args()

    # 450 mA over the 65 um VDD entry is 8.7 mA/um at 1.25 times, over half of TopMetal2's 16 mA/um
    vdd_current = 450.0 if arguments.variant == "over_limit" else 100.0
    geometry = {"generator": "tests/cases/em_bad/make_case.py --variant " + arguments.variant,
                "dbu": 1000, "nets": {}}
    os.makedirs(os.path.join(arguments.out, "ir"), exist_ok=True)
    for net, pad_layer, pin_span, current in (("VDD", "TopMetal2", (7.5, 72.5), vdd_current),
                                              ("VSS", "TopMetal1", (0.0, 80.0), 100.0)):
        net_geometry, currents, solver = net_case(net, pad_layer, pin_span, current, arguments.variant)
        geometry["nets"][net] = net_geometry
        with open(os.path.join(arguments.out, "ir", f"{net}.tcl"), "w") as stream:
            stream.write(solver)
        path = os.path.join(arguments.out, "ir", f"{net}.current.csv")
        if arguments.variant == "missing_file" and net == "VSS":
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w") as stream:
            stream.write(currents)
    with open(os.path.join(arguments.out, "geometry.json"), "w") as stream:
        json.dump(geometry, stream, indent=1)


if __name__ == "__main__":
    main()
