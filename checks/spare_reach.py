#!/usr/bin/env python3
"""Count a level's spare cells and hold their reach from its registers to a budget."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import spare_cells  # noqa: E402
from spare_cells import FLOP, KIT_CELL, ReadError  # noqa: E402

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def box_distance(point, box):
    x, y = point
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def point_distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def farthest(registers, targets, distance, budget):
    # The register whose nearest target is farthest, that target, and how many are over budget
    worst = (-1.0, None, None)
    over = 0
    for name, point in registers:
        nearest = min((distance(point, where), target) for target, where in targets)
        over += nearest[0] > budget
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    return (*worst, over)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--rev", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, with lef/")
    parser.add_argument("--max-group-um", type=float, required=True)
    parser.add_argument("--max-flop-um", type=float, required=True)
    args = parser.parse_args()

    print(f"spare reach of {args.level} revision {args.rev} on {args.def_file}")
    try:
        masters = spare_cells.read_lef(args.platform)
        _, components, connectivity = spare_cells.read_def(args.def_file)
    except ReadError as error:
        fail(str(error))
        return verdict()

    # Cells by kind
    groups = defaultdict(dict)
    registers = []
    macros = Counter()
    area = {"spare": 0.0, "logic": 0.0}
    left_out = Counter()
    for name, component in components.items():
        master = masters.get(component.master)
        if master is None:
            if KIT_CELL.match(component.master):
                fail(f"no kit LEF gives the size of {component.master} ({name})")
            else:
                macros[component.master] += 1
            continue
        if component.x is None:
            fail(f"{name} ({component.master}) is not placed")
            continue
        if master.kind in ("CORE WELLTAP", "CORE SPACER"):
            left_out["taps" if master.kind == "CORE WELLTAP" else "fill and decap cells"] += 1
            continue
        size = master.width * master.height
        area["logic"] += size
        spare = spare_cells.spare_name(name)
        if spare:
            groups[spare[0]][spare[1]] = name
            area["spare"] += size
        elif FLOP.match(component.master):
            registers.append((name, component.centre(masters)))

    if not groups:
        fail("the layout holds no spare cell")
    if not registers:
        fail("the layout holds no register of its own logic")
    if failures:
        return verdict()

    # Every group holds the same cells
    kinds = {group: frozenset(cells) for group, cells in groups.items()}
    usual, _ = Counter(kinds.values()).most_common(1)[0]
    for group in sorted(groups):
        missing, extra = sorted(usual - kinds[group]), sorted(kinds[group] - usual)
        if missing or extra:
            fail(f"group {group} is not complete:" + (f" missing {', '.join(missing)}" if missing else "")
                 + (f" extra {', '.join(extra)}" if extra else ""))
    gaps = sorted(set(range(max(groups) + 1)) - set(groups))
    if gaps:
        fail(f"missing groups {', '.join(map(str, gaps))} of those numbered 0 to {max(groups)}")

    # Counts, with each spare flop's clock traced to its port
    cell_count = sum(len(cells) for cells in groups.values())
    flops = [name for cells in groups.values() for name in cells.values() if FLOP.match(components[name].master)]
    clocks = Counter()
    for name in flops:
        port, _ = spare_cells.trace_to_port(connectivity, masters, connectivity.pin_net.get((name, "CLK")))
        clocks[port or "untraced"] += 1
    by_clock = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
    print(f"spares: {cell_count} cells in {len(groups)} groups, {len(flops)} flops ({by_clock})")

    # Spares in use leave the count and the reach
    free = defaultdict(list)
    ties = defaultdict(list)
    used = []
    for group, cells in sorted(groups.items()):
        for name in sorted(cells.values()):
            state, reasons = spare_cells.spare_use(connectivity, masters, name, group)
            if state == "free":
                free[group].append(name)
            elif state == "tie":
                ties[group].append(name)
            elif state == "used":
                used.append(name)
                print(f"in use: {name} ({components[name].master}), {', '.join(reasons)}")
    free_flops = [name for name in flops if name in free.get(spare_cells.spare_name(name)[0], [])]
    free_count = sum(len(cells) for cells in free.values())
    print(f"spares in use: {len(used)}; free: {free_count} gates and flops, {len(free_flops)} of them flops, "
          f"in {len(free)} of {len(groups)} groups (tie cells not counted)")
    ignored = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"
    print(f"spare area: {area['spare']:.3f} um2 of {area['logic']:.3f} um2 of standard cells, "
          f"{100.0 * area['spare'] / area['logic']:.2f}% (taps, fill and decap not counted: {ignored})")
    if macros:
        print("macros not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    print(f"registers of the level's own logic: {len(registers)}")

    # Reach, from each register's centre, to each group's free cells and its ties
    boxes = []
    for group, cells in free.items():
        corners = [components[name].box(masters) for name in cells + ties[group]]
        boxes.append((f"group {group}", (min(c[0] for c in corners), min(c[1] for c in corners),
                                          max(c[2] for c in corners), max(c[3] for c in corners))))
    centres = [(name, components[name].centre(masters)) for name in free_flops]
    if not boxes:
        fail("no spare group has a free cell")
        return verdict()
    if not centres:
        fail("the spare groups hold no free flop")
        return verdict()
    where = dict(registers)
    for label, figure, targets, distance, budget in (
            ("group", "free spare group", boxes, box_distance, args.max_group_um),
            ("flop", "free spare flop", centres, point_distance, args.max_flop_um)):
        reach, register, target, over = farthest(registers, targets, distance, budget)
        x, y = where[register]
        print(f"farthest register from a {figure}: {reach:.3f} um, {register} at ({x:.3f}, {y:.3f}) to {target}")
        if reach > budget:
            fail(f"{label} reach {reach:.3f} um is over the budget of {budget:g} um, "
                 f"for {over} of {len(registers)} registers")
        else:
            print(f"PASS  {label} reach {reach:.3f} um, at most {budget:g} um")
    return verdict()


def verdict():
    print("SPARE REACH FAIL" if failures else "SPARE REACH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
