#!/usr/bin/env python3
"""Layer by layer XOR of two GDS files of one block."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--names", help="layer map of 'name number/datatype' lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Read the layer names
    names = {}
    if arguments.names:
        for line in open(arguments.names):
            words = line.split()
            if len(words) == 2 and "/" in words[1]:
                number, datatype = words[1].split("/")
                names[(int(number), int(datatype))] = words[0]

    # Read both layouts
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            print(f"gds_xor: {path} has no single top cell", file=sys.stderr)
            sys.exit(2)
        layouts.append(layout)
        print(f"gds_xor: read {path}, top cell {layout.top_cell().name}")
    if layouts[0].dbu != layouts[1].dbu:
        print("gds_xor: the two files differ in database unit", file=sys.stderr)
        sys.exit(2)

    # Compare every layer that either file holds
    # The shapes are kept in hierarchical form and the XOR runs on several threads, since a flat
    # comparison of the whole block took over 20 minutes.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        difference.merge()
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        name = names.get(key, "")
        rows.append((key, name, difference.count(), area))
        state = "changed" if difference.count() else "same"
        print(f"gds_xor: {key[0]}/{key[1]} {name} {state}, {difference.count()} polygons, {area:.3f} um2")

    # Write the table
    with open(arguments.out, "w") as handle:
        handle.write("# Written by scripts/gds_xor.py: layer, name, differing polygons, differing area in um2\n")
        for key, name, count, area in rows:
            handle.write(f"{key[0]}/{key[1]} {name or '-'} {count} {area:.3f}\n")
    changed = [row for row in rows if row[2]]
    print(f"gds_xor: {len(changed)} of {len(rows)} layers differ")


if __name__ == "__main__":
    main()
