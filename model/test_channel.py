"""Unit tests of the channel model."""

import numpy as np
import pytest

from model.channel import (
    MAX_EPOCH_SAMPLES, PROMPT_TAP, TEST_EPOCH_SAMPLES, Channel, ChannelConfig,
    code_load_steps, decode_sample, mix, run_channel)
from model.gold import CODE_LENGTH, G2_TAPS, ca_code, first_chips_octal
from model.signal import (
    Path, SignalSpec, carrier_word, channel_code_phase, code_word, generate)

NOMINAL_CODE_WORD = code_word(0.0)


def signs(prn):
    return 1 - 2 * ca_code(prn).astype(np.int64)


def circular_correlation(first, second):
    return np.array([int(np.dot(first, np.roll(second, shift))) for shift in range(CODE_LENGTH)])


def constant_samples(count, sample_i=1, sample_q=1):
    samples = np.zeros((count, 3), dtype=np.uint8)
    samples[:, 0] = sample_i
    samples[:, 1] = sample_q
    return samples


def epoch_lengths(samples, config):
    channel = Channel(config)
    lengths = []
    count = 0
    for sample_i, sample_q, sample_sync in samples:
        count += 1
        if channel.step(int(sample_i), int(sample_q), int(sample_sync)) is not None:
            lengths.append(count)
            count = 0
    return lengths


# Gold codes
@pytest.mark.parametrize("prn, octal", [(1, "1440"), (2, "1620"), (7, "1131"), (19, "1633"), (32, "1712")])
def test_first_ten_chips(prn, octal):
    assert first_chips_octal(prn) == octal


def test_table_has_32_distinct_pairs():
    assert sorted(G2_TAPS) == list(range(1, 33))
    assert len(set(G2_TAPS.values())) == 32


@pytest.mark.parametrize("prn", [1, 5, 17, 32])
def test_autocorrelation(prn):
    code = signs(prn)
    assert int(code.sum()) == -1
    correlation = circular_correlation(code, code)
    assert correlation[0] == CODE_LENGTH
    assert set(correlation[1:].tolist()) <= {-65, -1, 63}


def test_cross_correlation_three_valued():
    correlation = circular_correlation(signs(3), signs(11))
    assert set(correlation.tolist()) <= {-65, -1, 63}


# Mixer
def test_sample_decode():
    assert [decode_sample(code) for code in range(4)] == [1, 3, -1, -3]


def test_mixer_bound():
    largest = max(abs(value) for octant in range(8) for sample_i in range(4)
                  for sample_q in range(4) for value in mix(sample_i, sample_q, octant << 29))
    assert largest == 9


# Code position
@pytest.mark.parametrize("code_phase", [0, 5, 8, 403, 4088, 4091])
def test_code_load(code_phase):
    channel = Channel(ChannelConfig(prn=9, carrier_freq=0, code_freq=0, code_phase=code_phase))
    code = ca_code(9)
    expected = [int(code[((code_phase - tap) // 4) % CODE_LENGTH]) for tap in range(9)]
    assert channel.taps() == expected
    assert channel.quarter == code_phase % 4


def test_load_steps_wrap():
    assert code_load_steps(0) == (1023, 0)
    assert code_load_steps(7) == (1024, 3)
    assert code_load_steps(8) == (2, 0)
    assert code_load_steps(4093) == (1023, 1)
    with pytest.raises(ValueError):
        code_load_steps(4096)


def test_phase_past_the_code_wraps():
    config = ChannelConfig(prn=4, carrier_freq=0, code_freq=0, code_phase=4094)
    reference = ChannelConfig(prn=4, carrier_freq=0, code_freq=0, code_phase=2)
    assert Channel(config).taps() == Channel(reference).taps()


# Epochs
def test_epoch_follows_code():
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD, code_phase=4 * 512)
    lengths = epoch_lengths(constant_samples(3 * 40960), config)
    assert abs(lengths[0] - 40960 * 512 // 1023) <= 1
    assert all(abs(length - 40960) <= 1 for length in lengths[1:])


def test_first_epoch_ends_on_prompt_wrap():
    # the prompt starts on the last chip, four quarter steps (eight samples) before the wrap
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=1 << 31, code_phase=0)
    assert epoch_lengths(constant_samples(10), config)[0] == 8


def test_test_epoch_length():
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD, test_epoch=True)
    assert epoch_lengths(constant_samples(3 * TEST_EPOCH_SAMPLES), config) == [TEST_EPOCH_SAMPLES] * 3


def test_longest_epoch_and_accumulator_bound():
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=0, code_phase=0)
    samples = constant_samples(MAX_EPOCH_SAMPLES + 5, sample_i=1, sample_q=1)
    dumps = run_channel(samples, config)
    assert len(dumps) == 1
    expected_sign = 1 - 2 * int(ca_code(1)[0])
    assert dumps[0].taps[0] == (9 * MAX_EPOCH_SAMPLES * expected_sign, 3 * MAX_EPOCH_SAMPLES * expected_sign)
    assert 9 * MAX_EPOCH_SAMPLES < 1 << 19


def test_sync_restarts_test_epoch_only():
    samples = constant_samples(2 * TEST_EPOCH_SAMPLES)
    samples[1000, 2] = 1
    test_config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD,
                                sync_enable=True, test_epoch=True)
    assert epoch_lengths(samples, test_config)[0] == 1000 + TEST_EPOCH_SAMPLES
    normal_config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD,
                                  code_phase=4 * 1000, sync_enable=True)
    plain_config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD, code_phase=4 * 1000)
    assert epoch_lengths(samples, normal_config) == epoch_lengths(samples, plain_config)


def test_sync_on_last_sample_wins_over_epoch_end():
    samples = constant_samples(2 * TEST_EPOCH_SAMPLES)
    samples[TEST_EPOCH_SAMPLES - 1, 2] = 1
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD,
                           sync_enable=True, test_epoch=True)
    assert epoch_lengths(samples, config) == [2 * TEST_EPOCH_SAMPLES - 1]


def test_command_held_until_epoch_end():
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD, test_epoch=True)
    samples = constant_samples(3 * TEST_EPOCH_SAMPLES)
    channel = Channel(config)
    channel.command(NOMINAL_CODE_WORD + 1000, 12345)
    for sample in samples[:TEST_EPOCH_SAMPLES - 1]:
        channel.step(*map(int, sample))
    assert (channel.code_freq, channel.carrier_freq) == (NOMINAL_CODE_WORD, 0)
    channel.step(*map(int, samples[0]))
    assert (channel.code_freq, channel.carrier_freq) == (NOMINAL_CODE_WORD + 1000, 12345)


def test_commands_argument_is_left_alone():
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD, test_epoch=True)
    commands = {1: (NOMINAL_CODE_WORD + 1000, 12345)}
    run_channel(constant_samples(2 * TEST_EPOCH_SAMPLES), config, commands)
    assert commands == {1: (NOMINAL_CODE_WORD + 1000, 12345)}


def test_epoch_and_generation_numbers():
    config = ChannelConfig(prn=1, carrier_freq=0, code_freq=NOMINAL_CODE_WORD, test_epoch=True)
    dumps = run_channel(constant_samples(3 * TEST_EPOCH_SAMPLES), config, generation=15)
    assert [dump.epoch for dump in dumps] == [0, 1, 2]
    assert {dump.generation for dump in dumps} == {15}


# Correlation on a synthetic signal
def test_prompt_peaks_on_aligned_signal():
    doppler = -2345.0
    spec = SignalSpec(prn=14, code_phase=321.0, doppler=doppler, noise=0.3)
    samples = generate(spec, 2 * 40960)
    config = ChannelConfig(prn=14, carrier_freq=carrier_word(doppler), code_freq=code_word(doppler),
                           code_phase=channel_code_phase(321.0))
    dumps = run_channel(samples, config)
    power = [value_i ** 2 + value_q ** 2 for value_i, value_q in dumps[1].taps]
    assert int(np.argmax(power)) == PROMPT_TAP
    assert power[0] < power[PROMPT_TAP] / 4 and power[8] < power[PROMPT_TAP] / 4


def test_multipath_lifts_late_taps():
    direct = SignalSpec(prn=3, code_phase=50.0, noise=0.2)
    reflected = SignalSpec(prn=3, code_phase=50.0, noise=0.2,
                           paths=[Path(), Path(delay=0.5, amplitude=0.6)])
    config = ChannelConfig(prn=3, carrier_freq=0, code_freq=NOMINAL_CODE_WORD,
                           code_phase=channel_code_phase(50.0))
    plain = run_channel(generate(direct, 2 * 40960), config)[1].taps
    lifted = run_channel(generate(reflected, 2 * 40960), config)[1].taps
    assert lifted[6][0] / lifted[4][0] > plain[6][0] / plain[4][0] + 0.1
