"""CRC-32 of a flit, its per-slice partials and their combination."""

POLY = 0x04C11DB7
MASK = 0xFFFFFFFF
RESIDUE = 0x46A0EABC
PRESET = 0xFFFFFFFF

# The residue 0x46A0EABC is (all ones) * x^1024 mod G, so the preset is loaded
# into the division register before the first message bit (augmented form).
# An LFSR that adds each message bit at x^32 (direct form) reaches the same CRC
# when preset to DIRECT_PRESET = (all ones) * x^32 mod G instead.
DIRECT_PRESET = 0xC704DD7B

FLIT_BITS = 1024
CRC_OFFSET = 992


def message_bits(value, first, count):
    """Bits value[first], value[first+1], ... in message order (lowest index first)."""
    return [(value >> (first + i)) & 1 for i in range(count)]


# Bit-serial forms

def divide_serial(bits, preset=0):
    """Remainder of (preset * x^n + B(x)) mod G, where B has bits[0] as its top term."""
    register = preset
    for b in bits:
        top = register >> 31
        register = ((register << 1) & MASK) | b
        if top:
            register ^= POLY
    return register


def crc_serial(bits, preset=PRESET):
    """CRC of a message: preset divided together with the message and 32 zeros."""
    return divide_serial(list(bits) + [0] * 32, preset)


def lfsr_serial(bits, preset):
    """Direct-form LFSR, each bit added at x^32."""
    register = preset
    for b in bits:
        feedback = (register >> 31) ^ b
        register = (register << 1) & MASK
        if feedback:
            register ^= POLY
    return register


# Polynomial arithmetic over GF(2), an int holding bit e as the term x^e

G = (1 << 32) | POLY


def poly_mod(value, modulus=G):
    degree = modulus.bit_length() - 1
    while value.bit_length() > degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mul_mod(a, b):
    return poly_mod(poly_mul(a, b))


def as_poly(value, first, count):
    """value[first + j] as the term x^(count - 1 - j)."""
    result = 0
    for j in range(count):
        if (value >> (first + j)) & 1:
            result |= 1 << (count - 1 - j)
    return result


# Byte-table form

def _reverse8(byte):
    return int(f"{byte:08b}"[::-1], 2)


def _make_table():
    table = []
    for byte in range(256):
        register = byte << 24
        for _ in range(8):
            if register & 0x80000000:
                register = ((register << 1) & MASK) ^ POLY
            else:
                register = (register << 1) & MASK
        table.append(register)
    return table


_TABLE = _make_table()
_REVERSE = [_reverse8(b) for b in range(256)]


def lfsr_table(value, first, count, preset):
    """lfsr_serial over value[first:first+count] a byte at a time; count is a multiple of 8."""
    register = preset
    for offset in range(first, first + count, 8):
        byte = _REVERSE[(value >> offset) & 0xFF]
        register = ((register << 8) & MASK) ^ _TABLE[(register >> 24) ^ byte]
    return register


def remainder_table(value, first, count):
    """S(x) mod G for value[first:first+count], value[first] the top term."""
    head = lfsr_table(value, first, count - 32, 0)
    tail = as_poly(value, first + count - 32, 32)
    return head ^ tail


# Flit level

def flit_crc(flit):
    """CRC field for f[991:0], fast form."""
    return lfsr_table(flit, 0, CRC_OFFSET, DIRECT_PRESET)


def flit_crc_serial(flit):
    return crc_serial(message_bits(flit, 0, CRC_OFFSET), PRESET)


def crc_field(crc):
    """The CRC placed so that f[992 + t] is its coefficient of x^(31 - t)."""
    field = 0
    for t in range(32):
        if (crc >> (31 - t)) & 1:
            field |= 1 << t
    return field


def insert_crc(flit):
    flit &= (1 << CRC_OFFSET) - 1
    return flit | (crc_field(flit_crc(flit)) << CRC_OFFSET)


def flit_remainder(flit):
    """F(x) mod G, fast form."""
    return remainder_table(flit, 0, FLIT_BITS)


def flit_remainder_serial(flit):
    return divide_serial(message_bits(flit, 0, FLIT_BITS))


def flit_good(flit):
    return flit_remainder(flit) == RESIDUE


def slice_partial(flit, index):
    """P_k of slice k, as a sublink computes it."""
    return remainder_table(flit, 256 * index, 256)


def combine(partials):
    """P_0 x^768 + P_1 x^512 + P_2 x^256 + P_3 mod G."""
    total = 0
    for index, partial in enumerate(partials):
        shift = 256 * (3 - index)
        total ^= poly_mul_mod(partial, poly_mod(1 << shift))
    return poly_mod(total)


def shift_matrix(shift):
    """Column c is x^c * x^shift mod G: the fixed XOR matrix of one partial."""
    return [poly_mod(1 << (c + shift)) for c in range(32)]


def apply_matrix(columns, value):
    result = 0
    for c in range(32):
        if (value >> c) & 1:
            result ^= columns[c]
    return result


def combine_matrix(partials):
    total = 0
    for index, partial in enumerate(partials):
        total ^= apply_matrix(shift_matrix(256 * (3 - index)), partial)
    return total
