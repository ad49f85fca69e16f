#!/usr/bin/env python3
"""Wire shapes of each layer that differ between two layouts, from their shape lists."""
import collections
import sys


def shapes(path):
    by_layer = collections.defaultdict(set)
    with open(path) as file:
        for line in file:
            layer, rest = line.split(" ", 1)
            by_layer[layer].add(rest)
    return by_layer


before = shapes(sys.argv[1])
after = shapes(sys.argv[2])
print(f"{'layer':10} {'shapes':>8} {'removed':>8} {'added':>8}")
for layer in sorted(set(before) | set(after), key=lambda name: (name.startswith("via"), name)):
    old = before.get(layer, set())
    new = after.get(layer, set())
    print(f"{layer:10} {len(old):8} {len(old - new):8} {len(new - old):8}")
