#!/usr/bin/env python3
"""Copy the frozen sources, apply the revision's patches to the copy, and
write its design description with the copy's paths."""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "doc", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(args.out, name))
        else:
            shutil.copy(name, args.out)

    for patch in args.patches:
        with open(patch) as handle:
            status = subprocess.call(["patch", "--batch", "--forward", "-s", "-p1", "-d", args.out], stdin=handle)
        if status != 0:
            print(f"ECO SOURCES FAIL {patch} does not apply")
            return 1

    path = os.path.join(args.out, "design.json")
    design = json.load(open(path))
    prefix = os.path.relpath(args.out)

    def moved(name):
        return os.path.join(prefix, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"ECO SOURCES {len(args.patches)} patches applied in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
