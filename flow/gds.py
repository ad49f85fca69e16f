"""GDS of a routed DEF: the DEF streamed with the platform's layer map, each cell's own layout merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF list counts from the DEF's folder, so every LEF is given by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for gds in args.gds:
        cells.read(gds)

    # Each cell made from LEF is cleared and filled with its drawn layout, under the same name,
    # so that the cells stay instances.
    macros = set()
    for lef in args.lef:
        with open(lef) as file:
            macros.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.M))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    merged = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = cells.cell(cell.name)
        if source is None:
            if allowed is None or not allowed.fullmatch(cell.name):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds: {args.out}, top cell {top.name}, {merged} cells merged from {len(args.gds)} libraries")


if __name__ == "__main__":
    main()
