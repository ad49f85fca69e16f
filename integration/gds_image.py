"""Picture of the merged GDS of the integration top, with the routing layers of the top and the block."""

import argparse
import re

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties file of the kit")
    parser.add_argument("--show", nargs="+", required=True, help="GDS layers to draw, such as 40/0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    shown = 0
    for layer in view.each_layer():
        source = re.match(r"\s*(\d+)/(\d+)", layer.source)
        layer.visible = bool(source) and f"{source.group(1)}/{source.group(2)}" in args.show
        shown += layer.visible
    if not shown:
        raise SystemExit(f"image: none of {' '.join(args.show)} is in {args.layers}")
    view.zoom_fit()
    view.save_image(args.out, 1600, 900)
    print(f"image: {args.out}, {shown} layers drawn")


if __name__ == "__main__":
    main()
