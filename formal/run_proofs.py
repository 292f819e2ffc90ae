#!/usr/bin/env python3
"""Run the mutant proofs and sum up each result"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

# Tasks of each run, with the result that each must give
PLAIN_TASKS = [("reach", "PASS"), ("proof", "PASS")]
RELAXED_TASKS = [("relaxed", "FAIL")]

SUMMARY = {
    "reach": "every cover point reached under the interface's rules",
    "proof": "every output equal at every step under the interface's rules",
    "relaxed": "a counterexample without the interface's rule",
}


# The proof files name the base's RTL and the base's mutated copies
BASE_RTL = pathlib.Path("rtl")
BASE_MUTANTS = pathlib.Path("build/formal/mutants")
FORMAL = pathlib.Path("formal")


def copy_proof(proof, rtl, build, defines, extra_reads=(), drop_rtl_checks=False):
    source = FORMAL / f"{proof}.sby"
    target = build / f"{proof}.sby"
    lines = []
    section = None
    reads = 0
    cells_read = False

    # Find the extra reads under formal/
    extra_files = []
    for name in extra_reads:
        path = FORMAL / name
        if not path.is_file():
            sys.exit(f"FAIL  {proof}: {path} is missing")
        extra_files.append(f"{path.name} {path.resolve()}")

    # Point every file of the proof at the chosen RTL and copies, and give
    # every read of the harness the level's defines
    for line in source.read_text().splitlines():
        entries = line.split()
        if line.startswith("["):
            section = line.strip()
            if section == "[files]":
                lines.append(line)
                lines.extend(extra_files)
                continue
        elif section == "[script]" and "read_slang" in entries:
            line = line.replace("read_slang", " ".join(["read_slang"] + [f"-D {name}" for name in defines]), 1)
            reads += 1
        elif section == "[script]" and "read_verilog" in entries and extra_reads and not cells_read:
            line = " ".join([line] + [pathlib.Path(name).name for name in extra_reads])
            cells_read = True
        elif section == "[script]" and "prep" in entries and drop_rtl_checks:
            # Take out the RTL's own assertions, which the level proves
            # elsewhere under its rules, and keep those of the harness. The
            # reader flattens the design, so they are found by their source
            # file, and only the RTL's file names begin with itt_.
            prefix = line[:line.index("prep")]
            lines.append(f"{prefix}chformal -remove a:src=itt_*")
        elif section == "[files]" and entries:
            if len(entries) != 1:
                sys.exit(f"FAIL  {proof}: cannot read the file entry {line.strip()!r} in {source}")
            name = pathlib.Path(entries[0]).name
            path = FORMAL / entries[0]
            if path.resolve().parent == BASE_RTL.resolve():
                path = rtl / name
            elif path.resolve().parent == BASE_MUTANTS.resolve():
                path = build / "mutants" / name
            if not path.is_file():
                sys.exit(f"FAIL  {proof}: {path} is missing")
            line = f"{name} {path.resolve()}"
        lines.append(line)

    if extra_reads and not cells_read:
        sys.exit(f"FAIL  {proof}: no read_verilog line in {source} takes {' '.join(extra_reads)}")

    if defines and not reads:
        sys.exit(f"FAIL  {proof}: no read_slang line in {source} takes the defines {' '.join(defines)}")
    target.write_text("\n".join(lines) + "\n")
    print(f"Wrote {target} from {source} for the RTL in {rtl}"
          + (f" with {' '.join(defines)} defined" if defines else "")
          + (f", reading {' '.join(extra_reads)}" if extra_reads else "")
          + (", without the RTL's own assertions" if drop_rtl_checks else ""), flush=True)


def run(proof, task, expected, build, timeout):
    folder = build / f"{proof}_{task}"
    log = build / f"{proof}_{task}.log"
    print(f"Running {proof} {task}, expecting {expected}", flush=True)

    # Run the task from the copy of the proof file, and count a crash or a
    # time-out as a failure
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run(["sby", "-f", str((build / f"{proof}.sby").resolve()), task,
                                   "-d", str(folder.resolve())],
                                  stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  {proof} {task}: no answer within {timeout} s, see {log}")
        return False
    seconds = time.monotonic() - start

    # Read the verdict from the last lines of the log
    text = log.read_text(errors="replace")
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = done[-1][0] if done else "NONE"
    wanted_code = 0 if expected == "PASS" else 2
    if verdict != expected or code != wanted_code:
        print(f"FAIL  {proof} {task}: {verdict} with exit {code} where {expected} was expected, see {log}")
        for line in text.splitlines():
            if "summary:" in line and ("failed assertion" in line or "trace" in line or "returned" in line):
                print("      " + line.split("summary:", 1)[1].strip())
        return False

    # Show the counterexample of a relaxed run
    if expected == "FAIL":
        failed = [line.split("summary:", 1)[1].strip() for line in text.splitlines()
                  if "summary:" in line and ("failed assertion" in line or "counterexample trace" in line)]
        if not any("failed assertion" in line for line in failed):
            print(f"FAIL  {proof} {task}: no failed assertion in {log}")
            return False
        for line in failed:
            print("      " + line)
    print(f"PASS  {proof} {task}: {SUMMARY[task]} ({seconds:.0f} s)")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--rtl", default=str(BASE_RTL), help="RTL folder that the proofs read")
    parser.add_argument("--define", action="append", default=[], metavar="NAME",
                        help="macro that the harness reads for this level's RTL")
    parser.add_argument("--read", action="append", default=[], metavar="FILE",
                        help="model under formal/ read with the kit cells, such as a level's own macro")
    parser.add_argument("--drop-rtl-checks", action="store_true",
                        help="leave out the assertions written in the RTL")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each task")
    parser.add_argument("--relaxed", action="store_true", help="run the relaxed tasks, which must fail")
    parser.add_argument("proofs", nargs="+")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Write the proof files for this RTL before any run
    for proof in args.proofs:
        copy_proof(proof, pathlib.Path(args.rtl), build, args.define, args.read, args.drop_rtl_checks)

    tasks = RELAXED_TASKS if args.relaxed else PLAIN_TASKS
    results = [run(proof, task, expected, build, args.timeout)
               for proof in args.proofs for task, expected in tasks]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
