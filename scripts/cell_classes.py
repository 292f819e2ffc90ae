#!/usr/bin/env python3
"""Cell count by class"""

import argparse
import re
import sys

# Classes in the order of the table
# A cell's class goes by its name where the flow named it, else by its kind.
CLASSES = [
    ("spare gates and flops", lambda name, kind: name.startswith("spare_") and not kind.startswith("sg13g2_tie")),
    ("spare tie cells", lambda name, kind: name.startswith("spare_")),
    ("clock tree cells", lambda name, kind: name.startswith(("clkbuf_", "clock_")) or kind == "sg13g2_slgcp"),
    ("hold delay cells", lambda name, kind: kind.startswith("sg13g2_dlygate")),
    ("tie cells", lambda name, kind: kind in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("scan flops", lambda name, kind: kind.startswith("sg13g2_sdf")),
    ("buffers and inverters", lambda name, kind: kind in ("sg13g2_buf", "sg13g2_inv")),
    ("antenna diodes", lambda name, kind: kind == "sg13g2_antennanp"),
    ("logic", lambda name, kind: True),
]


def components(path):
    """Yield the name and cell of each component of a DEF"""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a DEF by class")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    counts = {name: 0 for name, _ in CLASSES}
    macros = 0
    fill = 0
    try:
        for name, cell in components(arguments.def_file):
            if cell.startswith("RM_IHPSG13_"):
                macros += 1
                continue
            kind = re.sub(r"_\d+$", "", cell)
            if kind in ("sg13g2_fill", "sg13g2_decap"):
                fill += 1
                continue
            if not kind.startswith("sg13g2_"):
                raise ValueError(f"unknown cell {cell} of {name}")
            for class_name, test in CLASSES:
                if test(name, kind):
                    counts[class_name] += 1
                    break
    except (OSError, ValueError) as error:
        print(f"FAIL  cell_classes: {error}")
        return 1

    total = sum(counts.values())
    print(f"Standard cells of {arguments.def_file}, fill excluded")
    for class_name, count in counts.items():
        print(f"  {class_name:24s} {count:7,d}")
    print(f"  {'placed cells':24s} {total:7,d}")
    print(f"  {'SRAMs':24s} {macros:7,d}")
    print(f"  {'fill cells (left out)':24s} {fill:7,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
