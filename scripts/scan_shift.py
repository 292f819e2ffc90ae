#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
CELL_LIBERTY = KIT + "/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = [KIT + f"/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
                 for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]


def run(command, log):
    print("Running " + " ".join(command[:2]) + f" (log {log})", flush=True)
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        sys.exit(f"FAIL  scan_shift: {command[0]} stopped with exit {status}")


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
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the chain lengths
    lengths = chain_lengths(arguments.chains)
    print(f"Chains in {arguments.chains}: " + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))
    if sorted(lengths) != list(range(8)):
        sys.exit(f"FAIL  scan_shift: {len(lengths)} chains listed, 8 expected")

    # Model the cells from Liberty and the macros as empty boxes
    # Liberty has no function for the clock gate, so its model is written by hand.
    cells = os.path.join(arguments.out, "cells.v")
    macros = os.path.join(arguments.out, "macros.v")
    script = (f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
              + "".join(f"read_liberty -lib {path}; " for path in MACRO_LIBERTY)
              + f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {macros}")
    run(["yosys", "-q", "-p", script], os.path.join(arguments.out, "models.log"))

    # Build the testbench with the netlist
    # The netlist has no time unit, so one is given for every file.
    build = os.path.join(arguments.out, "obj")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "--x-initial", "unique", "--x-assign", "unique", "-j", arguments.threads, "-O1",
         "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
         os.path.join(HERE, "scan", "scan_shift_tb.sv"), os.path.join(HERE, "scan", "sg13g2_slgcp_1.v"),
         cells, macros, arguments.netlist], os.path.join(arguments.out, "build.log"))

    # Shift from a random start state
    log = os.path.join(arguments.out, "shift.log")
    command = [os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    command += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    print(f"Shifting through {arguments.netlist}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    print(result.stdout, end="")
    lines = result.stdout.splitlines()
    if result.returncode or "SHIFT PASS" not in lines or "SHIFT FAIL" in lines:
        print("FAIL  scan_shift: see " + log)
        return 1
    print("PASS  scan_shift: every chain shifts its pattern to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
