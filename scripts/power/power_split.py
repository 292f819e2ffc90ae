#!/usr/bin/env python3
"""Split sign-off's power of each instance by cell class and by unit

Reads the instance table of a sign-off power run and the netlist that it was
computed on. The class is that of scripts/cell_classes.py. The unit is the
first levels of the instance's name; a cell that synthesis or the layout
named on its own (a gate, buffer or clock cell) goes to the unit of the
nearest named cell that it drives, or failing that, that drives it.
"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from cell_classes import CLASSES  # noqa: E402


def unit_of(name):
    """The unit of a hierarchical instance name, or None for a flat one"""
    parts = re.split(r"\.", name)
    if len(parts) < 2:
        return None
    if parts[0] == "u_datapath" and len(parts) > 2 and parts[1].startswith(("u_slice", "u_bg")):
        return parts[0] + "." + parts[1]
    return parts[0]


def read_netlist(path):
    """Map each instance to its cell and its pins to nets"""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def main():
    parser = argparse.ArgumentParser(description="Split instance power by class and unit")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the final netlist")
    arguments = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(arguments.instances), delimiter="\t"))
        netlist = read_netlist(arguments.netlist)
    except OSError as error:
        print(f"FAIL  power_split: {error}")
        return 1
    if not rows or not netlist:
        print("FAIL  power_split: no instances read")
        return 1

    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                drivers[net] = name
            else:
                loads[net].append(name)

    def nearest_unit(name):
        """Unit of the nearest named cell, forward first, then backward"""
        for direction in ("forward", "backward"):
            seen = {name}
            frontier = [name]
            for _ in range(40):
                following = []
                for inst in frontier:
                    cell, pins = netlist.get(inst, (None, {}))
                    for pin, net in pins.items():
                        is_output = pin in OUTPUT_PINS
                        if direction == "forward" and is_output:
                            neighbours = loads.get(net, [])
                        elif direction == "backward" and not is_output:
                            neighbours = [drivers[net]] if net in drivers else []
                        else:
                            continue
                        for other in neighbours:
                            if other in seen:
                                continue
                            seen.add(other)
                            unit = unit_of(other)
                            if unit:
                                return unit
                            following.append(other)
                frontier = following
                if not frontier:
                    break
        return "(unattributed)"

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    missing = 0
    for row in rows:
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        power = float(row["total_w"]) * 1e3
        total += power
        kind = re.sub(r"_\d+$", "", cell)
        if cell.startswith("RM_IHPSG13_"):
            class_name = "SRAMs"
        elif kind in ("sg13g2_fill", "sg13g2_decap"):
            continue
        else:
            class_name = next(label for label, test in CLASSES if test(name, kind))
        by_class[class_name][0] += 1
        by_class[class_name][1] += power
        unit = unit_of(name)
        if unit is None:
            if name not in netlist:
                missing += 1
            unit = nearest_unit(name)
        by_unit[unit][0] += 1
        by_unit[unit][1] += power

    print(f"Power of {arguments.instances}, total {total:.2f} mW")
    print(f"  {'class':26s} {'cells':>7s} {'mW':>8s}")
    for name, (count, power) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"  {name:26s} {count:7,d} {power:8.2f}")
    print(f"  {'unit':26s} {'cells':>7s} {'mW':>8s}")
    for name, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {name:26s} {count:7,d} {power:8.2f}")
    if missing:
        print(f"FAIL  power_split: {missing} instances of the table are not in the netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
