#!/usr/bin/env python3
"""Add the ECO route's new wires to the cut-back DEF, which keeps every other wire."""
import argparse
import re
import sys

from prune import net_entries, net_entry, replace_entries, split_statements


def supply_pins_last(lines, replacements):
    """Move the PINS entries that USE POWER or GROUND behind the others, keeping line numbers."""
    start = lines.index(next(line for line in lines if line.startswith("PINS ")))
    end = lines.index("END PINS\n", start)
    signal, supply = [], []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            sys.exit(f"eco splice: FAIL unparsed line {index + 1}: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entry = lines[first:index + 1]
        (supply if any("+ USE POWER" in line or "+ USE GROUND" in line for line in entry) else signal).append(entry)
        index += 1
    if not supply:
        sys.exit("eco splice: FAIL no supply pin in PINS")
    body = [line for entry in signal + supply for line in entry]
    assert len(body) == end - start - 1 and not any(start < row < end for row in replacements)
    return lines[:start + 1] + body + lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).readlines()
    routed = open(args.routed).readlines()
    changed = open(args.nets).read().split()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"eco splice: FAIL net {name} is missing from a DEF")
        first, last = patched_entries[name]
        header, kept = split_statements(patched[first:last])
        _, added = split_statements(routed[slice(*routed_entries[name])])
        if not added:
            sys.exit(f"eco splice: FAIL net {name} has no new wires after the route")
        replacements[first] = (last, net_entry(header, [element.text.strip() for element in kept + added]))

    # The supply pins go to the end of PINS. The database read from this DEF then lists the
    # block's pins in the routed layout's order, so the abstract comes out as the start's.
    patched = supply_pins_last(patched, replacements)

    open(args.out, "w").writelines(replace_entries(patched, replacements))
    print(f"eco splice: {len(replacements)} nets with new wires in {args.out}")


if __name__ == "__main__":
    main()
