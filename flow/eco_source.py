#!/usr/bin/env python3
# Patched copy of the sources

"""Copy the frozen sources into a build folder, apply an ECO's patches there,
write the bench cases of the patched model, and write a design.json whose
paths lead into the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--sources", nargs="+", required=True, help="files and folders to copy")
    parser.add_argument("--patches", nargs="*", default=[], help="patches for patch -p1, in order")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--design", required=True, help="design.json to write for the copy")
    arguments = parser.parse_args()

    # Copy the sources
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for source in arguments.sources:
        target = os.path.join(arguments.out, source)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
    print(f"eco source: copied {' '.join(arguments.sources)} to {arguments.out}")

    # Apply the patches
    for patch in arguments.patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", arguments.out],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"eco source: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco source: applied {patch}")

    # Write the bench cases of the patched model
    cases = os.path.join(arguments.out, "tests", "cases")
    result = subprocess.run([sys.executable, os.path.join(arguments.out, "model", "make_cases.py"), "--out", cases],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"eco source: the case generator failed\n{result.stdout}{result.stderr}")
    print(f"eco source: wrote {len(os.listdir(cases))} cases to {cases}")

    # Lead the copy's design.json into the copy
    with open(os.path.join(arguments.out, "design.json")) as text:
        design = json.load(text)

    def inside(path):
        return os.path.join(arguments.out, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["model"] = inside(design["model"])
    design["spec"] = inside(design["spec"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    with open(arguments.design, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"eco source: wrote {arguments.design}")


if __name__ == "__main__":
    main()
