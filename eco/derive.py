#!/usr/bin/env python3
"""Derive and check a metal-only patch: compare the routed netlist with the resynthesized patched RTL.

Both netlists are simulated on the same random register states and port values, a register
being known by its name in both. The changed registers and outputs are those whose next state
differs. For each, the nets of the patched netlist's cone are matched by their values to nets of
the routed netlist, so that what has no match is the new logic, and its inputs are named by
existing nets. With --patch the spare-gate list of the ECO's settings is applied to the routed
netlist first, and every register and output must then agree.
"""
import argparse
import collections
import fnmatch
import glob
import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist_instances

LIBRARY_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
VECTORS = 16384
MASK = (1 << VECTORS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"eco derive: FAIL {message}")
    sys.exit(1)


def cell_functions():
    """Output functions of the kit's combinational cells, as Python expressions."""
    functions = {}
    for group in LIBRARY_GROUPS:
        paths = glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{group}_*VT_TT_nldm_*.lib.gz"))
        if not paths:
            fail(f"no Liberty files of group {group} in {LIBRARY_DIR}")
        for path in paths:
            cell = None
            pin = None
            with gzip.open(path, "rt") as library:
                for line in library:
                    match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if match and cell:
                        text = match.group(1)
                        text = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", text)
                        text = text.replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = text
    return functions


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.driver = {}
        self.assigns = {}
        try:
            instances = netlist_instances.read_file(path)
        except netlist_instances.NetlistError as error:
            fail(f"{path}: {error}")
        for instance in instances:
            if instance.master == netlist_instances.ASSIGN:
                self.assigns[instance.pins["Y"]] = instance.pins["A"]
            else:
                self.instances[instance.name] = [instance.master, dict(instance.connected())]
        self.index()

    def index(self):
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)


def register_name(instance):
    """Register name without the synthesis suffix, the same in both netlists."""
    return re.sub(r"\$_\w+_$", "", instance.strip().lstrip("\\"))


def is_register(cell):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell))


class Simulator:
    def __init__(self, netlist, functions, seed, buses, holds):
        self.netlist = netlist
        self.holds = holds
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.buses = {}
        # Three vectors in four give a bus one of its listed values, so that decoders of those
        # values are reached as often as their other inputs allow.
        for bus, values in buses.items():
            generator = random.Random(f"{seed}:bus:{bus}")
            self.buses[bus] = [generator.choice(values) if generator.random() < 0.75 else generator.getrandbits(32)
                               for _ in range(VECTORS)]

    def free(self, key):
        for pattern, value in self.holds:
            if fnmatch.fnmatchcase(key.split(":", 1)[1], pattern):
                return MASK if value else 0
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(VECTORS)

    def port(self, name):
        if name.startswith("scan_en"):
            return 0
        for pattern, value in self.holds:
            if fnmatch.fnmatchcase(name, pattern):
                return MASK if value else 0
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in self.buses:
            bit = int(match.group(2))
            return sum(1 << vector for vector, value in enumerate(self.buses[match.group(1)]) if value >> bit & 1)
        return self.free("port:" + name)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.evaluate(current)
            if missing is None:
                stack.pop()
            else:
                stack.extend(missing)
        return self.values[net]

    def evaluate(self, net):
        """Value of one net, or the nets that it waits for."""
        if net in ("1'b0", "1'h0"):
            self.values[net] = 0
            return None
        if net in ("1'b1", "1'h1"):
            self.values[net] = MASK
            return None
        if net in self.netlist.assigns:
            source = self.netlist.assigns[net]
            if source not in self.values:
                return [source]
            self.values[net] = self.values[source]
            return None
        if net not in self.netlist.driver:
            self.values[net] = self.port(net)
            return None
        name, pin = self.netlist.driver[net]
        cell, pins = self.netlist.instances[name]
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if base.startswith("TIELO"):
            self.values[net] = 0
            return None
        if base.startswith("TIEHI"):
            self.values[net] = MASK
            return None
        if is_register(base) or cell not in self.functions:
            state = self.free("register:" + register_name(name) + ("" if is_register(base) else "/" + pin))
            self.values[net] = (MASK ^ state) if pin == "QN" else state
            return None
        inputs = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS}
        missing = [input_net for input_net in inputs.values() if input_net not in self.values]
        if missing:
            return missing
        scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
        scope["MASK"] = MASK
        self.values[net] = eval(self.functions[cell][pin], {}, scope) & MASK
        return None


def next_states(netlist, simulator):
    """Next state of each register (its D pin, SE low) and value of each output port."""
    states = {}
    for name, (cell, pins) in netlist.instances.items():
        if re.match(r"(DFF|SDF)", cell) and "D" in pins:
            states["register:" + register_name(name)] = simulator.value(pins["D"])
    return states


def output_ports(path):
    text = open(path).read()
    ports = []
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            ports += [f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(match.group(4))
    return ports


def settings_lists(path):
    """The ECO's spare gates and moved pins, read by a Tcl interpreter from its settings."""
    script = f"""source {{{path}}}
foreach {{spare inputs output}} $eco_gates {{ puts "gate\\t$spare\\t$output\\t[join $inputs \\t]" }}
foreach {{pin net}} $eco_pin_moves {{ puts "move\\t$pin\\t$net" }}
foreach {{net kept target}} $eco_net_moves {{ puts "netmove\\t$net\\t$target\\t[join $kept \\t]" }}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"settings did not read: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines()]


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def apply_patch(netlist, entries):
    """The spare gates' new connections and the moved loads, as the patch stage makes them."""
    inputs_of_nets = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                inputs_of_nets[net].append((name, pin))
    for entry in entries:
        if entry[0] == "netmove":
            net, target, kept = entry[1], entry[2], entry[3:]
            for name, pin in inputs_of_nets[verilog_name(net).strip()]:
                if f"{name.lstrip(chr(92))}/{pin}" not in kept:
                    netlist.instances[name][1][pin] = verilog_name(target).strip()
    for entry in entries:
        if entry[0] == "gate":
            spare, output, connections = entry[1], entry[2], entry[3:]
            key = verilog_name(spare).strip()
            if key not in netlist.instances:
                fail(f"no spare cell {spare} in the netlist")
            pins = netlist.instances[key][1]
            for pin, net in zip(connections[0::2], connections[1::2]):
                pins[pin] = verilog_name(net).strip()
            pins["Y"] = verilog_name(output).strip()
            nets = [pins[pin] for pin in pins if pin not in OUTPUT_PINS]
            if len(nets) != len(set(nets)):
                fail(f"{spare} takes one net on two inputs")
        elif entry[0] == "move":
            pin_path, net = entry[1], entry[2]
            instance, pin = pin_path.rsplit("/", 1)
            key = verilog_name(instance).strip()
            if key not in netlist.instances:
                fail(f"no instance {instance}")
            netlist.instances[key][1][pin] = verilog_name(net).strip()
    netlist.index()


def new_logic(netlist, simulator, net, by_value):
    """Gates of the cone behind a net that no net of the routed netlist matches, with the matched
    nets at their inputs."""
    lines = []
    seen = set()
    queue = collections.deque([net])
    while queue:
        current = queue.popleft()
        if current in seen:
            continue
        seen.add(current)
        value = simulator.values.get(current)
        match = by_value.get(value) if value not in (None, 0, MASK) else None
        if match and current != net:
            lines.append(f"  {current:40s} = {match}")
            continue
        driver = netlist.driver.get(current)
        if not driver:
            lines.append(f"  {current:40s} no match")
            continue
        cell, pins = netlist.instances[driver[0]]
        inputs = {pin: input_net for pin, input_net in pins.items() if pin not in OUTPUT_PINS}
        lines.append(f"  {current:40s} new: {cell} " + " ".join(f"{pin}={input_net}" for pin, input_net in inputs.items()))
        if not is_register(re.sub(r"_ASAP7_75t_\w+$", "", cell)):
            queue.extend(inputs.values())
    return lines


def factors(delta, candidates, most=6):
    """Nets whose AND equals delta, chosen greedily among those that are 1 wherever delta is."""
    implied = []
    for net, value in candidates.items():
        if delta & ~value & MASK == 0:
            implied.append((net, value))
        if delta & value == 0:
            implied.append(("~" + net, MASK ^ value))
    chosen = []
    product = MASK
    while product != delta and len(chosen) < most:
        best = min(implied, key=lambda item: (bin(product & item[1]).count("1"), len(item[0])), default=None)
        if best is None or product & best[1] == product:
            break
        chosen.append(best[0])
        product &= best[1]
    if product != delta:
        chosen.append(f"(no cover: {bin(product & ~delta & MASK).count('1')} states over)")
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--resynthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--patch", help="ECO settings whose gate list is applied to the routed netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bus", action="append", default=[], metavar="PORT=V1,V2,...",
                        help="values that an input bus takes in most vectors, such as the register addresses")
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="outputs (glob) left out, such as scan outputs that the RTL ties low")
    parser.add_argument("--scope", help="only nets whose name or driver holds this text make up the terms")
    parser.add_argument("--hold", action="append", default=[], metavar="NAME=0|1",
                        help="a port or register (glob) held at a value, such as a state that selects the cone")
    args = parser.parse_args()

    buses = {}
    for text in args.bus:
        port, _, values = text.partition("=")
        buses[port] = [int(value, 0) for value in values.split(",")]
    holds = []
    for text in args.hold:
        name, _, value = text.partition("=")
        holds.append((name, int(value)))
    functions = cell_functions()
    routed = Netlist(args.routed)
    resynthesized = Netlist(args.resynthesized)
    if args.patch:
        apply_patch(routed, settings_lists(args.patch))
    print(f"eco derive: {len(routed.instances)} routed and {len(resynthesized.instances)} resynthesized instances, "
          f"{VECTORS} random states, seed {args.seed}")

    routed_simulator = Simulator(routed, functions, args.seed, buses, holds)
    new_simulator = Simulator(resynthesized, functions, args.seed, buses, holds)
    routed_states = next_states(routed, routed_simulator)
    new_states = next_states(resynthesized, new_simulator)
    ports = output_ports(args.resynthesized)
    ports = [port for port in ports if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore)]
    for port in ports:
        routed_states["port:" + port] = routed_simulator.value(port)
        new_states["port:" + port] = new_simulator.value(port)

    only_routed = sorted(set(routed_states) - set(new_states))
    only_new = sorted(set(new_states) - set(routed_states))
    spare_flops = [key for key in only_routed if re.match(r"register:spare_\d+_flop$", key)]
    only_routed = [key for key in only_routed if key not in spare_flops]
    print(f"eco derive: {len(spare_flops)} spare flops only in the routed netlist")
    for key in only_routed:
        print(f"eco derive: only in the routed netlist: {key}")
    for key in only_new:
        print(f"eco derive: only in the resynthesized netlist: {key}")
    changed = sorted(key for key in set(routed_states) & set(new_states) if routed_states[key] != new_states[key])
    print(f"eco derive: {len(changed)} of {len(set(routed_states) & set(new_states))} registers and outputs differ")

    # Nets of the routed netlist by value, both polarities
    by_value = {}
    for net, value in routed_simulator.values.items():
        by_value.setdefault(value, net)
    for net, value in routed_simulator.values.items():
        by_value.setdefault(MASK ^ value, "~" + net)

    # Each change as terms on existing nets: where the new next state turns on and where it turns
    # off, each the AND of as few nets (either polarity) of the routed netlist as cover it.
    candidates = {net: value for net, value in routed_simulator.values.items()
                  if value not in (0, MASK) and (args.scope is None or args.scope in net
                                                 or args.scope in routed.driver.get(net, ("", ""))[0])}
    for key in changed:
        name = key.split(":", 1)[1]
        old_value, new_value = routed_states[key], new_states[key]
        print(f"\nchanged: {name} (turns on in {bin(new_value & ~old_value & MASK).count('1')}, "
              f"off in {bin(old_value & ~new_value & MASK).count('1')} of {VECTORS} states)")
        for label, delta in (("on", new_value & ~old_value & MASK), ("off", old_value & ~new_value & MASK)):
            if delta:
                print(f"  {label}: " + " & ".join(factors(delta, candidates)))
        if key.startswith("port:"):
            continue
        instance = next(n for n, (cell, pins) in routed.instances.items() if register_name(n) == name and "D" in pins)
        print(f"  routed D pin: {instance}/D on {routed.instances[instance][1]['D']}")
    if args.patch and (changed or only_routed or only_new):
        fail(f"the patched netlist differs from the resynthesized one in {len(changed)} registers or outputs")
    if args.patch:
        print("eco derive: the patched netlist agrees with the resynthesized one on every register and output")


if __name__ == "__main__":
    main()
