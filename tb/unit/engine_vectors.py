#!/usr/bin/env python3
"""Vectors for the engine's unit benches, from the reference model.

Usage: engine_vectors.py lane OUT_DIR | engine OUT_DIR
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tx_ifft import ifft_passes, rhe, sat16, twiddle_table  # noqa: E402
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


def engine_vectors(out_dir):
    rng = random.Random(23)
    table = twiddle_table()
    with open(os.path.join(out_dir, "twiddle_table.hex"), "w") as out:
        for word in table:
            out.write("%032x\n" % word)
    # one 2,048-point and two 1,024-point inputs (the pair shares a frame)
    inputs = {
        "x2048": [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(2048)],
        "x1024a": [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)],
        "x1024b": [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(1024)],
    }
    inputs["x2048"][5] = (-32768, -32768)
    inputs["x2048"][1029] = (32767, 32767)
    for name, samples in inputs.items():
        n = len(samples)
        final = ifft_passes(samples, n, table)[-1]
        with open(os.path.join(out_dir, name + "_in.hex"), "w") as out:
            for word in frame_words(samples):
                out.write("%032x\n" % word)
        # bit-reversed storage order, as the last pass leaves it
        with open(os.path.join(out_dir, name + "_passes.hex"), "w") as out:
            for word in frame_words(final):
                out.write("%032x\n" % word)
        # natural order beats of eight samples
        bits = n.bit_length() - 1
        natural = [None] * n
        for r, value in enumerate(final):
            natural[int(format(r, "0%db" % bits)[::-1], 2)] = value
        with open(os.path.join(out_dir, name + "_out.hex"), "w") as out:
            for k in range(n // 8):
                beat = 0
                for i in range(8):
                    beat |= pack_sample(*natural[8 * k + i]) << (32 * i)
                out.write("%064x\n" % beat)


if __name__ == "__main__":
    kind, target = sys.argv[1], sys.argv[2]
    os.makedirs(target, exist_ok=True)
    {"lane": lane_vectors, "engine": engine_vectors}[kind](target)
