#!/usr/bin/env python3
"""Break a level's sign-off power down by part, and hold the parts to the command's total."""

import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
VT_NAMES = ("R", "L", "SL")
TOP_COUNT = 20


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def read_table(path, columns):
    with open(need(path), newline="") as file:
        text = file.read()
    if not text:
        raise Failure(f"{path} is empty")
    if not text.endswith("\n"):
        raise Failure(f"{path} ends within a line, so it was cut short")
    lines = text[:-1].split("\n")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise Failure(f"{path} has no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        row = dict(zip(header, fields))
        for column in columns:
            if column.endswith(("_w", "_pf")):
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Failure(f"{path} line {number}: {column} is '{row[column]}', not a number") from None
        rows.append(row)
    return rows


def read_instances(path, extra=()):
    rows = read_table(path, ("instance", "cell") + POWER_COLUMNS + tuple(extra))
    table = {}
    for number, row in enumerate(rows, start=2):
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-6 * max(abs(row["total_w"]), 1e-9) + 1e-15:
            raise Failure(f"{path} line {number}: total_w is not the sum of the other three")
        if row["instance"] in table:
            raise Failure(f"{path} line {number}: {row['instance']} appears twice")
        table[row["instance"]] = row
    return table


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}") from None
    figures = report.get("figures", {})
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "notes" not in power:
        raise Failure(f"{path} has no power section with notes")
    if not report.get("top"):
        raise Failure(f"{path} names no top")
    return report


# Figures that the command counted for each hardened block, from its notes
def partition_figures(notes):
    figures = {}
    for note in notes:
        match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif "counts with" in note:
            raise Failure(f"report.json: can't read the note '{note}'")
    return figures


# A top's load run counts each partition at the figure of the include that
# checks/partition_power.py wrote, which the command states in a note
def partition_include(notes, include):
    blocks = set()
    for note in notes:
        match = re.fullmatch(r"the power of (.+) is only what Liberty and power\.macro_mw state, .*", note)
        if match:
            blocks |= {name for name in match.group(1).split(", ") if not name.startswith("fakeregfile_")}
    if not blocks:
        return {}
    if include is None:
        raise Failure(f"the run counts {', '.join(sorted(blocks))} by macro_mw, and no --partitions include is named")
    with open(need(include), "rb") as file:
        figures = tomllib.load(file).get("power", {}).get("macro_mw", {})
    if set(figures) != blocks or not all(isinstance(value, (int, float)) for value in figures.values()):
        raise Failure(f"{include} does not give a figure for each of {', '.join(sorted(blocks))}")
    return {name: float(value) for name, value in figures.items()}


def read_libraries(run):
    script = need(run / "power" / "power.tcl").read_text()
    libraries = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    here = re.search(r'set ::so::here "([^"]*)"', script)
    if not libraries or not here:
        raise Failure(f"{run}/power/power.tcl names no libraries or no folder")
    recorded = str(Path(here.group(1)).parent) + "/"
    paths = []
    for name in re.findall(r'"([^"]+)"', libraries.group(1)):
        path = Path(name)
        if not path.exists() and name.startswith(recorded):
            path = run / name[len(recorded):]
        paths.append(need(path))
    return paths


def supply_voltage(libraries):
    voltages = {}
    for path in libraries:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            for number, line in enumerate(file):
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
                if match:
                    voltages[path] = float(match.group(1))
                    break
                if number > 2000:
                    break
        if path not in voltages:
            raise Failure(f"{path} states no nom_voltage")
    values = set(voltages.values())
    if len(values) != 1:
        raise Failure(f"the libraries state different voltages: {sorted(values)}")
    return values.pop(), next(iter(voltages))


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        try:
            activity[tcl_unescape(match.group(1))] = float(match.group(2))
        except (AttributeError, ValueError):
            raise Failure(f"{path} line {number}: can't read '{line[:80]}'") from None
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


# Total wire capacitance of each net, in pF
def read_spef(path):
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    names = {}
    caps = {}
    scale = None
    with open(need(path)) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise Failure(f"{path}: can't read '{line.strip()}'")
                name = fields[1]
                caps[tcl_unescape(names.get(name, name))] = float(fields[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                key, _, name = line.strip().partition(" ")
                names[key] = name
    if not caps:
        raise Failure(f"{path} has no D_NET")
    return caps


def vt_of(cell):
    match = re.search(r"_(R|L|SL)$", cell)
    return match.group(1) if match else None


def compare_instances(command, full, clock_pass, partitions):
    for name, other in (("the timer's full pass", full), ("the timer's clock pass", clock_pass)):
        missing = command.keys() - other.keys()
        extra = other.keys() - command.keys()
        if missing or extra:
            example = sorted(missing or extra)[0]
            raise Failure(f"instances.tsv lists {len(command)} instances and {name} {len(other)}: "
                          f"{len(extra)} are not in instances.tsv and {len(missing)} not in the timer's "
                          f"(such as {example})")

    # The timer gives a partition's output pins the switching power of the top's nets,
    # which the command counts at zero, so partitions are compared apart.
    own = [name for name, row in command.items() if row["cell"] not in partitions]
    command_total = sum(command[name]["total_w"] for name in own) * 1e3
    flow_total = sum(full[name]["total_w"] for name in own) * 1e3
    if abs(flow_total - command_total) > TOLERANCE * command_total:
        raise Failure(f"the timer's instances draw {flow_total:.4f} mW, the command's {command_total:.4f} mW")
    partition_flow = sum(row["total_w"] for row in full.values() if row["cell"] in partitions) * 1e3
    return command_total, flow_total, partition_flow


def place(name, row, full, clock_cells, partitions):
    cell = row["cell"]
    flags = set(full[name]["flags"].split(",")) - {""}
    lef_class = full[name]["lef_class"]
    if cell in partitions:
        return 7, "partitions"
    if cell.startswith("fakeregfile_"):
        return 5, "register files"
    if lef_class == "BLOCK" or "macro" in flags:
        raise Failure(f"{name} is a block ({cell}) with no figure among the command's notes")
    if "clock_gate" in flags:
        return 1, "clock gates"
    if "sequential" in flags:
        return 2, "registers"
    if name in clock_cells:
        if flags & {"buffer", "inverter"}:
            return 1, "clock buffers and inverters"
        return 1, "other cells driving a clock"
    physical = {"CORE_TIEHIGH": "tie cells", "CORE_TIELOW": "tie cells", "CORE_WELLTAP": "tap cells",
                "CORE_SPACER": "filler cells"}
    if lef_class in physical:
        return 4, physical[lef_class]
    if lef_class != "CORE":
        return 4, f"{lef_class} cells"
    return 4, "combinational logic"


# Rows of the parts table: part, item, source, estimate, internal, switching, leakage, total
def part_rows(command, clock_pass, places, fixed_share, partitions, partition_source):
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    clock_pins = defaultdict(float)
    counts = defaultdict(int)
    masters = defaultdict(int)
    for name, row in command.items():
        item = places[name][1]
        counts[item] += 1
        masters[row["cell"]] += 1
        for index, column in enumerate(POWER_COLUMNS[:3]):
            groups[item][index] += row[column] * 1e3
        if item in ("registers", "register files"):
            clock_pins[item] += clock_pass[name]["internal_w"] * 1e3

    rows = []

    def add(part, item, source, values, estimate=False):
        rows.append((part, item, source, estimate, *values, sum(values)))

    def share(part, item, source, total):
        rows.append((part, item, source, False, None, None, None, total))

    for item in ("clock buffers and inverters", "clock gates", "other cells driving a clock"):
        if counts[item]:
            add(1, f"{item} ({counts[item]})", "command", groups[item])
    internal, switching, leakage = groups["registers"]
    add(2, f"clock pins of {counts['registers']} registers", "flow", (clock_pins["registers"], 0.0, 0.0))
    add(3, "registers, the rest", "command less part 2", (internal - clock_pins["registers"], switching, leakage))
    for item in sorted({item for part, item in places.values() if part == 4}, key=lambda item: (item != "combinational logic", item)):
        add(4, f"{item} ({counts[item]})", "command", groups[item])
    if counts["register files"]:
        internal, switching, leakage = groups["register files"]
        clock = clock_pins["register files"]
        add(5, f"clock pins of {counts['register files']} register files", "flow", (clock, 0.0, 0.0), True)
        add(5, "register files, the rest", "command less flow", (internal - clock, switching, leakage), True)
        for master in sorted(cell for cell in masters if cell.startswith("fakeregfile_")):
            mw = fixed_share.get(master, 0.0)
            share(6, f"{master}, {masters[master]} x {mw:g} mW", "limits", masters[master] * mw)
    for block, figure in sorted(partitions.items()):
        if not masters[block]:
            raise Failure(f"report.json counts {block}, of which the level has no instance")
        share(7, f"{block}, {masters[block]} x {figure:g} mW", partition_source, masters[block] * figure)
    return rows


def leakage_by_vt(command, places):
    sums = defaultdict(float)
    for name, row in command.items():
        sums[(places[name][0], vt_of(row["cell"]))] += row["leakage_w"] * 1e3
    return sums


# Switching power of each net with a driver, from the SPEF's wire and the timer's pin capacitance
def net_rows(flow, command, partitions, activity, wires, volts):
    nets = []
    sums = defaultdict(float)
    no_activity = no_wire = 0
    columns = ("net", "drivers", "pin_capacitance_pf", "wire_capacitance_pf", "memory_capacitance_pf")
    for net in read_table(flow / "nets.tsv", columns):
        if not net["drivers"]:
            continue
        driver = net["drivers"].split(",")[0]
        density = activity.get(driver.replace("/", "."))
        if density is None:
            no_activity += 1
            continue
        wire = wires.get(net["net"])
        if wire is None:
            no_wire += density > 0 and net["pin_capacitance_pf"] > 0
            wire = 0.0
        capacitance = wire + net["pin_capacitance_pf"]
        switching = 0.5 * capacitance * 1e-12 * volts ** 2 * density * 1e3
        instance = driver.rpartition("/")[0]
        if not instance:
            kind = "port"
        elif command[instance]["cell"] in partitions:
            kind = "partition"
        else:
            kind = "cell"
        sums[kind] += switching
        sums["register files"] += 0.5 * net["memory_capacitance_pf"] * 1e-12 * volts ** 2 * density * 1e3
        nets.append((switching, net["net"], driver, kind, net["memory_capacitance_pf"] > 0, capacitance * 1e3,
                     density * 1e-9))
    nets.sort(reverse=True)
    return nets, sums, no_activity, no_wire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder of one sign-off run")
    parser.add_argument("--flow", required=True, type=Path, help="folder of the timer's two passes")
    parser.add_argument("--limits-dir", default=Path("signoff"), type=Path)
    parser.add_argument("--partitions", type=Path, help="a top load run's partition include")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        run = args.run
        report = read_report(run / "report.json")
        level = report["top"]
        power_mw = report["figures"]["power_mw"]
        notes = report["checks"]["power"]["notes"]
        partitions = partition_figures(notes)
        partition_source = "command's notes"
        if not partitions:
            partitions = partition_include(notes, args.partitions)
            partition_source = "partition include"
        limits = need(args.limits_dir / f"{level}.limits.toml")
        with open(limits, "rb") as file:
            fixed_share = tomllib.load(file).get("power", {}).get("macro_mw", {})

        command = read_instances(run / "power" / "instances.tsv")
        for name in ("finished_full.txt", "finished_clock.txt"):
            need(args.flow / name)
        full = read_instances(args.flow / "instances_full.tsv", ("lef_class", "flags"))
        clock_pass = read_instances(args.flow / "instances_clock.tsv")
        totals = compare_instances(command, full, clock_pass, partitions)
        clock_cells = {row["instance"] for row in read_table(args.flow / "clock_cells.tsv", ("instance", "clocks"))}
        places = {name: place(name, row, full, clock_cells, partitions) for name, row in command.items()}

        parts = part_rows(command, clock_pass, places, fixed_share, partitions, partition_source)
        parts_total = sum(row[7] for row in parts)
        difference = (parts_total - power_mw) / power_mw
        if abs(difference) > TOLERANCE:
            raise Failure(f"the parts add up to {parts_total:.4f} mW, the command's power_mw is {power_mw:.4f} mW "
                          f"({difference * 100:+.3f} %, more than {TOLERANCE * 100:g} %)")

        volts, volts_library = supply_voltage(read_libraries(run))
        activity = read_activity(run / "activity" / "activity.tcl")
        wires = read_spef(run / "parasitics" / "TT.spef")
        nets = net_rows(args.flow, command, partitions, activity, wires, volts)
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL: {failure}")
        return 1

    text, rows = write_report(run, report, limits, parts, totals, leakage_by_vt(command, places), command, places,
                              nets, volts, volts_library, partition_source)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "breakdown.rst").write_text(text)
    with open(args.out / "breakdown.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(("table", "name", "detail", "source", "estimate", "internal_mw", "switching_mw",
                         "leakage_mw", "total_mw", "capacitance_ff", "toggles_per_ns"))
        writer.writerows(rows)

    print(f"power breakdown of {run.name} ({level}) in {args.out}/breakdown.rst")
    for part, item, source, estimate, *_, total in parts:
        print(f"  {part}  {item:<50} {source:<20} {total:10.4f} mW" + ("  estimate" if estimate else ""))
    print(f"  parts {parts_total:.4f} mW, power_mw {power_mw:.4f} mW ({difference * 100:+.4f} %)")
    print(f"POWER BREAKDOWN PASS: the parts are within {TOLERANCE * 100:g} % of power_mw")
    return 0


def simple_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return "" if value is None else f"{value:.4f}"


def yes(flag):
    return "yes" if flag else ""


def write_report(run, report, limits, parts, totals, vt_sums, command, places, nets, volts, volts_library,
                 partition_source):
    figures = report["figures"]
    power_mw = figures["power_mw"]
    command_total, flow_total, partition_flow = totals
    net_list, net_sums, no_activity, no_wire = nets
    has_partitions = any(row[0] == 7 for row in parts)
    has_files = any(row[0] == 5 for row in parts)
    names = {1: "clock network", 2: "register clock pins", 3: "registers", 4: "logic",
             5: "register files", 6: "fixed share", 7: "partitions"}
    rows = []
    title = f"Power of {run.name}"
    out = [title, "=" * len(title), ""]

    out.append(f"The level is {report['top']}, and its sign-off run draws {power_mw:.4f} mW over a workload of "
               f"{figures.get('workload_ns', 0):g} ns. Figures are in mW. A row comes from the command "
               "(its instances.tsv and report.json), from the flow (the timer's own power on the same netlist, "
               "parasitics and activity) or from the level's limits. Rows marked as estimates rest on the "
               "register files' Liberty model.")
    out.append("")
    if has_partitions:
        out.append(f"Leaving the partitions aside, the flow's instances draw {flow_total:.4f} mW and the "
                   f"command's {command_total:.4f} mW. The flow gives the partitions {partition_flow:.4f} mW, "
                   "the switching power of the top's nets that their outputs drive. The command gives them "
                   "nothing and counts each partition with its own run's figure, so that power is in no part.")
    else:
        out.append(f"The flow's instances draw {flow_total:.4f} mW and the command's {command_total:.4f} mW.")
    out.append("")
    out.append("The clock network holds the cells that a clock reaches from its source, up to the registers "
               "and register files. A register's clock pins are its internal power with every other pin held "
               "still. The clock nets' switching power, the charge of the registers' clock pins included, "
               "belongs to the cells that drive them and so to the clock network.")

    out += ["", "Parts", "-----", ""]
    table = []
    for part, item, source, estimate, internal, switching, leakage, total in parts:
        values = [milliwatts(value) for value in (internal, switching, leakage, total)]
        table.append((part, names[part], item, source, yes(estimate), *values, f"{total / power_mw * 100:.1f}"))
        rows.append(("parts", names[part], item, source, yes(estimate), *values, "", ""))
    parts_total = sum(row[7] for row in parts)
    table.append(("", "sum", "", "", "", "", "", "", milliwatts(parts_total), f"{parts_total / power_mw * 100:.1f}"))
    table.append(("", "power_mw", "", "command", "", "", "", "", milliwatts(power_mw), "100.0"))
    rows.append(("parts", "sum", "", "", "", "", "", "", milliwatts(parts_total), "", ""))
    rows.append(("parts", "power_mw", "", "command", "", "", "", "", milliwatts(power_mw), "", ""))
    out.append(simple_table(("part", "name", "item", "source", "estimate", "internal", "switching", "leakage",
                             "total", "share %"), table))
    out.append("")
    macros = sum(row[7] for row in parts if row[0] >= 5)
    out.append(f"The parts add up to {parts_total:.4f} mW, {(parts_total - power_mw) / power_mw * 100:+.4f} % "
               f"from power_mw, where the check allows {TOLERANCE * 100:g} %. Parts 5 to 7 come to {macros:.4f} mW "
               f"against the command's macro_power_mw of {figures['macro_power_mw']:.4f} mW.")
    if has_files:
        out.append(f"The fixed share of each register file is the macro_mw of {limits.name}.")
    if has_partitions:
        if partition_source == "command's notes":
            out.append("A partition counts with the figure of the command's note, which has four digits.")
        else:
            out.append("A partition counts with its figure in the include that checks/partition_power.py wrote "
                       "from the partition's run of the same load, which the command adds as macro_mw.")

    out += ["", "Leakage by threshold voltage", "----------------------------", ""]
    columns = VT_NAMES + (None,)
    table = []
    for part in sorted({part for part, _ in vt_sums if part <= 5}):
        values = [vt_sums[(part, vt)] for vt in columns]
        table.append((names[part] if part != 2 else "registers", *map(milliwatts, values), milliwatts(sum(values))))
        for vt, value in zip(columns, values):
            rows.append(("leakage_vt", names[part], vt or "none", "command", yes(part == 5), "", "",
                         milliwatts(value), "", "", ""))
    values = [sum(value for (part, vt), value in vt_sums.items() if vt == name and part <= 5) for name in columns]
    table.append(("all", *map(milliwatts, values), milliwatts(sum(values))))
    out.append(simple_table(("part", "RVT (_R)", "LVT (_L)", "SLVT (_SL)", "none", "total"), table))
    out.append("")
    out.append("The threshold voltage is the cell name's suffix. Register files have none, and their leakage "
               "is an estimate." if has_files else "The threshold voltage is the cell name's suffix.")

    out += ["", "Largest instances", "-----------------", ""]
    table = []
    for name, entry in sorted(command.items(), key=lambda item: item[1]["total_w"], reverse=True)[:TOP_COUNT]:
        item = places[name][1]
        values = [milliwatts(entry[column] * 1e3) for column in POWER_COLUMNS]
        table.append((name, entry["cell"], item, yes(item == "register files"), *values))
        rows.append(("instances", name, entry["cell"], "command", yes(item == "register files"), *values, "", ""))
    out.append(simple_table(("instance", "cell", "kind", "estimate", "internal", "switching", "leakage", "total"),
                            table))

    out += ["", "Largest nets", "------------", ""]
    table = []
    for switching, net, driver, kind, memory, capacitance, toggles in net_list[:TOP_COUNT]:
        counted = yes(kind == "cell") or "no"
        table.append((net, driver, counted, yes(memory), f"{capacitance:.2f}", f"{toggles:.4f}",
                      milliwatts(switching)))
        rows.append(("nets", net, driver, "flow", yes(memory), "", milliwatts(switching), "",
                     milliwatts(switching), f"{capacitance:.3f}", f"{toggles:.5f}"))
    out.append(simple_table(("net", "driver", "in power_mw", "estimate", "C (fF)", "toggles/ns", "switching"),
                            table))
    out.append("")
    out.append(f"A net's switching power is 0.5 C V^2 times its driver's toggle rate in activity.tcl. C is the "
               "net's wire capacitance in TT.spef and the Liberty capacitance of its pins, with a port's load "
               f"from ports.sdc, as the timer sums them. V is {volts:g} V, the nom_voltage of {volts_library.name} "
               "and of every other library that the power run read.")
    all_nets = sum(net_sums[kind] for kind in ("cell", "port", "partition"))
    text = (f"All nets come to {all_nets:.4f} mW against the command's switching power of "
            f"{figures['switching_power_mw']:.4f} mW. Nets that ports drive hold {net_sums['port']:.4f} mW")
    if has_partitions:
        text += f" and nets that partitions drive {net_sums['partition']:.4f} mW"
    out.append(text + ", which the command does not count.")
    if has_files:
        out.append(f"The register files' pins load their nets with {net_sums['register files']:.4f} mW of the "
                   "total, as their Liberty model gives their capacitance, so a net that reaches one is an "
                   "estimate, and that share of parts 1, 3 and 4 is too.")
    if no_activity:
        out.append(f"{no_activity} nets have a driver without activity and are left out.")
    if no_wire:
        out.append(f"{no_wire} nets toggle and have loads but no wire in the SPEF.")
    out.append("")
    return "\n".join(out), rows


if __name__ == "__main__":
    sys.exit(main())
