#!/usr/bin/env python3
"""Write a release's RTL with every module renamed"""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Check the tool and the commit first
    if shutil.which("git") is None:
        sys.exit("FAIL  old_rtl: git is not installed")
    probe = subprocess.run(["git", "rev-parse", "-q", "--verify", f"{args.commit}^{{commit}}"],
                           capture_output=True, text=True)
    if probe.returncode != 0:
        sys.exit(f"FAIL  old_rtl: commit {args.commit} is not in this clone")

    # Take the file list of the release itself
    files = json.loads(git_show(args.commit, "design.json"))["files"]
    sources = {path: git_show(args.commit, path) for path in files}

    # Rename each module where it is declared and wherever it is named
    modules = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not modules:
        sys.exit(f"FAIL  old_rtl: no module found in the RTL of {args.commit}")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = args.out / pathlib.Path(path).name
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(str(target))

    print(f"Wrote {len(written)} files of {args.commit} with {len(modules)} modules renamed to {args.prefix}*")
    (args.out / "files.txt").write_text("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
