"""Synthetic 2-bit front-end samples for the channel model and testbenches."""

from dataclasses import dataclass, field

import numpy as np

from .gold import CODE_LENGTH, ca_code

SAMPLE_RATE = 40.96e6
CHIP_RATE = 1.023e6
CARRIER_FREQUENCY = 1575.42e6
PHASE_MODULUS = 1 << 32


@dataclass
class Path:
    """One propagation path, delayed from the direct path's code."""
    delay: float = 0.0      # chips
    amplitude: float = 1.0
    phase: float = 0.0      # radians


@dataclass
class SignalSpec:
    prn: int = 1
    code_phase: float = 0.0     # chips into the code at sample 0
    doppler: float = 0.0        # Hz
    paths: list = field(default_factory=lambda: [Path()])
    noise: float = 0.0          # noise sigma per component, direct amplitude 1
    bandwidth: float = 0.0      # two-sided chip filter bandwidth in Hz, 0 = none
    bit_flips: tuple = ()       # sample indices where the data sign flips
    sync_at: tuple = ()         # sample indices that carry sample_sync
    threshold: float = 0.0      # magnitude threshold, 0 = one sigma of the input
    seed: int = 1


def carrier_word(doppler):
    """Carrier NCO word for a Doppler in Hz."""
    return int(round(doppler / SAMPLE_RATE * PHASE_MODULUS)) % PHASE_MODULUS


def code_word(doppler=0.0):
    """Code NCO word (quarter chips a sample), with the carrier-aided code Doppler."""
    rate = 4 * CHIP_RATE * (1 + doppler / CARRIER_FREQUENCY)
    return int(round(rate / SAMPLE_RATE * PHASE_MODULUS)) % PHASE_MODULUS


def channel_code_phase(signal_code_phase):
    """Channel code phase (quarter chips at tap 0) that puts the prompt on the signal.

    Tap 0 runs one chip ahead of the prompt.
    """
    quarters = int(round(4 * (signal_code_phase + 1)))
    return quarters % (4 * CODE_LENGTH)


def lowpass(signal, bandwidth):
    """Windowed-sinc filter of two-sided bandwidth `bandwidth`."""
    cutoff = bandwidth / 2 / SAMPLE_RATE
    half = int(np.ceil(3 / cutoff))
    taps = np.arange(-half, half + 1)
    kernel = 2 * cutoff * np.sinc(2 * cutoff * taps) * np.hamming(len(taps))
    kernel /= kernel.sum()
    return np.convolve(signal, kernel, mode="same")


def quantize(values, threshold):
    """2-bit sign-magnitude codes: bit 1 sign (1 negative), bit 0 magnitude."""
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) >= threshold).astype(np.uint8)
    return (sign << 1) | magnitude


def generate(spec, count):
    """Samples as an array of (i, q, sync) codes, shape (count, 3)."""
    rng = np.random.default_rng(spec.seed)
    code = 1.0 - 2.0 * ca_code(spec.prn)
    index = np.arange(count)
    time = index / SAMPLE_RATE
    chip_rate = CHIP_RATE * (1 + spec.doppler / CARRIER_FREQUENCY)
    position = spec.code_phase + chip_rate * time

    data = np.ones(count)
    for flip in sorted(spec.bit_flips):
        data[flip:] *= -1

    baseband = np.zeros(count, dtype=complex)
    for path in spec.paths:
        chips = code[np.floor(position - path.delay).astype(np.int64) % CODE_LENGTH]
        baseband += path.amplitude * np.exp(1j * path.phase) * chips
    if spec.bandwidth:
        baseband = lowpass(baseband, spec.bandwidth)
    baseband *= data * np.exp(2j * np.pi * spec.doppler * time)
    baseband += spec.noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    threshold = spec.threshold
    if threshold == 0.0:
        threshold = np.sqrt(np.mean(np.abs(baseband) ** 2) / 2)
    samples = np.zeros((count, 3), dtype=np.uint8)
    samples[:, 0] = quantize(baseband.real, threshold)
    samples[:, 1] = quantize(baseband.imag, threshold)
    for position_index in spec.sync_at:
        samples[position_index, 2] = 1
    return samples


def write_hex(samples, path):
    """One sample a line as two hex digits of {sync, q[1:0], i[1:0]}."""
    with open(path, "w", encoding="ascii") as handle:
        for sample_i, sample_q, sample_sync in samples:
            word = (int(sample_sync) << 4) | (int(sample_q) << 2) | int(sample_i)
            handle.write(f"{word:02x}\n")
