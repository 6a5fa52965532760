"""Structural reader for the gate-level netlists that the layout flow writes."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []

    def bits(self, name):
        low, high = self.width.get(name, (None, None))
        if low is None:
            return [name]
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def read(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0
        while position < len(stream):
            if stream[position] == "module":
                module, position = read_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def statement(stream, position):
    end = position
    while stream[end] != ";":
        end += 1
    return stream[position:end], end + 1


def read_module(stream, position):
    module = Module(plain(stream[position]))
    header, position = statement(stream, position + 1)
    module.ports = [plain(t) for t in header if t not in "(),"]
    while stream[position] != "endmodule":
        words, position = statement(stream, position)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1:]
            span = (None, None)
            if rest and rest[0] == "[":
                span = (min(int(rest[1]), int(rest[3])), max(int(rest[1]), int(rest[3])))
                rest = rest[5:]
            for name in (plain(t) for t in rest if t != ","):
                if span[0] is not None:
                    module.width[name] = span
                if words[0] != "wire":
                    module.direction[name] = words[0]
        elif words[0] == "assign":
            module.instances.append(assign(module, words))
        else:
            module.instances.append(instance(module, words))
    return module, position + 1


def expression(module, words):
    # One connection: a name, a bit, a range, a constant or a concatenation
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            size, value = word.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            bits += [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
            index += 1
            continue
        name = plain(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
                index += 6
            else:
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
        else:
            bits += module.bits(name)
            index += 1
    return bits


def instance(module, words):
    cell = Instance(plain(words[0]), plain(words[1]))
    index = 3
    while index < len(words):
        if words[index] == ".":
            pin = plain(words[index + 1])
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            cell.pins[pin] = expression(module, words[start:end])
            index = end + 1
        else:
            index += 1
    return cell


def assign(module, words):
    equal = words.index("=")
    cell = Instance("assign", f"assign{len(module.instances)}")
    cell.pins["Y"] = expression(module, words[1:equal])
    cell.pins["A"] = expression(module, words[equal + 1:])
    return cell

