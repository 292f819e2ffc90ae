#!/usr/bin/env python3
"""Hand-off GDS read-back."""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_handoff.py HANDOFF_FOLDER")
    path = os.path.join(sys.argv[1], "itt.gds")
    print(f"Reading {path}", flush=True)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL  gds: {path} is missing or empty")
        return 1

    # Read the stream and find its one top cell
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL  gds: {str(error).splitlines()[0]}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["itt"]:
        print(f"FAIL  gds: top cells {tops}, only itt expected")
        return 1

    # Check that the top cell holds the layout
    top = layout.top_cell()
    box = top.dbbox()
    if top.child_instances() == 0 or box.empty():
        print("FAIL  gds: the top cell itt is empty")
        return 1
    print(f"PASS  gds: top cell itt of {box.width():.2f} x {box.height():.2f} um with {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
