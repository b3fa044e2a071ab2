#!/usr/bin/env python3
"""Streams a routed DEF to GDS and puts the kit's layouts of its cells and macros in place of their abstracts."""

import argparse
import re
import sys

import klayout.db as db


def component_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)
    if len(entries) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--gds", action="append", required=True, help="GDS of cells or macros")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    try:
        components = component_masters(args.def_file)
    except (OSError, ValueError) as error:
        print(f"merge_gds: {error}", file=sys.stderr)
        return 2
    masters = {master for _, master in components}

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: {args.def_file} has no cell {args.top}", file=sys.stderr)
        return 2

    # abstracts out, the kit's layouts in
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    faults = 0
    found = set()
    for cell in merged.each_cell():
        found.add(cell.name)
        if cell.name in masters and cell.is_empty():
            print(f"merge_gds: cell {cell.name} has no layout", file=sys.stderr)
            faults += 1
    for master in sorted(masters - found):
        print(f"merge_gds: master {master} is missing from the stream", file=sys.stderr)
        faults += 1
    placed = sum(1 for _ in merged.top_cell().each_inst())
    top_cells = [cell.name for cell in merged.top_cells()]
    if top_cells != [args.top]:
        print(f"merge_gds: top cells {top_cells}, expected {args.top} alone", file=sys.stderr)
        faults += 1

    # pin shapes and labels
    labels = 0
    pins = 0
    for info in merged.layer_infos():
        shapes = merged.top_cell().shapes(merged.layer(info))
        if info.datatype == 25:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
        elif info.datatype == 2:
            pins += shapes.size()

    merged.write(args.out)
    print(f"merge_gds: {len(components)} components, {placed} instance arrays, {len(masters)} masters, "
          f"{pins} pin shapes, {labels} labels, written to {args.out}")
    if faults:
        print(f"merge_gds: FAIL, {faults} faults", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
