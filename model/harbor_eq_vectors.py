# Harbor-EQ vector files

import os

CFG_DIGITS = 11
IN_DIGITS = 7
OUT_DIGITS = 9
PKT_DIGITS = 5
ALT_DIGITS = 9


# Line packing

def cfg_line(addr, data):
    return (1 << 40) | ((addr & 0xFF) << 32) | (data & 0xFFFFFFFF)


def in_line(tuser, sample):
    return (1 << 25) | (int(tuser) << 24) | ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)


def out_data(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def out_line(tuser, sample):
    return (1 << 33) | (int(tuser) << 32) | out_data(sample)


def pkt_line(own_taps, length):
    return (1 << 17) | (int(own_taps) << 16) | (length & 0xFFFF)


def alt_header(packet, source, count):
    return (1 << 35) | (1 << 34) | ((packet & 0xFF) << 24) | ((source & 0xFF) << 16) | (count & 0xFFFF)


def alt_output(tuser, sample):
    return (1 << 35) | (int(tuser) << 32) | out_data(sample)


# Files

def write_hex(path, words, digits):
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write(f"{word:0{digits}X}\n")
        handle.write("0" * digits + "\n")


def read_hex(path):
    """Words up to the first one whose top (valid) bit is clear."""
    words = []
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        raise ValueError(f"{path}: empty")
    digits = len(lines[0])
    valid_bit = {CFG_DIGITS: 40, IN_DIGITS: 25, OUT_DIGITS: 33, PKT_DIGITS: 17}[digits]
    if path.endswith(".alt.hex"):
        valid_bit = 35
    for line in lines:
        if len(line) != digits:
            raise ValueError(f"{path}: line of {len(line)} digits among lines of {digits}")
        word = int(line, 16)
        if not word >> valid_bit & 1:
            return words
        words.append(word)
    raise ValueError(f"{path}: no end line")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_in(word):
    return (word >> 24) & 1, (signed(word, 12), signed(word >> 12, 12))


def unpack_out(word):
    return (word >> 32) & 1, (signed(word, 16), signed(word >> 16, 16))


def unpack_cfg(word):
    return (word >> 32) & 0xFF, word & 0xFFFFFFFF


def unpack_pkt(word):
    return (word >> 16) & 1, word & 0xFFFF


def case_path(folder, name, kind):
    return os.path.join(folder, f"{name}.{kind}.hex")


# Register image

def config_from_writes(writes, config_type):
    """Rebuild a model configuration from register writes, as the register file would hold it."""
    registers = {0x05: 8, 0x06: 0, 0x07: 10, 0x08: 0}
    sequence = [(0, 0)] * 32
    for addr, data in writes:
        if 0x20 <= addr <= 0x3F:
            sequence[addr - 0x20] = (signed(data, 8), signed(data >> 8, 8))
        elif addr in registers:
            registers[addr] = data
    return config_type(sequence=sequence, periods=registers[0x05] & 0xF,
                       noise_gain=registers[0x06] & 0xFFFFFF, load_floor=registers[0x07] & 0xF,
                       out_shift=registers[0x08] & 0x3F)


# Alternative outcomes

def read_alternatives(path):
    """Blocks of an alternatives file as {packet: [(source, [(tuser, sample), ...]), ...]}."""
    words = read_hex(path)
    blocks = {}
    position = 0
    while position < len(words):
        header = words[position]
        if not header >> 34 & 1:
            raise ValueError(f"{path}: output line where a header was expected")
        packet, source, count = header >> 24 & 0xFF, header >> 16 & 0xFF, header & 0xFFFF
        body = words[position + 1:position + 1 + count]
        if len(body) != count or any(w >> 34 & 1 for w in body):
            raise ValueError(f"{path}: block of packet {packet} is short")
        blocks.setdefault(packet, []).append((source, [unpack_out(w & ((1 << 33) - 1)) for w in body]))
        position += 1 + count
    return blocks


def accept_alternatives(blocks, observed, zero_source=0xFF):
    """Match each packet's observed outputs to an allowed source, in packet order.

    Returns the list of sources, or None at the first packet that no allowed block matches."""
    current = zero_source
    sources = []
    for packet in sorted(blocks):
        allowed = {packet, current}
        chosen = None
        for source, outputs in blocks[packet]:
            if source in allowed and outputs == observed[packet]:
                chosen = source
                break
        if chosen is None:
            return None
        if chosen == packet:
            current = packet
        sources.append(chosen)
    return sources
