#!/usr/bin/env python3

import argparse
import bisect
import csv
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

# the cut model's dense solves run on the project's thread count
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, os.environ.get("THREADS", "1"))

import numpy

from ir_report import power_run_lines

SCALE = 1.25
BAR = 0.5
PAD_SUM_TOLERANCE = 0.01

# Black's law, MTTF ~ j^-n exp(Ea / kT), from the kit's qualification
# conditions to the product's
BOLTZMANN_EV = 8.617333e-5
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 1.0
KIT_YEARS, KIT_KELVIN = 11.0, 378.15
LIFE_YEARS, LIFE_KELVIN = 15.0, 398.15

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# the entry arrays' cut model: plate leads beyond an open edge, and the
# distance outside an edge at which the net's metal is looked for
LEAD_UM = 10.0
PROBE_UM = 2.0
SIDES = ("west", "east", "south", "north")

# a cut is matched to a via record whose nodes lie within this distance
CUT_REACH_UM = 12.0
BUCKET_UM = 10.0


class InputError(Exception):
    pass


def blacks_law_factor():
    life = (KIT_YEARS / LIFE_YEARS) ** (1.0 / CURRENT_EXPONENT)
    temperature = math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
                           * (1.0 / LIFE_KELVIN - 1.0 / KIT_KELVIN))
    return life * temperature


# technology LEF

def read_lef_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"technology LEF {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        layer = {"name": name, "type": None, "limit": None}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE":
                    raise InputError(f"{path}: layer {name}: DCCURRENTDENSITY form not read: {' '.join(words)}")
                layer["limit"] = float(words[2])
        layers.append(layer)
    if not layers:
        raise InputError(f"{path}: no LAYER found")
    return layers


def routing_order(layers):
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    cut_between = {}
    last_routing = None
    pending_cuts = []
    for layer in layers:
        if layer["type"] == "CUT" and last_routing is not None:
            pending_cuts.append(layer["name"])
        elif layer["type"] == "ROUTING":
            if last_routing is not None and len(pending_cuts) == 1:
                cut_between[(last_routing, layer["name"])] = pending_cuts[0]
            last_routing = layer["name"]
            pending_cuts = []
    return routing, cut_between


# grid geometry from the database, run inside openroad -python

def dump_geometry(database, output, nets):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    geometry = {"database": os.path.abspath(database), "dbu": block.getDbUnitsPerMicron(), "nets": {}}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"net {name} is not in {database}")
        wires, vias, definitions, pins = [], [], {}, []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getDirection() == odb.dbSBox.OCTILINEAR:
                    raise SystemExit(f"{name} has a 45 degree wire, which this check does not read")
                if not box.isVia():
                    wires.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
                    continue
                via = box.getTechVia()
                key = "tech:" + via.getName() if via else None
                if via is None:
                    via = box.getBlockVia()
                    key = "block:" + via.getName()
                if key not in definitions:
                    cuts, metal = [], []
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        entry = [layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
                        (cuts if layer.getRoutingLevel() == 0 else metal).append(entry)
                    definitions[key] = {"bottom": via.getBottomLayer().getName(),
                                        "top": via.getTopLayer().getName(), "cuts": cuts, "metal": metal}
                x, y = box.getViaXY()
                vias.append([key, x, y])
        # the run feeds a net with block pins over them, as plain wires
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > 0:
                        wires.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            kind = inst.getMaster().getType()
            for layer, rect in iterm.getGeometries():
                if layer.getRoutingLevel() == 0:
                    continue
                pins.append([kind, inst.getName(), layer.getName(),
                             rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()])
        geometry["nets"][name] = {"wires": wires, "vias": vias, "via_definitions": definitions, "pins": pins}
    with open(output, "w") as stream:
        json.dump(geometry, stream)


def geometry_from_database(database, nets, work):
    os.makedirs(work, exist_ok=True)
    output = os.path.join(work, "supply_geometry.json")
    if os.path.exists(output):
        os.remove(output)
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
               "--dump-geometry", database, output, *nets]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise InputError(f"geometry of {database} not read: " + " | ".join(tail))
    return output


# the run's solver inputs: supply voltage, the power of every cell and macro
# that it drew from the net, and the source boxes on the bond pads

def read_solver_inputs(run, net):
    path = os.path.join(run, "ir", f"{net}.tcl")
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    found = defaultdict(list)
    for line in open(path):
        match = re.match(r"set ::so::(volts|watts|sources) (.*)$", line.rstrip("\n"))
        if match:
            found[match.group(1)].append(match.group(2))
    for key in ("volts", "watts", "sources"):
        if len(found[key]) != 1:
            raise InputError(f"{path}: {len(found[key])} settings of {key}, one expected")
    try:
        volts = float(found["volts"][0].strip('"'))
        tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', found["watts"][0])
        if len(tokens) % 2:
            raise ValueError("odd number of words in the instance powers")
        watts = [float(value) for value in tokens[1::2]]
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in
               re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found["sources"][0])]
    if len(sources) != len(re.findall(r'\[list "\w+" \[list', found["sources"][0])):
        raise InputError(f"{path}: source boxes not read from {found['sources'][0][:80]}")
    if volts <= 0 or not watts or not sources:
        raise InputError(f"{path}: supply {volts} V, {len(watts)} instance powers, {len(sources)} sources")
    return {"path": path, "volts": volts, "watts": sum(watts), "instances": len(watts), "sources": sources}


# sheet and cut resistances from the kit: its technology LEF, which the
# sign-off solver also uses, and its typical ITF

def read_kit_resistances(kit):
    lef = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    itf = os.path.join(kit, "libs.tech", "parasitics", "itf", "sg13g2_typ.itf")
    sets = {}
    try:
        text = re.sub(r"#[^\n]*", "", open(lef).read())
    except OSError as error:
        raise InputError(f"kit LEF {lef}: {error.strerror}")
    values = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", match.group(2), re.M)
        if found:
            values[match.group(1)] = float(found.group(1))
    sets["technology LEF"] = values
    try:
        text = open(itf).read()
    except OSError as error:
        raise InputError(f"kit ITF {itf}: {error.strerror}")
    values = {}
    for kind, name, body in re.findall(r"^\s*(CONDUCTOR|VIA)\s+(\S+)\s*\{([^}]*)\}", text, re.M):
        found = re.search(r"\b(?:RPSQ|RPV)\s*=\s*([0-9.eE+-]+)", body)
        if found:
            values[name] = float(found.group(1))
    sets["typical ITF"] = values
    return sets


# Cut currents of one via array per ampere. The two plates are its metal boxes
# on a grid of half the cut pitch, each with a lead beyond every edge where the
# net's metal goes on, and each cut is a resistor between them. Current enters
# evenly over the far end of one lead and leaves over another. Any share of the
# array's current among its leads is a mix of these single pairs, so the
# largest cut over the pairs bounds the array for that current. Pairs of leads
# on one plate give the cut currents of current passing by, for example along
# the ring.
def cut_shares(cuts, plates, open_edges, sheet, cut_ohms, divisions=2):
    xs = sorted({x for x, _ in cuts})
    ys = sorted({y for _, y in cuts})
    steps = [b - a for values in (xs, ys) for a, b in zip(values, values[1:]) if b - a > 1e-6]
    pitch = min(steps) if steps else 2.0
    step = pitch / divisions
    origin = (xs[0], ys[0])

    nodes, index = [], {}
    ports = {}
    for plate, box in enumerate(plates):
        x0, y0, x1, y1 = box
        rects = [box]
        for side in open_edges[plate]:
            length = min(LEAD_UM, (y1 - y0) if side in ("west", "east") else (x1 - x0))
            rects.append({"west": (x0 - length, y0, x0, y1), "east": (x1, y0, x1 + length, y1),
                          "south": (x0, y0 - length, x1, y0), "north": (x0, y1, x1, y1 + length)}[side])
        low_i = math.floor((min(r[0] for r in rects) - origin[0]) / step) - 1
        high_i = math.ceil((max(r[2] for r in rects) - origin[0]) / step) + 1
        low_j = math.floor((min(r[1] for r in rects) - origin[1]) / step) - 1
        high_j = math.ceil((max(r[3] for r in rects) - origin[1]) / step) + 1
        own = []
        for i in range(low_i, high_i + 1):
            for j in range(low_j, high_j + 1):
                x, y = origin[0] + i * step, origin[1] + j * step
                if any(r[0] - 1e-6 <= x <= r[2] + 1e-6 and r[1] - 1e-6 <= y <= r[3] + 1e-6 for r in rects):
                    index[(plate, i, j)] = len(nodes)
                    nodes.append((plate, i, j))
                    own.append((i, j))
        for side in open_edges[plate]:
            axis, pick = {"west": (0, min), "east": (0, max), "south": (1, min), "north": (1, max)}[side]
            end = pick(node[axis] for node in own)
            ports[(plate, side)] = [index[(plate, i, j)] for i, j in own if (i, j)[axis] == end]

    count = len(nodes)
    conductance = numpy.zeros((count, count))

    def join(a, b, value):
        conductance[a, a] += value
        conductance[b, b] += value
        conductance[a, b] -= value
        conductance[b, a] -= value

    for number, (plate, i, j) in enumerate(nodes):
        for neighbour in ((plate, i + 1, j), (plate, i, j + 1)):
            if neighbour in index:
                join(number, index[neighbour], 1.0 / sheet[plate])
    pairs = []
    for x, y in cuts:
        i, j = round((x - origin[0]) / step), round((y - origin[1]) / step)
        pairs.append((index[(0, i, j)], index[(1, i, j)]))
        join(*pairs[-1], 1.0 / cut_ohms)

    columns, kinds = [], []
    for a in open_edges[0]:
        for b in open_edges[1]:
            columns.append(((0, a), (1, b)))
            kinds.append("array")
    for plate in (0, 1):
        edges = open_edges[plate]
        for first in range(len(edges)):
            for second in range(first + 1, len(edges)):
                columns.append(((plate, edges[first]), (plate, edges[second])))
                kinds.append(plate)
    if not columns:
        return None
    load = numpy.zeros((count, len(columns)))
    for column, (source, sink) in enumerate(columns):
        load[ports[source], column] += 1.0 / len(ports[source])
        load[ports[sink], column] -= 1.0 / len(ports[sink])
    voltage = numpy.zeros((count, len(columns)))
    voltage[1:] = numpy.linalg.solve(conductance[1:, 1:], load[1:])
    bottom = numpy.array([a for a, _ in pairs])
    top = numpy.array([b for _, b in pairs])
    currents = numpy.abs(voltage[bottom] - voltage[top]) / cut_ohms
    shares = {"array": 0.0, 0: 0.0, 1: 0.0}
    for column, kind in enumerate(kinds):
        shares[kind] = max(shares[kind], float(currents[:, column].max()))
    return shares


# spatial index

class RectIndex:
    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)
        self.rects = []

    def add(self, rect, value):
        x0, y0, x1, y1 = rect
        index = len(self.rects)
        self.rects.append((x0, y0, x1, y1, value))
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.cells[(bx, by)].append(index)

    def containing(self, x, y):
        found = []
        for index in self.cells.get((x // self.bucket, y // self.bucket), ()):
            x0, y0, x1, y1, value = self.rects[index]
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append(index)
        return found


# current records

def read_currents(path, dbu, routing):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    records = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{path}: header is not the sign-off current format: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise InputError(f"{path}:{number}: {len(row)} fields, 7 expected")
            layer0, layer1 = row[0], row[3]
            for layer in (layer0, layer1):
                if layer not in routing:
                    raise InputError(f"{path}:{number}: layer {layer} is not a routing layer of the LEF")
            try:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (row[1], row[2], row[4], row[5]))
                current = float(row[6])
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {row}")
            if not math.isfinite(current) or current < 0:
                raise InputError(f"{path}:{number}: current {row[6]}")
            records.append((layer0, x0, y0, layer1, x1, y1, current))
    if not records:
        raise InputError(f"{path}: no current records")
    return records


# analysis of one net

def rect_gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], 0) + max(a[1] - b[3], b[1] - a[3], 0)


# Each source box of the solver lies on one pad's bond pad, and its nodes on
# every layer are held at the supply, so each record that leaves the box
# carries current out of it on VDD and into it on VSS, never back. The pad's
# current is then the sum over the records that cross the box's edge.
def pad_currents(net, records, sources, pads):
    if not pads:
        return {}
    found = {}
    for layer, box in sources:
        pad = min(pads, key=lambda name: min(rect_gap(box, pin[1:]) for pin in pads[name]))
        if pad in found:
            raise InputError(f"{net}: two source boxes of the run lie nearest {pad}")
        found[pad] = [box, 0.0, 0]
    for pad in pads:
        if pad not in found:
            raise InputError(f"{net}: no source box of the run lies on the bond pad of {pad}")
    boxes = list(found.values())
    for _, x0, y0, _, x1, y1, current in records:
        for entry in boxes:
            box = entry[0]
            inside0 = box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
            inside1 = box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
            if inside0 != inside1:
                entry[1] += current
                entry[2] += 1
    for pad, (box, current, count) in found.items():
        if count == 0:
            raise InputError(f"{net}: no current record leaves the source box of {pad}")
    return {pad: current for pad, (_, current, _) in found.items()}


def analyse_net(net, records, geometry, limits, routing, cut_between, factor, pad_pattern, solver, kit):
    dbu = geometry["dbu"]
    bucket = round(BUCKET_UM * dbu)
    level = {name: index for index, name in enumerate(routing)}

    # wires, via metal and pins, by layer
    shapes = {}
    kinds = []

    def index_for(layer):
        if layer not in shapes:
            shapes[layer] = RectIndex(bucket)
        return shapes[layer]

    shape_rects = []
    for layer, x0, y0, x1, y1 in geometry["wires"]:
        index_for(layer).add((x0, y0, x1, y1), len(kinds))
        kinds.append("wire")
        shape_rects.append((layer, x0, y0, x1, y1))
    definitions = geometry["via_definitions"]
    via_boxes = []
    for name, x, y in geometry["vias"]:
        definition = definitions[name]
        box = None
        for layer, x0, y0, x1, y1 in definition["metal"]:
            index_for(layer).add((x + x0, y + y0, x + x1, y + y1), len(kinds))
            kinds.append("via")
            shape_rects.append((layer, x + x0, y + y0, x + x1, y + y1))
            box = (x + x0, y + y0, x + x1, y + y1) if box is None else (
                min(box[0], x + x0), min(box[1], y + y0), max(box[2], x + x1), max(box[3], y + y1))
        via_boxes.append(box)
    pads = defaultdict(list)
    for kind, instance, layer, x0, y0, x1, y1 in geometry["pins"]:
        index_for(layer).add((x0, y0, x1, y1), len(kinds))
        kinds.append("pin")
        shape_rects.append((layer, x0, y0, x1, y1))
        if kind.startswith("PAD") and fnmatch.fnmatch(instance, pad_pattern):
            pads[instance].append((layer, x0, y0, x1, y1))

    wires, via_records = [], []
    for record in records:
        (via_records if record[0] != record[3] else wires).append(record)

    # wire records: width of the narrowest shape across the flow
    judged = []
    pin_only = [0, 0.0, None]
    groups = defaultdict(list)
    for layer, x0, y0, _, x1, y1, current in wires:
        index = shapes.get(layer)
        if index is None:
            raise InputError(f"{net}: current on {layer}, where the net has no shape")
        at_start = index.containing(x0, y0)
        at_end = index.containing(x1, y1)
        if not at_start or not at_end:
            x, y = (x0, y0) if not at_start else (x1, y1)
            raise InputError(f"{net}: {layer} node ({x / dbu:.3f}, {y / dbu:.3f}) lies on none of the net's shapes")
        along_x = abs(x1 - x0) > abs(y1 - y0)
        grid_start = [i for i in at_start if kinds[index.rects[i][4]] != "pin"]
        grid_end = [i for i in at_end if kinds[index.rects[i][4]] != "pin"]
        if not grid_start and not grid_end:
            pin_only[0] += 1
            if current > pin_only[1]:
                pin_only[1:] = [current, (layer, (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)]
            continue

        # A record from the grid into a cell's pin is taken at the grid's width.
        candidates = [i for i in grid_start if i in grid_end] or grid_start + grid_end

        def across(i):
            x0_, y0_, x1_, y1_, shape = index.rects[i]
            return (y1_ - y0_ if along_x else x1_ - x0_, shape)

        width, shape = min(across(i) for i in candidates)
        if width <= 0:
            raise InputError(f"{net}: {layer} shape of zero width at ({x0 / dbu:.3f}, {y0 / dbu:.3f})")
        start, end = (min(x0, x1), max(x0, x1)) if along_x else (min(y0, y1), max(y0, y1))
        item = {"layer": layer, "x": (x0 + x1) / 2 / dbu, "y": (y0 + y1) / 2 / dbu,
                "current": current, "width": width / dbu, "shape": shape,
                "ends": ((x0, y0), (x1, y1))}
        groups[(shape, along_x)].append((start, end, current, item))
        judged.append(item)

    # Records that run side by side in one shape share its width, so the
    # current across a section is the sum of every record spanning it.
    for members in groups.values():
        starts = sorted((start, current) for start, _, current, _ in members)
        ends = sorted((end, current) for _, end, current, _ in members)
        start_keys = [value for value, _ in starts]
        end_keys = [value for value, _ in ends]
        start_sums, end_sums = [0.0], [0.0]
        for _, current in starts:
            start_sums.append(start_sums[-1] + current)
        for _, current in ends:
            end_sums.append(end_sums[-1] + current)
        for start, end, current, item in members:
            middle = (start + end) / 2
            started = start_sums[bisect.bisect_left(start_keys, middle)]
            ended = end_sums[bisect.bisect_right(end_keys, middle)]
            spanning = started - ended
            item["section"] = max(current, spanning)

    items = []
    for item in judged:
        density = SCALE * item["section"] * 1e3 / item["width"]
        limit = limits[item["layer"]]
        item.update(kind="wire", density=density, limit=limit, unit="mA/um",
                    ratio=density / (BAR * limit), blacks=density / (factor * limit))
        items.append(item)

    # via records: each cut goes to the nearest record of its cut layer
    by_cut = defaultdict(list)
    record_index = defaultdict(lambda: RectIndex(bucket))
    for layer0, x0, y0, layer1, x1, y1, current in via_records:
        low, high = sorted((layer0, layer1), key=lambda name: level[name])
        if level[high] - level[low] != 1 or (low, high) not in cut_between:
            raise InputError(f"{net}: record joins {layer0} and {layer1}, which no single cut layer joins")
        cut = cut_between[(low, high)]
        position = len(by_cut[cut])
        by_cut[cut].append({"layer": cut, "x": (x0 + x1) / 2 / dbu, "y": (y0 + y1) / 2 / dbu,
                            "current": current, "cuts": 0, "vias": defaultdict(int),
                            "ends": ((x0, y0), (x1, y1)), "nodes": ((layer0, x0, y0), (layer1, x1, y1))})
        for x, y in ((x0, y0), (x1, y1)):
            record_index[cut].add((x, y, x, y), position)

    reach = CUT_REACH_UM * dbu
    span = range(-math.ceil(reach / bucket), math.ceil(reach / bucket) + 1)
    for via_number, (name, x, y) in enumerate(geometry["vias"]):
        definition = definitions[name]
        for layer, cx0, cy0, cx1, cy1 in definition["cuts"]:
            if layer not in limits:
                raise InputError(f"{net}: via {name} has cuts on {layer}, which has no DC limit in the LEF")
            cut_x, cut_y = x + (cx0 + cx1) / 2, y + (cy0 + cy1) / 2
            best, best_distance = None, None
            index = record_index.get(layer)
            if index is not None:
                bx, by = int(cut_x // bucket), int(cut_y // bucket)
                seen = set()
                for dx in span:
                    for dy in span:
                        for i in index.cells.get((bx + dx, by + dy), ()):
                            position = index.rects[i][4]
                            if position in seen:
                                continue
                            seen.add(position)
                            record = by_cut[layer][position]
                            distance = max(math.hypot(cut_x - ex, cut_y - ey) for ex, ey in record["ends"])
                            if best_distance is None or distance < best_distance:
                                best, best_distance = record, distance
            if best is None or best_distance > reach:
                raise InputError(f"{net}: {layer} cut at ({cut_x / dbu:.3f}, {cut_y / dbu:.3f}) has no current record")
            best["cuts"] += 1
            best["vias"][via_number] += 1

    # PSM merges the nodes of neighbouring cuts, so records that share a node
    # are judged together: their current over their cuts.
    for cut, records_of_cut in by_cut.items():
        limit = limits.get(cut)
        if limit is None:
            raise InputError(f"{cut} has no DC limit in the LEF")
        parent = list(range(len(records_of_cut)))

        def root(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        first_at = {}
        for position, record in enumerate(records_of_cut):
            for node in record["nodes"]:
                other = first_at.setdefault(node, position)
                parent[root(position)] = root(other)
        clusters = defaultdict(list)
        for position, record in enumerate(records_of_cut):
            clusters[root(position)].append(record)
        for members in clusters.values():
            cuts = sum(record["cuts"] for record in members)
            current = sum(record["current"] for record in members)
            if cuts == 0:
                record = members[0]
                raise InputError(f"{net}: {cut} record at ({record['x']:.3f}, {record['y']:.3f}) matches no cut of the database")
            vias = defaultdict(int)
            for record in members:
                for via_number, count in record["vias"].items():
                    vias[via_number] += count
            worst = max(members, key=lambda record: record["current"])
            density = SCALE * current * 1e3 / cuts
            items.append({"kind": "via", "layer": cut, "x": worst["x"], "y": worst["y"], "current": current,
                          "cuts": cuts, "records": len(members), "vias": vias, "density": density,
                          "limit": limit, "unit": "mA/cut", "ratio": density / (BAR * limit),
                          "blacks": density / (factor * limit)})

    # ring entries beside the supply pads
    delivered = pad_currents(net, records, solver["sources"], pads)
    judged_by_layer = defaultdict(list)
    for item in judged:
        judged_by_layer[item["layer"]].append(item)
    entries = []
    for pad in sorted(pads):
        pins = pads[pad]
        entry_shapes = set()
        for shape, (layer, x0, y0, x1, y1) in enumerate(shape_rects):
            if kinds[shape] != "wire":
                continue
            for pin_layer, px0, py0, px1, py1 in pins:
                if pin_layer == layer and x0 <= px1 and px0 <= x1 and y0 <= py1 and py0 <= y1:
                    entry_shapes.add(shape)
        if not entry_shapes:
            raise InputError(f"{net}: no grid wire reaches the pin of {pad}")

        wires_in_entry = [item for item in items if item["kind"] == "wire" and item["shape"] in entry_shapes]
        entry_vias = set()
        for via_number, box in enumerate(via_boxes):
            if box is None:
                continue
            for shape in entry_shapes:
                _, x0, y0, x1, y1 = shape_rects[shape]
                if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]:
                    entry_vias.add(via_number)
        via_items = [item for item in items if item["kind"] == "via" and entry_vias & set(item["vias"])]
        entries.append({
            "pad": pad, "net": net,
            "layer": shape_rects[min(entry_shapes)][0],
            "width": entry_width(pins, [shape_rects[shape] for shape in entry_shapes]) / dbu,
            "current": SCALE * delivered[pad] * 1e3,
            "wire": max(wires_in_entry, key=lambda item: item["ratio"], default=None),
            "cuts": sum(item["cuts"] for item in via_items),
            "via": max(via_items, key=lambda item: item["ratio"], default=None),
            "shapes": [shape_rects[shape] for shape in entry_shapes],
            "array_numbers": sorted(entry_vias),
            "arrays": [array_figures(net, number, geometry, by_cut, judged_by_layer, shapes, kinds, kit, factor,
                                     limits) for number in sorted(entry_vias)],
        })
    ring_paths(entries, geometry, shape_rects, kinds, routing, kit)
    return items, entries, pin_only, len(wires), len(via_records)


# The ring's resistance from each pad's entry to the nearest strap landing
# each way round, on the top layer's closed ring. It is attached to every
# entry, and left out where the net has no closed ring.
def ring_paths(entries, geometry, shape_rects, kinds, routing, kit):
    dbu = geometry["dbu"]
    layers = {layer for layer, *_ in geometry["wires"]}
    layer = max(layers, key=routing.index) if layers else None
    sheet = kit["technology LEF"].get(layer)
    wires = sorted((wire for wire in geometry["wires"] if wire[0] == layer),
                   key=lambda wire: -max(wire[3] - wire[1], wire[4] - wire[2]))
    across = [wire for wire in wires[:4] if wire[3] - wire[1] > wire[4] - wire[2]]
    upright = [wire for wire in wires[:4] if wire[3] - wire[1] <= wire[4] - wire[2]]
    if sheet is None or len(across) != 2 or len(upright) != 2:
        return
    south, north = sorted(across, key=lambda wire: wire[2])
    west, east = sorted(upright, key=lambda wire: wire[1])
    width = min(min(wire[3] - wire[1], wire[4] - wire[2]) for wire in wires[:4])
    left, right = (west[1] + west[3]) / 2, (east[1] + east[3]) / 2
    bottom, top = (south[2] + south[4]) / 2, (north[2] + north[4]) / 2
    if (min(south[1], north[1]) > left + width or max(south[3], north[3]) < right - width
            or min(west[2], east[2]) > bottom + width or max(west[4], east[4]) < top - width):
        return
    span_x, span_y = right - left, top - bottom
    perimeter = 2 * (span_x + span_y)

    def position(x, y):
        gaps = {"south": abs(y - bottom), "east": abs(x - right), "north": abs(y - top), "west": abs(x - left)}
        side = min(gaps, key=gaps.get)
        x, y = min(max(x, left), right), min(max(y, bottom), top)
        return side, {"south": x - left, "east": span_x + y - bottom, "north": span_x + span_y + right - x,
                      "west": 2 * span_x + span_y + top - y}[side], gaps[side]

    # a via under a pad's own entry shape joins the pad to the ring, not the ring to a strap
    entry_arrays = set()
    for entry in entries:
        for number in entry["array_numbers"]:
            name, x, y = geometry["vias"][number]
            definition = geometry["via_definitions"][name]
            for metal, x0, y0, x1, y1 in definition["metal"]:
                if metal == definition["bottom"] and any(
                        rect[0] == metal and x + x0 < rect[3] and rect[1] < x + x1 and y + y0 < rect[4] and rect[2] < y + y1
                        for rect in entry["shapes"]):
                    entry_arrays.add(number)
    landings = []
    counts = {side: 0 for side in ("north", "south", "east", "west")}
    for number, (name, x, y) in enumerate(geometry["vias"]):
        definition = geometry["via_definitions"][name]
        if definition["top"] != layer or number in entry_arrays:
            continue
        side, place, gap = position(x, y)
        if gap <= width / 2:
            landings.append(place)
            counts[side] += 1
    if not landings:
        return
    for entry in entries:
        rects = [rect for rect in entry["shapes"] if any(
            rect[1] <= wire[3] and wire[1] <= rect[3] and rect[2] <= wire[4] and wire[2] <= rect[4]
            for wire in wires[:4])] or entry["shapes"]
        x = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
        y = sum((rect[2] + rect[4]) / 2 for rect in rects) / len(rects)
        side, place, _ = position(x, y)
        ahead = min((landing - place) % perimeter for landing in landings)
        behind = min((place - landing) % perimeter for landing in landings)
        ohms = [sheet * length / width for length in (ahead, behind)]
        both = ohms[0] * ohms[1] / (ohms[0] + ohms[1]) if min(ohms) > 0 else 0.0
        entry["ring"] = {"layer": layer, "width": width / dbu, "sheet": sheet, "side": side,
                         "lengths": (ahead / dbu, behind / dbu), "ohms": ohms, "parallel": both,
                         "landings": counts}


# one entry array cut by cut, at the worst of the kit's two resistance sets
def array_figures(net, number, geometry, by_cut, judged, shapes, kinds, kit, factor, limits):
    dbu = geometry["dbu"]
    name, x, y = geometry["vias"][number]
    definition = geometry["via_definitions"][name]
    layers = (definition["bottom"], definition["top"])
    cut_layers = {cut[0] for cut in definition["cuts"]}
    if len(cut_layers) != 1:
        raise InputError(f"{net}: via {name} has cuts on {len(cut_layers)} layers")
    cut_layer = cut_layers.pop()
    cuts = [((x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu) for _, x0, y0, x1, y1 in definition["cuts"]]
    plates = []
    for layer in layers:
        rects = [rect for rect in definition["metal"] if rect[0] == layer]
        if not rects:
            raise InputError(f"{net}: via {name} has no metal on {layer}")
        plates.append(((x + min(r[1] for r in rects)) / dbu, (y + min(r[2] for r in rects)) / dbu,
                       (x + max(r[3] for r in rects)) / dbu, (y + max(r[4] for r in rects)) / dbu))

    # the edges beyond which the net's metal goes on, other than pins
    open_edges = []
    for layer, (x0, y0, x1, y1) in zip(layers, plates):
        edges = []
        for side in SIDES:
            points = []
            for fraction in (0.25, 0.5, 0.75):
                along_x = x0 + fraction * (x1 - x0)
                along_y = y0 + fraction * (y1 - y0)
                points.append({"west": (x0 - PROBE_UM, along_y), "east": (x1 + PROBE_UM, along_y),
                               "south": (along_x, y0 - PROBE_UM), "north": (along_x, y1 + PROBE_UM)}[side])
            index = shapes.get(layer)
            if index and any(kinds[index.rects[i][4]] != "pin"
                             for px, py in points for i in index.containing(round(px * dbu), round(py * dbu))):
                edges.append(side)
        open_edges.append(edges)

    # The array's current is the sum of the run's via records whose lower node
    # lies on it. Current passing by on a plate is the largest record beside it
    # less the array's own, which is exact for a plate with two leads.
    x0, y0, x1, y1 = plates[0]
    slack = PROBE_UM / 2
    current = sum(record["current"] for record in by_cut.get(cut_layer, ())
                  for layer, ex, ey in record["nodes"] if layer == layers[0]
                  and x0 - slack <= ex / dbu <= x1 + slack and y0 - slack <= ey / dbu <= y1 + slack)
    if current == 0:
        raise InputError(f"{net}: no {cut_layer} record lies on via {name} at ({x / dbu:.2f}, {y / dbu:.2f})")
    passing = []
    for layer, (x0, y0, x1, y1) in zip(layers, plates):
        near = [item["section"] for item in judged.get(layer, ()) if any(
            x0 - PROBE_UM <= ex / dbu <= x1 + PROBE_UM and y0 - PROBE_UM <= ey / dbu <= y1 + PROBE_UM
            for ex, ey in item["ends"])]
        passing.append(max(max(near, default=0.0) - current, 0.0))

    worst, used = None, None
    for label, values in kit.items():
        missing = [layer for layer in (*layers, cut_layer) if layer not in values]
        if missing:
            raise InputError(f"kit {label}: no resistance for {', '.join(missing)}")
        shares = cut_shares(cuts, plates, open_edges, [values[layer] for layer in layers], values[cut_layer])
        if shares is None:
            raise InputError(f"{net}: via {name} at ({x / dbu:.2f}, {y / dbu:.2f}) has metal going on "
                             f"from neither plate")
        amperes = current * shares["array"] + passing[0] * shares[0] + passing[1] * shares[1]
        if worst is None or amperes > worst:
            worst, used = amperes, label
    limit = limits[cut_layer]
    worst_ma = SCALE * worst * 1e3
    return {"name": name.split(":", 1)[-1], "x": x / dbu, "y": y / dbu, "cut": cut_layer, "cuts": len(cuts),
            "mean": SCALE * current * 1e3 / len(cuts), "worst": worst_ma, "set": used,
            "edges": open_edges, "passing": [SCALE * value * 1e3 for value in passing],
            "ratio": worst_ma / (BAR * limit), "blacks": worst_ma / (factor * limit), "limit": limit}


# the entry's width along the pad's edge, which the pin's long side follows
def entry_width(pins, entry_rects):
    layers = {rect[0] for rect in entry_rects}
    _, x0, y0, x1, y1 = max((pin for pin in pins if pin[0] in layers),
                            key=lambda pin: (pin[3] - pin[1]) * (pin[4] - pin[2]))
    along_x = x1 - x0 >= y1 - y0
    return max(rect[3] - rect[1] if along_x else rect[4] - rect[2] for rect in entry_rects)


# report

def location(item):
    return f"({item['x']:.2f}, {item['y']:.2f})"


def describe(item):
    if item["kind"] == "wire":
        return (f"{item['section'] * SCALE * 1e3:8.3f} mA over {item['width']:7.2f} um = "
                f"{item['density']:7.3f} mA/um")
    return f"{item['current'] * SCALE * 1e3:8.3f} mA over {item['cuts']:4d} cuts = {item['density']:7.3f} mA/cut"


def report(results, factor, worst_count):
    print(f"currents at {SCALE} times the sign-off workload; bar {BAR} of the LEF limit; "
          f"Black's-law limit {factor:.3f} of it (15 years at 125 C)")
    print()
    print("ring entries at the supply pads")
    print(f"  {'pad':16} {'net':4} {'layer':10} {'width um':>8} {'pad mA':>8} {'entry mA/um':>11} "
          f"{'bar':>5} {'Black':>6} {'cuts':>5} {'mA/cut':>7} {'bar':>5} {'Black':>6}")
    for net, (_, entries, _, _, _, _) in results.items():
        for entry in entries:
            wire, via = entry["wire"], entry["via"]
            wire_text = (f"{wire['density']:11.3f} {wire['ratio']:5.0%} {wire['blacks']:6.0%}"
                         if wire else f"{'-':>11} {'-':>5} {'-':>6}")
            via_text = (f"{entry['cuts']:5d} {via['density']:7.3f} {via['ratio']:5.0%} {via['blacks']:6.0%}"
                        if via else f"{'-':>5} {'-':>7} {'-':>5} {'-':>6}")
            print(f"  {entry['pad']:16} {net:4} {entry['layer']:10} {entry['width']:8.1f} "
                  f"{entry['current']:8.1f} {wire_text} {via_text}")
    print()
    print("entry arrays cut by cut (share of the bar, share of the Black's-law limit)")
    print(f"  {'pad':16} {'array':34} {'at':>18} {'cuts':>5} {'mean mA/cut':>11} {'worst mA/cut':>12} "
          f"{'bar':>5} {'Black':>6}  {'worst with':14} leads (bottom / top)")
    for net, (_, entries, _, _, _, _) in results.items():
        for entry in entries:
            if not entry["arrays"]:
                print(f"  {entry['pad']:16} none, the entry joins the ring on its own layer, {entry['layer']}")
            for array in entry["arrays"]:
                at = f"({array['x']:.2f}, {array['y']:.2f})"
                leads = " / ".join(",".join(side[0].upper() for side in edges) or "-" for edges in array["edges"])
                print(f"  {entry['pad']:16} {array['name']:34} {at:>18} {array['cuts']:5d} {array['mean']:11.3f} "
                      f"{array['worst']:12.3f} {array['ratio']:5.0%} {array['blacks']:6.0%}  {array['set']:14} {leads}")
    print("  Each array is two plates and its cuts, solved for the worst single pair of leads and the largest")
    print("  current passing on each plate, at the kit's technology LEF and typical ITF resistances.")
    print()
    print("ring path from each entry to the nearest strap landing, each way round")
    for net, (_, entries, _, _, _, _) in results.items():
        rings = [entry["ring"] for entry in entries if "ring" in entry]
        if len(rings) != len(entries):
            print(f"  {net}: not derived, the net has no closed ring with strap landings on its top layer")
            continue
        ring = rings[0]
        counts = ", ".join(f"{side} {count}" for side, count in ring["landings"].items())
        print(f"  {net}: {ring['layer']} ring {ring['width']:.1f} um wide at {ring['sheet']} ohm/sq; "
              f"landings on the ring: {counts}")
        for entry in entries:
            ring = entry["ring"]
            print(f"    {entry['pad']:16} {ring['side']:6} {ring['lengths'][0]:7.0f} and {ring['lengths'][1]:7.0f} um, "
                  f"{ring['ohms'][0]:6.3f} and {ring['ohms'][1]:6.3f} ohm, {ring['parallel']:6.3f} ohm in parallel, "
                  f"{entry['current']:6.1f} mA")
        sides = {"east", "west"}
        if ring["landings"]["east"] == ring["landings"]["west"] == 0:
            outer = [entry["ring"]["parallel"] for entry in entries if entry["ring"]["side"] in sides]
            inner = [entry["ring"]["parallel"] for entry in entries if entry["ring"]["side"] not in sides]
            if outer and inner:
                print(f"    The straps land on the ring only along its north and south sides, so an east or west "
                      f"pad reaches the core")
                print(f"    through {min(outer):.3f} to {max(outer):.3f} ohm of ring, against at most "
                      f"{max(inner):.3f} ohm for a north or south pad, and delivers less of the rail's current.")
    print()
    print("worst items by layer (share of the bar, share of the Black's-law limit)")
    for net, (items, _, pin_only, wires, vias, _) in results.items():
        by_layer = defaultdict(list)
        for item in items:
            by_layer[item["layer"]].append(item)
        print(f"  {net}: {wires} wire and {vias} via records")
        if pin_only[0]:
            layer, x, y = pin_only[2]
            print(f"    {pin_only[0]} records lie inside cell, memory or pad pins and are not judged, the largest "
                  f"{pin_only[1] * SCALE * 1e3:.3f} mA on {layer} at ({x:.2f}, {y:.2f})")
        for layer in sorted(by_layer, key=lambda name: -max(item["ratio"] for item in by_layer[name])):
            worst = sorted(by_layer[layer], key=lambda item: -item["ratio"])[:worst_count]
            over = sum(1 for item in by_layer[layer] if item["ratio"] > 1)
            between = sum(1 for item in by_layer[layer] if item["ratio"] <= 1 < item["blacks"])
            print(f"    {layer:10} {len(by_layer[layer]):7d} items, limit {worst[0]['limit']:g} {worst[0]['unit']}, "
                  f"{over} over the bar, {between} over the Black's-law limit only")
            for item in worst:
                print(f"      {describe(item)}  {item['ratio']:5.0%} {item['blacks']:6.0%}  at {location(item)}")


# The pads of a rail must deliver what its cells and macros draw in the same
# solve, their powers over the solver's supply voltage at the same scale.
def pad_sums(results):
    lines, failures = [], []
    for net, (_, entries, _, _, _, solver) in results.items():
        if not entries:
            continue
        pads = sum(entry["current"] for entry in entries)
        total = SCALE * solver["watts"] / solver["volts"] * 1e3
        error = pads / total - 1
        text = (f"{net}: pads {pads:.2f} mA against {total:.2f} mA drawn by the rail's "
                f"{solver['instances']} cells and macros ({error:+.2%})")
        lines.append(text)
        if abs(error) > PAD_SUM_TOLERANCE:
            failures.append(text)
    return lines, failures


def judge_net(net, path, geometry, run, limits, routing, cut_between, factor, pad_patterns, kit):
    if net not in geometry.get("nets", {}):
        raise InputError(f"geometry {path} has no net {net}")
    try:
        net_geometry = dict(geometry["nets"][net], dbu=geometry["dbu"])
        for layer in {wire[0] for wire in net_geometry["wires"]}:
            if layer not in limits:
                raise InputError(f"{net} has wires on {layer}, which has no DC limit in the LEF")
        records = read_currents(os.path.join(run, "ir", f"{net}.current.csv"), geometry["dbu"], routing)
        pattern = pad_patterns.get(net)
        if pattern is None:
            raise InputError(f"no supply pad pattern for {net}")
        solver = read_solver_inputs(run, net)
        result = analyse_net(net, records, net_geometry, limits, routing, cut_between, factor, pattern or "\0",
                             solver, kit)
    except (KeyError, TypeError, ValueError, IndexError) as error:
        raise InputError(f"geometry {path}, net {net}: {type(error).__name__} {error}")
    if pattern and not result[1]:
        raise InputError(f"{net}: no supply pad matches {pattern}")
    return result + (solver,)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--dump-geometry":
        dump_geometry(sys.argv[2], sys.argv[3], sys.argv[4:])
        return 0
    parser = argparse.ArgumentParser(description="Supply EM check on the sign-off run's per-segment currents")
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--odb", help="database the run judged; default: the run's own copy, layout/final.odb")
    parser.add_argument("--geometry", help="grid geometry written earlier, instead of --odb")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--kit", default=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2") if os.environ.get("PDK_ROOT")
                        else None, help="the kit's folder, for the sheet and cut resistances")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pads", nargs="+", default=["VDD=u_pad_vdd_*", "VSS=u_pad_vss_*"],
                        help="NET=PATTERN of the supply pads; NET= for a net fed without pads")
    parser.add_argument("--work", default="build/em", help="folder for the geometry taken from the database")
    parser.add_argument("--worst", type=int, default=5, help="items listed per layer")
    arguments = parser.parse_args()

    for line in power_run_lines(arguments.run):
        print(line)
    print()

    factor = blacks_law_factor()
    try:
        layers = read_lef_layers(arguments.lef)
        if not arguments.kit:
            raise InputError("PDK_ROOT is not set and no --kit is given")
        kit = read_kit_resistances(arguments.kit)
        routing, cut_between = routing_order(layers)
        limits = {layer["name"]: layer["limit"] for layer in layers if layer["limit"] is not None}
        if not all("=" in entry for entry in arguments.pads):
            raise InputError(f"--pads takes NET=PATTERN, not {arguments.pads}")
        pad_patterns = dict(entry.split("=", 1) for entry in arguments.pads)
        if arguments.odb and arguments.geometry:
            raise InputError("give either --odb or --geometry")
        database = arguments.odb or os.path.join(arguments.run, "layout", "final.odb")
        if not arguments.geometry and not os.path.exists(database):
            raise InputError(f"database {database}: missing")
        path = arguments.geometry or geometry_from_database(database, arguments.nets, arguments.work)
        try:
            geometry = json.load(open(path))
        except (OSError, ValueError) as error:
            raise InputError(f"geometry {path}: {error}")
        results = {}
        for net in arguments.nets:
            results[net] = judge_net(net, path, geometry, arguments.run, limits, routing, cut_between,
                                     factor, pad_patterns, kit)
    except InputError as error:
        print(f"FAIL supply EM: cannot judge: {error}")
        return 2

    report(results, factor, arguments.worst)
    sum_lines, sum_failures = pad_sums(results)
    items = [item for net_items, *_ in results.values() for item in net_items]
    over = [item for item in items if item["ratio"] > 1]
    between = [item for item in items if item["ratio"] <= 1 < item["blacks"]]
    worst = max(items, key=lambda item: item["ratio"])
    print()
    print(f"{len(between)} items meet the bar but exceed the Black's-law limit for 15 years at 125 C")
    summary = (f"{len(items)} wires and vias of {', '.join(results)}, worst {worst['ratio']:.0%} of the bar "
               f"({worst['layer']} at {location(worst)})")
    print()
    print(f"pad currents against the rail totals (within {PAD_SUM_TOLERANCE:.0%})")
    for line in sum_lines:
        print(f"  {line}")
    if sum_failures:
        print(f"FAIL supply EM: pad currents do not add up to the rail total: {'; '.join(sum_failures)}")
        return 1
    arrays = [(entry["pad"], array) for _, entries, *_ in results.values() for entry in entries
              for array in entry["arrays"]]
    crowded = [f"{pad} {array['name']} at {array['worst']:.3f} mA/cut" for pad, array in arrays if array["ratio"] > 1]
    if arrays:
        pad, array = max(arrays, key=lambda pair: pair[1]["ratio"])
        print(f"entry arrays: worst cut {array['worst']:.3f} mA, {array['ratio']:.0%} of the bar and "
              f"{array['blacks']:.0%} of the Black's-law limit ({pad}, {array['name']}); "
              f"{sum(1 for _, a in arrays if a['blacks'] > 1)} arrays over the Black's-law limit")
    if crowded:
        print(f"FAIL supply EM: entry array cuts over half the LEF limit: {'; '.join(crowded)}")
        return 1
    if over:
        print(f"FAIL supply EM: {len(over)} items over half the LEF limit; {summary}")
        return 1
    print(f"PASS supply EM: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
