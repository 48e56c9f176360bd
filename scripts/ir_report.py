#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import heapq
import itertools
import json
import math
import os
import re
import sys
from collections import defaultdict

SCALE = 1.25
LIMIT_PCT = 2.0

# the design plan's IR budget per rail at the peak workload (Power grid, Static
# IR drop), within its 1.6 % of 1.2 V
BUDGET_MV = {"pads and ring": 5.0, "mesh": 10.0, "vias and rails": 4.0}
PEAK_LIMIT_MV = 19.2

ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# layers whose drops are summed from the segment currents
UPPER = ("Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
BUCKET_UM = 10.0

# a cut is matched to a via record whose nodes lie within this distance
CUT_REACH_UM = 12.0

# cell terminals on the worst cell's rail lie within this height of it
RAIL_REACH_UM = 1.9

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def read_log(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("power", "Total power")):
        found = re.findall(rf"^{label}\s*:\s*(\S+)\s*[VW]\s*$", text, re.M)
        if len(found) != 1:
            raise InputError(f"{path}: {len(found)} lines of '{label}', one expected")
        try:
            figures[key] = float(found[0])
        except ValueError:
            raise InputError(f"{path}: '{label}' is {found[0]}")
    return figures


def read_voltages(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header is not the sign-off voltage format: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields, 6 expected")
            try:
                rows.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {row}")
    if not rows:
        raise InputError(f"{path}: no terminal voltages")
    return rows


def worst_terminal(rows, supply, ground):
    drop = (lambda row: row[4]) if ground else (lambda row: supply - row[4])
    row = max(rows, key=drop)
    return drop(row), row


# sign-off's own figure for the net, where the run's report holds one
def reported_drop(run, net):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return None
    try:
        items = json.load(open(path))["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: ir items not read: {error}")
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.search(r"([0-9.]+) mV", item.get("text", ""))
            if not match:
                raise InputError(f"{path}: drop/{net} gives no mV figure: {item.get('text')}")
            return float(match.group(1)) * 1e-3
    raise InputError(f"{path}: no item drop/{net}")


# The power run behind the grid checks, from the run's report and power
# folder. The grid checks still judge without it, so a missing record is
# stated rather than failed.
def power_run_lines(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return [f"sign-off power run: {run} holds no report.json, so its mode, corner and workload are not known"]
    try:
        report = json.load(open(path))
        items = {item["name"]: item.get("text", "") for item in report["checks"]["power"]["items"]}
        figures = report.get("figures", {})
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"sign-off power run: {path}: power check not read ({type(error).__name__} {error})"]

    lines = []
    total = re.search(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    workload = figures.get("workload_ns")
    length = f"{workload / 1e3:,.2f} us" if isinstance(workload, (int, float)) else "length not recorded"
    if total:
        lines.append(f"sign-off power run {run}: mode {total.group(3)}, corner {total.group(4)}, "
                     f"workload {total.group(2)} over {length}, {total.group(1)} mW")
    else:
        lines.append(f"sign-off power run {run}: mode, corner and workload not read from its power item "
                     f"'{items.get('total', 'missing')}'")

    annotated = re.search(r"([0-9.]+) %.*?of (\d+) pins", items.get("annotated", ""))
    pins_log = os.path.join(run, "power", "power.log")
    unannotated = os.path.join(run, "power", "unannotated.txt")
    count = None
    if os.path.exists(pins_log) and os.path.exists(unannotated):
        found = re.findall(r"^PINS (\d+)$", open(pins_log).read(), re.M)
        if len(found) == 1:
            pins = int(found[0])
            missing = sum(1 for line in open(unannotated) if line.strip())
            count = (pins - missing, pins)
    if count:
        lines.append(f"  activity annotated on {count[0]} of {count[1]} pins ({100 * count[0] / count[1]:.1f} %), "
                     f"from power/power.log and power/unannotated.txt")
    elif annotated:
        lines.append(f"  activity annotated on {annotated.group(1)} % of {annotated.group(2)} pins "
                     f"(the count itself is not in the run folder)")
    else:
        lines.append(f"  activity annotation not read from '{items.get('annotated', 'missing')}'")

    database = next(((name, digest) for name, digest in inputs.items() if name.endswith(".odb")), None)
    commit = report.get("commit")
    origin = f"commit {commit}" if commit else "commit not recorded in the run folder"
    if database:
        origin += f"; database {database[0]}, sha256 {database[1][:12]}"
    lines.append(f"  {origin}")
    return lines


# technology LEF resistances: per square for routing layers, per cut for cuts

def read_resistances(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"technology LEF {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    resistances = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", match.group(2), re.M)
        if found:
            resistances[match.group(1)] = float(found.group(1))
    missing = [layer for layer in UPPER if layer not in resistances]
    if missing:
        raise InputError(f"{path}: no RESISTANCE for {', '.join(missing)}")
    return resistances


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
        return [index for index in self.cells.get((x // self.bucket, y // self.bucket), ())
                if self.rects[index][0] <= x <= self.rects[index][2] and self.rects[index][1] <= y <= self.rects[index][3]]


def read_records(path, dbu):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    upper, stacks = [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise InputError(f"{path}: header is not the sign-off current format: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise InputError(f"{path}:{number}: {len(row)} fields, 7 expected")
            if row[0] == row[3] and row[0] not in UPPER:
                continue
            try:
                nodes = [(row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu)),
                         (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))]
                current = float(row[6])
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {row}")
            if row[0] in UPPER and row[3] in UPPER:
                upper.append((nodes[0], nodes[1], current))
            if row[0] != row[3]:
                stacks.append((nodes[0], nodes[1], current))
    if not upper:
        raise InputError(f"{path}: no segments on {', '.join(UPPER)}")
    return upper, stacks


# The via stack under a strap node, each level taken as one array: the
# current of its records over its cuts.
def stack_drop(node, wire, stacks, geometry, resistances):
    reach = round(1.0 * geometry["dbu"])

    def inside(x, y):
        return wire[0] <= x <= wire[2] and abs(y - node[2]) <= reach

    current = defaultdict(float)
    for a, b, amps in stacks:
        if inside(a[1], a[2]) and inside(b[1], b[2]):
            current[tuple(sorted((a[0], b[0]), key=ROUTING.index))] += amps
    cuts, cut_layer = defaultdict(int), {}
    for name, x, y in geometry["vias"]:
        if inside(x, y):
            definition = geometry["via_definitions"][name]
            pair = (definition["bottom"], definition["top"])
            cuts[pair] += len(definition["cuts"])
            cut_layer[pair] = definition["cuts"][0][0]
    if not current or set(current) != set(cuts):
        return None
    drop = 0.0
    for pair, amps in current.items():
        if cut_layer[pair] not in resistances:
            raise InputError(f"technology LEF has no RESISTANCE for {cut_layer[pair]}")
        drop += amps * resistances[cut_layer[pair]] / cuts[pair]
    return drop


# The upper grid as a graph whose edge weights are the drops I x R of its
# segments. A wire segment takes the widest shape holding both its ends. The
# solver merges the nodes of neighbouring cuts, so each via array is taken as
# one: its records' current over its cuts, the same drop on every record.
def upper_graph(records, geometry, resistances):
    dbu = geometry["dbu"]
    bucket = round(BUCKET_UM * dbu)
    shapes = defaultdict(lambda: RectIndex(bucket))
    strap = defaultdict(lambda: RectIndex(bucket))
    for layer, x0, y0, x1, y1 in geometry["wires"]:
        if layer in UPPER:
            shapes[layer].add((x0, y0, x1, y1), "wire")
            strap[layer].add((x0, y0, x1, y1), "wire")
    cuts = defaultdict(list)
    for name, x, y in geometry["vias"]:
        definition = geometry["via_definitions"][name]
        for layer, x0, y0, x1, y1 in definition["metal"]:
            if layer in UPPER:
                shapes[layer].add((x + x0, y + y0, x + x1, y + y1), "via")
        for layer, x0, y0, x1, y1 in definition["cuts"]:
            if layer in UPPER:
                cuts[layer].append((x + (x0 + x1) / 2, y + (y0 + y1) / 2))
    for _, _, layer, x0, y0, x1, y1 in geometry["pins"]:
        if layer in UPPER:
            shapes[layer].add((x0, y0, x1, y1), "pin")

    level = {name: index for index, name in enumerate(UPPER)}
    parent = {}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    vias = defaultdict(list)
    for index, (a, b, _) in enumerate(records):
        if a[0] != b[0]:
            low, high = sorted((a[0], b[0]), key=level.get)
            if level[high] - level[low] != 2:
                raise InputError(f"record joins {a[0]} and {b[0]}, which no single cut layer joins")
            vias[UPPER[level[low] + 1]].append(index)
            for node in (a, b):
                parent.setdefault(node, node)
            parent[root(a)] = root(b)

    array_current = defaultdict(float)
    array_cuts = defaultdict(int)
    reach = CUT_REACH_UM * dbu
    span = range(-math.ceil(reach / bucket), math.ceil(reach / bucket) + 1)
    for cut, members in vias.items():
        index = RectIndex(bucket)
        for member in members:
            a, b, current = records[member]
            array_current[root(a)] += current
            index.add((min(a[1], b[1]), min(a[2], b[2]), max(a[1], b[1]), max(a[2], b[2])), member)
        for cx, cy in cuts[cut]:
            best = None
            bx, by = int(cx // bucket), int(cy // bucket)
            for dx in span:
                for dy in span:
                    for position in index.cells.get((bx + dx, by + dy), ()):
                        a, b, _ = records[index.rects[position][4]]
                        distance = max(math.hypot(cx - a[1], cy - a[2]), math.hypot(cx - b[1], cy - b[2]))
                        if best is None or distance < best[0]:
                            best = (distance, index.rects[position][4])
            if best is None or best[0] > reach:
                raise InputError(f"{cut} cut at ({cx / dbu:.3f}, {cy / dbu:.3f}) has no current record")
            array_cuts[root(records[best[1]][0])] += 1

    graph = defaultdict(list)
    weights = []
    for a, b, current in records:
        if a[0] != b[0]:
            array = root(a)
            if array_cuts[array] == 0:
                raise InputError(f"via record at ({a[1] / dbu:.3f}, {a[2] / dbu:.3f}) matches no cut of the geometry")
            low = min(a[0], b[0], key=level.get)
            weight = array_current[array] * resistances[UPPER[level[low] + 1]] / array_cuts[array]
        else:
            index = shapes[a[0]]
            along_x = abs(b[1] - a[1]) >= abs(b[2] - a[2])
            held = set(index.containing(a[1], a[2])) & set(index.containing(b[1], b[2]))
            if not held:
                held = set(index.containing((a[1] + b[1]) // 2, (a[2] + b[2]) // 2))
            if not held:
                raise InputError(f"{a[0]} segment ({a[1] / dbu:.3f}, {a[2] / dbu:.3f}) to "
                                 f"({b[1] / dbu:.3f}, {b[2] / dbu:.3f}) lies on none of the net's shapes")
            width = max(index.rects[i][3] - index.rects[i][1] if along_x else index.rects[i][2] - index.rects[i][0]
                        for i in held)
            length = abs(b[1] - a[1]) + abs(b[2] - a[2])
            weight = current * resistances[a[0]] * length / width
        graph[a].append((b, len(weights)))
        graph[b].append((a, len(weights)))
        weights.append(weight)
    return graph, weights, strap


# Drops from the pad cells' terminals along the steepest path: the least sum
# of I x R to each node, which is its drop when the resistances are right.
def upper_drops(graph, weights, start):
    counter = itertools.count()
    heap = [(drop, next(counter), node, None) for node, drop in start.items()]
    heapq.heapify(heap)
    drops, previous = {}, {}
    while heap:
        drop, _, node, before = heapq.heappop(heap)
        if node in drops:
            continue
        drops[node] = drop
        previous[node] = before
        for other, edge in graph[node]:
            if other not in drops:
                heapq.heappush(heap, (drop + weights[edge], next(counter), other, node))
    return drops, previous


def divide(net, run, geometry_path, geometry, resistances, rows, supply, ground, pad_pattern):
    dbu = geometry["dbu"]
    drop_of = (lambda voltage: voltage) if ground else (lambda voltage: supply - voltage)
    records, stack_records = read_records(os.path.join(run, "ir", f"{net}.current.csv"), dbu)
    graph, weights, strap = upper_graph(records, geometry, resistances)

    # start: the upper-layer nodes on each supply pad cell's pins
    terminal = {row[0]: row for row in rows}
    pads = defaultdict(list)
    kinds = {}
    for kind, instance, layer, x0, y0, x1, y1 in geometry["pins"]:
        kinds[instance] = kind
        if kind.startswith("PAD") and fnmatch.fnmatch(instance, pad_pattern) and layer in UPPER:
            pads[instance].append((layer, x0, y0, x1, y1))
    if not pads:
        raise InputError(f"{geometry_path}: no pad cell of {net} matches {pad_pattern}")
    by_layer = defaultdict(list)
    for node in graph:
        by_layer[node[0]].append(node)
    start, pad_of = {}, {}
    for pad, pins in pads.items():
        row = terminal.get(pad)
        if row is None:
            raise InputError(f"{net}.voltage.csv has no terminal of the pad cell {pad}")
        for layer, x0, y0, x1, y1 in pins:
            for node in by_layer[layer]:
                if x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                    start[node] = drop_of(row[4])
                    pad_of[node] = pad
    if not start:
        raise InputError(f"{net}: no grid segment reaches the pins of {', '.join(sorted(pads))}")
    drops, previous = upper_drops(graph, weights, start)

    worst_drop, worst = worst_terminal(rows, supply, ground)
    cell_x, cell_y = round(worst[2] * dbu), round(worst[3] * dbu)

    # strap point: the node on a strap wire nearest the worst terminal, on
    # TopMetal1 for a cell and on the Metal5 straps for a memory
    layers = ("Metal5",) if kinds.get(worst[0]) == "BLOCK" else ("TopMetal1",)
    candidates = [node for layer in layers for node in by_layer[layer]
                  if node in drops and strap[layer].containing(node[1], node[2])]
    if not candidates:
        raise InputError(f"{net}: no {' or '.join(layers)} strap node reached from the pads")
    strap_node = min(candidates, key=lambda node: math.hypot(node[1] - cell_x, node[2] - cell_y))

    wire = max((strap[strap_node[0]].rects[i] for i in strap[strap_node[0]].containing(strap_node[1], strap_node[2])),
               key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))

    def path_to(node):
        path = []
        while node is not None:
            path.append(node)
            node = previous[node]
        return path[::-1]

    # ring point: where the strap above the cell meets the ring, at the end
    # with the smaller drop. A strap with no joint of its own, or one fed past
    # it, takes the last ring node on the steepest path instead.
    along_y = wire[3] - wire[1] >= wire[2] - wire[0]
    middle = (wire[1] + wire[3]) / 2 if along_y else (wire[0] + wire[2]) / 2
    ends = defaultdict(list)
    for a, b, _ in records:
        if {a[0], b[0]} != {"TopMetal1", "TopMetal2"} or strap_node[0] != "TopMetal1":
            continue
        low, high = (a, b) if a[0] == "TopMetal1" else (b, a)
        if wire[0] <= low[1] <= wire[2] and wire[1] <= low[2] <= wire[3] and high in drops:
            ends[(low[2] if along_y else low[1]) > middle].append(high)
    joints = sorted((min(drops[node] for node in nodes), min(nodes, key=drops.get)) for nodes in ends.values())
    if joints and joints[0][0] <= drops[strap_node]:
        ring_node = joints[0][1]
        ring_how = "where the strap above the cell meets the ring, at its end with the smaller drop"
    else:
        ring = [node for node in path_to(strap_node) if node[0] == "TopMetal2"]
        if not ring:
            raise InputError(f"{net}: the path from the pads to the strap point at "
                             f"({strap_node[1] / dbu:.2f}, {strap_node[2] / dbu:.2f}) crosses no TopMetal2")
        ring_node = ring[-1]
        ring_how = "where the steepest path to the strap point leaves TopMetal2"
    feed = path_to(ring_node)[0]

    # rail under the strap point: the least drop among the cell terminals
    # under the strap wire and on the worst terminal's rail
    under = [row for row in rows
             if wire[0] <= row[2] * dbu <= wire[2] and abs(row[3] - worst[3]) <= RAIL_REACH_UM
             and wire[1] <= row[3] * dbu <= wire[3]]
    rail = min(under, key=lambda row: drop_of(row[4])) if under else None
    stack = stack_drop(strap_node, wire, stack_records, geometry, resistances) if strap_node[0] == "TopMetal1" else None

    # the strap estimate against the rail under every stack of the net
    checked = missed = 0
    largest = 0.0
    index = defaultdict(list)
    for row in rows:
        index[(int(row[2] // BUCKET_UM), int(row[3] // BUCKET_UM))].append(row)
    stacks = [node for node in by_layer["TopMetal1"] if node in drops and strap["TopMetal1"].containing(node[1], node[2])]
    for node in stacks:
        if not any(other[0] == "Metal5" for other, _ in graph[node]):
            continue
        x, y = node[1] / dbu, node[2] / dbu
        near = [row for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for row in index.get((int(x // BUCKET_UM) + dx, int(y // BUCKET_UM) + dy), ())
                if abs(row[2] - x) <= 5.0 and abs(row[3] - y) <= RAIL_REACH_UM]
        if not near:
            continue
        checked += 1
        excess = drops[node] - min(drop_of(row[4]) for row in near)
        if excess > 1e-5:
            missed += 1
            largest = max(largest, excess)

    return {
        "worst": worst, "worst_drop": worst_drop, "pad": pad_of[feed], "pad_drop": start[feed],
        "ring": ring_node, "ring_drop": drops[ring_node], "ring_how": ring_how,
        "other_end": joints[1][0] if len(joints) > 1 else None,
        "strap": strap_node, "strap_drop": drops[strap_node],
        "rail": rail, "rail_drop": drop_of(rail[4]) if rail else None, "stack": stack,
        "checked": checked, "missed": missed, "largest": largest, "dbu": dbu,
    }


def print_division(net, division):
    dbu = division["dbu"]
    worst = division["worst"]
    ring, strap, rail = division["ring"], division["strap"], division["rail"]
    print(f"  {net}: worst terminal {worst[0]}/{worst[1]} at ({worst[2]:.2f}, {worst[3]:.2f}), "
          f"{division['worst_drop'] * 1e3:.3f} mV")
    points = [
        ("pad source", f"{division['pad']} bond pad", 0.0,
         "the run's ideal source on the bond pad"),
        ("pad cell", f"{division['pad']}", division["pad_drop"],
         "its terminal in the voltage file"),
        ("ring point", f"{ring[0]} ({ring[1] / dbu:.2f}, {ring[2] / dbu:.2f})", division["ring_drop"],
         f"I x R from the pad cell, {division['ring_how']}"
         + (f" (the other end {division['other_end'] * 1e3:.3f} mV)" if division["other_end"] is not None else "")),
        ("strap point", f"{strap[0]} ({strap[1] / dbu:.2f}, {strap[2] / dbu:.2f})", division["strap_drop"],
         "I x R from the pad cells, the strap node nearest the cell"),
    ]
    if rail:
        points.append(("rail under it", f"{rail[0]}/{rail[1]} ({rail[2]:.2f}, {rail[3]:.2f})", division["rail_drop"],
                       "least drop in the voltage file under the strap on the cell's rail"))
    points.append(("cell terminal", f"{worst[0]}/{worst[1]}", division["worst_drop"], "the voltage file"))
    for name, where, drop, how in points:
        print(f"    {name:13} {drop * 1e3:7.3f} mV  {where:44} {how}")

    parts = [("pads and ring", division["ring_drop"]),
             ("mesh", division["strap_drop"] - division["ring_drop"]),
             ("vias and rails", division["worst_drop"] - division["strap_drop"])]
    print(f"    {'part':15} {'mV':>7} {'budget mV':>10} {'of budget':>10}")
    for name, drop in parts:
        note = ""
        if name == "vias and rails" and rail:
            own = (f" (its own I x R {division['stack'] * 1e3:.3f})" if division["stack"] is not None
                   else " (its own I x R not read)")
            note = (f"  stack {(division['rail_drop'] - division['strap_drop']) * 1e3:.3f}{own}, "
                    f"rail {(division['worst_drop'] - division['rail_drop']) * 1e3:.3f}")
        print(f"    {name:15} {drop * 1e3:7.3f} {BUDGET_MV[name]:10.1f} {100 * drop * 1e3 / BUDGET_MV[name]:9.0f}%{note}")
    budget = sum(BUDGET_MV.values())
    print(f"    {'total':15} {division['worst_drop'] * 1e3:7.3f} {budget:10.1f} "
          f"{100 * division['worst_drop'] * 1e3 / budget:9.0f}%  (limit {PEAK_LIMIT_MV} mV at the peak workload)")
    if division["checked"] and not division["missed"]:
        print(f"    the strap's estimated drop stays below the rail's under it at all {division['checked']} stacks")
    elif division["checked"]:
        print(f"    the strap's estimated drop stays below the rail's under it at "
              f"{division['checked'] - division['missed']} of {division['checked']} stacks, and exceeds it "
              f"by at most {division['largest'] * 1e3:.3f} mV at the others")
    else:
        print("    the strap's estimated drop is compared with no rail: no cell terminal lies under a stack")
    return parts


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times the sign-off workload's power")
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/NET.log and NET.voltage.csv")
    parser.add_argument("--geometry", default="build/hrx_chip/grid/supply_geometry.json",
                        help="grid geometry that the EM check writes from the run's database")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-net", default="VDD", help="net whose voltage the percentages refer to")
    parser.add_argument("--pads", nargs="+", default=["VDD=u_pad_vdd_*", "VSS=u_pad_vss_*"],
                        help="NET=PATTERN of the supply pad cells")
    arguments = parser.parse_args()

    for line in power_run_lines(arguments.run):
        print(line)
    print()

    try:
        if arguments.power_net not in arguments.nets:
            raise InputError(f"{arguments.power_net} is not among {arguments.nets}")
        logs = {net: read_log(os.path.join(arguments.run, "ir", f"{net}.log")) for net in arguments.nets}
        supply = logs[arguments.power_net]["supply"]
        if supply <= 0:
            raise InputError(f"{arguments.power_net} supply of {supply} V")
        rows, voltages = [], {}
        for net in arguments.nets:
            ground = logs[net]["supply"] == 0
            voltages[net] = read_voltages(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"))
            terminal = worst_terminal(voltages[net], supply, ground)
            reported = reported_drop(arguments.run, net)
            drop = max(logs[net]["worst"], terminal[0], reported or 0.0)
            rows.append((net, logs[net]["power"], drop, reported, terminal))
    except InputError as error:
        print(f"FAIL IR drop: cannot judge: {error}")
        return 2

    # The grid is resistive and the cells are current loads, so the drop
    # scales linearly with the workload's power.
    print(f"static drop of the sign-off run, scaled linearly to {SCALE} times its power; "
          f"limit {LIMIT_PCT}% of {supply:.2f} V")
    print(f"  {'net':4} {'power mW':>9} {'drop mV':>8} {'sign-off mV':>11} {'at 1.25 mV':>10} {'%':>6}  worst terminal")
    worst = None
    for net, power, drop, reported, (terminal_drop, row) in rows:
        scaled = SCALE * drop
        percent = 100 * scaled / supply
        reported_text = f"{reported * 1e3:11.2f}" if reported is not None else f"{'-':>11}"
        print(f"  {net:4} {power * 1e3:9.2f} {drop * 1e3:8.2f} {reported_text} {scaled * 1e3:10.2f} {percent:6.3f}  "
              f"{row[0]}/{row[1]} ({row[2]:.2f}, {row[3]:.2f}), {terminal_drop * 1e3:.2f} mV")
        if worst is None or percent > worst[1]:
            worst = (net, percent)

    print()
    print("division of the drop to the worst terminal at the run's own power, against the design plan's budget "
          "(Power grid, Static IR drop); only the total is judged")
    print(f"  I x R sums use the segment currents of ir/NET.current.csv, the shapes of {arguments.geometry} "
          f"and the technology LEF's resistances")
    try:
        try:
            geometry = json.load(open(arguments.geometry))
        except (OSError, ValueError) as error:
            raise InputError(f"geometry {arguments.geometry}: {error}")
        resistances = read_resistances(arguments.lef)
        if not all("=" in entry for entry in arguments.pads):
            raise InputError(f"--pads takes NET=PATTERN, not {arguments.pads}")
        patterns = dict(entry.split("=", 1) for entry in arguments.pads)
        unclosed = []
        for net in arguments.nets:
            if net not in geometry.get("nets", {}):
                raise InputError(f"geometry {arguments.geometry} has no net {net}")
            if net not in patterns:
                raise InputError(f"no supply pad pattern for {net}")
            net_geometry = dict(geometry["nets"][net], dbu=geometry["dbu"])
            division = divide(net, arguments.run, arguments.geometry, net_geometry, resistances, voltages[net],
                              supply, logs[net]["supply"] == 0, patterns[net])
            parts = print_division(net, division)
            negative = [name for name, drop in parts if drop < -1e-6]
            if division["rail"] and division["rail_drop"] < division["strap_drop"] - 1e-6:
                negative.append("stack")
            if negative:
                unclosed.append(f"{net} {', '.join(negative)}")
    except InputError as error:
        print(f"FAIL IR drop: cannot divide: {error}")
        return 2
    except (KeyError, TypeError, ValueError, IndexError) as error:
        print(f"FAIL IR drop: cannot divide: {type(error).__name__} {error}")
        return 2
    if unclosed:
        print(f"FAIL IR drop: the division does not close, negative parts: {'; '.join(unclosed)}")
        return 2

    summary = f"worst {worst[1]:.3f}% on {worst[0]} at {SCALE} times the workload's power (limit {LIMIT_PCT}%)"
    if worst[1] > LIMIT_PCT:
        print(f"FAIL IR drop: {summary}")
        return 1
    print(f"PASS IR drop: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
