#!/usr/bin/env python3
"""Throughput and bank latency of one workload run, from its FIGURE lines"""
import re
import sys

TRANSFORM_BUDGET = 14000
SYMBOL_LIMIT = 80357
LATENCY_LIMIT = 10


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_figures.py LOG LANES")
    path, lanes = sys.argv[1], int(sys.argv[2])
    figures = {}
    verdicts = []
    problems = []
    latency_errors = []
    try:
        with open(path) as log:
            for line in log:
                match = re.match(r"^FIGURE (\w+) (-?\d+)\s*$", line)
                if match:
                    figures[match.group(1)] = int(match.group(2))
                elif line.startswith("FIGURE "):
                    problems.append("unparsed figure line: " + line.strip())
                if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                    verdicts.append(line.strip())
                if "bank latency:" in line:
                    latency_errors.append(line.strip())
    except OSError as error:
        print("THROUGHPUT FAIL the check could not run: %s" % error)
        sys.exit(1)

    if verdicts != ["BENCH PASS"]:
        failed = [verdict for verdict in verdicts if verdict != "BENCH PASS"]
        problems.append("%s: %s" % (path, failed[0] if failed else "the run gives no verdict"))
    if latency_errors:
        problems.append("%d bank latency errors, the first: %s" % (len(latency_errors), latency_errors[0]))
    missing = [name for name in ("lanes", "transform_cycles", "symbol_cycles", "bank_read_to_write",
                                 "bank_read_to_write_pairs") if name not in figures]
    if missing:
        problems.append("%s: no figure %s" % (path, ", ".join(missing)))

    transform_limit = TRANSFORM_BUDGET / float(lanes)
    print("%5s %16s %9s %13s %9s %18s %6s" % ("lanes", "transform_cycles", "limit", "symbol_cycles", "limit",
                                              "read to write", "limit"))
    print("%5d %16s %9.0f %13s %9d %18s %6d" % (
        lanes, figures.get("transform_cycles", "-"), transform_limit, figures.get("symbol_cycles", "-"), SYMBOL_LIMIT,
        "%s to %s" % (figures.get("bank_read_to_write_shortest", "-"), figures.get("bank_read_to_write", "-")),
        LATENCY_LIMIT))
    if "lanes" in figures and figures["lanes"] != lanes:
        problems.append("the run has %d lanes, %d were built" % (figures["lanes"], lanes))
    if figures.get("bank_read_to_write_pairs") == 0:
        problems.append("no pass read was written")
    if "transform_cycles" in figures and figures["transform_cycles"] * lanes > TRANSFORM_BUDGET:
        problems.append("transform_cycles %d exceeds %.0f at %d lanes" % (figures["transform_cycles"], transform_limit, lanes))
    if "symbol_cycles" in figures and figures["symbol_cycles"] > SYMBOL_LIMIT:
        problems.append("symbol_cycles %d exceeds %d" % (figures["symbol_cycles"], SYMBOL_LIMIT))
    if "bank_read_to_write" in figures and figures["bank_read_to_write"] > LATENCY_LIMIT:
        problems.append("bank read to bank write takes %d cycles, the limit is %d" % (figures["bank_read_to_write"], LATENCY_LIMIT))
    for problem in problems:
        print("THROUGHPUT FAIL %s" % problem)
    if problems:
        sys.exit(1)
    print("THROUGHPUT PASS at %d lanes" % lanes)


if __name__ == "__main__":
    main()
