#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan", "scan_shift_tb.sv")


def chain_lengths(path):
    lengths = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain\s+(\d+)\s", line)
            if header:
                chain = int(header.group(1))
                lengths[chain] = 0
            elif line.strip() and chain is not None:
                lengths[chain] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with the cell models, to which the testbench, netlist and plusargs are added")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the chain lengths
    lengths = chain_lengths(arguments.chains)
    print(f"Chains in {arguments.chains}: " + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))
    if sorted(lengths) != list(range(8)):
        sys.exit(f"FAIL  scan_shift: {len(lengths)} chains listed, 8 expected")

    # Shift from an unknown start state
    # The simulator runs in the build folder, so every path is made absolute.
    log = os.path.join(arguments.out, "shift.log")
    command = shlex.split(arguments.simulator) + [TESTBENCH, os.path.abspath(arguments.netlist)]
    command += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    print(f"Shifting through {arguments.netlist} (log {log})", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                cwd=arguments.out)
    except OSError as error:
        sys.exit(f"FAIL  scan_shift: the simulator did not start ({error})")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    print(result.stdout, end="")

    # Judge the run
    lines = result.stdout.splitlines()
    if result.returncode:
        print(f"FAIL  scan_shift: the simulator stopped with exit {result.returncode}, see {log}")
        return 1
    if "SHIFT PASS" not in lines or "SHIFT FAIL" in lines:
        print(f"FAIL  scan_shift: see {log}")
        return 1
    print("PASS  scan_shift: every chain shifts its pattern to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
