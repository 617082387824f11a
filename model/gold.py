"""C/A Gold code generator, as the channel's G1/G2 registers run it."""

import numpy as np

CODE_LENGTH = 1023

# G2 phase selections (tap pairs) for PRN 1 to 32, from IS-GPS-200,
# Navstar GPS Space Segment/Navigation User Interfaces, Table 3-Ia.
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9),
    5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7),
    21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10),
    29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

ALL_ONES = 0x3FF


def stage(register, number):
    """Bit of stage `number` (1..10); stage 1 is bit 0."""
    return (register >> (number - 1)) & 1


class GoldGenerator:
    """G1 and G2 shift registers, stage 1 in bit 0, both reset to all ones.

    `chip` is the current output (0 or 1); `advance` moves one chip on.
    """

    def __init__(self, prn):
        if prn not in G2_TAPS:
            raise ValueError(f"PRN {prn} is outside 1..32")
        self.taps = G2_TAPS[prn]
        self.g1 = ALL_ONES
        self.g2 = ALL_ONES

    @property
    def chip(self):
        first, second = self.taps
        return stage(self.g1, 10) ^ stage(self.g2, first) ^ stage(self.g2, second)

    @property
    def at_start(self):
        """True on chip 0 of the period (G1 back to all ones)."""
        return self.g1 == ALL_ONES

    def advance(self):
        g1_feedback = stage(self.g1, 3) ^ stage(self.g1, 10)
        g2_feedback = 0
        for number in (2, 3, 6, 8, 9, 10):
            g2_feedback ^= stage(self.g2, number)
        self.g1 = ((self.g1 << 1) | g1_feedback) & ALL_ONES
        self.g2 = ((self.g2 << 1) | g2_feedback) & ALL_ONES


def ca_code(prn):
    """One period of the code as chips in {0, 1}."""
    generator = GoldGenerator(prn)
    chips = np.empty(CODE_LENGTH, dtype=np.int8)
    for index in range(CODE_LENGTH):
        chips[index] = generator.chip
        generator.advance()
    return chips


def first_chips_octal(prn, count=10):
    """The first `count` chips read as a binary number, in octal."""
    value = 0
    for chip in ca_code(prn)[:count]:
        value = (value << 1) | int(chip)
    return format(value, "o")
