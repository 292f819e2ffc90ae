#!/usr/bin/env python3
"""Flatten a SAIF file into a table of signal activity

Each line of the table holds a signal's flat name under the given scope,
with the levels of the hierarchy joined by '.' as synthesis names them, its
transitions per nanosecond and the share of the time that it is high.
"""

import argparse
import re
import sys


def tokens(text):
    """Yield the parentheses and words of a SAIF text"""
    for match in re.finditer(r"\(|\)|(?:\\.|[^\s()\\])+", text):
        yield match.group(0)


def main():
    parser = argparse.ArgumentParser(description="Flatten a SAIF file into an activity table")
    parser.add_argument("saif")
    parser.add_argument("scope", help="instance path of the design, levels joined by '/'")
    parser.add_argument("table")
    arguments = parser.parse_args()

    with open(arguments.saif) as handle:
        text = handle.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        print(f"FAIL  saif_table: {arguments.saif} has no TIMESCALE or DURATION")
        return 1
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    length_ns = int(duration.group(1)) * unit_ns
    scope = arguments.scope.split("/")

    # Walk the nesting, keeping the instance path and the record being read
    stack = []
    path = []
    rows = {}
    pending = None
    stream = tokens(text)
    for token in stream:
        if token == "(":
            word = next(stream)
            stack.append(word)
            if word == "INSTANCE":
                path.append(next(stream).replace("\\", ""))
            elif stack[-2:-1] == ["NET"]:
                pending = {"name": word.replace("\\", "")}
            elif pending is not None and word in ("T1", "TC"):
                pending[word] = int(next(stream))
        elif token == ")":
            word = stack.pop()
            if word == "INSTANCE":
                path.pop()
            elif pending is not None and stack[-1:] == ["NET"]:
                if path[: len(scope)] == scope:
                    name = ".".join(path[len(scope):] + [pending["name"]])
                    rows[name] = (pending.get("TC", 0) / length_ns, pending.get("T1", 0) * unit_ns / length_ns)
                pending = None
    if not rows:
        print(f"FAIL  saif_table: nothing under {arguments.scope} in {arguments.saif}")
        return 1
    with open(arguments.table, "w") as handle:
        handle.write(f"# Activity of {arguments.saif} under {arguments.scope}, {length_ns:.1f} ns: name, transitions per ns, duty\n")
        for name, (density, duty) in sorted(rows.items()):
            handle.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    print(f"Wrote {len(rows)} signals over {length_ns:.1f} ns to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
