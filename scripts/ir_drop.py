#!/usr/bin/env python3
"""Static IR drop of each rail at each level, from the last sign-off runs, and their sum."""

import argparse
import hashlib
import json
import re
import sys

TOTAL_LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")


OUT = None


def fail(message):
    print(f"FAIL: {message}")
    if OUT:
        with open(OUT, "a", encoding="utf-8") as stream:
            stream.write(f"FAIL: {message}\n")
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"no layout to compare the run with: {error}")
    return digest.hexdigest()


def level_drops(level, run, layout):
    try:
        report = json.load(open(f"{run}/report.json", encoding="utf-8"))
    except (OSError, ValueError) as error:
        fail(f"{level}: no readable sign-off report in {run}: {error}")

    # The run must have judged this very layout. An ECO's run also reads its
    # start, so the layout's own path is taken where the run names it.
    inputs = report.get("inputs", {})
    if layout in inputs:
        judged = [inputs[layout]]
    else:
        judged = [digest for path, digest in inputs.items() if path.endswith(f"/{level}.final.def")]
    if len(judged) != 1:
        fail(f"{level}: the run in {run} names no single {level}.final.def among its inputs")
    if judged[0] != file_hash(layout):
        fail(f"{level}: the run in {run} judged another layout than {layout}")

    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{level}: the run in {run} has no ir check (verdict {report.get('verdict')})")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            fail(f"{level} {rail}: unread drop '{item.get('text')}'")
        percent, limit, millivolts, place = found.groups()
        drops[rail] = (float(percent), float(limit), float(millivolts), place, item.get("status"))
    if not drops:
        fail(f"{level}: the ir check in {run} lists no rail")
    return report.get("verdict"), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "LAYOUT"),
                        help="level, its sign-off run folder and the DEF it must have judged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    global OUT
    OUT = args.out
    open(OUT, "w", encoding="utf-8").close()

    lines = [f"limit      {TOTAL_LIMIT_PCT:.1f} % per rail, summed over the levels", "",
             f"{'level':<10} {'rail':<5} {'drop %':>7} {'share %':>8} {'mV':>7}  worst at"]
    totals = {}
    misses = 0
    for level, run, layout in args.level:
        verdict, drops = level_drops(level, run, layout)
        for rail, (percent, limit, millivolts, place, status) in sorted(drops.items()):
            over = percent > limit
            misses += over
            lines.append(f"{level:<10} {rail:<5} {percent:7.3f} {limit:8.1f} {millivolts:7.2f}  {place}"
                         + ("  FAIL" if over else ""))
            totals.setdefault(rail, []).append(percent)
        lines.append(f"{level:<10} run {run}, verdict {verdict}")

    lines.append("")
    for rail, values in sorted(totals.items()):
        if len(values) != len(args.level):
            fail(f"rail {rail} is reported at {len(values)} of {len(args.level)} levels")
        total = sum(values)
        over = total > TOTAL_LIMIT_PCT
        misses += over
        lines.append(f"sum        {rail:<5} {total:7.3f} {TOTAL_LIMIT_PCT:8.1f}  " + ("FAIL" if over else "pass"))

    text = "\n".join(lines) + "\n"
    open(OUT, "w", encoding="utf-8").write(text)
    print(text, end="")
    if misses:
        fail(f"{misses} IR-drop limits missed")


if __name__ == "__main__":
    main()
