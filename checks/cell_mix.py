#!/usr/bin/env python3
"""SLVT share and utilization of netlists (.v) and layouts (.def)"""
import os
import re
import sys

SLVT_LIMIT = 0.35
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LEF_FILES = [PLATFORM + "/lef/asap7sc7p5t_28_L_1x_220121a.lef", PLATFORM + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
             PLATFORM + "/lef/fakeram_256x128.lef", PLATFORM + "/lef/fakeram7_256x256.lef"]


class Failure(Exception):
    pass


def read_sizes():
    sizes = {}
    blocks = set()
    for path in LEF_FILES:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes, blocks


def netlist_masters(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) != "module":
                masters.append(match.group(1))
    if not masters:
        raise Failure("%s: no instances" % path)
    return masters, None


# A DEF gives its components and its rows, whose bounding box is the core.
def def_masters(path, sizes):
    masters = []
    dbu = None
    rows = []
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        dbu = int(match.group(1))
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        rows.append(row)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (dbu and rows and section):
        raise Failure("%s: no units, rows or components" % path)
    count = int(section.group(1))
    for component in re.finditer(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        masters.append(component.group(2))
    if len(masters) != count:
        raise Failure("%s: %d of %d components read" % (path, len(masters), count))

    x0 = y0 = None
    x1 = y1 = None
    for row in rows:
        site, x, y, across, up, step_x, step_y = row.groups()
        x, y, across, up, step_x = int(x), int(y), int(across), int(up), int(step_x)
        if site not in sizes:
            raise Failure("%s: no LEF size of site %s" % (path, site))
        height = round(sizes[site][1] * dbu)
        right = x + across * step_x
        top = y + up * height
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    core = (x1 - x0) * (y1 - y0) / float(dbu * dbu)
    return masters, core


def measure(path, sizes, blocks):
    if path.endswith(".def"):
        masters, core = def_masters(path, sizes)
    else:
        masters, core = netlist_masters(path)
    cells = slvt = 0
    cell_area = macro_area = physical_area = 0.0
    unknown = set()
    for master in masters:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
        elif PHYSICAL_ONLY.match(master):
            physical_area += width * height
        else:
            cells += 1
            cell_area += width * height
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
    if unknown:
        raise Failure("%s: no LEF size for %s" % (path, ", ".join(sorted(unknown))))
    if cells == 0:
        raise Failure("%s: no standard cells" % path)
    row = {"cells": cells, "slvt": slvt, "share": slvt / float(cells)}
    if core:
        row["utilization"] = (cell_area + macro_area) / core
        row["with_physical"] = (cell_area + macro_area + physical_area) / core
    return row


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_mix.py NETLIST_OR_DEF...")
    failures = []
    try:
        sizes, blocks = read_sizes()
        rows = [(path, measure(path, sizes, blocks)) for path in sys.argv[1:]]
    except (Failure, OSError, ValueError) as error:
        print("CELL MIX FAIL %s" % error)
        sys.exit(1)

    print("%-34s %7s %6s %7s %12s %16s" % ("file", "cells", "SLVT", "share", "utilization", "with taps, fill"))
    for path, row in rows:
        utilization = "%11.2f%%" % (100 * row["utilization"]) if "utilization" in row else "%12s" % "-"
        physical = "%15.2f%%" % (100 * row["with_physical"]) if "with_physical" in row else "%16s" % "-"
        print("%-34s %7d %6d %6.2f%% %s %s" % (path, row["cells"], row["slvt"], 100 * row["share"], utilization, physical))
        if row["share"] > SLVT_LIMIT:
            failures.append("%s: SLVT on %.2f%% of cells, the limit is %.0f%%" % (path, 100 * row["share"], 100 * SLVT_LIMIT))
    for failure in failures:
        print("CELL MIX FAIL " + failure)
    if failures:
        sys.exit(1)
    print("CELL MIX PASS")


if __name__ == "__main__":
    main()
