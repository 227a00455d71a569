#!/usr/bin/env python3
"""Power by group and by unit from the breakdown's cell table."""

import argparse
import collections
import json
import sys

GROUPS = ["SRAM clock pins", "SRAM accesses", "SRAM fixed (sign-off)", "clock network", "register clock pins",
          "register data", "combinational logic", "leakage", "lanes"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no cell table: {error}")
    if not lines or lines[0].split("\t")[:4] != ["instance", "cell", "class", "unit"]:
        fail(f"{path} is not a breakdown cell table")
    cells = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            watts = [float(value) for value in fields[4:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed figure")
        cells.append((fields[2], fields[3], *watts))
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json, for its power_mw")
    parser.add_argument("--sram-mw", type=float, default=0.0, help="sign-off's fixed figure for each SRAM")
    parser.add_argument("--lane-report", help="the lane's sign-off report.json, at the top")
    parser.add_argument("--lanes", type=int, default=0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    figures = {}
    for name, path in [("level", args.report), ("lane", args.lane_report)]:
        if path is None:
            continue
        try:
            figures[name] = json.load(open(path))["figures"]["power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"no power_mw in {path}: {error}")

    groups = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    srams = 0
    for kind, unit, internal, switching, leakage, clock_pin in cells:
        if kind == "register":
            split = {"register clock pins": clock_pin, "register data": internal - clock_pin + switching}
        elif kind == "sram":
            srams += 1
            split = {"SRAM clock pins": clock_pin, "SRAM accesses": internal - clock_pin + switching}
        elif kind == "clock":
            split = {"clock network": internal + switching}
        elif kind in ("logic", "block"):
            split = {"combinational logic": internal + switching}
        else:
            fail(f"unknown class {kind}")
        split["leakage"] = leakage
        for group, watts in split.items():
            groups[group] += watts * 1e3
            units[unit][group] += watts * 1e3
    if srams:
        groups["SRAM fixed (sign-off)"] = srams * args.sram_mw
        units["u_deskew"]["SRAM fixed (sign-off)"] = srams * args.sram_mw
    if args.lanes:
        if "lane" not in figures:
            fail("--lanes needs --lane-report")
        groups["lanes"] = args.lanes * figures["lane"]
        units["lanes"]["lanes"] = args.lanes * figures["lane"]

    # The cells and fixed figures must add up to the run's own total.
    total = sum(groups.values())
    if abs(total - figures["level"]) > 0.001 * figures["level"]:
        fail(f"groups add up to {total:.3f} mW, the run gives {figures['level']:.3f} mW")

    columns = [group for group in GROUPS if groups.get(group)]
    short = {"SRAM clock pins": "SRAM clk", "SRAM accesses": "SRAM acc", "SRAM fixed (sign-off)": "SRAM fix",
             "clock network": "clk net", "register clock pins": "reg clk", "register data": "reg data",
             "combinational logic": "logic", "leakage": "leak", "lanes": "lanes"}
    with open(args.out, "w") as out:
        out.write(f"{args.title}\n")
        out.write(f"total {total:.3f} mW (sign-off run {figures['level']:.3f} mW)\n\n")
        out.write(f"{'group':24s} {'mW':>9s} {'share':>7s}\n")
        for group in columns:
            out.write(f"{group:24s} {groups[group]:9.3f} {100 * groups[group] / total:6.1f}%\n")
        out.write(f"\n{'unit':16s}" + "".join(f" {short[group]:>9s}" for group in columns) + f" {'total':>9s}\n")
        for unit in sorted(units, key=lambda name: -sum(units[name].values())):
            row = units[unit]
            out.write(f"{unit:16s}" + "".join(f" {row[group]:9.3f}" for group in columns)
                      + f" {sum(row.values()):9.3f}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
