#!/usr/bin/env python3
"""Flips one bit of one entry of a case file, to show that a check of the bench fails."""

import sys


def main():
    path, entry, bit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    with open(path) as source:
        lines = source.readlines()
    data = [k for k, line in enumerate(lines) if line.strip() and not line.startswith("//")]
    k = data[entry]
    text = lines[k].strip()
    value = int(text, 16) ^ (1 << bit)
    lines[k] = "%0*x\n" % (len(text), value)
    with open(path, "w") as out:
        out.writelines(lines)
    print("%s: entry %d bit %d flipped" % (path, entry, bit))


if __name__ == "__main__":
    main()
