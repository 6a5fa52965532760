#!/usr/bin/env python3
"""Static drop of the top's grid over the demux, with the demux's current
drawn where the demux's own analysis draws it from its M6 supply straps."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

STEP_UM = 0.05
# The injection nodes sit on the strap's end points and its middle, or on an
# array's node beside them
INJECTION_REACH_UM = 0.3
# Half the widest V6 array
ARRAY_REACH_UM = 0.272
# The model must give the command's own figure from the command's own
# injections before its figure for the spread current is believed.
MODEL_TOLERANCE = 0.05


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_segments(path):
    if not path.is_file():
        fail(f"no current report {path}")
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or not header[0].startswith("Node0"):
            fail(f"{path} does not start with its header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except ValueError:
                fail(f"{path}:{number}: not a number")


def layer_ohms(script):
    if not script.is_file():
        fail(f"no analysis script {script}")
    match = re.search(r"set ::so::ohms \[list (.*)\]", script.read_text())
    if not match:
        fail(f"{script} gives no layer resistances")
    values = match.group(1).replace('"', "").split()
    return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}


def demux_outline(top_def, demux_def):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_def).group(1))
    place = re.search(r"- u_demux rxl_demux \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", top_def)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", demux_def)
    if not place or not die:
        fail("the demux's place or outline is not in the layouts (placed north, die from the origin)")
    origin = (int(place.group(1)) / units, int(place.group(2)) / units)
    size = (int(die.group(1)) / units, int(die.group(2)) / units)
    return origin, size


def strap_width(demux_def):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", demux_def).group(1))
    widths = re.findall(r"M6 (\d+) \+ SHAPE STRIPE", demux_def)
    if not widths:
        fail("the demux layout has no M6 straps")
    return int(max(set(widths), key=widths.count)) / units


def v6_arrays(top_def, net):
    """Cuts of each V6 array of a supply net, by its place in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_def).group(1))
    vias = top_def.partition("\nVIAS ")[2].partition("\nEND VIAS")[0]
    cuts = {}
    for name, body in re.findall(r"- (\S+)(.*?);", vias, re.S):
        if "LAYERS M6 V6 M7" in body:
            rows, columns = re.search(r"ROWCOL (\d+) (\d+)", body).groups()
            cuts[name] = int(rows) * int(columns)
    special = top_def.partition("\nSPECIALNETS ")[2].partition("\nEND SPECIALNETS")[0]
    wiring = re.search(rf"- {net} (.*?);", special, re.S)
    if not cuts or not wiring:
        fail(f"no V6 arrays or no wiring of {net} in the top's layout")
    arrays = {}
    for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", wiring.group(1)):
        if name in cuts:
            arrays[(int(x), int(y))] = cuts[name]
    return arrays, units


def solve(length, sheet, width, crossings, sinks):
    # One strap as a resistor ladder, held at the supply at each crossing
    # with the top's M7 through its via (place, resistance)
    count = int(round(length / STEP_UM)) + 1
    conductance = width / (sheet * STEP_UM)
    matrix = np.zeros((count, count))
    index = np.arange(count - 1)
    matrix[index, index] += conductance
    matrix[index + 1, index + 1] += conductance
    matrix[index, index + 1] -= conductance
    matrix[index + 1, index] -= conductance
    for x, via in crossings:
        node = min(count - 1, max(0, int(round(x / STEP_UM))))
        matrix[node, node] += 1.0 / via
    currents = np.zeros(count)
    for x, amps in sinks:
        currents[min(count - 1, max(0, int(round(x / STEP_UM))))] += amps
    if not crossings:
        fail("a strap with current has no crossing with the top's grid")
    return np.linalg.solve(matrix, currents)


def check_net(net, args, origin, size, width, limit):
    top_ir = args.top / "ir"
    ohms = layer_ohms(top_ir / f"{net}.tcl")
    sheet = ohms["M6"]
    arrays, units = v6_arrays(args.top_def.read_text(), net)

    report = json.loads((args.top / "report.json").read_text())
    item = next((i for i in report["checks"]["ir"]["items"] if i["name"] == f"drop/{net}"), None)
    if item is None:
        fail(f"the top's report has no drop/{net}")
    figure = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", item["text"])
    if not figure:
        fail(f"unread drop/{net}: {item['text']}")
    command_mv = float(figure.group(2))
    supply = re.search(r'set ::so::volts "([\d.]+)"', (top_ir / f"{net}.tcl").read_text())
    if not supply:
        fail(f"{net}.tcl gives no supply voltage")
    volts = float(supply.group(1))

    def inside(x, y):
        return origin[0] <= x <= origin[0] + size[0] and origin[1] <= y <= origin[1] + size[1]

    # The command's own figure at the demux, its worst node there
    demux_mv = None
    with (top_ir / f"{net}.voltage.csv").open() as handle:
        for row in csv.reader(handle):
            if row and row[0] == "u_demux":
                try:
                    demux_mv = abs((volts if net == "VDD" else 0.0) - float(row[5])) * 1e3
                except (IndexError, ValueError):
                    fail(f"unread u_demux row in {net}.voltage.csv: {row}")
    if demux_mv is None:
        fail(f"no u_demux row in {net}.voltage.csv")

    # Crossings with the top's M7, and every M6 node's current
    crossings = defaultdict(set)
    incident = defaultdict(lambda: defaultdict(float))
    via_nodes = defaultdict(set)
    for layer0, x0, y0, layer1, x1, y1, amps in read_segments(top_ir / f"{net}.current.csv"):
        if not inside(x0, y0):
            continue
        y = round(y0 - origin[1], 3)
        if {layer0, layer1} == {"M6", "M7"}:
            place = (x0, y0) if layer0 == "M6" else (x1, y1)
            # The analysis may put an array's node on the strap's end point
            # rather than on the array's centre, within the array.
            x = round(place[0] * units)
            y_place = round(place[1] * units)
            near = [(abs(ax - x), count) for (ax, ay), count in arrays.items()
                    if ay == y_place and abs(ax - x) <= ARRAY_REACH_UM * units]
            cut_count = min(near)[1] if near else None
            if cut_count is None:
                fail(f"{net}: no V6 array in the layout at the crossing ({place[0]}, {place[1]})")
            node = round(place[0] - origin[0], 3)
            crossings[y].add((node, ohms["V6"] / cut_count))
            via_nodes[y].add(node)
            incident[y][node] += amps
        elif layer0 == layer1 == "M6" and y0 == y1:
            incident[y][round(x0 - origin[0], 3)] += amps
            incident[y][round(x1 - origin[0], 3)] += amps
    straps = sorted(crossings)
    if not straps:
        fail(f"no crossing of the top's M7 with the demux's M6 on {net}")

    # The command's injections
    # Each injection node is the lowest point of its net around it, so every
    # segment at it carries current into it. The node is the strap's end or
    # middle, or the array node that the analysis merged it into.
    ends = (0.0, size[0] / 2, size[0])
    model_worst = 0.0
    for y in straps:
        sinks = []
        for end in ends:
            near = [x for x in incident[y] if abs(x - end) <= INJECTION_REACH_UM]
            plain = [x for x in near if x not in via_nodes[y]]
            chosen = min(plain or near, key=lambda x: abs(x - end), default=None)
            if chosen is not None:
                sinks.append((chosen, incident[y][chosen]))
        if sinks:
            model_worst = max(model_worst, solve(size[0], sheet, width, sorted(crossings[y]), sinks).max())
    model_mv = model_worst * 1e3
    print(f"{net}: the command's injections give {model_mv:.2f} mV in this model, the command reads {demux_mv:.2f} mV "
          f"at the demux ({command_mv:.1f} mV over the whole top)")
    if abs(model_mv - demux_mv) > MODEL_TOLERANCE * demux_mv:
        fail(f"{net}: the model does not reproduce the command's figure")

    # The demux's own current, from its M5 to M6 vias
    spread = defaultdict(list)
    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, amps in read_segments(args.demux / "ir" / f"{net}.current.csv"):
        if {layer0, layer1} == {"M5", "M6"}:
            strap = min(straps, key=lambda s: abs(s - y0))
            spread[strap].append((x0, abs(amps)))
            total += abs(amps)
    if total <= 0.0:
        fail(f"no current from the demux's own analysis on {net}")
    worst = (0.0, None)
    for y in straps:
        if spread[y]:
            drop = solve(size[0], sheet, width, sorted(crossings[y]), spread[y])
            node = int(np.argmax(drop))
            if drop[node] > worst[0]:
                worst = (drop[node], (origin[0] + node * STEP_UM, origin[1] + y))
    drop, place = worst
    percent = 100.0 * drop / volts
    verdict = "pass" if percent <= limit else "FAIL"
    print(f"{net}: {total * 1e3:.1f} mA over {len(straps)} straps, worst {drop * 1e3:.2f} mV ({percent:.2f}%, "
          f"at most {limit}%) at ({place[0]:.2f}, {place[1]:.3f}): {verdict}")
    return percent <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--demux", type=Path, required=True, help="the demux's sign-off folder")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--demux-def", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.top_def, args.demux_def, args.limits, args.top / "report.json"):
        if not path.is_file():
            fail(f"missing {path}")
    limit = tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"]
    top_def = args.top_def.read_text()
    demux_def = args.demux_def.read_text()
    origin, size = demux_outline(top_def, demux_def)
    width = strap_width(demux_def)

    results = [check_net(net, args, origin, size, width, limit) for net in ("VDD", "VSS")]
    if not all(results):
        fail("the top's drop over the demux is over its limit")
    print("PASS  the top's drop over the demux, with the demux's own current")


if __name__ == "__main__":
    main()
