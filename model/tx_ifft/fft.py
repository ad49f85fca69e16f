"""The engine's fixed-point IFFT, its twiddle table and a floating-point reference."""

import cmath
import math

from .arith import bitrev, rhe, sat16, signed16

TABLE_SIZE = 2048
TABLE_WORDS = 256
TWIDDLES_PER_WORD = 4
SIZES = (2048, 1024)


def twiddle_value(exponent):
    angle = 2.0 * math.pi * exponent / TABLE_SIZE
    cos = min(round(32768.0 * math.cos(angle)), 32767)
    sin = min(round(32768.0 * math.sin(angle)), 32767)
    return cos, sin


def twiddle_table():
    """256 words of 128 bits, exponent 4m + i in bits 32i+31:32i of word m."""
    table = []
    for m in range(TABLE_WORDS):
        word = 0
        for i in range(TWIDDLES_PER_WORD):
            cos, sin = twiddle_value(TWIDDLES_PER_WORD * m + i)
            word |= ((cos & 0xFFFF) | (sin & 0xFFFF) << 16) << (32 * i)
        table.append(word)
    return table


def table_twiddles(table):
    """The 1,024 (cos, sin) pairs held in a table of 256 words."""
    if len(table) != TABLE_WORDS:
        raise ValueError("a twiddle table has 256 words, got %d" % len(table))
    twiddles = []
    for word in table:
        for i in range(TWIDDLES_PER_WORD):
            field = word >> (32 * i)
            twiddles.append((signed16(field), signed16(field >> 16)))
    return twiddles


def passes_for(n):
    if n not in SIZES:
        raise ValueError("the engine transforms 2,048 or 1,024 points, not %d" % n)
    return n.bit_length() - 1


def ifft_passes(samples, n, table=None):
    """Frames after each pass, in the engine's storage order.

    Returns P lists of n (i, q) pairs; the last one holds output bitrev(r) at
    position r.
    """
    count = passes_for(n)
    if len(samples) != n:
        raise ValueError("expected %d samples, got %d" % (n, len(samples)))
    twiddles = table_twiddles(table if table is not None else twiddle_table())
    stride = TABLE_SIZE // n
    half = n // 2
    frame = [(int(i), int(q)) for i, q in samples]
    frames = []
    for p in range(count):
        keep = ~((1 << p) - 1)
        out = [None] * n
        for j in range(half):
            a_re, a_im = frame[j]
            b_re, b_im = frame[j + half]
            w_cos, w_sin = twiddles[stride * (j & keep)]
            d_re = a_re - b_re
            d_im = a_im - b_im
            out[2 * j] = (sat16(rhe(a_re + b_re, 1)), sat16(rhe(a_im + b_im, 1)))
            out[2 * j + 1] = (sat16(rhe(d_re * w_cos - d_im * w_sin, 16)),
                              sat16(rhe(d_re * w_sin + d_im * w_cos, 16)))
        frames.append(out)
        frame = out
    return frames


def ifft(samples, n, table=None):
    """Natural-order result of the engine's transform."""
    count = passes_for(n)
    final = ifft_passes(samples, n, table)[-1]
    result = [None] * n
    for r, value in enumerate(final):
        result[bitrev(r, count)] = value
    return result


def float_ifft(values):
    """(1/N) sum x[k] exp(+2 pi i k n / N), iterative radix 2, N a power of two."""
    n = len(values)
    bits = n.bit_length() - 1
    if n != 1 << bits:
        raise ValueError("size must be a power of two")
    data = [complex(*v) if isinstance(v, tuple) else complex(v) for v in values]
    data = [data[bitrev(k, bits)] for k in range(n)]
    span = 1
    while span < n:
        roots = [cmath.exp(1j * math.pi * k / span) for k in range(span)]
        for start in range(0, n, 2 * span):
            for k in range(span):
                top = data[start + k]
                bottom = data[start + k + span] * roots[k]
                data[start + k] = top + bottom
                data[start + k + span] = top - bottom
        span *= 2
    return [value / n for value in data]


def direct_idft(values):
    n = len(values)
    data = [complex(*v) if isinstance(v, tuple) else complex(v) for v in values]
    return [sum(data[k] * cmath.exp(2j * math.pi * k * t / n) for k in range(n)) / n
            for t in range(n)]
