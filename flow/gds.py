#!/usr/bin/env python3
# =============================================================================
# gds.py : DIVOT-CXS GDS from the final DEF and cell layouts
# =============================================================================

import os
import re
import sys

import klayout.db as db


def main():
    lyt = os.environ["GDS_TECH"]
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_OUT"]
    lefs = os.environ["GDS_LEFS"].split()
    layouts = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # ------------------------------------------------------------- reader
    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # given by its absolute path to avoid losing the vias.
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    cell_layouts = []
    for path in layouts:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts

    top = db.Layout()
    top.read(def_file, options)

    # ------------------------------------------------------------- cells without a layout
    # A macro that has no layout of its own keeps the pins and outline of its
    # LEF. Any other cell without shapes is an error.
    drawn = set()
    for layout in cell_layouts:
        for cell in layout.each_cell():
            drawn.add(cell.name)
    missing = []
    for cell in top.each_cell():
        if cell.cell_index() == top.top_cell().cell_index():
            continue
        name = cell.name
        if name in drawn or re.sub(r"\$.*", "", name) in drawn:
            continue
        if allow_empty.match(name):
            print(f"gds: {name} has no layout and keeps its LEF view")
            continue
        if cell.is_empty() or cell.bbox().empty():
            missing.append(name)
    if missing:
        sys.exit(f"gds: cells without a layout: {', '.join(sorted(missing)[:10])}")

    top.write(out_file)
    print(f"gds: wrote {out_file} with {top.cells()} cells")


if __name__ == "__main__":
    main()
