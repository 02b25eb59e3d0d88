#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : GDS of the routed block from its DEF
# ============================================================================

import argparse
import sys

import klayout.db as db

# Metal layers of the kit's map, whose pin shapes (datatype 16) are copied to
# the drawing datatype, or the wires of the chip above stop short of them
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def read_tech(path):
    values = {}
    for line in open(path):
        name, _, value = line.partition(":=")
        values[name.strip()] = value.split()
    return values


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell and macro layouts.")
    parser.add_argument("--tech", required=True, help="make include of the technology set-up")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tech = read_tech(args.tech)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = tech["LAYER_MAP"][0]
    config.lef_files = tech["TECH_LEF"] + tech["CELL_LEF"] + tech["MACRO_LEF"]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = tech["CELL_GDS"] + tech["MACRO_GDS"]
    # Every cell and macro takes its drawn layout, never its LEF abstract
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: no cell {args.top} in {args.def_file}", file=sys.stderr)
        return 1

    # Every placed master must have come with its drawn layout
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        print(f"merge_gds: no layout for {len(empty)} masters, such as {', '.join(empty[:5])}", file=sys.stderr)
        return 1

    copied = 0
    for name, number in METALS.items():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    layout.write(args.out)
    print(f"merge_gds: {args.out}: {layout.cells()} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
