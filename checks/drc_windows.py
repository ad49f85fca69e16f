#!/usr/bin/env python3
"""Which 10 um windows of the die sign-off's DRC drew in each run, and which of them hold changed shapes.

Sign-off keeps one GDS clip a drawn window (drc/windowN.gds) and no list of places. A clip holds
the shapes that touch its window and a short margin, so the window is the grid cell under the
middle of the clip's vias, which must lie within that cell and a micron of margin, or the clip
is not taken as one window. The die is cut into ten-micron windows as evenly
as its size allows, each at most ten microns (28 by 14 on a die of 272.16 by 138.24 um).
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# The via layers V1 to V4 of the kit's GDS: small shapes, which a clip holds only near its window
VIA_LAYERS = [21, 25, 35, 45]
MARGIN_UM = 1.0


def fail(message):
    print(f"drc windows: FAIL {message}")
    sys.exit(1)


def die_grid(width, height):
    columns = max(1, math.ceil(width / 10 - 1e-9))
    rows = max(1, math.ceil(height / 10 - 1e-9))
    return columns, rows, width / columns, height / rows


def read_die(def_path):
    for line in open(def_path):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x0, y0, x1, y1 = map(int, match.groups())
            return x0, y0, x1, y1
    fail(f"no DIEAREA in {def_path}")


def def_units(def_path):
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    fail(f"no UNITS in {def_path}")


def drawn_windows(run, grid):
    """Windows of a run whose DRC passed; a run that failed, or has no report, stops the count."""
    columns, rows, pitch_x, pitch_y = grid
    report = os.path.join(run, "report.json")
    if not os.path.exists(report):
        fail(f"{run} has no report.json")
    checks = json.load(open(report)).get("checks", {})
    if checks.get("drc", {}).get("status") != "pass":
        fail(f"{run}: sign-off's drc did not pass there ({checks.get('drc', {}).get('status', 'not run')})")
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        fail(f"{run} holds no drc/window*.gds")
    windows = {}
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                region = db.Region(top.begin_shapes_rec(index))
                if not region.is_empty():
                    box += region.bbox().to_dtype(layout.dbu)
        if box.empty():
            fail(f"{clip} has no vias")
        column = int(box.center().x // pitch_x)
        row = int(box.center().y // pitch_y)
        window = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
        if not box.inside(window.enlarged(MARGIN_UM, MARGIN_UM)):
            fail(f"{clip}: its vias {box} reach beyond window ({column}, {row}) {window} and its margin")
        if (column, row) in windows.values():
            fail(f"{clip} is the second clip of window ({column}, {row})")
        windows[os.path.basename(clip)] = (column, row)
    return windows


def changed_windows(start, final, grid, units):
    """Windows that hold a shape of one layout that the other lacks, from eco/wire_shapes.tcl lists."""
    columns, rows, pitch_x, pitch_y = grid
    before = set(open(start).read().splitlines())
    after = set(open(final).read().splitlines())
    windows = {}
    for line in sorted(before ^ after):
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed shape line: {line}")
        layer = fields[0]
        x0, y0, x1, y1 = (int(value) / units for value in fields[2:])
        for column in range(int(x0 // pitch_x), int(x1 // pitch_x) + 1):
            for row in range(int(y0 // pitch_y), int(y1 // pitch_y) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.setdefault((column, row), set()).add(layer)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--changed", nargs=2, metavar=("START_SHAPES", "FINAL_SHAPES"),
                        help="wire shape lists of the start and the changed layout")
    parser.add_argument("runs", nargs="+", help="sign-off run folders whose drc/ holds the drawn clips")
    args = parser.parse_args()

    units = def_units(args.def_file)
    x0, y0, x1, y1 = read_die(args.def_file)
    grid = die_grid((x1 - x0) / units, (y1 - y0) / units)
    columns, rows, pitch_x, pitch_y = grid
    print(f"drc windows: die {(x1 - x0) / units} x {(y1 - y0) / units} um, {columns} x {rows} = "
          f"{columns * rows} windows of {pitch_x:.2f} x {pitch_y:.3f} um")

    union = {}
    for run in args.runs:
        windows = drawn_windows(run, grid)
        for clip, window in windows.items():
            union.setdefault(window, []).append(run)
        print(f"drc windows: {run}: {len(windows)} windows")
    print(f"drc windows: {len(union)} of {columns * rows} windows drawn and passed by the {len(args.runs)} runs together")

    if args.changed:
        changed = changed_windows(*args.changed, grid, units)
        missing = []
        for window in sorted(changed):
            runs = union.get(window, [])
            layers = ", ".join(sorted(changed[window]))
            print(f"changed window ({window[0]:2d}, {window[1]:2d}) x {window[0] * pitch_x:6.2f} y {window[1] * pitch_y:6.2f}"
                  f"  {layers}  drawn by: {', '.join(runs) if runs else 'none'}")
            if not runs:
                missing.append(window)
        print(f"drc windows: {len(changed) - len(missing)} of {len(changed)} windows with changed shapes drawn")
        if missing:
            print("drc windows: not drawn yet: " + " ".join(f"({column}, {row})" for column, row in missing))
            sys.exit(1)


if __name__ == "__main__":
    main()
