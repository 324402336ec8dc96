#!/usr/bin/env python3
# ============================================================================
# eco_design.py: design description of a patched source copy
# ============================================================================
"""Write a copy of design.json whose source paths point into a patched copy."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl, tb and model")
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb", "model"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        if path.split("/", 1)[0] in args.folders:
            return f"{args.copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"]:
        if not path.startswith(args.copy):
            print(f"FAIL: {path} is not in the patched copy", file=sys.stderr)
            return 1

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
