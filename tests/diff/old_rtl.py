#!/usr/bin/env python3
"""Write a design's RTL with every module renamed, from a release or the work tree"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL  old_rtl: git cannot show {path} of {commit}: {result.stderr.strip()}")
    return result.stdout


def read_file(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL  old_rtl: cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", help="a release's commit; without it the files are read from the work tree")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Take the file list of the release itself, or of the work tree
    if args.commit:
        if shutil.which("git") is None:
            sys.exit("FAIL  old_rtl: git is not installed")
        probe = subprocess.run(["git", "rev-parse", "-q", "--verify", f"{args.commit}^{{commit}}"],
                               capture_output=True, text=True)
        if probe.returncode != 0:
            sys.exit(f"FAIL  old_rtl: commit {args.commit} is not in this clone")
        files = json.loads(git_show(args.commit, args.design))["files"]
        sources = {path: git_show(args.commit, path) for path in files}
        origin = args.commit
    else:
        files = json.loads(read_file(args.design))["files"]
        sources = {path: read_file(path) for path in files}
        origin = args.design

    # Rename each module where it is declared and wherever it is named
    modules = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not modules:
        sys.exit(f"FAIL  old_rtl: no module found in the RTL of {origin}")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = args.out / (args.prefix + pathlib.Path(path).name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(str(target))

    print(f"Wrote {len(written)} files of {origin} with {len(modules)} modules renamed to {args.prefix}*")
    (args.out / "files.txt").write_text("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
