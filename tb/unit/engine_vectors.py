#!/usr/bin/env python3
"""Vectors for the engine's unit benches, from the reference model.

Usage: engine_vectors.py lane OUT_DIR | engine OUT_DIR
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tx_ifft import ifft, rhe, sat16, twiddle_table  # noqa: E402
from tx_ifft.arith import pack_sample  # noqa: E402
from tx_ifft.fft import table_twiddles  # noqa: E402

CORNERS = (-32768, -32767, -1, 0, 1, 32766, 32767)


def butterfly(a, b, w):
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    even = (sat16(rhe(a[0] + b[0], 1)), sat16(rhe(a[1] + b[1], 1)))
    odd = (sat16(rhe(d_re * w[0] - d_im * w[1], 16)),
           sat16(rhe(d_re * w[1] + d_im * w[0], 16)))
    return even, odd


def lane_vectors(out_dir):
    rng = random.Random(11)
    twiddles = table_twiddles(twiddle_table())
    cases = []
    for a_re in CORNERS:
        for b_re in CORNERS:
            for w in ((-32768, -32768), (32767, 32767), (-32768, 32767), (0, -32768), (32767, 0)):
                cases.append(((a_re, -a_re if a_re > -32768 else 32767), (b_re, a_re), w))
    for _ in range(20000):
        a = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        b = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if rng.random() < 0.5:
            w = twiddles[rng.randrange(1024)]
        else:
            w = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        cases.append((a, b, w))
    # exact halves of the product, to reach the round-half-to-even ties
    for _ in range(4000):
        w = (rng.choice((-32768, 16384, -16384, 32767)), rng.choice((0, 16384, -32768)))
        a = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        b = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        cases.append((a, b, w))
    with open(os.path.join(out_dir, "lane_vectors.hex"), "w") as out:
        for a, b, w in cases:
            even, odd = butterfly(a, b, w)
            fields = (pack_sample(*a), pack_sample(*b), pack_sample(*w),
                      pack_sample(*even), pack_sample(*odd))
            out.write(" ".join("%08x" % f for f in fields) + "\n")
    with open(os.path.join(out_dir, "lane_count.txt"), "w") as out:
        out.write("%d\n" % len(cases))


def frame_words(samples):
    """Frame order: word w holds samples 4w to 4w + 3, sample 0 lowest."""
    words = []
    for w in range(len(samples) // 4):
        word = 0
        for i in range(4):
            word |= pack_sample(*samples[4 * w + i]) << (32 * i)
        words.append(word)
    return words


def write_words(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write("%0*x\n" % (digits, word))


def engine_vectors(out_dir):
    """Two 2,048-point and three 1,024-point inputs with the model's natural-order results."""
    rng = random.Random(23)
    table = twiddle_table()
    write_words(os.path.join(out_dir, "twiddle_table.hex"), table, 32)
    inputs = {
        "x2048_0": [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(2048)],
        "x2048_1": [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2048)],
        "x1024_0": [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)],
        "x1024_1": [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(1024)],
        "x1024_2": [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(1024)],
    }
    inputs["x2048_0"][5] = (-32768, -32768)
    inputs["x2048_0"][1029] = (32767, 32767)
    for name, samples in inputs.items():
        n = len(samples)
        natural = ifft(samples, n, table)
        write_words(os.path.join(out_dir, name + "_in.hex"), frame_words(samples), 32)
        beats = []
        for k in range(n // 8):
            beat = 0
            for i in range(8):
                beat |= pack_sample(*natural[8 * k + i]) << (32 * i)
            beats.append(beat)
        write_words(os.path.join(out_dir, name + "_out.hex"), beats, 64)


if __name__ == "__main__":
    kind, target = sys.argv[1], sys.argv[2]
    os.makedirs(target, exist_ok=True)
    {"lane": lane_vectors, "engine": engine_vectors}[kind](target)
