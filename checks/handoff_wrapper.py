"""Write a top module that holds tx_ifft as one instance, with the block's own ports.

Usage: handoff_wrapper.py NETLIST WRAPPER

The hand-off timing check links this top against the block's timing model, so that the
model is timed under the same port constraints as the routed netlist. The ports and their
widths come from the module header of the netlist.
"""
import re
import sys


def block_ports(netlist):
    """Return [(direction, range, name)] of module tx_ifft, in the netlist's order."""
    ports = []
    in_module = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module tx_ifft "):
                in_module = True
                continue
            if not in_module:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b", line) and ports:
                break
    return ports


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, wrapper = sys.argv[1:]
    ports = block_ports(netlist)
    if not ports:
        sys.exit(f"HANDOFF MODEL FAIL: no port of module tx_ifft found in {netlist}")
    lines = ["// Top for the hand-off timing check, written by checks/handoff_wrapper.py",
             "module handoff_top (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  tx_ifft u_block (\n    {connections});")
    lines.append("endmodule")
    with open(wrapper, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{wrapper}: {len(ports)} ports")


if __name__ == "__main__":
    main()
