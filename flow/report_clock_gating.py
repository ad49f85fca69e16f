#!/usr/bin/env python3
"""Share of flops behind a clock gate in a routed netlist, per unit"""
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
VTS = ("LVT", "SLVT")
LIBERTY_FILES = [PLATFORM + "/lib/NLDM/asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib" % vt for vt in VTS] + \
                [PLATFORM + "/lib/NLDM/asap7sc7p5t_INVBUF_%s_TT_nldm_220122.lib.gz" % vt for vt in VTS]
LEF_FILES = [PLATFORM + "/lef/asap7sc7p5t_28_L_1x_220121a.lef", PLATFORM + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
             PLATFORM + "/lef/fakeram_256x128.lef", PLATFORM + "/lef/fakeram7_256x256.lef"]
MAX_DEPTH = 64


class Failure(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Failure("no file %s" % path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Library views
# Liberty tells flops, clock gates and their clock pins, and which single-input cells pass a
# clock on unchanged or inverted. LEF gives every pin's direction.
def read_liberty(paths):
    flops, gates, repeaters, latches = {}, {}, {}, set()
    for path in paths:
        cell = pin = kind = None
        depth = 0
        pins = {}
        with open_text(path) as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell, pins, kind = match.group(1), {}, None
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match and cell and depth == 2:
                    pin = match.group(1)
                    pins[pin] = {}
                if cell and pin and depth == 3:
                    match = re.match(r"(direction|function|clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if match:
                        pins[pin][match.group(1)] = match.group(2).strip()
                if cell and depth == 2 and re.match(r"ff\s*\(", text):
                    kind = "flop"
                if cell and depth == 2 and re.match(r"latch\s*\(", text):
                    kind = "latch"
                if cell and depth == 2 and text.startswith("clock_gating_integrated_cell"):
                    kind = "gate"
                depth += text.count("{") - text.count("}")
                if pin and depth == 2:
                    pin = None
                if cell and depth == 1:
                    inputs = [name for name, info in pins.items() if info.get("direction") == "input"]
                    outputs = [name for name, info in pins.items() if info.get("direction") == "output"]
                    if kind == "flop":
                        clocks = [name for name in inputs if pins[name].get("clock") == "true"]
                        if len(clocks) == 1:
                            flops[cell] = clocks[0]
                    elif kind == "gate":
                        clock = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
                        output = [name for name in outputs if pins[name].get("clock_gate_out_pin") == "true"]
                        if len(clock) == 1 and len(output) == 1:
                            gates[cell] = (clock[0], output[0])
                    elif kind == "latch":
                        latches.add(cell)
                    elif len(inputs) == 1 and len(outputs) == 1:
                        function = pins[outputs[0]].get("function", "").replace(" ", "")
                        if function in (inputs[0], "(%s)" % inputs[0]):
                            repeaters[cell] = (inputs[0], outputs[0], False)
                        elif function in ("!" + inputs[0], "(!%s)" % inputs[0]):
                            repeaters[cell] = (inputs[0], outputs[0], True)
                    cell = None
    if not flops or not gates or not repeaters:
        raise Failure("the Liberty files give no flops, clock gates or buffers")
    return flops, gates, repeaters, latches


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    directions[macro][pin] = words[1].lower()
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                    pin = None
    if not directions:
        raise Failure("the LEF files give no cells")
    return directions


# Netlist
# The router writes each port and wire on a line of its own, and each instance with one
# connection a line and its buses as concatenations over several lines. A line that fits
# none of these stops the report.
NAME = r"(?:\\\S+ ?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
HEADER = re.compile(r"^module (\w+) \((\w+)(,|\);)$")
HEADER_PORT = re.compile(r"^    (\w+)(,|\);)$")
DECLARATION = re.compile(r"^ (input|output|inout|wire)( \[\d+:\d+\])? (%s);$" % NAME)
INSTANCE = re.compile(r"^ (\w+) (%s) +\((.*)$" % NAME)
CONNECTION = re.compile(r"^\.(\w+)\((%s)?\)(,|\);)$" % NAME)
BUS_START = re.compile(r"^\.(\w+)\(\{(%s),$" % NAME)
BUS_MEMBER = re.compile(r"^(%s),$" % NAME)
BUS_END = re.compile(r"^(%s)\}\)(,|\);)$" % NAME)
ASSIGN = re.compile(r"^ assign (%s) = (%s);$" % (NAME, NAME))


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    ports = {}
    instances = {}
    aliases = {}
    state = "top"
    current = None
    bus = None
    with open_text(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.rstrip("\n")
            text = line.strip()
            if state == "header":
                match = HEADER_PORT.match(line)
                if not match:
                    raise Failure("%s line %d: unparsed port list line: %s" % (path, number, text))
                if match.group(2) == ");":
                    state = "body"
                continue
            if state == "instance":
                if bus is not None:
                    match = BUS_END.match(text) or BUS_MEMBER.match(text)
                    if not match:
                        raise Failure("%s line %d: unparsed bus line: %s" % (path, number, text))
                    bus[1].append(clean(match.group(1)))
                    if match.re is BUS_END:
                        current[2][bus[0]] = bus[1]
                        bus = None
                        if match.group(2) == ");":
                            state = "body"
                    continue
                match = CONNECTION.match(text)
                if match:
                    if match.group(2):
                        current[2][match.group(1)] = [clean(match.group(2))]
                    if match.group(3) == ");":
                        state = "body"
                    continue
                match = BUS_START.match(text)
                if match:
                    bus = (match.group(1), [clean(match.group(2))])
                    continue
                raise Failure("%s line %d: unparsed connection line: %s" % (path, number, text))
            if not text:
                continue
            if state == "top":
                match = HEADER.match(line)
                if not match:
                    raise Failure("%s line %d: unparsed line before the module: %s" % (path, number, text))
                state = "header" if match.group(3) == "," else "body"
                continue
            if text == "endmodule":
                state = "end"
                continue
            if state == "end":
                raise Failure("%s line %d: unparsed line after endmodule: %s" % (path, number, text))
            match = DECLARATION.match(line)
            if match:
                if match.group(1) != "wire":
                    ports[clean(match.group(3))] = match.group(1)
                continue
            match = ASSIGN.match(line)
            if match:
                aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = INSTANCE.match(line)
            if match:
                name = clean(match.group(2))
                current = (match.group(1), name, {})
                instances[name] = current
                rest = match.group(3).strip()
                if rest == ");":
                    continue
                state = "instance"
                if not rest:
                    continue
                connection = CONNECTION.match(rest)
                start = BUS_START.match(rest)
                if connection:
                    if connection.group(2):
                        current[2][connection.group(1)] = [clean(connection.group(2))]
                    if connection.group(3) == ");":
                        state = "body"
                elif start:
                    bus = (start.group(1), [clean(start.group(2))])
                else:
                    raise Failure("%s line %d: unparsed connection: %s" % (path, number, rest))
                continue
            raise Failure("%s line %d: unparsed line: %s" % (path, number, text))
    if state != "end":
        raise Failure("%s: the module does not end" % path)
    return ports, instances, aliases


# Trace of a flop's clock back through buffers and inverters to a clock gate or a port
def drivers_of(instances, directions):
    drivers = {}
    for master, name, connections in instances.values():
        pins = directions.get(master)
        if pins is None:
            raise Failure("instance %s: no LEF cell %s" % (name, master))
        for pin, nets in connections.items():
            if pins.get(pin) == "output":
                for net in nets:
                    drivers[net] = (name, pin)
    return drivers


def trace(net, ports, instances, aliases, drivers, gates, repeaters):
    inverted = False
    for _ in range(MAX_DEPTH):
        net = aliases.get(net, net)
        if ports.get(net) == "input":
            return ("port", net, inverted)
        if net not in drivers:
            raise Failure("net %s has no driver" % net)
        name, pin = drivers[net]
        master = instances[name][0]
        if master in gates and pin == gates[master][1]:
            return ("gate", name, inverted)
        if master in repeaters and pin == repeaters[master][1]:
            inputs = instances[name][2].get(repeaters[master][0])
            if not inputs:
                raise Failure("clock buffer %s has no input" % name)
            inverted ^= repeaters[master][2]
            net = inputs[0]
            continue
        raise Failure("clock net %s is driven by %s (%s), neither a buffer, a clock gate nor a port" % (net, name, master))
    raise Failure("clock net %s: no gate or port within %d cells" % (net, MAX_DEPTH))


# Units and register groups
# Generate blocks of the same register (g_lane[0] to g_lane[3]) are one group.
def register_group(flop):
    name = re.sub(r"\$_\w+$", "", flop)
    parts = name.split(".")
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts]
    return ".".join(parts)


def unit_of(flop, depth):
    parts = flop.split(".")
    if len(parts) == 1:
        return "spare cells" if flop.startswith("spare_") else "(top)"
    if depth == 2 and parts[0] == "u_engine":
        return "u_engine." + re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 2 else "u_engine (own)"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--groups", help="file for the ungated register groups")
    arguments = parser.parse_args()
    try:
        flops, gates, repeaters, latches = read_liberty(LIBERTY_FILES)
        directions = read_directions(LEF_FILES)
        ports, instances, aliases = read_netlist(arguments.netlist)
        drivers = drivers_of(instances, directions)

        gate_roots = {}
        for name, (master, _, connections) in instances.items():
            if master in gates:
                clock = connections.get(gates[master][0])
                if not clock:
                    raise Failure("clock gate %s has no clock" % name)
                kind, root, inverted = trace(clock[0], ports, instances, aliases, drivers, gates, repeaters)
                gate_roots[name] = (kind, root, inverted)

        results = []
        for name, (master, _, connections) in sorted(instances.items()):
            if master in latches:
                raise Failure("%s is a latch (%s), neither a flop nor a clock gate" % (name, master))
            if master not in flops:
                continue
            clock = connections.get(flops[master])
            if not clock:
                raise Failure("flop %s has no clock" % name)
            kind, source, inverted = trace(clock[0], ports, instances, aliases, drivers, gates, repeaters)
            gate = source if kind == "gate" else None
            root = source
            while kind == "gate":
                kind, root, more = gate_roots[root]
                inverted ^= more
            results.append((name, gate, root, inverted))
        if not results:
            raise Failure("%s: no flops" % arguments.netlist)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print("CLOCK GATING FAIL %s" % error)
        sys.exit(1)

    inverted = [name for name, _, _, flipped in results if flipped]
    if inverted:
        print("CLOCK GATING FAIL %d flops see an inverted clock, such as %s" % (len(inverted), inverted[0]))
        sys.exit(1)

    # One column for each clock port that the flops reach
    clocks = sorted(set(root for _, _, root, _ in results))
    print("Flops behind a clock gate in %s" % arguments.netlist)
    for depth, title in ((1, "unit"), (2, "unit or engine part")):
        rows = defaultdict(lambda: defaultdict(int))
        for name, gate, root, _ in results:
            row = rows[unit_of(name, depth)]
            row["flops"] += 1
            row["gated"] += gate is not None
            row[root] += 1
        print()
        print("%-28s %7s %7s %7s" % (title, "flops", "gated", "share") + "".join(" %8s" % clock for clock in clocks))
        for unit in sorted(rows):
            row = rows[unit]
            print("%-28s %7d %7d %6.1f%%" % (unit, row["flops"], row["gated"], 100.0 * row["gated"] / row["flops"])
                  + "".join(" %8d" % row[clock] for clock in clocks))
    total = len(results)
    gated = sum(1 for _, gate, _, _ in results if gate is not None)
    print("%-28s %7d %7d %6.1f%%" % ("total", total, gated, 100.0 * gated / total))

    print()
    print("%-58s %-8s %7s" % ("clock gate", "clock", "flops"))
    behind = defaultdict(int)
    for _, gate, _, _ in results:
        if gate:
            behind[gate] += 1
    for gate in sorted(gate_roots):
        print("%-58s %-8s %7d" % (gate, gate_roots[gate][1], behind[gate]))

    groups = defaultdict(int)
    modules = defaultdict(lambda: [0, set()])
    for name, gate, root, _ in results:
        if gate is None:
            group = register_group(name)
            groups[(group, root)] += 1
            module = group.rsplit(".", 1)[0] if "." in group else "(top)"
            modules[(module, root)][0] += 1
            modules[(module, root)][1].add(group)
    print()
    print("Ungated flops by module: %d flops in %d registers" % (total - gated, len(groups)))
    print("%-34s %-8s %7s %10s" % ("module", "clock", "flops", "registers"))
    for (module, root), (count, registers) in sorted(modules.items()):
        print("%-34s %-8s %7d %10d" % (module, root, count, len(registers)))
    if arguments.groups:
        with open(arguments.groups, "w") as output:
            for (group, root), count in sorted(groups.items()):
                output.write("%-70s %-8s %6d\n" % (group, root, count))
        print("Registers listed in %s" % arguments.groups)
    print()
    print("FIGURE clock_gated_flops %d of %d" % (gated, total))
    print("FIGURE clock_gated_share_percent %.1f" % (100.0 * gated / total))
    print("CLOCK GATING PASS")


if __name__ == "__main__":
    main()
