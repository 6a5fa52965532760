#!/usr/bin/env python3
"""What a layout change did to a routed DEF: cells added, removed, resized
and moved, nets whose pins or wires changed, and whether the outline, pins
and supply wiring stayed. It fails when the change reaches beyond what the
caller allows."""

import argparse
import re
import sys


def sections(path):
    """The DEF's die, pins, components, special nets and nets."""
    die = None
    pins = []
    components = {}
    special = []
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                die = stripped
                continue
            match = re.match(r"(PINS|COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                continue
            if stripped.startswith("END ") and section and stripped[4:] == section:
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                entry = [stripped]
            elif entry:
                entry.append(stripped)
            if entry and entry[-1].endswith(";"):
                text = " ".join(entry)
                entry = []
                if section == "PINS":
                    pins.append(text)
                elif section == "SPECIALNETS":
                    special.append(text)
                elif section == "COMPONENTS":
                    fields = text.split()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    components[fields[1]] = (fields[2], place.groups() if place else None)
                elif section == "NETS":
                    name = text.split()[1]
                    head, _, wiring = text.partition("+ ROUTED")
                    nets[name] = (sorted(re.findall(r"\( (\S+) (\S+) \)", head)), wiring)
    if die is None or not components or not nets:
        sys.exit(f"FAIL {path}: no die area, components or nets read")
    return die, pins, components, special, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--fill", default="FILLER", help="prefix of the filler cells' masters")
    parser.add_argument("--max-added", type=int, required=True, help="logic cells that may be added")
    parser.add_argument("--max-nets", type=int, required=True, help="nets whose pins or wires may change")
    parser.add_argument("--supply", action="store_true",
                        help="a grid change: supply wiring and supply pins may change, fillers may not")
    arguments = parser.parse_args()

    old_die, old_pins, old_cells, old_special, old_nets = sections(arguments.old)
    new_die, new_pins, new_cells, new_special, new_nets = sections(arguments.new)

    def is_fill(cells, name):
        return cells[name][0].startswith(arguments.fill)

    added = sorted(name for name in new_cells if name not in old_cells and not is_fill(new_cells, name))
    removed = sorted(name for name in old_cells if name not in new_cells and not is_fill(old_cells, name))
    fill_added = sum(1 for name in new_cells if name not in old_cells and is_fill(new_cells, name))
    fill_removed = sum(1 for name in old_cells if name not in new_cells and is_fill(old_cells, name))
    kept = [name for name in old_cells if name in new_cells]
    fill_changed = sum(1 for name in kept if is_fill(old_cells, name) and old_cells[name] != new_cells[name])
    kept = [name for name in kept if not is_fill(old_cells, name)]
    resized = sorted(name for name in kept if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in kept if old_cells[name][1] != new_cells[name][1])
    nets_added = sorted(name for name in new_nets if name not in old_nets)
    nets_removed = sorted(name for name in old_nets if name not in new_nets)
    repinned = sorted(name for name in old_nets if name in new_nets and old_nets[name][0] != new_nets[name][0])
    rerouted = sorted(name for name in old_nets if name in new_nets and old_nets[name][1] != new_nets[name][1])

    print(f"cells added {len(added)}: {' '.join(added)}")
    for name in added:
        master, place = new_cells[name]
        print(f"  {name} {master} at ({int(place[1]) / 1000:.3f}, {int(place[2]) / 1000:.3f}) um {place[3]}")
    print(f"cells removed {len(removed)}: {' '.join(removed)}")
    print(f"cells resized {len(resized)}: {' '.join(resized)}")
    print(f"cells moved {len(moved)}: {' '.join(moved)}")
    print(f"fillers taken out {fill_removed}, put in {fill_added}, changed in size or place {fill_changed}")
    print(f"nets added {len(nets_added)}: {' '.join(nets_added)}")
    print(f"nets removed {len(nets_removed)}: {' '.join(nets_removed)}")
    print(f"nets with other pins {len(repinned)}: {' '.join(repinned)}")
    print(f"nets with other wires {len(rerouted)}: {' '.join(rerouted)}")
    def supply(pin):
        return re.search(r"\+ USE (POWER|GROUND)", pin) is not None

    same = {"die area": old_die == new_die,
            "signal pins": [p for p in old_pins if not supply(p)] == [p for p in new_pins if not supply(p)],
            "supply pins": [p for p in old_pins if supply(p)] == [p for p in new_pins if supply(p)],
            "supply wiring": old_special == new_special}
    for what, equal in same.items():
        print(f"{what} {'unchanged' if equal else 'CHANGED'}")
    if arguments.supply:
        for old, new in zip(old_special, new_special):
            straps = [len(re.findall(r"M7 \d+ \+ SHAPE STRIPE \( \S+ \S+ \) \( ", text)) for text in (old, new)]
            vias = [len(re.findall(r"\) (via6_7_\w+|grid_eco_via6_7_\w+)", text)) for text in (old, new)]
            print(f"supply net {new.split()[1]}: M7 strap pieces {straps[0]} before, {straps[1]} after; "
                  f"V6 arrays {vias[0]} before, {vias[1]} after")
        del same["supply pins"], same["supply wiring"]
        if fill_added or fill_removed or fill_changed:
            print("FAIL fillers changed in a grid change")
            sys.exit(1)

    changed_nets = set(nets_added) | set(repinned) | set(rerouted) | set(nets_removed)
    faults = []
    if len(added) > arguments.max_added:
        faults.append(f"{len(added)} cells added, allowed {arguments.max_added}")
    if removed or resized or moved:
        faults.append("cells removed, resized or moved")
    if len(changed_nets) > arguments.max_nets:
        faults.append(f"{len(changed_nets)} nets changed, allowed {arguments.max_nets}")
    if not all(same.values()):
        faults.append("outline, pins or supply wiring changed" if not arguments.supply else "outline or signal pins changed")
    if faults:
        print("FAIL " + "; ".join(faults))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
