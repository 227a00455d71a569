#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files."""

import argparse
import json
import sys

COPIED = ("rtl", "tb", "model", "tests")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the copy, rewritten in place")
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{args.copy}/{path}" if path.split("/")[0] in COPIED else path

    changed = 0
    for section in (design, design.get("bench", {})):
        for key in ("files", "inc", "data"):
            if key in section:
                paths = [moved(path) for path in section[key]]
                changed += sum(old != new for old, new in zip(section[key], paths))
                section[key] = paths
    if changed == 0:
        print(f"FAIL: no file of {args.design} lies in {', '.join(COPIED)}")
        return 1

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.design}: {changed} paths point into {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
