#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db


def read_def(def_file, lyt_file, map_file, lef_files):
    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(map_file)
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def copy_cell_layouts(layout, gds_files):
    """Replace each LEF abstract by the cell's drawn layout."""
    top = layout.top_cell()
    replaced = set()
    for gds in gds_files:
        source = db.Layout()
        source.read(gds)
        if abs(source.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge_gds: {gds} has a database unit of {source.dbu}, the DEF {layout.dbu}")
        for source_cell in source.each_cell():
            if not layout.has_cell(source_cell.name) or source_cell.name in replaced:
                continue
            target = layout.cell(source_cell.name)
            if target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source_cell)
            replaced.add(source_cell.name)
    return replaced


def check_cells(layout, replaced):
    """Every placed master must have its drawn layout."""
    top = layout.top_cell()
    missing = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in replaced and not name.startswith("VIA_"):
            missing.add(name)
    return missing


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with its cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lyt, args.map, args.lef)
    replaced = copy_cell_layouts(layout, args.gds)
    missing = sorted(check_cells(layout, replaced))
    if missing:
        sys.exit(f"merge_gds: no drawn layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    top = layout.top_cell()
    layout.cleanup()
    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(replaced)} cell layouts written to {args.out}")


if __name__ == "__main__":
    main()
