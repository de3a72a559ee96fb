# ============================================================================
# buffer.py : symbol buffer reference model, sample-stream level
# ============================================================================

SIZE_POINTS = (64, 128, 256, 512)
SLOT_WORDS = 256


def points_of(size_code):
    return SIZE_POINTS[size_code]


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def limited_cp(points, cp_field):
    return min(cp_field, points // 4)


def word_address(base, points, t):
    """Word and half of the slot that hold time sample t of a symbol."""
    half = points // 2
    bits = points.bit_length() - 2
    word = base + bit_reverse(t % half, bits)
    return word, t >= half


def ifft_words(samples):
    """Words {u, l} of a symbol in the IFFT's output order w = 0 .. N/2-1."""
    points = len(samples)
    half = points // 2
    bits = points.bit_length() - 2
    words = []
    for w in range(half):
        t = bit_reverse(w, bits)
        words.append((samples[t], samples[t + half]))
    return words


def pack(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(value):
    i = (value >> 16) & 0xFFFF
    q = value & 0xFFFF
    if i & 0x8000:
        i -= 0x10000
    if q & 0x8000:
        q -= 0x10000
    return i, q


def play_symbol(samples, cp_field):
    """Samples of one symbol as played: the prefix, then the whole symbol."""
    points = len(samples)
    cp = limited_cp(points, cp_field)
    return list(samples[points - cp:]) + list(samples)


def play(symbols):
    """Band samples from the start of playing, with no underrun.

    Each symbol is (size_code, cp_field, samples), samples being N (I, Q)
    integer pairs.
    """
    stream = []
    for size_code, cp_field, samples in symbols:
        if len(samples) != points_of(size_code):
            raise ValueError("symbol length does not match its size code")
        stream.extend(play_symbol(samples, cp_field))
    return stream


def played_from_slot(slot_words, base, size_code, cp_field):
    """Replays a symbol from slot words by the reader's address rule."""
    points = points_of(size_code)
    cp = limited_cp(points, cp_field)
    stream = []
    for t in list(range(points - cp, points)) + list(range(points)):
        word, lower = word_address(base, points, t)
        upper_sample, lower_sample = slot_words[word]
        stream.append(lower_sample if lower else upper_sample)
    return stream


def _self_check():
    import random

    generator = random.Random(1)
    for size_code, points in enumerate(SIZE_POINTS):
        samples = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                   for _ in range(points)]
        base = generator.randrange(0, SLOT_WORDS - points // 2 + 1)
        slot = [None] * SLOT_WORDS
        for w, word in enumerate(ifft_words(samples)):
            slot[base + w] = word
        for cp_field in (0, 1, points // 4, 127):
            expected = play([(size_code, cp_field, samples)])
            assert played_from_slot(slot, base, size_code, cp_field) == expected
            assert len(expected) == points + limited_cp(points, cp_field)
        assert all(unpack(pack(s)) == s for s in samples)


if __name__ == "__main__":
    _self_check()
    print("buffer model self-check passed")
