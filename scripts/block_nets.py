#!/usr/bin/env python3
"""The top's nets over a lane or an SRAM, against the specification's bound."""
import argparse
import collections
import re
import sys

# A wire that only reaches a pin on a block's edge ends inside its outline.
PIN_REACH_UM = 2.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def bound(text):
    try:
        value = float(text)
    except ValueError:
        fail(f"no bound given ('{text}')")
    if value <= 0:
        fail(f"bound {value} is not positive")
    return value


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def block_outlines(text, sizes, dbu):
    blocks = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section(text, "COMPONENTS")):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x), int(y)
        blocks.append((name.replace("\\", ""), x0, y0, x0 + round(width * dbu), y0 + round(height * dbu)))
    return blocks


def wire_segments(route):
    """Straight segments (layer, x1, y1, x2, y2) of one net's ROUTED and NEW paths."""
    for path in re.split(r"\bNEW\b", route):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        # a RECT patch follows its point and adds no wire
        path = re.sub(r"RECT\s*\([^)]*\)", "", path)
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            a, b = match.groups()
            x = x if a == "*" else int(a)
            y = y if b == "*" else int(b)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield layer, x1, y1, x2, y2


def runs(args):
    sizes = lef_sizes(args.lef)
    if not sizes:
        fail("no block sizes in the LEF files given")
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("the DEF gives no units")
    dbu = int(units.group(1))
    blocks = block_outlines(text, sizes, dbu)
    if not blocks:
        fail("no lane or SRAM among the DEF's components")

    routed = 0
    over = collections.defaultdict(lambda: collections.defaultdict(float))
    layers = collections.defaultdict(set)
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or "+ ROUTED" not in statement:
            continue
        routed += 1
        net = match.group(1).replace("\\", "")
        route = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        route = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|SHAPE)\b", route)[0]
        for layer, x1, y1, x2, y2 in wire_segments(route):
            for name, bx0, by0, bx1, by1 in blocks:
                if x1 == x2 and bx0 < x1 < bx1:
                    length = min(max(y1, y2), by1) - max(min(y1, y2), by0)
                elif y1 == y2 and by0 < y1 < by1:
                    length = min(max(x1, x2), bx1) - max(min(x1, x2), bx0)
                else:
                    continue
                if length > 0:
                    over[net][name] += length / dbu
                    layers[(net, name)].add(layer)
    if routed == 0:
        fail(f"no routed net in {args.def_file}")

    count = 0
    with open(args.out, "w") as out:
        for net in sorted(over):
            block, run = max(over[net].items(), key=lambda item: item[1])
            if run <= PIN_REACH_UM:
                continue
            out.write(f"{net} {block} {run:.2f} {','.join(sorted(layers[(net, block)]))}\n")
            count += 1
    print(f"{count} of {routed} routed nets run over a block, {len(blocks)} blocks")


def judge(args):
    runs_by_net = {}
    with open(args.runs) as handle:
        for line in handle:
            net, block, run, layers = line.split()
            runs_by_net[net] = (block, float(run), layers)
    slews = {}
    with open(args.slews) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                fail(f"unparsed line in {args.slews}: {line.strip()}")
            net, slew, driver, kind = words
            slews[net] = (float(slew), driver, kind)
    missing = sorted(set(runs_by_net) - set(slews))
    if missing:
        fail(f"{len(missing)} nets over blocks have no slew, such as {missing[0]}")

    rows = []
    for net, (block, run, layers) in runs_by_net.items():
        slew, driver, kind = slews[net]
        rows.append((net, block, run, layers, slew, driver, kind))
    switching = [row for row in rows if row[6] != "constant"]
    constant = [row for row in rows if row[6] == "constant"]
    slew_misses = [row for row in switching if row[4] > args.slew_bound]
    run_misses = [row for row in rows if row[2] > args.run_bound]

    lines = [
        f"source     {args.source}",
        f"bound      slew {args.slew_bound:.0f} ps at SS, run over one block {args.run_bound:.0f} um",
        f"nets       {len(rows)} over a lane or SRAM, {len(switching)} switching, {len(constant)} constant",
    ]
    if switching:
        worst = max(switching, key=lambda row: row[4])
        lines.append(f"worst slew {worst[4]:.1f} ps, {worst[0]} over {worst[1]} ({worst[2]:.1f} um, driver {worst[5]})")
    longest = max(rows, key=lambda row: row[2])
    lines.append(f"worst run  {longest[2]:.1f} um, {longest[0]} over {longest[1]} on {longest[3]} "
                 f"({longest[4]:.1f} ps, driver {longest[5]})")
    for row in sorted(constant, key=lambda row: -row[4]):
        lines.append(f"constant   {row[0]} over {row[1]} ({row[2]:.1f} um, driver {row[5]}), "
                     f"carries no edge, slew bound not applied")
    for row in sorted(slew_misses, key=lambda row: -row[4]):
        lines.append(f"FAIL: {row[0]} over {row[1]}: slew {row[4]:.1f} ps > {args.slew_bound:.0f} (driver {row[5]})")
    for row in sorted(run_misses, key=lambda row: -row[2]):
        lines.append(f"FAIL: {row[0]} over {row[1]}: run {row[2]:.1f} um > {args.run_bound:.0f}")
    if not slew_misses and not run_misses:
        lines.append("ok         every net over a block meets the bound")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if slew_misses or run_misses:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("runs")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--runs", required=True)
    command.add_argument("--slews", required=True)
    command.add_argument("--slew-bound", type=bound, required=True)
    command.add_argument("--run-bound", type=bound, required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        runs(args) if args.command == "runs" else judge(args)
    except (OSError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
