"""Write the crs_mask unit test vectors from the reference model's crs_mask.

Usage: python3 tb/unit/crs_cases.py OUT.hex

Each case is a header word {numerology, mbsfn, symbol, cell_shift, ports} followed by
256 beat masks (bit k for lane k); a 1,024-point case leaves its last 128 masks zero.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tx_ifft import crs_mask  # noqa: E402

BEATS = 256


def cases():
    for numerology in (0, 1):
        for mbsfn in (0, 1):
            for symbol in range(14):
                for shift in range(8):
                    for ports in range(4):
                        yield numerology, mbsfn, symbol, shift, ports


def main(path):
    lines = ["// written by tb/unit/crs_cases.py"]
    count = 0
    for numerology, mbsfn, symbol, shift, ports in cases():
        size = 1024 if numerology else 2048
        header = numerology << 10 | mbsfn << 9 | symbol << 5 | shift << 2 | ports
        lines.append("%03x" % header)
        for beat in range(BEATS):
            mask = 0
            for lane in range(8):
                n = 8 * beat + lane
                if n < size and crs_mask(n, size, symbol, mbsfn, ports, shift):
                    mask |= 1 << lane
            lines.append("%03x" % mask)
        count += 1
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%d cases" % count)


if __name__ == "__main__":
    main(sys.argv[1])
