"""Write the summation unit test vectors from the reference model's summation.

Usage: python3 tb/unit/summation_cases.py OUT.hex

Each case takes 789 words of 256 bits: a header, the 256 symbol buffer rows, the
256 frame beats (word pairs 2j and 2j + 1) and the expected burst, padded to 276 beats.
Header: 2:0 stream, 3 long window, 4 numerology, 5 LTE zero, 6 NR1 zero, 7 NR2 zero,
8 NR frame, 63:32 first phase word, 95:64 second phase word, 104:96 burst beats.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tx_ifft import beats_from_samples, pack_sample, summation  # noqa: E402

MAX_BEATS = 276


def random_samples(rng, count, low=-32768, high=32767):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(count)]


def corner_samples(rng, count):
    values = (-32768, 32767, -32767, 0, 1, -1, 16384, -16384)
    return [(rng.choice(values), rng.choice(values)) for _ in range(count)]


def phase_word(phase):
    return pack_sample(*phase)


CASES = [
    # name, stream, long, numerology, lte zero, nr zero, frame, sample maker, phases
    ("15 kHz long", 3, True, 0, False, (False, False), 0, "random", "random"),
    ("15 kHz short", 6, False, 0, False, (False, False), 1, "random", "random"),
    ("30 kHz long, second NR part zero", 1, True, 1, False, (False, True), 1, "random", "random"),
    ("30 kHz short, LTE zero", 7, False, 1, True, (False, False), 0, "random", "random"),
    ("30 kHz long", 0, True, 1, False, (False, False), 0, "random", "random"),
    ("15 kHz long, corners", 5, True, 0, False, (False, False), 1, "corner", "corner"),
    ("30 kHz short, corners, first NR part zero", 2, False, 1, False, (True, False), 1, "corner", "corner"),
    ("missing group", 4, False, 0, True, (True, True), 0, "random", "random"),
]


def main(path):
    rng = random.Random(20261221)
    lines = ["// written by tb/unit/summation_cases.py"]
    for name, stream, long, numerology, lte_zero, nr_zero, frame, kind, phase_kind in CASES:
        maker = random_samples if kind == "random" else corner_samples
        lte = maker(rng, 2048)
        if numerology == 0:
            nr_parts = [maker(rng, 2048)]
            frame_samples = nr_parts[0]
        else:
            nr_parts = [maker(rng, 1024), maker(rng, 1024)]
            frame_samples = nr_parts[0] + nr_parts[1]
        if phase_kind == "random":
            phases = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2)]
        else:
            phases = [(-32768, -32768), (-32768, 32767)]
        expected = summation(lte, [None if z else p for p, z in zip(nr_parts, nr_zero)],
                             phases[:len(nr_parts)], long, numerology, lte_zero, nr_zero)
        header = (stream | long << 3 | numerology << 4 | lte_zero << 5 | nr_zero[0] << 6
                  | nr_zero[1] << 7 | frame << 8 | phase_word(phases[0]) << 32
                  | phase_word(phases[1]) << 64 | len(expected) << 96)
        words = [header]
        words += beats_from_samples(lte)
        words += beats_from_samples(frame_samples)
        words += expected + [0] * (MAX_BEATS - len(expected))
        lines.append("// " + name)
        lines += ["%064x" % word for word in words]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%d cases" % len(CASES))


if __name__ == "__main__":
    main(sys.argv[1])
