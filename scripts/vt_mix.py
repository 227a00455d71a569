#!/usr/bin/env python3
"""Threshold-voltage mix of the placed or routed levels, from their DEF."""

import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def count_cells(def_path, macros):
    try:
        text = open(def_path, encoding="utf-8").read()
    except OSError as error:
        fail(f"no DEF: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{def_path} has no COMPONENTS section")
    declared = int(section.group(1))
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != declared:
        fail(f"{def_path} declares {declared} components and lists {len(statements)}")

    flavours = collections.Counter()
    placed_macros = collections.Counter()
    physical = 0
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            fail(f"unparsed component '{statement[:80]}'")
        master = fields[2]
        if master in macros:
            placed_macros[master] += 1
            continue
        match = re.fullmatch(r".+_ASAP7_75t_(R|L|SL)", master)
        if not match:
            fail(f"{fields[1]} is a {master}, neither an ASAP7 cell nor a listed macro")
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, placed_macros, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane DEF")
    parser.add_argument("--top", required=True, help="top DEF")
    parser.add_argument("--lane-macro", default="cdr_lane")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_64x64"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane, lane_macros, lane_physical = count_cells(args.lane, set(args.macros))
    top, top_macros, top_physical = count_cells(args.top, set(args.macros) | {args.lane_macro})
    lanes = top_macros[args.lane_macro]
    if lanes == 0:
        fail(f"the top places no {args.lane_macro}")
    whole = collections.Counter({name: top[name] + lanes * lane[name] for name in FLAVOURS.values()})

    lines = [
        f"limit      SLVT at most {SLVT_LIMIT_PCT:.0f}% of the logic cells (taps, fillers and decaps left out)",
        f"sources    {args.lane}, {args.top}",
        "",
        f"{'level':<22} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT %':>7}",
    ]
    misses = []
    for name, counts in (("cdr_lane (each)", lane), ("cdr_top (own cells)", top),
                         (f"whole ({lanes} lanes + top)", whole)):
        total = sum(counts.values())
        if total == 0:
            fail(f"{name}: no logic cells")
        share = 100.0 * counts["SLVT"] / total
        verdict = "pass" if share <= SLVT_LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            misses.append(f"{name} {share:.1f}%")
        lines.append(f"{name:<22} {counts['RVT']:>7} {counts['LVT']:>7} {counts['SLVT']:>7} "
                     f"{total:>7} {share:>6.1f}%  {verdict}")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w", encoding="utf-8") as out:
        out.write(report)
    sys.stdout.write(report)
    if misses:
        fail("SLVT share over the limit: " + ", ".join(misses))


if __name__ == "__main__":
    main()
