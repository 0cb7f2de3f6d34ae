#!/usr/bin/env python3
"""Writes or checks the frozen copy of a level's RTL at a release commit: each file that the design's JSON
lists at that commit, taken by git show, at its own path below the copy's folder."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*words):
    return subprocess.run(["git", "-C", ROOT, *words], capture_output=True)


def tagged(commit, path):
    result = git("show", f"{commit}:{path}")
    if result.returncode != 0:
        sys.exit(f"release_copy: {commit}:{path} cannot be read: {result.stderr.decode().strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--design", required=True, help="the design's JSON, read as it stands at the commit")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the copy's files, in the order they are read")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    options = parser.parse_args()

    # history
    if git("cat-file", "-e", f"{options.commit}^{{commit}}").returncode != 0:
        shallow = git("rev-parse", "--is-shallow-repository").stdout.decode().strip() == "true"
        reason = "this clone is shallow" if shallow else "it is not in this clone's history"
        sys.exit(f"release_copy: NOT CHECKED: commit {options.commit} cannot be read, because {reason}; "
                 f"the copy in {options.folder} is unverified")

    listed = json.loads(tagged(options.commit, options.design))["files"]
    if listed != options.files:
        sys.exit(f"release_copy: {options.design} at {options.commit} lists {' '.join(listed)}, "
                 f"but the copy names {' '.join(options.files)}")

    # copy
    if options.write:
        for path in listed:
            target = os.path.join(ROOT, options.folder, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "wb") as handle:
                handle.write(tagged(options.commit, path))
        print(f"release_copy: wrote {len(listed)} files of {options.commit} to {options.folder}")
        return

    # check
    differing = []
    for path in listed:
        target = os.path.join(ROOT, options.folder, path)
        if not os.path.isfile(target):
            differing.append(f"{path} (missing)")
            continue
        with open(target, "rb") as handle:
            if handle.read() != tagged(options.commit, path):
                differing.append(path)
    present = set()
    for folder, _, names in os.walk(os.path.join(ROOT, options.folder)):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), os.path.join(ROOT, options.folder)))
    extra = sorted(present - set(listed))
    if differing or extra:
        sys.exit(f"release_copy: FAIL: {options.folder} differs from {options.commit}: "
                 + ", ".join(differing + [f"{path} (not in the release)" for path in extra]))
    print(f"release_copy: PASS: the {len(listed)} files in {options.folder} equal those of {options.commit}")


if __name__ == "__main__":
    main()
