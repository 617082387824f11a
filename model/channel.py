"""Bit-exact model of one channel: NCOs, code delay line, taps and dumps.

The model works sample by sample, in the order the RTL does.  The RTL
spreads a sample over three clock cycles: on the strobe it registers the
mixer output and adds the low NCO halves; one cycle later it adds the high
halves, decides the epoch end, applies a held loop command and adds the Q
accumulators; two cycles later it adds the I accumulators and takes the code
step.  Both adds see the taps as they were before the sample's code step, and
the next sample sees the new NCO words.  None of this latency shows in the
dumps, which appear in the dump registers two cycles after the strobe of an
epoch's last sample.

After a configuration commit the RTL spends up to 1,027 clock cycles moving
the Gold generator to the configured code phase and ignores samples until
then.  The model's sample list starts with the first sample the channel
takes.
"""

from dataclasses import dataclass, field

from .gold import CODE_LENGTH, GoldGenerator

NUM_TAPS = 9
PROMPT_TAP = 4
ACC_WIDTH = 20
TEST_EPOCH_SAMPLES = 16384
MAX_EPOCH_SAMPLES = 43008
PHASE_MODULUS = 1 << 32

COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)


def decode_sample(bits):
    """Sign-magnitude 2-bit code (bit 1 sign, bit 0 magnitude) to -3..3."""
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def wrap_signed(value, width=ACC_WIDTH):
    """Two's complement wrap to `width` bits."""
    half = 1 << (width - 1)
    return ((value + half) % (1 << width)) - half


def mix(sample_i, sample_q, carrier_phase):
    """Mixer output for one sample, from the phase before the NCO add."""
    octant = carrier_phase >> 29
    cosine = COSINE[octant]
    sine = SINE[octant]
    value_i = decode_sample(sample_i)
    value_q = decode_sample(sample_q)
    return value_i * cosine + value_q * sine, value_q * cosine - value_i * sine


def code_load_steps(code_phase):
    """Chip steps and quarter steps of the load sequence after a commit.

    The 12-bit field also takes 4092..4095, which land where 0..3 do.
    """
    if not 0 <= code_phase < 4096:
        raise ValueError(f"code phase {code_phase} does not fit 12 bits")
    chip, quarter = divmod(code_phase, 4)
    chip_steps = chip if chip >= 2 else chip + CODE_LENGTH
    return chip_steps, quarter


@dataclass
class ChannelConfig:
    prn: int
    carrier_freq: int
    code_freq: int
    code_phase: int = 0
    sync_enable: bool = False
    test_epoch: bool = False


@dataclass
class Dump:
    epoch: int
    generation: int
    taps: list = field(default_factory=list)


class Channel:
    """One channel after a commit of `config` (generation given)."""

    def __init__(self, config, generation=1):
        self.config = config
        self.generation = generation & 0xF
        self.carrier_freq = config.carrier_freq % PHASE_MODULUS
        self.code_freq = config.code_freq % PHASE_MODULUS
        self.carrier_phase = 0
        self.code_phase = 0
        self.pending = None
        self.generator = GoldGenerator(config.prn)
        self.delay_line = [0] * NUM_TAPS
        self.quarter = 0
        self.sample_count = 0
        self.epoch_count = 0
        self.accumulators = [[0, 0] for _ in range(NUM_TAPS)]
        self.load_code_phase(config.code_phase)

    # code position
    def taps(self):
        """Chip values at taps 0..8 (tap 0 comes from the generator)."""
        return [self.generator.chip] + self.delay_line[1:]

    def shift(self, places):
        chip = self.generator.chip
        self.delay_line[1 + places:] = self.delay_line[1:NUM_TAPS - places]
        self.delay_line[1:1 + places] = [chip] * places

    def load_code_phase(self, code_phase):
        chip_steps, quarter_steps = code_load_steps(code_phase)
        for _ in range(chip_steps):
            self.shift(4)
            self.generator.advance()
        for _ in range(quarter_steps):
            self.shift(1)
            self.quarter += 1

    def quarter_step(self):
        self.shift(1)
        if self.quarter == 3:
            self.generator.advance()
        self.quarter = (self.quarter + 1) & 3

    # loop command, applied at the end of the epoch it arrives in
    def command(self, code_freq, carrier_freq):
        self.pending = (code_freq % PHASE_MODULUS, carrier_freq % PHASE_MODULUS)

    def step(self, sample_i, sample_q, sample_sync=0):
        """Take one sample; return a Dump when it ends an epoch."""
        mix_i, mix_q = mix(sample_i, sample_q, self.carrier_phase)
        self.carrier_phase = (self.carrier_phase + self.carrier_freq) % PHASE_MODULUS
        code_sum = self.code_phase + self.code_freq
        code_step = code_sum >= PHASE_MODULUS
        self.code_phase = code_sum % PHASE_MODULUS

        chips = self.taps()
        prompt_wrap = code_step and self.quarter == 3 and self.generator.at_start
        restart = bool(sample_sync) and self.config.sync_enable and self.config.test_epoch
        if restart:
            self.accumulators = [[0, 0] for _ in range(NUM_TAPS)]
            self.sample_count = 0

        for tap, chip in enumerate(chips):
            sign = -1 if chip else 1
            pair = self.accumulators[tap]
            pair[0] = wrap_signed(pair[0] + sign * mix_i)
            pair[1] = wrap_signed(pair[1] + sign * mix_q)
        self.sample_count += 1

        if self.config.test_epoch:
            epoch_end = self.sample_count == TEST_EPOCH_SAMPLES
        else:
            epoch_end = prompt_wrap or self.sample_count == MAX_EPOCH_SAMPLES

        dump = None
        if epoch_end:
            dump = Dump(self.epoch_count & 0xFFFF, self.generation,
                        [tuple(pair) for pair in self.accumulators])
            self.accumulators = [[0, 0] for _ in range(NUM_TAPS)]
            self.sample_count = 0
            self.epoch_count += 1
            if self.pending is not None:
                self.code_freq, self.carrier_freq = self.pending
                self.pending = None

        if code_step:
            self.quarter_step()
        return dump


def run_channel(samples, config, commands=None, generation=1):
    """Dumps of one channel over a sample sequence.

    `samples` holds (i, q, sync) triples in the 2-bit codes of the sample
    port.  `commands` maps an epoch number to a (code_freq, carrier_freq)
    loop command written during that epoch, which takes effect at its end.
    """
    channel = Channel(config, generation)
    commands = dict(commands or {})
    dumps = []
    for sample_i, sample_q, sample_sync in samples:
        if channel.epoch_count in commands and channel.pending is None:
            channel.command(*commands.pop(channel.epoch_count))
        dump = channel.step(int(sample_i), int(sample_q), int(sample_sync))
        if dump is not None:
            dumps.append(dump)
    return dumps
