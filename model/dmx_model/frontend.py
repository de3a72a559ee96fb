# ============================================================================
# frontend.py : front end model, payload bytes to mapped symbols
# ============================================================================

import random

import numpy as np

BANDS = 4
TABLE_ENTRIES = 2048
BAND_ENTRIES = 512


def symbol_points(size_code):
    return 64 << size_code


def limited_cp(size_code, cp):
    return min(cp, symbol_points(size_code) // 4)


def entry_fields(entry):
    """Return (bit count, gain) with counts above 8 acting as 8."""
    return min((entry >> 8) & 0xF, 8), entry & 0xFF


def visiting_order(size_code):
    points = symbol_points(size_code)
    half = points // 2
    order = []
    for k in range(0, half, 2):
        order.extend((k, k + half, k + 1, k + 1 + half))
    return order


def symbol_bits(table, band, size_code):
    base = band * BAND_ENTRIES
    return sum(entry_fields(table[base + k])[0] for k in visiting_order(size_code))


def exact_bytes(table, band, size_code):
    """Bytes that carry a symbol with no error, at least its start byte."""
    return max(1, (symbol_bits(table, band, size_code) + 7) // 8)


def level(code, bits):
    if bits == 0:
        return 0
    return 2 * code - ((1 << bits) - 1)


def map_point(stream, position, entry):
    bit_count, gain = entry_fields(entry)
    i_bits = (bit_count + 1) // 2
    q_bits = bit_count // 2
    code = 0
    for offset in range(i_bits):
        code = (code << 1) | stream[position + offset]
    i_level = level(code, i_bits)
    code = 0
    for offset in range(q_bits):
        code = (code << 1) | stream[position + i_bits + offset]
    q_level = level(code, q_bits)
    return i_level * gain, q_level * gain


def byte_stream_bits(data):
    return [(byte >> index) & 1 for byte in data for index in range(8)]


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

def split_symbols(payload):
    """Group (byte, band, sos) items into symbols. Bytes ahead of the first
    start byte belong to no symbol and are dropped without a count."""
    symbols = []
    for byte, band, sos in payload:
        if sos:
            symbols.append((band, [byte]))
        elif symbols:
            symbols[-1][1].append(byte)
    return symbols


def run_front_end(payload, table, enable, size_codes, cps, withdrawn=()):
    """Return the symbols that reach the IFFT and the status counters.

    payload     list of (byte, band, sos)
    table       2048 entries, [11:8] bit count, [7:0] gain
    enable      per band, 0 or 1, held for the whole run
    size_codes  per band, 0..3
    cps         per band, the CP field before the limit
    withdrawn   indices of symbols whose request is withdrawn because the
                band is disabled while they wait for the grant

    Each symbol is a dict with band, size, cp and points, the list of N
    (I, Q) pairs in subcarrier order.
    """
    counters = {
        "drops": [0] * BANDS,
        "short": [0] * BANDS,
        "long": [0] * BANDS,
    }
    mapped = []

    for index, (band, data) in enumerate(split_symbols(payload)):
        if not enable[band] or index in withdrawn:
            counters["drops"][band] = min(counters["drops"][band] + 1, 0xFFFF)
            continue

        size_code = size_codes[band]
        stream = byte_stream_bits(data)
        points = [(0, 0)] * symbol_points(size_code)
        order = visiting_order(size_code)
        position = 0
        zero_fill = False

        for group in range(len(order) // 4):
            subcarriers = order[4 * group:4 * group + 4]
            entries = [table[band * BAND_ENTRIES + k] for k in subcarriers]
            need = sum(entry_fields(entry)[0] for entry in entries)
            if not zero_fill and position + need > len(stream):
                zero_fill = True
                counters["short"][band] = min(counters["short"][band] + 1, 0xFF)
            if zero_fill:
                continue
            for k, entry in zip(subcarriers, entries):
                points[k] = map_point(stream, position, entry)
                position += entry_fields(entry)[0]

        if not zero_fill and len(stream) - position >= 8:
            counters["long"][band] = min(counters["long"][band] + 1, 0xFF)

        mapped.append({
            "band": band,
            "size": size_code,
            "cp": limited_cp(size_code, cps[band]),
            "points": points,
        })

    return mapped, counters


def groups(symbol):
    """Split a mapped symbol into the groups (u0, l0, u1, l1) of the mapper
    output, in output order."""
    points = symbol["points"]
    half = len(points) // 2
    return [
        (points[k], points[k + half], points[k + 1], points[k + 1 + half])
        for k in range(0, half, 2)
    ]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def build_payload(symbols, table, size_codes, seed=0):
    """Build a payload byte stream for a list of (band, byte_offset).

    A byte offset of 0 gives the exact byte count, a positive offset adds
    bytes (a long error) and a negative one removes bytes (a short error
    where bits go missing). Bits are random.
    """
    generator = random.Random(seed)
    payload = []
    for band, byte_offset in symbols:
        count = max(1, exact_bytes(table, band, size_codes[band]) + byte_offset)
        for position in range(count):
            payload.append((generator.randrange(256), band, int(position == 0)))
    return payload


def random_table(seed=0, max_bits=15):
    generator = random.Random(seed)
    return [
        (generator.randint(0, max_bits) << 8) | generator.randrange(256)
        for _ in range(TABLE_ENTRIES)
    ]


# ----------------------------------------------------------------------------
# Floating-point check
# ----------------------------------------------------------------------------

def constellation_error():
    """Largest distance between map_point and a rectangular grid built in
    floating point (levels spaced by 2, centred on zero), over every bit
    count, code and a spread of gains."""
    worst = 0.0
    for bit_count in range(16):
        used = min(bit_count, 8)
        i_bits = (used + 1) // 2
        q_bits = used // 2
        i_grid = np.linspace(-(2 ** i_bits - 1), 2 ** i_bits - 1, 2 ** i_bits)
        q_grid = np.linspace(-(2 ** q_bits - 1), 2 ** q_bits - 1, 2 ** q_bits)
        for gain in (0, 1, 77, 255):
            entry = (bit_count << 8) | gain
            for code in range(2 ** used):
                stream = [(code >> (used - 1 - index)) & 1 for index in range(used)]
                i_value, q_value = map_point(stream, 0, entry)
                i_float = i_grid[code >> q_bits] * gain
                q_float = q_grid[code & ((1 << q_bits) - 1)] * gain
                worst = max(worst, abs(i_value - i_float), abs(q_value - q_float))
    return worst
