#!/usr/bin/env python3
# The router's two readings of every port check, held against each other and a list of causes
import argparse
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SOURCES = ("register", "memory", "port", "gate", "undriven")
CAUSES = ("net",) + tuple(f"{source}-{relation}" for source in SOURCES for relation in ("inverse", "buffered"))
GATE = re.compile(r"([a-z]+(?:-[a-z]+)?):([^\s():,]+)\(([^\s():,]+):([^\s()]+)\)")
GATES = re.compile(r"-|%s(,%s)*" % (GATE.pattern, GATE.pattern))


def fail(message):
    print(f"PORT READINGS FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def slack(word, path, number):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        fail(f"{path}:{number}: slack {word} is not a number")


def read_corner(corner, path):
    lines = read_lines(path)
    if not lines or lines[0].split() != ["corner", corner]:
        fail(f"{path} does not begin with 'corner {corner}', so there are no readings at {corner}")
    readings = {}
    ports = set()
    end = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if end is not None:
            fail(f"{path}:{number}: a line after the end line")
        if len(words) == 3 and words[0] == "end" and words[2] == "ports" and words[1].isdigit():
            end = int(words[1])
            continue
        if len(words) != 5 or words[1] not in CHECKS:
            fail(f"{path}:{number}: unparsed line: {line}")
        port, check = words[0], words[1]
        if (port, check) in readings:
            fail(f"{path}:{number}: {port} {check} is read twice")
        if not GATES.fullmatch(words[4]) or any(match[0] not in CAUSES for match in GATE.findall(words[4])):
            fail(f"{path}:{number}: unparsed gates {words[4]}")
        readings[(port, check)] = (slack(words[2], path, number), slack(words[3], path, number), words[4])
        ports.add(port)
    if end is None:
        fail(f"{path} has no end line, so its readings may be cut short")
    if end != len(ports) or len(readings) != 2 * len(ports):
        fail(f"{path} names {end} ports in its end line but holds {len(readings)} readings of {len(ports)} ports")
    return readings, ports


def read_list(path):
    entries = []
    for number, line in enumerate(read_lines(path), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 5)
        if len(words) < 6 or words[1] not in CHECKS or words[2] not in CORNERS:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            limit = float(words[3])
        except ValueError:
            fail(f"{path}:{number}: limit {words[3]} is not a number")
        causes = set(words[4].split("+"))
        if not causes <= set(CAUSES):
            fail(f"{path}:{number}: cause {words[4]} is not one of {', '.join(CAUSES)}, or several joined by +")
        pattern = re.compile(re.escape(words[0]).replace(r"\*", ".*") + "$")
        entries.append({"pattern": pattern, "port": words[0], "check": words[1], "corner": words[2], "limit": limit,
                        "causes": causes, "cause": words[4], "used": 0, "line": number})
    return entries


# A listed difference passes only within the limit of a row that names the cause of every gate
# with shared inputs on its path. The reason for a miss names the row it comes closest to.
def judge(difference, gates, listed, list_path):
    if not listed:
        return f"no line of {list_path} names this port, check and corner"
    causes = {match[0] for match in GATE.findall(gates)}
    if not causes:
        return "no gate on the path shares inputs, so no listed cause explains it"
    explained = [entry for entry in listed if causes <= entry["causes"]]
    if not explained:
        lines = ", ".join(f"{list_path}:{entry['line']} for {entry['cause']}" for entry in listed)
        return f"listed at {lines}, not for {'+'.join(sorted(causes))}"
    within = [entry for entry in explained if difference <= entry["limit"]]
    if not within:
        widest = max(explained, key=lambda entry: entry["limit"])
        return f"over the limit of {list_path}:{widest['line']} ({widest['limit']:g} ps)"
    for entry in within:
        entry["used"] += 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--reading", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = {}
    for item in args.reading:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            fail(f"unparsed reading argument {item}")
        files[corner] = path
    for corner in CORNERS:
        if corner not in files:
            fail(f"no readings at {corner}")
    entries = read_list(args.list)

    corners = {corner: read_corner(corner, files[corner]) for corner in CORNERS}
    if corners["slow"][1] != corners["fast"][1]:
        fail(f"the corners time different ports ({len(corners['slow'][1])} at slow, {len(corners['fast'][1])} at fast)")

    rows = []
    misses = []
    for corner in CORNERS:
        for (port, check), (joint, own, gates) in sorted(corners[corner][0].items()):
            if joint is None and own is None:
                continue
            if joint is None or own is None:
                difference = float("inf")
            else:
                difference = abs(own - joint)
            rows.append((difference, corner, port, check, joint, own, gates))
            if difference <= args.bound:
                continue
            listed = [entry for entry in entries if entry["corner"] == corner and entry["check"] == check
                      and entry["pattern"].match(port)]
            reason = judge(difference, gates, listed, args.list)
            if reason:
                misses.append(rows[-1] + (reason,))

    def show(value):
        return "none" if value is None else f"{value:.2f}"

    rows.sort(key=lambda row: (-row[0], row[1], row[2], row[3]))
    with open(args.out, "w") as out:
        out.write("corner check port joint_ps own_ps difference_ps gates\n")
        for difference, corner, port, check, joint, own, gates in rows:
            out.write(f"{corner} {check} {port} {show(joint)} {show(own)} {difference:.2f} {gates}\n")

    for entry in entries:
        if not entry["used"]:
            print(f"Note: {args.list}:{entry['line']} ({entry['port']} {entry['check']} {entry['corner']}) matches no difference")
    ports = len(corners["slow"][1])
    if misses:
        for difference, corner, port, check, joint, own, gates, reason in misses:
            print(f"PORT READINGS FAIL {corner} {port} {check}: {show(joint)} ps with inputs on one signal "
                  f"switching together, {show(own)} ps with each on its own, {difference:.2f} ps apart; "
                  f"shared inputs on the path: {gates}; {reason}")
        worst = max(misses, key=lambda row: row[0])
        fail(f"{len(misses)} port checks differ by over {args.bound:g} ps without a line of {args.list} for their "
             f"cause and size, the largest {worst[0]:.2f} ps ({worst[2]} {worst[3]} at {worst[1]})")
    largest = rows[0] if rows else (0.0, "-", "-", "-")
    listed = sum(entry["used"] for entry in entries)
    print(f"PORT READINGS PASS: {ports} ports at {len(CORNERS)} corners, {listed} differences over "
          f"{args.bound:g} ps listed, largest difference {largest[0]:.2f} ps ({largest[2]} {largest[3]} at {largest[1]})")


if __name__ == "__main__":
    main()
