#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan fault, for the scan check's own test"""
import json
import re
import sys


def set_pin(text, flop, pin, net):
    found = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(flop), text, re.M)
    if not found:
        sys.exit("break_netlist: no instance %s" % flop)
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, lambda match: ".%s(%s)" % (pin, net), statement)
    if count != 1:
        sys.exit("break_netlist: %s has no single pin %s" % (flop, pin))
    old = re.search(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, statement).group(1)
    return text[:start] + changed + text[end:], old


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in ("cut", "swap", "enable"):
        sys.exit("usage: break_netlist.py cut|swap|enable NETLIST CHAINS_JSON CHAIN POSITION OUTPUT")
    mode, netlist, record, chain, position, output = sys.argv[1:]
    with open(record) as source:
        flops = json.load(source)["chains"][int(chain)]["flops"]
    with open(netlist) as source:
        text = source.read()
    flop = flops[int(position)]

    # cut ties the scan input low, enable ties the scan enable low, and swap exchanges the scan
    # inputs of the flop and the one five places on, which leaves those between in a loop.
    if mode == "cut":
        text, _ = set_pin(text, flop, "SI", "1'b0")
    elif mode == "enable":
        text, _ = set_pin(text, flop, "SE", "1'b0")
    else:
        other = flops[int(position) + 5]
        text, first = set_pin(text, flop, "SI", "PLACEHOLDER")
        text, second = set_pin(text, other, "SI", first)
        text, _ = set_pin(text, flop, "SI", second)
    with open(output, "w") as copy:
        copy.write(text)
    print("%s: %s of %s on chain %s" % (output, mode, flop, chain))


if __name__ == "__main__":
    main()
