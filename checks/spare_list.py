#!/usr/bin/env python3
"""Write the hand-off list of a level's spare cells, with each input's tie or scan chain."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import spare_cells  # noqa: E402
from spare_cells import FLOP, TIE, ReadError  # noqa: E402

COLUMNS = ("group", "instance", "cell", "use", "x_um", "y_um", "orientation", "pin", "net", "tie_cell",
           "scan_in", "chain_position", "clock", "clock_net")
CHAIN_PINS = ("SI", "SE", "CLK")

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


# An input's tie cell, or None for logic, which only a spare in use may have
def input_driver(connectivity, masters, net, used):
    if net is None:
        return None, "unconnected"
    if re.fullmatch(r"\d*'[bB][01xXzZ]", net):
        return None, f"tied to the constant {net}"
    drivers = connectivity.drivers(net, masters)
    if len(drivers) != 1:
        return None, f"on net {net} with {len(drivers)} drivers"
    cell, pin, master = drivers[0]
    if master is not None and TIE.match(master.name):
        return cell, None
    if not used:
        return None, f"on net {net} from {'port ' + pin if cell == 'PORT' else cell}"
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--rev", required=True)
    parser.add_argument("--verilog", required=True, help="routed netlist of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, with lef/")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    print(f"spare list of {args.level} revision {args.rev} from {args.verilog} and {args.def_file}")
    try:
        masters = spare_cells.read_lef(args.platform)
        connectivity = spare_cells.read_netlist(args.verilog, args.level)
        _, components, _ = spare_cells.read_def(args.def_file, nets=False)
    except ReadError as error:
        fail(str(error))
        return verdict(out, 0)

    spares = {}
    for name, cell in connectivity.cells.items():
        spare = spare_cells.spare_name(name)
        if spare:
            spares[name] = (spare[0], cell)
    def_spares = {name for name in components if spare_cells.spare_name(name)}
    if not spares:
        fail("the netlist holds no spare cell")
    for name in sorted(def_spares - set(spares)):
        fail(f"{name} is in the DEF but not in the netlist")

    rows = []
    uses = defaultdict(Counter)
    chains = Counter()
    clocks = Counter()
    for name, (group, cell) in sorted(spares.items(), key=lambda item: (item[1][0], item[0])):
        master = masters.get(cell)
        component = components.get(name)
        if master is None:
            fail(f"{name} is a {cell}, which no kit LEF holds")
            continue
        if component is None or component.x is None:
            fail(f"{name} is not placed in the DEF")
            continue
        if component.master != cell:
            fail(f"{name} is a {cell} in the netlist but a {component.master} in the DEF")
            continue
        state, reasons = spare_cells.spare_use(connectivity, masters, name, group)
        if state != "tie":
            uses[group][state] += 1
        if state == "used":
            print(f"in use: {name} ({cell}), {', '.join(reasons)}")
        place = {"group": group, "instance": name, "cell": cell, "use": state, "x_um": f"{component.x:.3f}",
                 "y_um": f"{component.y:.3f}", "orientation": component.orientation}

        chain = {}
        if FLOP.match(cell):
            for pin in CHAIN_PINS:
                if pin not in master.pins:
                    fail(f"{name} ({cell}) has no {pin} pin, so it cannot be on a chain")
            scan_in, position, reason = spare_cells.trace_chain(connectivity, masters, name)
            if reason:
                fail(f"{name} is on no chain: its SI traces back to {reason}")
            scan_enable, reason = spare_cells.trace_to_port(connectivity, masters, connectivity.pin_net.get((name, "SE")))
            if scan_enable != "scan_en":
                fail(f"{name} SE comes from {reason or 'port ' + scan_enable}, not from scan_en")
            clock_net = connectivity.pin_net.get((name, "CLK"))
            clock, reason = spare_cells.trace_to_port(connectivity, masters, clock_net)
            if reason:
                fail(f"{name} CLK comes from {reason}, not from a clock port")
            chain = {"scan_in": scan_in or "", "chain_position": position or "", "clock": clock or "",
                     "clock_net": clock_net or ""}
            chains[scan_in] += 1
            clocks[clock] += 1

        inputs = master.inputs()
        if not inputs:
            rows.append(place)
        # A spare in use may also take its group's tie-high cell, or logic
        own_ties = [spare_cells.tie_cell(group)] + ([spare_cells.tie_cell(group, "hi")] if state == "used" else [])
        for pin in inputs:
            net = connectivity.pin_net.get((name, pin))
            if chain and pin in CHAIN_PINS:
                rows.append({**place, "pin": pin, "net": net or "", **chain})
                continue
            driver, reason = input_driver(connectivity, masters, net, state == "used")
            if reason:
                fail(f"{name} pin {pin} is {reason}, not tied to {own_ties[0]}")
            elif driver and driver not in own_ties:
                fail(f"{name} pin {pin} is tied to {driver}, not to its own group's {' or '.join(own_ties)}")
            rows.append({**place, "pin": pin, "net": net or "", "tie_cell": driver or ""})

    if failures:
        return verdict(out, 0)
    groups = len({group for group, _ in spares.values()})
    print(f"spares: {len(spares)} cells in {groups} groups, {sum(chains.values())} flops")
    print("flops by chain: " + ", ".join(f"{port} {count}" for port, count in sorted(chains.items())))
    print("flops by clock: " + ", ".join(f"{port} {count}" for port, count in sorted(clocks.items())))
    total = sum(uses.values(), Counter())
    print(f"gates and flops by group, tie cells not counted: {total['used']} used, {total['free']} free")
    print("  group  used  free")
    for group, count in sorted(uses.items()):
        print(f"  {group:5d}  {count['used']:4d}  {count['free']:4d}")
    print("PASS  every spare input tied to its own group's tie cell or, in a spare in use, on logic, "
          "every spare flop on a chain from scan_en and its clock port")
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(rows)
    return verdict(out, len(rows))


def verdict(out, rows):
    if failures:
        print("SPARE LIST FAIL, no list written")
        return 1
    print(f"SPARE LIST PASS, {rows} rows in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
