#!/usr/bin/env python3
"""Table of the reset-domain crossings of both levels, which the specification must hold."""

import argparse
import sys
import textwrap


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", nargs="+", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # level, domain, what it reaches, sources, targets
    rows = []
    for path in args.rows:
        try:
            with open(path) as file:
                lines = [line.rstrip("\n") for line in file if line.strip()]
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        if not lines:
            fail(f"{path} holds no crossing")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 5 or not all(fields):
                fail(f"unparsed line in {path}: {line!r}")
            level, domain, kind, sources, targets = fields
            rows.append((level.replace("cdr_", ""), domain, kind, sources, targets))
    rows.sort()

    # simple table, long cells wrapped onto lines with the first column blank
    header = ("Level", "Domain", "Reaches", "From", "To")
    wrap = (None, None, 24, 36, 36)
    cells = []
    for row in [header] + rows:
        lines = []
        for text, width in zip(row, wrap):
            if width is None:
                lines.append([text])
            else:
                lines.append(textwrap.wrap(text, width, break_on_hyphens=False, break_long_words=False) or [""])
        cells.append(lines)
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def render(row):
        height = max(len(cell) for cell in row)
        out = []
        for index in range(height):
            parts = [(cell[index] if index < len(cell) else "").ljust(width) for cell, width in zip(row, widths)]
            out.append("  ".join(parts).rstrip())
        return out

    text = [rule] + render(cells[0]) + [rule]
    for row in cells[1:]:
        text += render(row)
    text.append(rule)
    table = "\n".join(text) + "\n"

    with open(args.out, "w") as file:
        file.write(table)
    print(table, end="")

    try:
        with open(args.spec) as file:
            spec = file.read()
    except OSError as error:
        fail(f"cannot read {args.spec} ({error.strerror})")
    if table not in spec:
        fail(f"the reset-crossing table in {args.spec} differs from {args.out}")
    print(f"reset crossings: {len(rows)} kinds of crossing in both levels, as the specification lists them")


if __name__ == "__main__":
    main()
