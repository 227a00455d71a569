#!/usr/bin/env python3
"""Timing-loop latency: the testbench's measured figure and the budget in the specification."""

import argparse
import re
import sys

BOUND_CYCLES = 22.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def measured_cycles(log_path):
    try:
        text = open(log_path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"no workload log: {error}")
    figures = re.findall(r"^FIGURE loop_latency_cycles (\S+)\s*$", text, re.MULTILINE)
    if len(figures) != 1:
        fail(f"{log_path} holds {len(figures)} FIGURE loop_latency_cycles lines, expected one")
    try:
        return float(figures[0])
    except ValueError:
        fail(f"unparsed figure '{figures[0]}' in {log_path}")


def budget_rows(spec_path):
    """Rows of the simple table under the 'Timing-loop latency' heading."""
    try:
        lines = open(spec_path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"no specification: {error}")
    try:
        start = lines.index("Timing-loop latency")
    except ValueError:
        fail(f"{spec_path} has no 'Timing-loop latency' section")

    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+ +=+", lines[i])]
    if len(borders) < 3:
        fail("the timing-loop latency table is not a two-column simple table")
    header, top, bottom = borders[0], borders[1], borders[2]
    if lines[header + 1].split()[-1] != "Cycles":
        fail(f"unexpected table heading '{lines[header + 1].strip()}'")
    value_column = lines[header].index(" ") + 1

    rows = []
    for line in lines[top + 1:bottom]:
        name = line[:value_column].strip()
        value = line[value_column:].strip()
        if not value:
            if not rows or not name:
                fail(f"unparsed table line '{line}'")
            rows[-1][0] += " " + name
            continue
        match = re.fullmatch(r"(?:up to )?(\d+(?:\.\d+)?)", value)
        if not match:
            fail(f"unparsed cycle count '{value}' in '{line.strip()}'")
        rows.append([name, float(match.group(1))])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="workload run's log")
    parser.add_argument("--source", required=True, help="where the log came from")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = budget_rows(args.spec)
    stated = [value for name, value in rows if name == "worst case"]
    parts = [(name, value) for name, value in rows if name != "worst case"]
    if len(stated) != 1 or not parts:
        fail("the table needs its parts and one 'worst case' row")
    total = sum(value for _, value in parts)
    if abs(total - stated[0]) > 1e-6:
        fail(f"the parts add up to {total:.1f} cycles, the table states {stated[0]:.1f}")
    measured = measured_cycles(args.log)

    lines = [f"bound      {BOUND_CYCLES:.0f} clk_core cycles", ""]
    lines += [f"{value:5.1f}  {name}" for name, value in parts]
    budget_ok = total <= BOUND_CYCLES
    measured_ok = measured <= BOUND_CYCLES
    lines += [
        "",
        f"budget     {total:.1f} cycles, worst case of the specification's parts  "
        + ("pass" if budget_ok else "FAIL"),
        f"measured   {measured:.0f} cycles, {args.source}  " + ("pass" if measured_ok else "FAIL"),
    ]
    report = "\n".join(lines) + "\n"
    with open(args.out, "w", encoding="utf-8") as out:
        out.write(report)
    sys.stdout.write(report)
    if not (budget_ok and measured_ok):
        fail("timing-loop latency over the bound")


if __name__ == "__main__":
    main()
