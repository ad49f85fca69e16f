"""Set the integration top's timing at the block's pins beside the block's own timing of its ports.

Usage: compare.py PORTS_JSON TIMING_DIR REPORT

TIMING_DIR holds top_MODE_CORNER_{nominal,derated}.txt and block_MODE_CORNER_{nominal,derated,
matched}.txt from integration/port_timing.tcl. The time inside the block that the top reads off
the model may be at most OPTIMISM_PS optimistic and PESSIMISM_PS pessimistic against the routed
block with the top's slews and loads, both without derates.
"""
import json
import sys
from pathlib import Path

OPTIMISM_PS = 1.0
PESSIMISM_PS = 10.0
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
GROUPS = [
    ("deframer stream", ("s_axis_",)),
    ("DFE stream", ("m_axis_",)),
    ("register port", ("reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")),
    ("scan", ("scan_in", "scan_out", "scan_en")),
    ("resets", ("rst_n", "reg_rst_n")),
]


def group_of(port):
    for name, prefixes in GROUPS:
        if port.split("[")[0] in prefixes or any(port.startswith(prefix) and prefix.endswith("_") for prefix in prefixes):
            return name
    sys.exit(f"INTEGRATION FAIL: port {port} is in no group")


def read_timing(path):
    if not path.is_file():
        sys.exit(f"INTEGRATION FAIL: {path} is missing")
    clocks = {}
    timing = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
        elif len(fields) == 4 and fields[3] == "none":
            timing[(fields[0], fields[2])] = None
        elif len(fields) == 8 and fields[2] in ("setup", "hold"):
            port, direction, check, clock, kind = fields[:5]
            try:
                slack, inside, outside = (float(value) for value in fields[5:])
            except ValueError:
                sys.exit(f"INTEGRATION FAIL: {path}:{number}: unparsed line: {line}")
            timing[(port, check)] = {"direction": direction, "clock": clock, "kind": kind,
                                     "slack": slack, "inside": inside, "outside": outside}
        else:
            sys.exit(f"INTEGRATION FAIL: {path}:{number}: unparsed line: {line}")
    if not timing:
        sys.exit(f"INTEGRATION FAIL: {path} holds no pin")
    return clocks, timing


def optimism(entry, top, block):
    """How much later (setup) or earlier (hold) the top lets data go than the routed block does."""
    gap = top["inside"] - block["inside"]
    if entry["direction"] == "output":
        gap = -gap
    return gap if entry["check"] == "setup" else -gap


def worst(values, key):
    return min(values, key=key) if values else None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    ports_file, timing_dir, report_file = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    views = json.loads(ports_file.read_text())
    failures = []

    def fail(category, where, size, message):
        failures.append((category, where, size, message))

    for message in views.get("mismatches", []):
        fail("clock of a port differs between the views", "views", 0.0, message)
    notes = []
    rows = []
    figures = []
    for mode in MODES:
        for corner in CORNERS:
            read = {}
            for view, flavours in (("top", ("nominal", "derated")), ("block", ("nominal", "derated", "matched"))):
                for flavour in flavours:
                    read[view, flavour] = read_timing(timing_dir / f"{view}_{mode}_{corner}_{flavour}.txt")
            top_clocks, block_clocks = read["top", "nominal"][0], read["block", "nominal"][0]
            for clock, period in block_clocks.items():
                if top_clocks.get(clock) != period:
                    fail("clock period", f"{mode} {corner}", 0.0, f"the top runs {clock} at {top_clocks.get(clock)} ps, "
                                                                   f"the boundary SDC at {period} ps")
            top, block = read["top", "nominal"][1], read["block", "matched"][1]
            own = read["block", "nominal"][1]
            top_derated, block_derated = read["top", "derated"][1], read["block", "derated"][1]
            for key in sorted(set(top) ^ set(block)):
                fail("pin in one view only", f"{mode} {corner}", 0.0, f"{key[0]} {key[1]}")
            groups = {}
            for key in sorted(set(top) & set(block)):
                port, check = key
                if top[key] is None or block[key] is None:
                    if top[key] is not block[key]:
                        has = "the top" if block[key] is None else "the block"
                        fail(f"path in {has} alone", f"{mode} {corner}", 0.0, f"{port} {check}")
                    continue
                entry = {"direction": top[key]["direction"], "check": check}
                group = groups.setdefault((group_of(port), top[key]["direction"]), {"gaps": [], "slack": {}, "own": {},
                                                                                    "budget": []})

                # Slack with derates and uncertainty, at the top and in the block alone
                if top_derated.get(key):
                    slack = top_derated[key]["slack"]
                    group["slack"].setdefault(check, []).append((slack, port))
                    if slack < 0:
                        fail("negative slack at the top", f"{mode} {corner}", -slack,
                             f"{port} {check} misses by {-slack:.2f} ps")
                if block_derated.get(key):
                    group["own"].setdefault(check, []).append((block_derated[key]["slack"], port))

                if top[key]["clock"] != block[key]["clock"]:
                    fail("path ends on another clock", f"{mode} {corner}", 0.0,
                         f"{port} {check} ends on {top[key]['clock']} at the top, on {block[key]['clock']} in the block")
                    continue
                if "delay" in (top[key]["kind"], block[key]["kind"]):
                    notes.append(f"{mode} {corner}: {port} {check} is bound by a maximum delay in the block, "
                                 f"not compared (the top reads {top[key]['inside']:.2f} ps inside, "
                                 f"the block {block[key]['inside']:.2f} ps)")
                    continue

                # Time inside the block, in the same context
                gap = optimism(entry, top[key], block[key])
                group["gaps"].append((gap, port, check))
                if gap > OPTIMISM_PS or -gap > PESSIMISM_PS:
                    side = "optimistic" if gap > 0 else "pessimistic"
                    fail(f"{side} inside the block", f"{mode} {corner}", abs(gap),
                         f"{port} {check}: the top reads {abs(gap):.2f} ps {side} inside the block "
                         f"({top[key]['inside']:.2f} ps, the block {block[key]['inside']:.2f} ps)")

                # Time outside the block against the boundary SDC
                if own.get(key):
                    budget = own[key]["outside"]
                    used = top[key]["outside"]
                    margin = budget - used if check == "setup" else used - budget
                    group["budget"].append((margin, port, check))
                    if margin < 0:
                        fail("over the budget outside the block", f"{mode} {corner}", -margin,
                             f"{port} {check} takes {used:.2f} ps outside the block, over the budget of {budget:.2f} ps")
            for (name, direction), group in sorted(groups.items()):
                gaps = group["gaps"]
                if not gaps:
                    continue
                most_optimistic = max(gaps)
                most_pessimistic = min(gaps)
                setup = worst(group["slack"].get("setup", []), key=lambda item: item[0])
                hold = worst(group["slack"].get("hold", []), key=lambda item: item[0])
                own_setup = worst(group["own"].get("setup", []), key=lambda item: item[0])
                own_hold = worst(group["own"].get("hold", []), key=lambda item: item[0])
                budget = worst(group["budget"], key=lambda item: item[0])
                rows.append((mode, corner, name, direction, len(gaps), setup, hold, own_setup, own_hold,
                             most_optimistic, most_pessimistic, budget))
                label = f"{mode}_{corner}_{name.replace(' ', '_').lower()}_{direction}"
                figures.append(f"FIGURE integration_gap_{label}_ps {round(most_optimistic[0], 2) + 0.0:+.2f} "
                               f"{round(-most_pessimistic[0], 2) + 0.0:+.2f}")

    def cell(item):
        return "-" if item is None else f"{item[0]:.1f}"

    lines = ["Mode   Corner  Group            Dir     Checks  Top setup  Top hold  Own setup  Own hold  "
             "Optimistic  Pessimistic  Budget left"]
    for mode, corner, name, direction, count, setup, hold, own_setup, own_hold, high, low, budget in rows:
        lines.append(f"{mode:6} {corner:7} {name:16} {direction:7} {count:6}  {cell(setup):>9}  {cell(hold):>8}  "
                     f"{cell(own_setup):>9}  {cell(own_hold):>8}  {max(high[0], 0.0) + 0.0:10.2f}  {max(-low[0], 0.0) + 0.0:11.2f}  "
                     f"{cell(budget):>11}")
    lines.append("")
    lines.append("Slack in ps with the level above's derates and uncertainty (top, and the routed block under its")
    lines.append("boundary SDC); optimistic and pessimistic: the top's time inside the block against the routed")
    lines.append("block's, without derates; budget left: the least margin of the top's time outside a pin to the")
    lines.append("boundary SDC's port delay.")
    lines.extend(figures)
    for note in notes:
        lines.append(f"INTEGRATION NOTE: {note}")
    # One line a kind of failure and mode, with its count and worst case; every case in the
    # _pins file beside the report
    summary = {}
    for category, where, size, message in failures:
        entry = summary.setdefault((category, where), [0, size, message])
        entry[0] += 1
        if size > entry[1]:
            entry[1:] = [size, message]
    for (category, where), (count, _, message) in summary.items():
        lines.append(f"INTEGRATION FAIL {where}: {category}: {count} (worst: {message})")
    lines.append("INTEGRATION FAIL" if failures else "INTEGRATION PASS")
    pins_file = report_file.with_name(report_file.stem + "_pins.txt")
    pins_file.write_text("".join(f"{where}: {category}: {message}\n" for category, where, _, message in failures))
    report_file.write_text("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("FIGURE"):
            print(line)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
