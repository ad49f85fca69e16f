#!/usr/bin/env python3
# Broken netlist for the port readings check: two inputs of the first gate behind a port on one net
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
readers = {}
instances = []
for match in INSTANCE.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = [(pin, net.strip()) for pin, net in PIN.findall(body)]
    instances.append((match, cell, name, pins))
    for pin, net in pins:
        if pin not in OUTPUT_PINS:
            readers.setdefault(net, []).append(len(instances) - 1)

# Through buffers and inverters to the first gate of two inputs or more
net = args.port
target = None
for _ in range(32):
    gates = readers.get(net, [])
    if not gates:
        break
    match, cell, name, pins = instances[gates[0]]
    inputs = [(pin, pin_net) for pin, pin_net in pins if pin not in OUTPUT_PINS]
    if len(inputs) > 1:
        target = gates[0]
        break
    outputs = [pin_net for pin, pin_net in pins if pin in OUTPUT_PINS]
    if len(outputs) != 1:
        break
    net = outputs[0]
if target is None:
    sys.exit(f"port_readings_join.py: no gate of two inputs behind {args.port}")

match, cell, name, pins = instances[target]
path_pin = next(pin for pin, pin_net in pins if pin_net == net and pin not in OUTPUT_PINS)
other_pin = next(pin for pin, pin_net in pins if pin_net != net and pin not in OUTPUT_PINS)
escaped = net if not net.startswith("\\") else net + " "
body = re.sub(r"\." + other_pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{other_pin}({escaped})", match.group(3))
start, end = match.span(3)
with open(args.out, "w") as out:
    out.write(text[:start] + body + text[end:])
print(f"{name.strip()} ({cell}): {other_pin} joined to {path_pin} on {net}")
