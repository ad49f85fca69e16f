#!/usr/bin/env python3
# Broken netlists for the port readings check: two inputs of one gate on one net, either the
# first gate of two inputs behind an input port or a gate named with two of its pins
import argparse
import sys

import netlist_instances
from netlist_instances import OUTPUT_PINS

parser = argparse.ArgumentParser()
where = parser.add_mutually_exclusive_group(required=True)
where.add_argument("--port", help="join another input of the first gate behind PORT to the port's net")
where.add_argument("--gate", help="move the first of --pins onto the net of the second")
parser.add_argument("--pins", metavar="FIRST/SECOND")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
try:
    instances = [instance for instance in netlist_instances.read(text) if instance.master != netlist_instances.ASSIGN]
except netlist_instances.NetlistError as error:
    sys.exit(f"port_readings_join.py: {error}")


def first_gate_behind(port):
    readers = {}
    for index, instance in enumerate(instances):
        for pin, net in instance.connected():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append(index)

    # Through buffers and inverters to the first gate of two inputs or more
    net = port
    for _ in range(32):
        gates = readers.get(net, [])
        if not gates:
            break
        instance = instances[gates[0]]
        inputs = [pin for pin, _ in instance.connected() if pin not in OUTPUT_PINS]
        if len(inputs) > 1:
            pins = instance.connected()
            path_pin = next(pin for pin, pin_net in pins if pin_net == net and pin not in OUTPUT_PINS)
            other_pin = next(pin for pin, pin_net in pins if pin_net != net and pin not in OUTPUT_PINS)
            return instance, other_pin, path_pin, net
        outputs = [pin_net for pin, pin_net in instance.connected() if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            break
        net = outputs[0]
    sys.exit(f"port_readings_join.py: no gate of two inputs behind {port}")


def named_gate(name, pins):
    found = [instance for instance in instances if instance.name.lstrip("\\") == name.lstrip("\\")]
    if len(found) != 1:
        sys.exit(f"port_readings_join.py: {len(found)} instances named {name}")
    instance = found[0]
    first, _, second = (pins or "").partition("/")
    for pin in (first, second):
        if pin in OUTPUT_PINS or not instance.pins.get(pin):
            sys.exit(f"port_readings_join.py: {name} ({instance.master}) has no connected input {pin or 'in --pins'}")
    return instance, first, second, instance.pins[second]


if args.port:
    target, moved_pin, kept_pin, net = first_gate_behind(args.port)
else:
    target, moved_pin, kept_pin, net = named_gate(args.gate, args.pins)
with open(args.out, "w") as out:
    out.write(netlist_instances.set_pins(text, [(target, moved_pin, net)]))
print(f"{target.name} ({target.master}): {moved_pin} joined to {kept_pin} on {net}")
