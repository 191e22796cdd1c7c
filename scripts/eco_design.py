"""Writes the ECO's design.json, with each file that the patches changed taken from the copy."""

import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("copy", help="the patched copy of rtl/ and tb/")
    parser.add_argument("--top", help="the top module, where it differs from the project's")
    parser.add_argument("--files", help="a list of the RTL files in compile order, one a line")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def patched(path):
        copied = os.path.join(args.copy, path)
        if not path.startswith(("rtl/", "tb/")):
            return path
        if not os.path.exists(copied):
            sys.exit(f"eco_design: {copied} is missing")
        if path.startswith("rtl/") or not filecmp.cmp(path, copied, shallow=False):
            return copied
        return path

    if args.top:
        design["top"] = args.top
    if args.files:
        with open(args.files) as handle:
            design["files"] = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
