#!/usr/bin/env python3
"""Pins of the top in revision B against revision A, supply pins included."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        return (min(s[1] for s in self.shapes), min(s[2] for s in self.shapes),
                max(s[3] for s in self.shapes), max(s[4] for s in self.shapes))


def place(shapes, status_line, path, number):
    match = re.fullmatch(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;?", status_line)
    if not match or match.group(4) not in ORIENTATIONS:
        fail(f"{path}:{number}: cannot read the pin's place: {status_line}")
    x0, y0 = int(match.group(2)), int(match.group(3))
    turn = ORIENTATIONS[match.group(4)]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        placed.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    return placed


def read_def(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    die = None
    units = None
    pins = {}
    declared = None
    section = False
    pin = None
    shapes = []
    with path.open() as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}:{number}: the die is not a rectangle: {line}")
                    die = tuple(numbers)
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    section = True
                continue
            if line == "END PINS":
                break
            if line.startswith("- "):
                if shapes:
                    fail(f"{path}:{number}: shapes of {pin.name} without a place")
                match = re.match(r"- (\S+) \+ NET \S+", line)
                if not match:
                    fail(f"{path}:{number}: cannot read the pin: {line}")
                pin = Pin(match.group(1))
                if pin.name in pins:
                    fail(f"{path}:{number}: {pin.name} twice")
                pins[pin.name] = pin
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    pin.use = use.group(1)
            elif line.startswith("+ USE ") and pin is not None:
                pin.use = line.split()[2].rstrip(";")
            elif line == "+ PORT":
                if shapes:
                    fail(f"{path}:{number}: a port of {pin.name} without a place")
            elif line.startswith("+ LAYER "):
                match = re.fullmatch(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not match or pin is None:
                    fail(f"{path}:{number}: cannot read the shape: {line}")
                shapes.append((match.group(1), *(int(match.group(k)) for k in range(2, 6))))
            elif re.match(r"\+ (FIXED|PLACED|COVER) ", line):
                if pin is None or not shapes:
                    fail(f"{path}:{number}: a place without shapes: {line}")
                pin.shapes.extend(place(shapes, line, path, number))
                shapes = []
            elif line.startswith("+ DIRECTION") or line.startswith("+ SPECIAL"):
                continue
            else:
                fail(f"{path}:{number}: cannot read the line: {line}")
    if units is None or die is None:
        fail(f"{path}: no units or die area")
    if declared is None:
        fail(f"{path}: no PINS section")
    if line != "END PINS":
        fail(f"{path}: the PINS section does not end")
    if shapes:
        fail(f"{path}: shapes of {pin.name} without a place")
    if len(pins) != declared:
        fail(f"{path}: {len(pins)} pins read, {declared} declared")
    for pin in pins.values():
        if not pin.shapes:
            fail(f"{path}: {pin.name} has no shape")
    return units, die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = pin.box()
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path, help="revision A's DEF")
    parser.add_argument("--new", required=True, type=Path, help="revision B's DEF")
    parser.add_argument("--east-shift", required=True, type=float, help="um the east edge moves west")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--own-straps-from", type=float,
                        help="um: supply shapes that start at or above it follow each revision's demux, "
                             "and are listed but not compared")
    args = parser.parse_args()

    units, old_die, old_pins = read_def(args.old)
    new_units, new_die, new_pins = read_def(args.new)
    if new_units != units:
        fail(f"DEF units {units} and {new_units}")
    shift = round(args.east_shift * units)
    if old_die[2] - new_die[2] != shift or old_die[:2] != new_die[:2] or old_die[3] != new_die[3]:
        fail(f"die {old_die} and {new_die}: only the east edge may move, by {args.east_shift} um")

    faults = []
    if set(old_pins) != set(new_pins):
        for name in sorted(set(old_pins) - set(new_pins)):
            faults.append(f"{name} is gone")
        for name in sorted(set(new_pins) - set(old_pins)):
            faults.append(f"{name} is new")

    # Signal pins by edge
    counts = defaultdict(int)
    east_old = []
    east_new = []
    for name, old in sorted(old_pins.items()):
        if old.use in ("POWER", "GROUND") or name not in new_pins:
            continue
        new = new_pins[name]
        edges = edge_of(old, old_die)
        if len(edges) != 1:
            faults.append(f"{name} lies on {len(edges)} edges of revision A's die")
            continue
        edge = edges[0]
        counts[edge] += 1
        if edge == "east":
            moved = [(layer, x0 - shift, y0, x1 - shift, y1) for layer, x0, y0, x1, y1 in old.shapes]
            if sorted(new.shapes) != sorted(moved):
                faults.append(f"east pin {name} is not revision A's shifted by {args.east_shift} um: {old.shapes} and {new.shapes}")
            if edge_of(new, new_die) != ["east"]:
                faults.append(f"east pin {name} is off the new east edge")
            east_old.append((old.box()[1], name))
            east_new.append((new.box()[1], name))
        elif sorted(new.shapes) != sorted(old.shapes):
            faults.append(f"{edge} pin {name} moved: {old.shapes} to {new.shapes}")
    old_order = [name for _, name in sorted(east_old)]
    new_order = [name for _, name in sorted(east_new)]
    if old_order != new_order:
        first = next(index for index, pair in enumerate(zip(old_order, new_order)) if pair[0] != pair[1])
        faults.append(f"east pins change order at position {first}: {old_order[first]} and {new_order[first]}")

    # Supply pins
    # Straps that follow each revision's own demux are set aside first.
    if args.own_straps_from is not None:
        low = round(args.own_straps_from * units)
        for pins, label in ((old_pins, "A"), (new_pins, "B")):
            for name, pin in pins.items():
                if pin.use not in ("POWER", "GROUND"):
                    continue
                own = [shape for shape in pin.shapes if shape[2] >= low and shape[4] - shape[2] > units]
                pin.shapes = [shape for shape in pin.shapes if shape not in own]
                for shape in own:
                    print(f"revision {label} {name}: own strap x = {shape[1] / units} to {shape[3] / units} um, "
                          f"y = {shape[2] / units} to {shape[4] / units} um")
    supplies = 0
    for name, old in sorted(old_pins.items()):
        if old.use not in ("POWER", "GROUND"):
            continue
        supplies += 1
        new = new_pins.get(name)
        if new is None:
            continue
        layers = {shape[0] for shape in old.shapes + new.shapes}
        if layers != {args.supply_layer}:
            faults.append(f"supply pin {name} has shapes on {sorted(layers)}")
        if sorted(old.shapes) != sorted(new.shapes):
            lost = len(set(old.shapes) - set(new.shapes))
            gained = len(set(new.shapes) - set(old.shapes))
            faults.append(f"supply pin {name}: {lost} shapes of revision A missing, {gained} new")
        beyond = [shape for shape in old.shapes + new.shapes if shape[3] > new_die[2]]
        if beyond:
            faults.append(f"supply pin {name} has {len(beyond)} shapes east of x = {new_die[2] / units} um")
        straps = sorted({shape[1] for shape in new.shapes if shape[4] - shape[2] > old_die[3] // 2})
        if not straps:
            faults.append(f"supply pin {name} has no strap")
            continue
        print(f"{name}: {len(new.shapes)} shapes on {args.supply_layer}, {len(straps)} of them straps "
              f"from x = {straps[0] / units} to {straps[-1] / units} um")
    if supplies == 0:
        faults.append("no supply pin in revision A")

    print(f"signal pins: {counts['west']} west, {counts['north']} north, {counts['south']} south, "
          f"{counts['east']} east; {supplies} supply pins")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} pin faults between {args.old} and {args.new}")
    if counts["east"] == 0:
        fail("no east pin to compare")
    print(f"PASS  every pin in place; the east pins moved {args.east_shift} um west in the same order")


if __name__ == "__main__":
    main()
