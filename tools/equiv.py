"""Inputs and verdicts of eqcheck's runs"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv.py: {message}")


# Sources of a file list (one a line, // and # comments) or of a design.json
# A file list names its sources from --root, which is the project's root
# for its own lists and the copy's folder for a patched copy's.
def sources(args):
    path = Path(args.list)
    if not path.is_file():
        fail(f"no source list {path}")
    if path.suffix == ".json":
        design = json.loads(path.read_text())
        if design.get("inc"):
            fail(f"{path} names include folders, which the reference is not given")
        files = design.get("files", [])
    else:
        files = [line.strip() for line in path.read_text().splitlines()]
        files = [Path(args.root, line).as_posix() for line in files if line and not line.startswith(("//", "#"))]
    if not files:
        fail(f"{path} names no source")
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"{path} names missing files: {' '.join(missing)}")
    print(" ".join(files))


# Cells and nets of a flat netlist, and edits to a copy of its text
KIT_CELL = re.compile(r"^([A-Z][A-Z0-9]*?)(x(?:p?\d+)f?_ASAP7_75t_(?:R|L|SL))$")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^g_spare\[(\d+)\]\.u_group\.(\S+)$")


class Cell:
    def __init__(self, match):
        self.cell = match.group(1)
        self.name = match.group(2).lstrip("\\")
        self.type_span = match.span(1)
        self.body = match.span(3)
        self.pins = dict(PIN.findall(match.group(3)))

    def family(self):
        kit = KIT_CELL.match(self.cell)
        return kit.group(1) if kit else None

    def is_register(self):
        return "CLK" in self.pins and "D" in self.pins


class Structure:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in STATEMENT.finditer(text):
            if match.group(1) == "module":
                continue
            cell = Cell(match)
            self.cells[cell.name] = cell
            kit = cell.family() is not None
            for pin, net in cell.pins.items():
                if kit and pin in OUTPUT_PINS:
                    self.driver[net] = cell
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.ports = set()
        for names in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]*);", text, re.M):
            self.ports.update(name.strip() for name in names.split(","))
        self.edits = []

    def reconnect(self, cell, pin, net):
        start, end = cell.body
        spaced = net + " " if net.startswith("\\") else net
        body, found = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({spaced})", self.text[start:end])
        if found != 1:
            fail(f"{cell.name} has no single pin {pin} in {self.path}")
        self.edits.append((start, end, body))

    def change_cell(self, cell, name):
        self.edits.append((*cell.type_span, name))

    def render(self):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text

    def spare_nets(self, group):
        nets = {}
        for kind, pin in (("u_tie_lo", "L"), ("u_tie_hi", "H")):
            tie = self.cells.get(f"g_spare[{group}].u_group.{kind}")
            if tie is None or pin not in tie.pins:
                fail(f"spare group {group} has no {kind} in {self.path}")
            nets[kind] = tie.pins[pin]
        return nets["u_tie_lo"], nets["u_tie_hi"]

    def drives_logic(self, cell):
        nets = [net for pin, net in cell.pins.items() if pin in OUTPUT_PINS]
        return any(self.loads.get(net) or re.sub(r"\[\d+\]$", "", net) in self.ports for net in nets)


# Netlist copies: a port taken off, registers cut from their data, a cell swapped,
# a spare buffer put in use
def instance_pattern(name):
    return re.compile(r"^(\s*)(\S+)(\s+)(\\?" + re.escape(name) + r")(\s)", re.M)


def netlist(args):
    if not Path(args.input).is_file():
        fail(f"no netlist {args.input}")
    text = Path(args.input).read_text()

    # A spare buffer put in front of a register's D, which keeps the function
    # and puts the spare in use, as a stand-in for a netlist after a spare ECO
    if args.buffer_d:
        structure = Structure(text, args.input)
        for entry in args.buffer_d:
            spare, register = entry.split("=")
            buffer, flop = structure.cells.get(spare), structure.cells.get(register)
            if buffer is None or not SPARE.match(spare) or buffer.family() != "BUF":
                fail(f"no spare buffer {spare} in {args.input}")
            if flop is None or not flop.is_register():
                fail(f"no register {register} in {args.input}")
            if structure.drives_logic(buffer):
                fail(f"spare buffer {spare} already drives logic in {args.input}")
            structure.reconnect(buffer, "A", flop.pins["D"])
            structure.reconnect(flop, "D", buffer.pins["Y"])
        text = structure.render()

    if args.remove_port:
        port = re.escape(args.remove_port)
        head, body = text.split(");", 1)
        head, found = re.subn(rf",\s*{port}\b|\b{port}\s*,", "", head, count=1)
        body, declared = re.subn(rf"\boutput(\s*\[[^]]*\])?\s+{port}\s*;", rf"wire\1 {args.remove_port};", body, count=1)
        if not (found and declared):
            fail(f"no output {args.remove_port} in {args.input}")
        text = head + ");" + body

    # A cut register keeps its output and takes a constant at D in both
    # netlists, so its next state is no longer compared and nothing else moves.
    for register in args.cut:
        pattern = re.compile(r"^(\s*\S+\s+\\?" + re.escape(register) + r"(?:\$_[A-Z0-9_]+_)?\s+\()(.*?)(\);)", re.M | re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            fail(f"{len(matches)} registers named {register} in {args.input}")
        pins, found = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", matches[0].group(2))
        if found != 1:
            fail(f"register {register} has no single D pin in {args.input}")
        text = text[:matches[0].start(2)] + pins + text[matches[0].end(2):]

    for swap in args.swap:
        instance, cell = swap.split("=")
        pattern = instance_pattern(instance)
        if len(pattern.findall(text)) != 1:
            fail(f"no single instance {instance} in {args.input}")
        text = pattern.sub(lambda m: m.group(1) + cell + m.group(3) + m.group(4) + m.group(5), text)

    Path(args.output).write_text(text)


# Fault copies, their targets found by query in the netlist itself
def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
    return cells


# The gate of one family nearest to the D pin of a register that the pattern
# names, through the combinational cone, and that gate changed to another family
def cone_fault(structure, pattern, swap, libraries):
    old, new = swap.split("=")
    registers = sorted(name for name, cell in structure.cells.items() if cell.is_register() and re.search(pattern, name))
    if not registers:
        fail(f"no register matches {pattern} in {structure.path}")
    for register in registers:
        seen = set()
        level = [structure.cells[register].pins["D"]]
        while level:
            following = []
            for net in level:
                cell = structure.driver.get(net)
                if cell is None or cell.name in seen or cell.is_register():
                    continue
                seen.add(cell.name)
                if cell.family() == old:
                    changed = new + KIT_CELL.match(cell.cell).group(2)
                    if changed not in libraries:
                        fail(f"{changed}, for {cell.name} ({cell.cell}), is in no library given")
                    structure.change_cell(cell, changed)
                    return f"{cell.name} ({cell.cell}) in the cone of {register} made {changed}"
                following += [net for pin, net in sorted(cell.pins.items()) if pin not in OUTPUT_PINS]
            level = following
    fail(f"no {old} gate in the cones of the {len(registers)} registers that match {pattern} in {structure.path}")


# A used spare cell loses one input: the first on logic, else the first on its
# group's tie-high net, goes to the group's tie-low net. A flop loses its D.
def spare_fault(structure, instance):
    if instance:
        if instance not in structure.cells or not SPARE.match(instance):
            fail(f"no spare cell {instance} in {structure.path}")
        candidates = [structure.cells[instance]]
    else:
        candidates = [cell for name, cell in sorted(structure.cells.items())
                      if SPARE.match(name) and cell.family() not in ("TIEHI", "TIELO") and not cell.is_register()]
    for cell in candidates:
        low, high = structure.spare_nets(SPARE.match(cell.name).group(1))
        inputs = ["D"] if cell.is_register() else sorted(pin for pin in cell.pins if pin not in OUTPUT_PINS)
        moved = [pin for pin in inputs if cell.pins[pin] not in (low, high)] + [pin for pin in inputs if cell.pins[pin] == high]
        if moved and (cell.is_register() or structure.drives_logic(cell)):
            structure.reconnect(cell, moved[0], low)
            return f"{cell.name} ({cell.cell}) pin {moved[0]} moved from {cell.pins[moved[0]]} to its group's tie-low net {low}"
        if instance:
            fail(f"spare cell {instance} is not in use in {structure.path}: "
                 + ("its output drives nothing" if moved else "every input is on its group's tie-low net"))
    fail(f"no spare gate in use in {structure.path}")


def fault(args):
    if not Path(args.input).is_file():
        fail(f"no netlist {args.input}")
    structure = Structure(Path(args.input).read_text(), args.input)
    if args.cone:
        found = cone_fault(structure, args.cone, args.swap_cell, library_cells(args.lib))
    else:
        found = spare_fault(structure, args.spare)
    Path(args.output).write_text(structure.render())
    print(f"{args.name}: {found}")


# Report
def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"no report to read: {error}")


# Points left open, and points of one design alone or skipped, count as undecided
def undecided(report):
    counts = [int(n) for reason in report.get("reasons", [])
              for n in re.findall(r"(\d+) compare points are not decided", reason.get("detail", ""))]
    counts.append(sum(points["open"] + points["broken"] + points["one_sided"] + sum(points["skipped"].values())
                      for points in (design["compare_points"] for design in report["designs"])))
    return max(counts)


def verdict(args):
    report = read_report(args.report)
    golden = report["designs"][0]["compare_points"]
    compared = report["comparison"]["compare_points_compared"]
    resources = report["resources"]
    open_points = undecided(report)
    passed = args.exit == 0 and report["verdict"] == "EQUIVALENT" and not open_points and compared == golden["collected"]
    print(f"{args.name}: {report['verdict']} (exit {args.exit}), "
          f"{compared if passed else 0} of {golden['collected']} compare points proved "
          f"({golden['top_outputs']} outputs, {golden['other']} block pins, {golden['sequential_inputs']} register inputs), "
          f"{open_points} undecided, {report['counted']['stores'][1]} registers in the netlist, "
          f"{resources['wall_s']:.1f} s, {resources['peak_rss_mb']} MB")
    if not passed:
        print(f"{args.name}: {report.get('why') or 'no pass'}")
        sys.exit(1)


# Points of a net-to-net sweep: registers go by name for their next state
def point_name(point):
    register = re.fullmatch(r"(.*?)(\$_[A-Z0-9_]+_)?:data", point)
    if register:
        return register.group(1)
    return re.sub(r"\$_[A-Z0-9_]+_:", ":", point)


def points(args):
    report = read_report(args.report)
    differing, open_points = set(), set()
    if args.exit == 2:
        reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        if len(reasons) != 1:
            fail(f"{args.report} has no list of the points left: {report.get('why')}")
        objects = reasons[0]["objects"]
        if reasons[0]["objects_count"] != len(objects):
            fail(f"{args.report} lists {len(objects)} of {reasons[0]['objects_count']} points left")
        for entry in objects:
            kind, point = entry.split(" ", 1)
            if kind == "differs":
                differing.add(point_name(point))
            else:
                open_points.add(point_name(point))
    elif args.exit != 0 or report["verdict"] != "EQUIVALENT":
        fail(f"the sweep ended with exit {args.exit}: {report.get('why')}")
    if undecided(report):
        fail(f"{args.report}: {undecided(report)} compare points not decided or not compared")

    expected = set(args.expect)
    for point in sorted(differing):
        print(f"differs: {point}{'' if point in expected else '  (not expected)'}")
    for point in sorted(expected - differing):
        print(f"expected to differ, and does not: {point}")
    for point in sorted(open_points):
        print(f"not decided: {point}")
    print(f"{len(differing)} compare points differ, {len(expected)} expected, {len(open_points)} not decided")
    if differing != expected or open_points:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources")
    command.add_argument("list")
    command.add_argument("--root", default=".")
    command.set_defaults(run=sources)

    command = commands.add_parser("netlist")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--remove-port")
    command.add_argument("--cut", action="append", default=[])
    command.add_argument("--swap", action="append", default=[])
    command.add_argument("--buffer-d", action="append", default=[], help="SPARE=REGISTER")
    command.set_defaults(run=netlist)

    command = commands.add_parser("fault")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--name", required=True)
    target = command.add_mutually_exclusive_group(required=True)
    target.add_argument("--cone", help="pattern of the registers whose D cone holds the gate")
    target.add_argument("--spare", nargs="?", const="", help="a spare cell in use, or the first found")
    command.add_argument("--swap-cell", help="FAMILY=FAMILY, the gate's family and the one it becomes")
    command.add_argument("--lib", action="append", default=[])
    command.set_defaults(run=fault)

    command = commands.add_parser("verdict")
    command.add_argument("report")
    command.add_argument("--exit", type=int, required=True)
    command.add_argument("--name", required=True)
    command.set_defaults(run=verdict)

    command = commands.add_parser("points")
    command.add_argument("report")
    command.add_argument("--exit", type=int, required=True)
    command.add_argument("--expect", action="append", default=[])
    command.set_defaults(run=points)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
