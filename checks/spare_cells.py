"""Readers for the spare cell checks: kit LEF, a strict DEF reader and netlist tracing."""

import re
from collections import defaultdict
from pathlib import Path

import netlist

KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
KIT_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^g_spare\[(\d+)\]\.u_group\.(.+)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL",
               "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "PROPERTY"}


class ReadError(Exception):
    pass


class Master:
    def __init__(self, name, width, height, kind):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"]


def read_lef(platform):
    masters = {}
    for name in KIT_LEFS:
        path = Path(platform) / "lef" / name
        if not path.is_file():
            raise ReadError(f"no kit LEF {path}")
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?) ;", body, re.M)
            if size is None or kind is None:
                raise ReadError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            master = Master(match.group(1), float(size.group(1)), float(size.group(2)), kind.group(1))
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                master.pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            masters[master.name] = master
    if not masters:
        raise ReadError(f"no macro in the kit LEFs under {platform}")
    return masters


def plain(name):
    # DEF escapes brackets and dots with a backslash
    return re.sub(r"\\(.)", r"\1", name)


def spare_name(name):
    match = SPARE.match(name)
    return (int(match.group(1)), match.group(2)) if match else None


def tie_cell(group, kind="lo"):
    return f"g_spare[{group}].u_group.u_tie_{kind}"


class Component:
    def __init__(self, master, x, y, orientation, status):
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.status = status

    def box(self, masters):
        master = masters[self.master]
        width, height = master.width, master.height
        if self.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.x, self.y, self.x + width, self.y + height

    def centre(self, masters):
        x0, y0, x1, y1 = self.box(masters)
        return (x0 + x1) / 2, (y0 + y1) / 2


class Connectivity:
    """Cells, their pins' nets and each net's members, from a DEF or a netlist."""

    def __init__(self):
        self.cells = {}
        self.pin_net = {}
        self.members = defaultdict(list)
        self.ports = defaultdict(list)
        self.input_ports = set()

    def connect(self, cell, pin, net):
        self.pin_net[(cell, pin)] = net
        self.members[net].append((cell, pin))

    def drivers(self, net, masters):
        # A macro's pin counts only where no cell output or input port drives the net
        found, unknown = [], []
        for cell, pin in self.members.get(net, []):
            master = masters.get(self.cells.get(cell))
            if master is None:
                unknown.append((cell, pin, None))
            elif master.pins.get(pin, ("", ""))[0] == "OUTPUT":
                found.append((cell, pin, master))
        found += [("PORT", port, None) for port in self.ports.get(net, []) if port in self.input_ports]
        return found or unknown


def follow_pin(master):
    # The input that a buffer, inverter or clock gate passes on
    inputs = master.inputs()
    if master.name.startswith("ICG") and "CLK" in inputs:
        return "CLK"
    if len(inputs) == 1 and len(master.outputs()) == 1 and not FLOP.match(master.name):
        return inputs[0]
    return None


def trace_to_port(connectivity, masters, net, limit=200):
    """Port that a net comes from through buffers, inverters and clock gates.

    Returns (port, None) or (None, reason)."""
    for _ in range(limit):
        if net is None:
            return None, "an open input"
        drivers = connectivity.drivers(net, masters)
        if len(drivers) != 1:
            return None, f"net {net} with {len(drivers)} drivers"
        cell, pin, master = drivers[0]
        if cell == "PORT":
            return pin, None
        if master is None:
            return None, f"{cell} pin {pin}, a macro or unknown cell"
        follow = follow_pin(master)
        if follow is None:
            return None, f"{cell} ({master.name}) pin {pin}"
        net = connectivity.pin_net.get((cell, follow))
    return None, f"no port within {limit} cells"


def trace_chain(connectivity, masters, flop, limit=100000):
    """Scan input port that a flop's chain starts from, and the flop's place on it counted from 1.

    Returns (port, position, None) or (None, None, reason)."""
    position = 1
    seen = {flop}
    net = connectivity.pin_net.get((flop, "SI"))
    for _ in range(limit):
        if net is None:
            return None, None, f"an open SI after {position - 1} flops"
        drivers = connectivity.drivers(net, masters)
        if len(drivers) != 1:
            return None, None, f"SI net {net} with {len(drivers)} drivers"
        cell, pin, master = drivers[0]
        if cell == "PORT":
            if not re.fullmatch(r"scan_in(\[\d+\])?", pin):
                return None, None, f"port {pin}, not a scan input"
            return pin, position, None
        if cell in seen:
            return None, None, f"a loop through {cell}"
        seen.add(cell)
        if master is None:
            return None, None, f"{cell} pin {pin}, a macro or unknown cell"
        if FLOP.match(master.name):
            if "SI" not in master.pins:
                return None, None, f"{cell} ({master.name}), a flop without scan input"
            position += 1
            net = connectivity.pin_net.get((cell, "SI"))
            continue
        follow = follow_pin(master)
        if follow is None:
            return None, None, f"{cell} ({master.name}), which is no chain cell"
        net = connectivity.pin_net.get((cell, follow))
    return None, None, f"no scan input within {limit} cells"


def _section(text, name):
    match = re.search(rf"^{name} (\d+) ;[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        raise ReadError(f"no {name} section")
    line = text.count("\n", 0, match.start(2)) + 1
    statements = []
    pieces = match.group(2).split(";")
    for piece in pieces[:-1]:
        start = line + piece[:len(piece) - len(piece.lstrip())].count("\n")
        line += piece.count("\n")
        statements.append((start, piece.strip()))
    if pieces[-1].strip():
        raise ReadError(f"line {line}: unparsed text at the end of {name}: {pieces[-1].strip()[:80]}")
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{name} declares {match.group(1)} entries but holds {len(statements)}")
    return statements


def _component(line, body, units):
    tokens = body.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise ReadError(f"line {line}: unparsed component: {body[:120]}")
    name, master = plain(tokens[1]), tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ReadError(f"line {line}: unparsed component: {body[:120]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACED:
            field = tokens[index:index + 5]
            if (len(field) != 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS
                    or not all(re.fullmatch(r"-?\d+", value) for value in field[1:3])):
                raise ReadError(f"line {line}: unparsed placement of {name}: {body[:120]}")
            place = (int(field[1]) / units, int(field[2]) / units, field[4], keyword)
            index += 5
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 1
        elif keyword == "UNPLACED":
            pass
        elif keyword == "HALO":
            index += 5 if index < len(tokens) and tokens[index] == "SOFT" else 4
        else:
            raise ReadError(f"line {line}: unknown component option + {keyword}: {body[:120]}")
    if index != len(tokens):
        raise ReadError(f"line {line}: unparsed component: {body[:120]}")
    if place is None:
        return name, Component(master, None, None, None, "UNPLACED")
    return name, Component(master, place[0], place[1], place[2], place[3])


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def _net(line, body, connectivity):
    option = re.search(r"\s\+\s", body)
    head, rest = (body[:option.start()], body[option.end():]) if option else (body, "")
    tokens = head.split(None, 2)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ReadError(f"line {line}: unparsed net: {body[:120]}")
    name = plain(tokens[1])
    connections = tokens[2] if len(tokens) > 2 else ""
    if CONNECTION.sub("", connections).strip():
        raise ReadError(f"line {line}: unparsed connection of net {name}: {connections.strip()[:120]}")
    if rest and rest.split(None, 1)[0] not in NET_OPTIONS:
        raise ReadError(f"line {line}: unknown net option + {rest.split(None, 1)[0]} on net {name}")
    for cell, pin in CONNECTION.findall(connections):
        if cell == "PIN":
            connectivity.ports[name].append(plain(pin))
        else:
            connectivity.connect(plain(cell), plain(pin), name)


def read_def(path, nets=True):
    """Units, die, components by plain name and, with nets, the connectivity."""
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))
    components = {}
    try:
        for line, body in _section(text, "COMPONENTS"):
            name, component = _component(line, body, units)
            if name in components:
                raise ReadError(f"line {line}: component {name} a second time")
            components[name] = component
        connectivity = None
        if nets:
            connectivity = Connectivity()
            for name, component in components.items():
                connectivity.cells[name] = component.master
            for line, body in _section(text, "NETS"):
                _net(line, body, connectivity)
            # Input ports, so that a clock or scan input is told from an output on the same net
            for line, body in _section(text, "PINS"):
                match = re.match(r"- (\S+) \+ NET (\S+)", body)
                if match is None:
                    raise ReadError(f"line {line}: unparsed pin: {body[:120]}")
                direction = re.search(r"\+ DIRECTION (\w+)", body)
                if direction and direction.group(1) == "INPUT":
                    connectivity.input_ports.add(plain(match.group(1)))
    except ReadError as error:
        raise ReadError(f"{path}: {error}") from None
    return units, components, connectivity


def read_netlist(path, top=None):
    """Connectivity of a flat gate-level netlist."""
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"no netlist {path}")
    try:
        modules = netlist.read([path])
    except (IndexError, ValueError, KeyError) as error:
        raise ReadError(f"{path}: unparsed netlist ({error})") from None
    if top is None and len(modules) == 1:
        top = next(iter(modules))
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")
    module = modules[top]
    connectivity = Connectivity()
    for port, direction in module.direction.items():
        for bit in module.bits(port):
            connectivity.ports[bit].append(bit)
            if direction == "input":
                connectivity.input_ports.add(bit)
    for instance in module.instances:
        if instance.cell == "assign":
            raise ReadError(f"{path}: an assign statement, which the spare checks do not follow")
        connectivity.cells[instance.name] = instance.cell
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                connectivity.connect(instance.name, pin, bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    connectivity.connect(instance.name, f"{pin}[{index}]", bit)
    return connectivity


def chain_only(connectivity, masters, net, driver, limit=50):
    """Whether a net goes only to scan inputs of flops and to scan outputs, through buffers and inverters."""
    if limit == 0:
        return False
    if any(not re.fullmatch(r"scan_out(\[\d+\])?", port) for port in connectivity.ports.get(net, [])):
        return False
    for cell, pin in connectivity.members.get(net, []):
        if cell == driver:
            continue
        master = masters.get(connectivity.cells.get(cell))
        if master is None:
            return False
        if FLOP.match(master.name):
            if pin != "SI":
                return False
        elif follow_pin(master) == pin and not master.name.startswith("ICG"):
            for output in master.outputs():
                onward = connectivity.pin_net.get((cell, output))
                if onward is not None and not chain_only(connectivity, masters, onward, cell, limit - 1):
                    return False
        else:
            return False
    return True


def spare_use(connectivity, masters, name, group):
    """Whether a spare cell is in use: ("tie" | "used" | "free", reasons).

    A gate is in use when an input has left its group's tie-low net or its
    output drives a net, a flop when its D has left that net or its QN goes
    beyond its scan chain. Tie cells serve their group and are neither."""
    master = masters[connectivity.cells[name]]
    if TIE.match(master.name):
        return "tie", []
    tie = connectivity.pin_net.get((tie_cell(group), "L"))
    flop = FLOP.match(master.name) is not None
    reasons = []
    for pin in ("D",) if flop else master.inputs():
        net = connectivity.pin_net.get((name, pin))
        if net is not None and net != tie:
            reasons.append(f"{pin} on {net}")
    for pin in master.outputs():
        net = connectivity.pin_net.get((name, pin))
        if net is None:
            continue
        if flop:
            if not chain_only(connectivity, masters, net, name):
                reasons.append(f"{pin} beyond its scan chain")
        elif any(cell != name for cell, _ in connectivity.members.get(net, [])) or connectivity.ports.get(net):
            reasons.append(f"{pin} drives {net}")
    return ("used" if reasons else "free"), reasons
