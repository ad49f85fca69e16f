#!/usr/bin/env python3
# Broken netlist for the port readings check: two inputs of the first gate behind a port on one net
import argparse
import sys

import netlist_instances
from netlist_instances import OUTPUT_PINS

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
try:
    instances = [instance for instance in netlist_instances.read(text) if instance.master != netlist_instances.ASSIGN]
except netlist_instances.NetlistError as error:
    sys.exit(f"port_readings_join.py: {error}")
readers = {}
for index, instance in enumerate(instances):
    for pin, net in instance.connected():
        if pin not in OUTPUT_PINS:
            readers.setdefault(net, []).append(index)

# Through buffers and inverters to the first gate of two inputs or more
net = args.port
target = None
for _ in range(32):
    gates = readers.get(net, [])
    if not gates:
        break
    instance = instances[gates[0]]
    inputs = [pin for pin, _ in instance.connected() if pin not in OUTPUT_PINS]
    if len(inputs) > 1:
        target = instance
        break
    outputs = [pin_net for pin, pin_net in instance.connected() if pin in OUTPUT_PINS]
    if len(outputs) != 1:
        break
    net = outputs[0]
if target is None:
    sys.exit(f"port_readings_join.py: no gate of two inputs behind {args.port}")

pins = target.connected()
path_pin = next(pin for pin, pin_net in pins if pin_net == net and pin not in OUTPUT_PINS)
other_pin = next(pin for pin, pin_net in pins if pin_net != net and pin not in OUTPUT_PINS)
with open(args.out, "w") as out:
    out.write(netlist_instances.set_pins(text, [(target, other_pin, net)]))
print(f"{target.name} ({target.master}): {other_pin} joined to {path_pin} on {net}")
