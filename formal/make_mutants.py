#!/usr/bin/env python3
"""Mutated copies of the RTL for the equivalence proofs"""

import argparse
import difflib
import pathlib
import sys

# Each mutant renames its module, so that both copies elaborate together
MUTANTS = {
    "mutant5": {
        "source": "itt_traj_store.sv",
        "module": "itt_traj_store",
        "edits": [
            ("      ram_read <= 1'b0;\n", ""),
            ("      ram_read <= issue;\n", ""),
            ("  itt_clock_gate u_gate_port (",
             "  always_ff @(posedge clk) begin\n"
             "    ram_read <= issue;\n"
             "  end\n"
             "\n"
             "  itt_clock_gate u_gate_port ("),
        ],
    },
    "mutant8": {
        "source": "itt_axi_slave.sv",
        "module": "itt_axi_slave",
        "edits": [
            ("      req_wdata <= s_axi_wdata;\n", ""),
            ("  // Ready pulses.",
             "  logic [31:0] req_wdata_q;\n"
             "\n"
             "  always_ff @(posedge clk) begin\n"
             "    req_wdata_q <= (take_write || take_read) ? s_axi_wdata : req_wdata;\n"
             "  end\n"
             "\n"
             "  assign req_wdata = req_wdata_q ^ 32'h0000_4000;\n"
             "\n"
             "  // Ready pulses."),
        ],
    },
    # Revision 4's draw holds the divider's quotient shift enable stuck at 1
    "mutant96": {
        "source": "itt_divider.sv",
        "module": "itt_divider",
        "named_only": True,
        "edits": [
            ("    if (active && !negate) begin\n      quotient <= ",
             "    if (1'b1 && !negate) begin\n      quotient <= "),
        ],
    },
    # The long-record derivative's store alone has its busy output on a flop
    # of its own, so only its RTL takes this copy, and only when named
    "mutant106": {
        "source": "itt_traj_store.sv",
        "module": "itt_traj_store",
        "named_only": True,
        "edits": [
            ("      ram_write <= 1'b0;\n", ""),
            ("      ram_write <= write_now || write_held;\n", ""),
            ("  assign write_now = write && !ram_read;\n",
             "  assign write_now = write && !ram_read;\n"
             "  assign ram_write = 1'b1;\n"),
        ],
    },
}


def make(name, rtl, out):
    mutant = MUTANTS[name]
    source = rtl / mutant["source"]
    text = source.read_text()
    mutated = text

    # Apply every edit exactly once
    for old, new in mutant["edits"]:
        count = mutated.count(old)
        if count != 1:
            sys.exit(f"FAIL  {name}: {old.strip()!r} found {count} times in {source}")
        mutated = mutated.replace(old, new)

    # Check that the edits changed more than the module name
    if mutated == text:
        sys.exit(f"FAIL  {name}: the edits left {source} unchanged")
    header = f"module {mutant['module']} ("
    if mutated.count(header) != 1:
        sys.exit(f"FAIL  {name}: no single '{header}' in {source}")
    mutated = mutated.replace(header, f"module {mutant['module']}_{name} (")

    target = out / f"{mutant['module']}_{name}.sv"
    target.write_text(mutated)
    diff = difflib.unified_diff(text.splitlines(), mutated.splitlines(), lineterm="", n=0)
    changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
    print(f"Wrote {target} from {source} ({changed} lines removed or added)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, relative to the root")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("mutants", nargs="*")
    args = parser.parse_args()
    names = args.mutants or [name for name in sorted(MUTANTS) if not MUTANTS[name].get("named_only")]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        make(name, pathlib.Path(args.root) / args.rtl, out)


if __name__ == "__main__":
    main()
