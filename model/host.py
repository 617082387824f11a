"""Host link packets: encoder, decoder and the CRC-8 check."""

import struct

SYNC_INBOUND = 0xA5
SYNC_OUTBOUND = 0x5A

CHANNEL_CONFIG = 0x01
REF_LOAD = 0x02
GLOBAL_CONFIG = 0x03
CLEAR_FLAGS = 0x04
STATUS_REQUEST = 0x05

FIT = 0x81
RAW_TAPS = 0x82
STATUS = 0x83

INBOUND_LENGTH = {
    CHANNEL_CONFIG: 16,
    REF_LOAD: 22,
    GLOBAL_CONFIG: 16,
    CLEAR_FLAGS: 4,
    STATUS_REQUEST: 0,
}

OUTBOUND_LENGTH = {
    FIT: 36,
    RAW_TAPS: 48,
    STATUS: 12,
}

NUM_TAPS = 9


def crc8(data):
    """CRC-8, polynomial 0x07, initial 0, no reflection, no final XOR."""
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def packet(kind, payload, sync=SYNC_INBOUND, length=None):
    """Frame a payload. A length other than len(payload) makes a malformed packet."""
    payload = bytes(payload)
    if length is None:
        length = len(payload)
    body = bytes([kind, length]) + payload
    return bytes([sync]) + body + bytes([crc8(body)])


def nibbles(data):
    """Split bytes into the inbound nibble stream, low nibble first."""
    stream = []
    for byte in data:
        stream.append(byte & 0xF)
        stream.append(byte >> 4)
    return stream


# inbound packets

def channel_config(channel, enable=True, sync_enable=False, test_epoch=False,
                   window_code=0, prn=1, carrier_freq=0, code_freq=0, code_phase=0):
    flags = int(enable) | (int(sync_enable) << 1) | (int(test_epoch) << 2)
    payload = struct.pack('<BBBBIIHH', channel, flags, window_code, prn,
                          carrier_freq & 0xFFFFFFFF, code_freq & 0xFFFFFFFF,
                          code_phase, 0)
    return packet(CHANNEL_CONFIG, payload)


def ref_load(index, values, norm):
    """One table entry: nine 16-bit shape values and the 16-bit squared norm."""
    entry = 0
    for k, value in enumerate(values):
        entry |= (value & 0xFFFF) << (16 * k)
    entry |= (norm & 0xFFFF) << 144
    payload = struct.pack('<H', index) + entry.to_bytes(20, 'little')
    return packet(REF_LOAD, payload)


def global_config(fe_enable=True, raw_taps_enable=False, table_lo=0, table_hi=1023,
                  norm_floor=0, amp_threshold=0, pivot_floor=0, code_gain=0,
                  carrier_gain=0):
    control = int(fe_enable) | (int(raw_taps_enable) << 1)
    payload = struct.pack('<BHHHHBHHH', control, table_lo, table_hi, norm_floor,
                          amp_threshold, pivot_floor, code_gain, carrier_gain, 0)
    return packet(GLOBAL_CONFIG, payload)


def clear_flags(channel_mask, clear_counters=False):
    return packet(CLEAR_FLAGS, bytes([channel_mask, int(clear_counters), 0, 0]))


def status_request():
    return packet(STATUS_REQUEST, b'')


# outbound packets

def _signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def _generation_flags(byte):
    return {
        'generation': byte & 0xF,
        'samples_lost': bool(byte & 0x10),
        'direct_path': (byte >> 5) & 0x3,
        'no_direct_path': bool(byte & 0x80),
    }


def decode(data):
    """Decode one outbound packet (sync through check). Raises ValueError on a bad frame."""
    data = bytes(data)
    if len(data) < 4 or data[0] != SYNC_OUTBOUND:
        raise ValueError('no sync byte')
    kind, length = data[1], data[2]
    if len(data) != length + 4:
        raise ValueError('length %d does not match %d bytes' % (length, len(data)))
    if crc8(data[1:-1]) != data[-1]:
        raise ValueError('bad check byte')
    if OUTBOUND_LENGTH.get(kind) != length:
        raise ValueError('type 0x%02x with length %d' % (kind, length))
    payload = data[3:-1]
    result = {'type': kind}

    if kind == FIT:
        result.update(_generation_flags(payload[1]))
        result['channel'] = payload[0]
        result['path_valid'] = payload[2] & 0x7
        result['epoch'] = struct.unpack_from('<H', payload, 4)[0]
        result['delays'] = [value & 0x3FF for value in struct.unpack_from('<3H', payload, 6)]
        amplitudes = struct.unpack_from('<6h', payload, 12)
        result['amplitudes'] = [(amplitudes[2 * p], amplitudes[2 * p + 1]) for p in range(3)]
        result['fit_cycles'], result['dump_update_cycles'] = struct.unpack_from('<2H', payload, 24)
        result['code_freq'], result['carrier_freq'] = struct.unpack_from('<2I', payload, 28)

    elif kind == RAW_TAPS:
        result.update(_generation_flags(payload[1]))
        result['channel'] = payload[0]
        result['epoch'] = struct.unpack_from('<H', payload, 2)[0]
        taps = []
        for k in range(NUM_TAPS):
            word = int.from_bytes(payload[4 + 5 * k:9 + 5 * k], 'little')
            taps.append((_signed(word & 0xFFFFF, 20), _signed(word >> 20, 20)))
        result['taps'] = taps

    elif kind == STATUS:
        names = ['malformed', 'refused_loads', 'raw_dropped', 'fits_missed',
                 'samples_lost', 'fits_dropped', 'enabled', 'bist']
        result.update(dict(zip(names, payload[:8])))

    return result


def split(stream):
    """Cut an outbound byte stream into packets at sync bytes, using each length byte."""
    packets = []
    position = 0
    while position + 3 <= len(stream):
        if stream[position] != SYNC_OUTBOUND:
            raise ValueError('stream lost framing at byte %d' % position)
        end = position + stream[position + 2] + 4
        packets.append(bytes(stream[position:end]))
        position = end
    return packets
