#!/usr/bin/env python3
"""Writes a speed grade's design description from the base one, with only the clock periods changed."""
import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the base design description")
    parser.add_argument("--clock", action="append", required=True,
                        help="PORT_PATTERN=PERIOD_NS: the grade's period and target for matching clock ports")
    parser.add_argument("--out", required=True, help="the grade's design description")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed file instead of writing it, and fail if they differ")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    rules = []
    for item in args.clock:
        pattern, _, period = item.partition("=")
        try:
            rules.append((pattern, float(period)))
        except ValueError:
            sys.exit(f"FAIL: clock {item!r} is not PORT_PATTERN=PERIOD_NS")
    used = set()
    for clock in design.get("clocks", []):
        for pattern, period in rules:
            if fnmatch.fnmatchcase(clock["port"], pattern):
                clock["period_ns"] = period
                clock["target_ns"] = period
                used.add(pattern)
                break
    unused = [pattern for pattern, _ in rules if pattern not in used]
    if unused:
        sys.exit(f"FAIL: no clock of {args.design} matches {', '.join(unused)}")
    text = json.dumps(design, indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"FAIL: {args.out} cannot be read: {error}")
        if committed != text:
            sys.exit(f"FAIL: {args.out} differs from what {args.design} gives; run make grade-designs and commit it")
        print(f"PASS: {args.out} equals what {args.design} gives")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
