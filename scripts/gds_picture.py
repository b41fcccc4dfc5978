#!/usr/bin/env python3
"""Draws a level's GDS, every hierarchy level flattened into the view, as a PNG.

Run with a Python that has the klayout module ($PYTHON_EXE). The colours come from the kit's layer
properties, read where the kit is installed. The picture shows the partitions' own layout inside the top,
since the top's GDS carries their GDS, not their abstracts.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--top", default=None, help="top cell; the GDS's only top cell by default")
    parser.add_argument("--hide", default="", help="comma-separated layer/datatype pairs left out")
    parser.add_argument("--show", default="", help="comma-separated layer/datatype pairs drawn, the rest left out")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(index).layout()
    tops = [cell for cell in layout.top_cells()]
    if args.top:
        cell = layout.cell(args.top)
        if cell is None:
            sys.exit(f"no cell {args.top} in {args.gds}")
    elif len(tops) == 1:
        cell = tops[0]
    else:
        sys.exit(f"{len(tops)} top cells in {args.gds}: name one with --top")
    view.select_cell(cell.cell_index(), index)
    view.max_hier_levels = 32
    def pairs(text):
        return {tuple(int(part) for part in pair.split("/")) for pair in text.split(",") if pair}

    hidden = pairs(args.hide)
    shown = pairs(args.show)
    for node in view.each_layer():
        layer = (node.source_layer, node.source_datatype)
        if layer in hidden or (shown and layer not in shown):
            node.visible = False
    box = cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {cell.name}, {box.width():.2f} x {box.height():.2f} um, {args.width} x {height} px")


if __name__ == "__main__":
    main()
