#!/usr/bin/env python3
"""Apply the ECO patches to a copy of the sources and point the copy's design description at it.

A derivative may also bring new files: each --files folder is laid over the copy before the
patches, at the same relative paths (bins512/files/rtl/x.sv becomes rtl/x.sv), and may not
replace a file that the copy already has."""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/cases", "design.json"]


def prefixed(paths, prefix):
    return [os.path.join(prefix, path) for path in paths]


# The copy's design description is written before the patches, so a failed copy must lose it, or
# make takes the copy as built.
def fail(out, message):
    description = os.path.join(out, "design.json")
    if os.path.exists(description):
        os.remove(description)
    sys.exit(message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", action="append", default=[])
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for item in COPIED:
        target = os.path.join(args.out, item)
        if os.path.isdir(item):
            shutil.copytree(item, target)
        else:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(item, target)

    for folder in args.files:
        for root, _, names in os.walk(folder):
            for name in sorted(names):
                source = os.path.join(root, name)
                target = os.path.join(args.out, os.path.relpath(source, folder))
                if os.path.exists(target):
                    fail(args.out, f"eco source: {source} would replace {target}")
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy2(source, target)

    # a patch must apply exactly, with no offset fuzz and no rejected hunk
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.out, "-i", os.path.abspath(patch)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            fail(args.out, f"eco source: {patch} does not apply exactly\n{result.stderr}")

    # expected results of the copy come from its own reference model
    subprocess.run([sys.executable, os.path.join(args.out, "model", "make_cases.py")], check=True,
                   stdout=subprocess.DEVNULL)

    with open(os.path.join(args.out, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = prefixed(design["files"], args.out)
    design["inc"] = prefixed(design["inc"], args.out)
    design["model"] = os.path.join(args.out, design["model"])
    bench = design["bench"]
    # a bench define that names a data folder in quotes moves with it
    folders = {folder.rstrip("/") for folder in bench["data"]}
    defines = bench.get("defines") or {}
    for name, value in defines.items():
        folder = str(value).strip('"')
        if folder.rstrip("/") in folders:
            defines[name] = '"%s"' % os.path.join(args.out, folder)
    for key in ("files", "inc", "data"):
        bench[key] = prefixed(bench[key], args.out)
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco source: {len(args.patches)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
