#!/usr/bin/env python3
"""Routed signal wire length by layer of a DEF"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF")
    arguments = parser.parse_args()

    scale = None
    lengths = collections.Counter()
    in_nets = False
    print(f"Reading {arguments.def_path}", flush=True)
    with open(arguments.def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets:
                match = LAYER.search(line)
                if not match:
                    continue
                layer = match.group(1)
                last = None
                for x, y in POINT.findall(line[match.end():]):
                    point = [last[0] if x == "*" and last else x, last[1] if y == "*" and last else y]
                    if last is not None and "*" not in point:
                        lengths[layer] += abs(int(point[0]) - int(last[0])) + abs(int(point[1]) - int(last[1]))
                    last = point
    if scale is None or not lengths:
        print("FAIL  wire_by_layer: no units or no routed signal wires found")
        return 1
    total = sum(lengths.values())
    for layer in sorted(lengths):
        print(f"  {layer:<10} {lengths[layer] / scale / 1000:9.1f} mm  {100 * lengths[layer] / total:5.1f}%")
    print(f"  {'total':<10} {total / scale / 1000:9.1f} mm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
