"""Compares the signal wiring of an ECO's layout with its start.

Every net whose wires or vias differ is listed with the metal and via layers
that changed, and every net that the ECO removed. The check fails when a net is rerouted that the ECO's report
does not name as new or as having changed pins, so that a neighbour pushed
aside by the router is always named, and when the ECO changed a cell.
"""

import argparse
import re
import sys

VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
              "VIA78": "V7", "VIA89": "V8"}


def read_def(path):
    """Returns {net: (pins, wiring)} for the signal nets and {instance: line} for the components."""
    nets = {}
    components = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1].replace("\\", "")
            if section == "components":
                components[name] = text
                continue
            head, _, wiring = text.partition("+ ROUTED")
            pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
            nets[name] = (pins, wiring)
    return nets, components


def segments(wiring):
    """Wire segments and vias of one net, each as (layer, text)."""
    found = set()
    for part in re.split(r"\bNEW\b", wiring):
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        text = " ".join(tokens)
        vias = re.findall(r"\) (VIA\d\d)\S*", part)
        # A via alone at a point draws its own pads, not a wire on its layer
        if not vias or part.count("(") > 1 or "RECT" in part:
            found.add((layer, text))
        for via in vias:
            found.add((VIA_LAYERS.get(via, via), text))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--pushed", action="append", default=[],
                        help="a net that the router is known to push aside, wires only (repeatable)")
    args = parser.parse_args()

    named = set()
    with open(args.report) as report:
        for line in report:
            if line.startswith("nets with changed pins"):
                named.update(line.split(":", 1)[1].split())
            if line.startswith("spare output nets removed"):
                named.update(line.split(":", 1)[1].split())
            match = re.match(r"\s+(ring_eco_\S+)\s+fanout", line)
            if match:
                named.add(match.group(1))
    if not named:
        sys.exit(f"FAIL: {args.report} names no new or changed net")

    start_nets, start_cells = read_def(args.start)
    final_nets, final_cells = read_def(args.final)

    status = 0
    if start_cells != final_cells:
        changed = sorted(set(start_cells.items()) ^ set(final_cells.items()))
        print(f"FAIL: {len(changed)} component lines differ, first {changed[0][0]}")
        status = 1

    removed = sorted(set(start_nets) - set(final_nets))
    rerouted = {}
    for name in sorted(final_nets):
        before = start_nets.get(name, (frozenset(), ""))
        after = final_nets.get(name, (frozenset(), ""))
        if before == after:
            continue
        difference = segments(before[1]) ^ segments(after[1])
        layers = sorted({layer for layer, _ in difference})
        rerouted[name] = (before[0] != after[0], layers)

    unnamed = [name for name in list(rerouted) + removed if name not in named and name not in args.pushed]
    for name in args.pushed:
        if name not in rerouted:
            print(f"FAIL: {name} is listed as pushed aside, but its wiring is unchanged")
            status = 1
        elif rerouted[name][0]:
            print(f"FAIL: {name} is listed as pushed aside, but its pins changed")
            status = 1
    all_layers = sorted({layer for _, layers in rerouted.values() for layer in layers})
    print(f"nets rerouted {len(rerouted)}: {sum(1 for pins, _ in rerouted.values() if pins)} with changed pins, "
          f"{len(unnamed)} not named by the ECO")
    print(f"layers changed: {' '.join(all_layers)}")
    for name, (pins, layers) in sorted(rerouted.items()):
        kind = "pins" if pins else "pushed aside" if name in args.pushed else "wires"
        print(f"  {name:32s} {kind:12s} {' '.join(layers)}")
    print(f"nets removed {len(removed)}: {' '.join(removed)}")
    missing = sorted(named - set(rerouted) - set(removed))
    if missing:
        print(f"note: {len(missing)} nets that the ECO names kept their wiring: {' '.join(missing)}")
    if unnamed:
        print(f"FAIL: rerouted but not named by the ECO: {' '.join(sorted(unnamed))}")
        status = 1
    if status == 0:
        print("pass")
    return status


if __name__ == "__main__":
    sys.exit(main())
