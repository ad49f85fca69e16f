#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan fault, for the scan check's own test"""
import json
import sys

import netlist_instances


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in ("cut", "swap", "enable"):
        sys.exit("usage: break_netlist.py cut|swap|enable NETLIST CHAINS_JSON CHAIN POSITION OUTPUT")
    mode, netlist, record, chain, position, output = sys.argv[1:]
    with open(record) as source:
        flops = json.load(source)["chains"][int(chain)]["flops"]
    with open(netlist) as source:
        text = source.read()
    try:
        instances = {instance.name: instance for instance in netlist_instances.read(text)}
    except netlist_instances.NetlistError as error:
        sys.exit("break_netlist: %s" % error)

    def instance(name):
        if name not in instances:
            sys.exit("break_netlist: no instance %s" % name)
        return instances[name]

    # cut ties the scan input low, enable ties the scan enable low, and swap exchanges the scan
    # inputs of the flop and the one five places on, which leaves those between in a loop.
    flop = instance(flops[int(position)])
    if mode == "cut":
        changes = [(flop, "SI", "1'b0")]
    elif mode == "enable":
        changes = [(flop, "SE", "1'b0")]
    else:
        other = instance(flops[int(position) + 5])
        changes = [(flop, "SI", other.pins.get("SI") or ""), (other, "SI", flop.pins.get("SI") or "")]
    try:
        text = netlist_instances.set_pins(text, changes)
    except netlist_instances.NetlistError as error:
        sys.exit("break_netlist: %s" % error)
    with open(output, "w") as copy:
        copy.write(text)
    print("%s: %s of %s on chain %s" % (output, mode, flop.name, chain))


if __name__ == "__main__":
    main()
