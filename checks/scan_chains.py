#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace them, hold them to the scan description, write a shift testbench, judge its log"""
import json
import os
import re
import sys

import netlist_instances

TOP = "tx_ifft"
CHAINS = 16
MARGIN = 40
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "reg_clk")


class Failure(Exception):
    pass


# Netlist
# Instances of the flat netlist as (master, name, {pin: net})
def read_instances(path):
    try:
        return [(instance.master, instance.name, instance.pins) for instance in netlist_instances.read_file(path)]
    except netlist_instances.NetlistError as error:
        raise Failure(str(error))


def trace(instances):
    loads = {}
    flops = {}
    clock_drivers = {}
    for master, name, pins in instances:
        if SCAN_FLOP.match(master):
            flops[name] = pins
            loads.setdefault(pins.get("SI"), []).append(("SI", name))
        elif BUFFER.match(master) or INVERTER.match(master):
            loads.setdefault(pins.get("A"), []).append(("A", name, pins.get("Y"), bool(INVERTER.match(master))))
            clock_drivers[pins.get("Y")] = pins.get("A")
        elif CLOCK_GATE.match(master):
            clock_drivers[pins.get("GCLK")] = pins.get("CLK")

    # A flop's clock port, back through buffers, inverters and clock gates
    def clock_of(flop):
        net = flops[flop].get("CLK")
        for _ in range(100):
            if net in CLOCK_PORTS or net not in clock_drivers:
                return net
            net = clock_drivers[net]
        return None

    # From a net, follow buffers and inverters to the scan inputs and scan outputs they reach.
    def reached(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversions))
            for load in loads.get(net, []):
                if load[0] == "SI":
                    found.append(("flop", load[1], inversions))
                elif load[2]:
                    queue.append((load[2], inversions + load[3]))
        return found

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        order = []
        inversions = []
        while True:
            found = reached(net)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise Failure("chain %d: after %d flops the scan path from %s reaches %s" % (index, len(order), net, names))
            kind, name, inverted = found[0]
            inversions.append(inverted % 2)
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    raise Failure("chain %d ends at %s" % (index, name))
                break
            if name in on_chain:
                raise Failure("chain %d: %s is already on chain %d" % (index, name, on_chain[name]))
            on_chain[name] = index
            order.append(name)
            net = flops[name].get("QN")
            if net is None:
                raise Failure("chain %d: %s has no QN" % (index, name))
        clocks = sorted(set(str(clock_of(flop)) for flop in order))
        if len(clocks) != 1 or clocks[0] not in CLOCK_PORTS:
            raise Failure("chain %d: its flops are clocked from %s" % (index, ", ".join(clocks) or "nothing"))
        chains.append({"flops": order, "inversions": inversions, "clock": clocks[0]})

    off_chain = sorted(set(flops) - set(on_chain))
    if off_chain:
        raise Failure("%d scan flops are on no chain, the first %s" % (len(off_chain), off_chain[0]))
    return chains, len(flops)


# Scan description
# The chains as the hand-off describes them, traced in the stage's database. Each flop holds
# the bit shifted in at scan_in, inverted where its polarity is 1, and the chain line gives the
# polarity of scan_out.
def read_description(path):
    chains = {}
    flops = {}
    header = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "chain" and len(fields) == 7:
                    index = int(fields[1])
                    chains[index] = {"in": fields[2], "out": fields[3], "clock": fields[4],
                                     "length": int(fields[5]), "polarity": int(fields[6])}
                elif fields[0] == "flop" and len(fields) == 5:
                    flops.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3], int(fields[4])))
                elif fields[0] in ("design", "stage", "chains", "enable", "case"):
                    header.setdefault(fields[0], []).append(fields[1:])
                else:
                    raise ValueError
            except ValueError:
                raise Failure("description %s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure("description %s: chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for index, chain in chains.items():
        members = sorted(flops.get(index, []))
        if [position for position, _, _ in members] != list(range(chain["length"])):
            raise Failure("description %s: chain %d lists %d flops for a length of %d"
                          % (path, index, len(members), chain["length"]))
        chain["flops"] = [name for _, name, _ in members]
        chain["polarities"] = [polarity for _, _, polarity in members]
    enable = header.get("enable", [[]])[0]
    if enable[:3] != ["scan_en", "active", "high"]:
        raise Failure("description %s: scan_en is not active high: %s" % (path, " ".join(enable)))
    return [chains[index] for index in range(CHAINS)]


# A flop's polarity follows from the inversions on its way from scan_in: each QN inverts once
# and each path between flops as many times as it has inverters.
def polarities(chain):
    result = []
    polarity = 0
    for position, inverted in enumerate(chain["inversions"][:-1]):
        polarity = (polarity + inverted + (1 if position else 0)) % 2
        result.append(polarity)
    output = (polarity + (1 if result else 0) + chain["inversions"][-1]) % 2
    return result, output


def compare(traced, described):
    for index, (netlist, description) in enumerate(zip(traced, described)):
        names = [name.lstrip("\\") for name in netlist["flops"]]
        if len(names) != len(description["flops"]):
            raise Failure("chain %d: %d flops in the netlist, %d in the description"
                          % (index, len(names), len(description["flops"])))
        for position, (found, wanted) in enumerate(zip(names, description["flops"])):
            if found != wanted:
                raise Failure("chain %d: position %d is %s in the netlist and %s in the description"
                              % (index, position, found, wanted))
        if netlist["clock"] != description["clock"]:
            raise Failure("chain %d: clock %s in the netlist, %s in the description"
                          % (index, netlist["clock"], description["clock"]))
        flop_polarities, output = polarities(netlist)
        if flop_polarities != description["polarities"] or output != description["polarity"]:
            raise Failure("chain %d: polarities differ from the description" % index)


# Testbench
# Both clocks shift at 100 MHz from unknown flop contents. Each chain gets its own xorshift
# pattern, applied at the falling edge; scan_out is sampled before the next rising edge.
def hierarchical(name):
    if name.startswith("\\"):
        return name + " "
    return name


def write_bench(chains, folder):
    cycles = max(len(chain["flops"]) for chain in chains) + MARGIN
    lines = [
        "// Generated by checks/scan_chains.py bench: scan shift of every chain",
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  logic clk = 0;",
        "  logic reg_clk = 0;",
        "  logic [15:0] scan_in = 'x;",
        "  wire [15:0] scan_out;",
        "  logic [31:0] state [16];",
        "",
        "  %s dut (" % TOP,
        "    .clk(clk), .reg_clk(reg_clk), .rst_n(1'b0), .reg_rst_n(1'b0), .scan_en(1'b1),",
        "    .scan_in(scan_in), .scan_out(scan_out),",
        "    .s_axis_tdata('0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(),",
        "    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tdest(), .m_axis_tready(1'b0),",
        "    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata()",
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "  always #5 reg_clk = ~reg_clk;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < 16; chain++) state[chain] = 32'h9e3779b9 * (chain + 1);",
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      @(negedge clk);",
        "      for (int chain = 0; chain < 16; chain++) begin",
        "        state[chain] ^= state[chain] << 13;",
        "        state[chain] ^= state[chain] >> 17;",
        "        state[chain] ^= state[chain] << 5;",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "      @(posedge clk);",
        "      #4;",
        "      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
        "    end",
    ]
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            lines.append("    $display(\"FLOP %d %d %%b\", dut.%s.QN);" % (index, position, hierarchical(flop)))
    lines += ["    $display(\"SCAN DONE\");", "    $finish;", "  end", "endmodule", ""]
    with open(os.path.join(folder, "scan_tb.sv"), "w") as bench:
        bench.write("\n".join(lines))
    return cycles


# Judge
# A flop's QN takes the inverse of its scan input at each edge. Between flops the path may
# invert again through inverters, as traced.
def expected(chain, inputs):
    flops = chain["flops"]
    inversions = chain["inversions"]
    state = [None] * len(flops)
    outputs = []
    for bit in inputs:
        previous = bit
        for position in range(len(flops)):
            scan_input = None if previous is None else previous ^ inversions[position]
            previous, state[position] = state[position], None if scan_input is None else 1 - scan_input
        last = state[-1] if flops else bit
        outputs.append(None if last is None else last ^ inversions[-1])
    return outputs, state


def judge(folder, log_path):
    with open(os.path.join(folder, "chains.json")) as source:
        record = json.load(source)
    chains = record["chains"]
    shifts = {}
    flops = {}
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["SHIFT"] and len(words) == 4:
                shifts[int(words[1])] = (words[2], words[3])
            elif words[:1] == ["FLOP"] and len(words) == 4:
                flops[(int(words[1]), int(words[2]))] = words[3]
            elif words[:2] == ["SCAN", "DONE"]:
                done = True
    if not done or len(shifts) != record["cycles"]:
        raise Failure("the shift log is incomplete: %d of %d cycles" % (len(shifts), record["cycles"]))

    def bit(text, index):
        value = text[15 - index]
        if value not in "01xXzZ":
            raise Failure("unparsed bit %r in the shift log" % value)
        return int(value) if value in "01" else None

    failures = []
    print("%-6s %-8s %7s %9s %10s %9s" % ("chain", "clock", "flops", "measured", "inversion", "contents"))
    for index, chain in enumerate(chains):
        inputs = [bit(shifts[cycle][0], index) for cycle in range(record["cycles"])]
        outputs = [bit(shifts[cycle][1], index) for cycle in range(record["cycles"])]
        want_outputs, want_state = expected(chain, inputs)
        known = [cycle for cycle, value in enumerate(outputs) if value is not None]
        measured = known[0] + 1 if known else 0
        parity = (len(chain["flops"]) + sum(chain["inversions"])) % 2
        wrong_outputs = sum(1 for got, want in zip(outputs, want_outputs) if got != want)
        wrong_flops = 0
        for position, want in enumerate(want_state):
            got = flops.get((index, position))
            if got is None or got not in "01" or int(got) != want:
                wrong_flops += 1
        contents = "ok" if wrong_flops == 0 else "%d wrong" % wrong_flops
        print("%-6d %-8s %7d %9d %10s %9s" % (index, chain["clock"], len(chain["flops"]), measured,
                                              "inverted" if parity else "true", contents))
        if measured != len(chain["flops"]):
            failures.append("chain %d: scan_out becomes known after %d shifts, the chain has %d flops"
                            % (index, measured, len(chain["flops"])))
        if wrong_outputs:
            failures.append("chain %d: %d of %d scan_out samples differ from the shifted pattern"
                            % (index, wrong_outputs, record["cycles"]))
        if wrong_flops:
            failures.append("chain %d: %d flops hold another value than the shifted pattern" % (index, wrong_flops))
    total = sum(len(chain["flops"]) for chain in chains)
    print("Scan flops: %d in the netlist, %d on %d chains, %d to %d a chain"
          % (record["flops"], total, len(chains), min(len(c["flops"]) for c in chains),
             max(len(c["flops"]) for c in chains)))
    if total != record["flops"]:
        failures.append("%d scan flops in the netlist, %d on chains" % (record["flops"], total))
    return failures


def main():
    if not (sys.argv[1:2] == ["bench"] and len(sys.argv) == 5 or sys.argv[1:2] == ["judge"] and len(sys.argv) == 4):
        sys.exit("usage: scan_chains.py bench NETLIST FOLDER DESCRIPTION | judge FOLDER LOG")
    try:
        if sys.argv[1] == "bench":
            netlist, folder, description = sys.argv[2:5]
            os.makedirs(folder, exist_ok=True)
            chains, count = trace(read_instances(netlist))
            compare(chains, read_description(description))
            cycles = write_bench(chains, folder)
            with open(os.path.join(folder, "chains.json"), "w") as record:
                json.dump({"netlist": netlist, "description": description, "flops": count, "cycles": cycles,
                       "chains": chains}, record)
            print("scan: %d chains traced in %s as %s describes them, %d shift cycles"
                  % (len(chains), netlist, description, cycles))
            return
        failures = judge(sys.argv[2], sys.argv[3])
    except Failure as failure:
        print("SCAN FAIL " + str(failure))
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("SCAN FAIL the check could not run: %s" % error)
        sys.exit(1)
    for failure in failures:
        print("SCAN FAIL " + failure)
    if failures:
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
