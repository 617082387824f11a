"""Reference table of the band-limited C/A correlation shape."""

import math

CHIP_RATE = 1.023e6
BANDWIDTH = 4.0e6
PEAK = 30000
ENTRIES = 1024
TAPS = 9
NORM_SHIFT = 16
INTEGRATION_STEPS = 4000


def shape(tau_chips, bandwidth=BANDWIDTH):
    """Chip triangle filtered once by an ideal low-pass of two-sided bandwidth B.

    The triangle is the ideal chip correlation of the thesis "Spread spectrum
    signal tracking loop models and raw measurements accuracy improvement
    method", Chapter I.2.2.2. The channel correlates the filtered chip with an
    unfiltered replica, so

        R(tau) = integral over |f| < B/2 of Tc sinc^2(f Tc) cos(2 pi f tau) df

    evaluated here with Simpson's rule and left unnormalised. The code's own
    correlation floor of -1/1023 is left out.
    """
    half_width = 0.5 * bandwidth / CHIP_RATE
    steps = INTEGRATION_STEPS
    step = half_width / steps
    total = 0.0
    for i in range(steps + 1):
        f = i * step
        if f == 0.0:
            sinc = 1.0
        else:
            sinc = math.sin(math.pi * f) / (math.pi * f)
        term = sinc * sinc * math.cos(2.0 * math.pi * f * tau_chips)
        if i == 0 or i == steps:
            weight = 1.0
        elif i % 2:
            weight = 4.0
        else:
            weight = 2.0
        total += weight * term
    return 2.0 * total * step / 3.0


def tap_value(delay_entry, tap, peak_shape):
    tau = (delay_entry - 512) / 256.0 - (tap - 4) / 4.0
    value = round(PEAK * shape(tau) / peak_shape)
    return max(-32768, min(32767, value))


def build_table():
    """1024 entries (values[9], norm); entry d is a path at (d - 512)/256 chip.

    Value k is R at (d - 512)/256 - (k - 4)/4 chip, scaled to a peak of 30000.
    """
    peak_shape = shape(0.0)
    cache = {}
    table = []
    for d in range(ENTRIES):
        values = []
        for k in range(TAPS):
            # tau only depends on 4 d - 256 k, so equal arguments are shared
            key = 4 * d - 256 * k
            if key not in cache:
                cache[key] = tap_value(d, k, peak_shape)
            values.append(cache[key])
        energy = sum(v * v for v in values)
        norm = min(65535, (energy + (1 << (NORM_SHIFT - 1))) >> NORM_SHIFT)
        table.append((values, norm))
    return table


def entry_word(entry):
    """The 160-bit word as stored across the five lanes."""
    values, norm = entry
    word = 0
    for k, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * k)
    word |= (norm & 0xFFFF) << 144
    return word


def valid_range(table, norm_floor):
    """First and last entry whose norm reaches norm_floor."""
    good = [d for d, (_, n) in enumerate(table) if n >= norm_floor]
    return good[0], good[-1]


if __name__ == "__main__":
    table = build_table()
    for d in (0, 128, 256, 384, 448, 512, 576, 640, 768, 896, 1023):
        print(d, table[d][1], table[d][0])
