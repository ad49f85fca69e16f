#!/usr/bin/env python3
"""Remove from a DEF the wire branches that served the pins a net has lost, and keep every other wire.

A branch is followed from the lost pin's wire ends along wires and vias until it reaches a
junction or a pin that the net keeps. A wire that the branch leaves part-way is cut back to the
junction; every other statement of the net stays as written.
"""
import argparse
import collections
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(r"^(?P<layer>M\d+)(?P<taper> TAPER)?\s+" + POINT + r"\s+" + POINT + r"\s*$")
VIA = re.compile(r"^(?P<layer>M\d+)(?P<taper> TAPER)?\s+" + POINT + r"\s+(?P<via>VIA(\d)(\d))\s*$")
RECT = re.compile(r"^(?P<layer>M\d+)(?P<taper> TAPER)?\s+" + POINT + r"\s+RECT\s*\(.*\)\s*$")


def fail(message):
    print(f"eco prune: FAIL {message}")
    sys.exit(1)


def net_entries(lines):
    """First and last line of each net of the NETS section, by name without DEF escapes."""
    entries = {}
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"unparsed line {index + 1}: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1).replace("\\", "")] = (first, index + 1)
        index += 1
    return entries


class Element:
    def __init__(self, text):
        self.text = text
        body = text.strip()
        match = SEGMENT.match(body)
        if match:
            self.kind = "wire"
            x1, y1, x2, y2 = match.group(3), match.group(4), match.group(5), match.group(6)
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 != x2 and y1 != y2:
                fail(f"diagonal wire {body}")
            self.layer = match.group("layer")
            self.points = [(x1, y1), (x2, y2)]
            return
        match = VIA.match(body)
        if match:
            self.kind = "via"
            bottom, top = int(match.group(6)), int(match.group(7))
            if match.group("layer") != f"M{bottom}" or top != bottom + 1:
                fail(f"via {match.group('via')} on {match.group('layer')}")
            self.layer = match.group("layer")
            self.top = f"M{top}"
            self.points = [(int(match.group(3)), int(match.group(4)))]
            return
        match = RECT.match(body)
        if match:
            self.kind = "rect"
            self.layer = match.group("layer")
            self.points = [(int(match.group(3)), int(match.group(4)))]
            return
        fail(f"unparsed routing statement: {body}")


def split_statements(lines):
    """The net's header lines and its routing statements, without ROUTED, NEW and the end."""
    header = []
    statements = []
    for line in lines:
        text = line.rstrip("\n")
        stripped = text.strip()
        if stripped.endswith(";"):
            stripped = stripped[:-1].rstrip()
        if stripped.startswith("+ ROUTED "):
            statements.append(stripped[len("+ ROUTED "):])
        elif stripped.startswith("NEW "):
            statements.append(stripped[len("NEW "):])
        elif statements:
            fail(f"unparsed line inside routing: {stripped}")
        else:
            header.append(stripped)
    return header, [Element(statement) for statement in statements]


def net_entry(header, statements):
    """A net's lines of the NETS section from its header lines and routing statements."""
    entry = [f"    {header[0]}\n"] + [f"      {text}\n" for text in header[1:]]
    for number, statement in enumerate(statements):
        entry.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {statement}\n")
    entry[-1] = entry[-1].rstrip("\n") + " ;\n"
    return entry


def replace_entries(lines, replacements):
    """The lines with each {first line: (end, new lines)} put in place of lines first to end."""
    out = []
    index = 0
    while index < len(lines):
        if index in replacements:
            end, entry = replacements[index]
            out.extend(entry)
            index = end
        else:
            out.append(lines[index])
            index += 1
    return out


def prune(elements, lost_shapes, kept_shapes, kept_pins):
    """Drop the elements, or parts of wires, on the branches of the lost pins."""
    # Nodes of each layer: wire ends, vias and patches. Wires are split wherever a node lies on
    # them, so that each edge joins two nodes with nothing between.
    nodes = collections.defaultdict(set)
    for element in elements:
        for point in element.points:
            nodes[element.layer].add(point)
        if element.kind == "via":
            nodes[element.top].add(element.points[0])
    edges = {}
    adjacency = collections.defaultdict(set)
    for index, element in enumerate(elements):
        if element.kind == "wire":
            (x1, y1), (x2, y2) = element.points
            on_wire = sorted(point for point in nodes[element.layer]
                             if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2))
            for a, b in zip(on_wire, on_wire[1:]):
                key = (index, a, b)
                edges[key] = ((element.layer, a), (element.layer, b))
        elif element.kind == "via":
            point = element.points[0]
            edges[(index, point, point)] = ((element.layer, point), (element.top, point))
    for key, (a, b) in edges.items():
        adjacency[a].add(key)
        adjacency[b].add(key)

    def inside(node, shapes):
        layer, (x, y) = node
        return any(layer == shape_layer and x0 <= x <= x1 and y0 <= y <= y1
                   for shape_layer, x0, y0, x1, y1 in shapes)

    removed = set()
    for start in [node for node in list(adjacency) if inside(node, lost_shapes)]:
        node = start
        while True:
            if node != start and inside(node, kept_shapes):
                break
            live = [key for key in adjacency[node] if key not in removed]
            if len(live) != 1 and node != start:
                break
            if not live:
                break
            if node == start and len(live) > 1:
                fail(f"a lost pin's wire end at {node} has {len(live)} wires")
            key = live[0]
            removed.add(key)
            a, b = edges[key]
            node = b if a == node else a

    # What is left must still join every kept pin, pins joining the wire ends on them.
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for key, (a, b) in edges.items():
        if key not in removed:
            parent[find(a)] = find(b)
    pins = collections.defaultdict(list)
    for node in adjacency:
        for pin, shapes in kept_pins.items():
            if inside(node, shapes) and any(key not in removed for key in adjacency[node]):
                pins[pin].append(node)
    for nodes_of_pin in pins.values():
        for node in nodes_of_pin[1:]:
            parent[find(node)] = find(nodes_of_pin[0])
    groups = {find(nodes_of_pin[0]) for nodes_of_pin in pins.values()}
    if len(groups) > 1:
        fail(f"the kept wires fall apart into {len(groups)} parts")

    # Elements back: whole, dropped, or a wire cut to its kept part
    kept_nodes = {node for key, pair in edges.items() if key not in removed for node in pair}
    out = []
    changes = collections.Counter()
    for index, element in enumerate(elements):
        if element.kind == "via":
            key = (index, element.points[0], element.points[0])
            if key in removed:
                changes[f"V{element.layer[1:]} removed"] += 1
            else:
                out.append(element.text.strip())
        elif element.kind == "rect":
            if (element.layer, element.points[0]) in kept_nodes or inside((element.layer, element.points[0]), kept_shapes):
                out.append(element.text.strip())
            else:
                changes[f"{element.layer} patch removed"] += 1
        else:
            pieces = [(key, edges[key]) for key in edges if key[0] == index]
            live = [key for key, _ in pieces if key not in removed]
            if len(live) == len(pieces):
                out.append(element.text.strip())
                continue
            if not live:
                changes[f"{element.layer} wire removed"] += 1
                continue
            points = sorted({point for key in live for point in (key[1], key[2])})
            spans = [(key[1], key[2]) for key in live]
            if len(spans) != len(points) - 1:
                fail(f"wire {element.text.strip()} keeps two separate parts")
            (x1, y1), (x2, y2) = points[0], points[-1]
            second = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            taper = " TAPER" if " TAPER" in element.text else ""
            out.append(f"{element.layer}{taper} ( {x1} {y1} ) {second}")
            changes[f"{element.layer} wire cut"] += 1
    return out, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True, help="the patch stage's list of pins gained and lost")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lost = collections.defaultdict(list)
    kept = collections.defaultdict(list)
    kept_pins = collections.defaultdict(lambda: collections.defaultdict(list))
    losing = set()
    for line in open(args.changes):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "lose":
            losing.add(fields[1])
        elif fields[0] in ("lost", "kept"):
            shapes = lost if fields[0] == "lost" else kept
            shapes[fields[1]].append((fields[3], *map(int, fields[4:8])))
            if fields[0] == "kept":
                kept_pins[fields[1]][fields[2]].append((fields[3], *map(int, fields[4:8])))
        elif fields[0] not in ("net", "gain"):
            fail(f"unparsed line of {args.changes}: {line.strip()}")

    lines = open(args.def_file).readlines()
    entries = net_entries(lines)
    replacements = {}
    for name in sorted(losing):
        if name not in entries:
            fail(f"net {name} is not in {args.def_file}")
        first, last = entries[name]
        header, elements = split_statements(lines[first:last])
        if not lost[name]:
            fail(f"net {name} loses pins but has no shapes of them")
        statements, changes = prune(elements, lost[name], kept[name], kept_pins[name])
        if not changes:
            fail(f"net {name}: no wire of its lost pins was found")
        replacements[first] = (last, net_entry(header, statements))
        print(f"eco prune: {name}: " + ", ".join(f"{count} {what}" for what, count in sorted(changes.items())))

    open(args.out, "w").writelines(replace_entries(lines, replacements))
    print(f"eco prune: {len(replacements)} nets cut back in {args.out}")


if __name__ == "__main__":
    main()
