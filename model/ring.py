"""Register ring node with positional addressing, word by word."""

NODES = 128
BLOCK_ID = 0x5258
DESC_DEPTH = 6
REG_ID = 0x1F
COUNTERS = range(0x10, 0x18)

# Writable registers and their stored bits
WRITABLE = {0x00: 0xFF, 0x01: 0xFF, 0x02: 0xFF, 0x03: 0xFF, 0x04: 0xFF, 0x05: 0x0F, 0x06: 0xFF}
DEFAULTS = {0x00: 0xE4, 0x01: 0xE4, 0x02: 0xE4, 0x03: 0xE4, 0x04: 0x80, 0x05: DESC_DEPTH, 0x06: 0x10}


def command_word(write, node, address):
    return (int(write) << 15) | ((node % NODES) << 8) | address


def node_of(word):
    return (word >> 8) & 0x7F


def passed_command(word, blocks=1):
    """A command word leaves each block with its node field one less."""
    return (word & 0x80FF) | (((node_of(word) - blocks) % NODES) << 8)


class RingNode:
    """One block's node. A word of None is an idle ring cycle, which like a
    reset makes the next valid word a command word."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(DEFAULTS)
        self.counters = [0] * len(COUNTERS)
        self.command = None

    def read(self, address):
        if address in self.registers:
            return self.registers[address]
        if address in COUNTERS:
            return self.counters[address - COUNTERS.start]
        if address == REG_ID:
            return BLOCK_ID
        return None

    def pass_word(self, word):
        if word is None:
            self.command = None
            return None
        if self.command is None:
            self.command = word
            return passed_command(word)
        command, self.command = self.command, None
        if node_of(command) != 0:
            return word
        address = command & 0xFF
        if command >> 15:
            if address in WRITABLE:
                self.registers[address] = word & WRITABLE[address]
            return word
        value = self.read(address)
        return word if value is None else value


class Ring:
    """Nodes chained ring_out to ring_in, the first fed by the controller."""

    def __init__(self, count):
        self.nodes = [RingNode() for _ in range(count)]

    def pass_words(self, words):
        for node in self.nodes:
            words = [node.pass_word(word) for word in words]
        return words

    def frame(self, write, node, address, data):
        command, data = self.pass_words([command_word(write, node, address), data, None])[:2]
        return command, data
