#!/usr/bin/env python3
"""No TopMetal2 or TopVia2 shape in the block's GDS."""

import sys

import klayout.db as db

# TopMetal2 belongs to the chip, so any datatype on its layers fails
LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: no_topmetal2.py LAYOUT.gds")
    path = sys.argv[1]
    print(f"Reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  no_topmetal2: {len(tops)} top cells, one expected")
        return 1
    top = tops[0]
    print(f"Counting shapes of {top.name} on layers {', '.join(f'{name} ({number})' for number, name in LAYERS.items())}")

    # Count every shape below the top cell, SRAMs included
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in LAYERS:
            continue
        count = 0
        example = None
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            if example is None:
                example = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
        if count:
            found.append(f"{count} on {LAYERS[info.layer]} {info.layer}/{info.datatype}, first at {example}")

    if found:
        print("FAIL  no_topmetal2: " + "; ".join(found))
        return 1
    print("PASS  no_topmetal2: no TopMetal2 or TopVia2 shape, so TM2.bR has nothing to space")
    return 0


if __name__ == "__main__":
    sys.exit(main())
