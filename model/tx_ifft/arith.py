"""Fixed-point helpers and the sample and beat formats."""

SAMPLES_PER_BEAT = 8
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


def rhe(value, shift):
    """Divide an integer by 2**shift and round half to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    if value > SAMPLE_MAX:
        return SAMPLE_MAX
    if value < SAMPLE_MIN:
        return SAMPLE_MIN
    return value


def signed16(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def check16(value):
    if not SAMPLE_MIN <= value <= SAMPLE_MAX:
        raise ValueError("%d does not fit 16 bits" % value)
    return value


def pack_sample(i, q):
    check16(i)
    check16(q)
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def unpack_sample(word):
    return signed16(word), signed16(word >> 16)


def pack_beat(samples):
    if len(samples) != SAMPLES_PER_BEAT:
        raise ValueError("a beat holds 8 samples, got %d" % len(samples))
    beat = 0
    for k, (i, q) in enumerate(samples):
        beat |= pack_sample(i, q) << (32 * k)
    return beat


def unpack_beat(beat):
    return [unpack_sample(beat >> (32 * k)) for k in range(SAMPLES_PER_BEAT)]


def beats_from_samples(samples):
    if len(samples) % SAMPLES_PER_BEAT:
        raise ValueError("%d samples are not whole beats" % len(samples))
    return [pack_beat(samples[k:k + SAMPLES_PER_BEAT])
            for k in range(0, len(samples), SAMPLES_PER_BEAT)]


def samples_from_beats(beats):
    samples = []
    for beat in beats:
        samples.extend(unpack_beat(beat))
    return samples


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def complex_product(a, b):
    """Exact product of two integer pairs (re, im)."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])
