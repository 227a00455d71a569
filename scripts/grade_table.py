#!/usr/bin/env python3
"""Failing endpoints of a full path report, by class and unit, each class's worst path taken apart."""
import argparse
import re
import sys
from collections import defaultdict

# classes of the specification's speed-grade section, by the endpoint's unit;
# the first rule that matches wins
LANE_RULES = [
    (r"u_input|u_rotate", "lane input and rotation"),
    (r"u_slicer", "slicer and level tracker"),
    (r"u_timing_error", "timing error"),
    (r"u_eb|u_control|u_read_control|u_sync|u_rst", "elastic buffer and Gray pointers"),
]
TOP_RULES = [
    (r"u_xtalk\.g_lane\[\d+\]\.u_queue|u_xtalk\.g_pair|u_xtalk\.term|u_xtalk\.xterm", "crosstalk queues and cross terms"),
    (r"u_xtalk\.", "coefficient multiply and correction"),
    (r"u_loop_filter\.phase_acc", "phase code"),
    (r"u_loop_filter\.", "loop filter"),
    (r"u_deskew\.mimo", "MIMO outputs"),
    (r"u_deskew\.", "deskew and SRAM paths"),
    (r"u_regfile|u_cfg_port|u_rst", "register port"),
]
PORT_RULES = [
    (r"phy\d_phase", "phase code"),
    (r"mimo_", "MIMO outputs"),
    (r"cfg_", "register port"),
    (r"scan_out", "scan ports"),
]
ORDER = ["lane input and rotation", "slicer and level tracker", "timing error", "elastic buffer and Gray pointers",
         "top input registers", "crosstalk queues and cross terms", "coefficient multiply and correction",
         "loop filter", "phase code", "deskew and SRAM paths", "MIMO outputs", "register port", "scan ports", "other"]

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def classify(start, end):
    lane = re.match(r"u_lane(\d)/(.*)", end)
    if lane:
        unit = lane.group(2)
        for pattern, name in LANE_RULES:
            if re.match(pattern, unit):
                return name, "lane " + unit_name(unit)
        if not re.match(r"u_lane\d/", start) and not start.startswith("phy"):
            return "phase code", "lane " + unit_name(unit)
        return "other", "lane " + unit_name(unit)
    if "/" not in end and "." not in end.split("[")[0]:
        for pattern, name in PORT_RULES:
            if re.match(pattern, end):
                return name, "port " + unit_name(end)
        return "other", "port " + unit_name(end)
    if re.match(r"u_lane\d/", start):
        return "top input registers", unit_name(end)
    for pattern, name in TOP_RULES:
        if re.match(pattern, end):
            return name, unit_name(end)
    return "other", unit_name(end)


def unit_name(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\$_[A-Z0-9_]+", "", name)
    name = re.sub(r"_\d+$", "", name)
    return name.split("/")[0]


def vt_of(cell):
    if cell.startswith("HB"):
        return "delay"
    if cell.endswith("_ASAP7_75t_SL"):
        return "slvt"
    if cell.endswith("_ASAP7_75t_L"):
        return "lvt"
    if cell.endswith("_ASAP7_75t_R"):
        return "rvt"
    return "macro"


def parse(path):
    paths = []
    current = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "rows": [], "latency": []}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split()[2]
        elif "clock network delay" in line:
            current["latency"].append(float(line.split()[0]))
        elif "library setup time" in line or "library hold time" in line:
            current["library"] = float(line.split()[0])
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
        elif "data arrival time" in line and "arrival" not in current:
            current["arrival"] = float(line.split()[0])
        elif "arrival" not in current:
            match = ROW.match(line)
            if match:
                current["rows"].append((float(match.group(1)), match.group(3), match.group(4)))
            elif re.match(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s", line) and "clock" not in line and "(in)" not in line \
                    and "external delay" not in line:
                sys.exit(f"FAIL: unparsed path line in {path}: {line.strip()}")
    for item in paths:
        for key in ("end", "type", "slack", "arrival"):
            if key not in item:
                sys.exit(f"FAIL: a path from {item['start']} in {path} has no {key}")
    return paths


def breakdown(item):
    parts = defaultdict(float)
    stages = 0
    previous = None
    for delay, pin, cell in item["rows"]:
        instance = pin.rsplit("/", 1)[0]
        if previous is not None and instance == previous:
            parts[vt_of(cell)] += delay
            stages += 1
        elif previous is not None or cell != "in":
            parts["wire"] += delay
        previous = instance
    launch = item["latency"][0] if item["latency"] else 0.0
    capture = item["latency"][1] if len(item["latency"]) > 1 else None
    return parts, stages, launch, capture


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, action="append", help="full path report (report_checks -format full)")
    parser.add_argument("--check", choices=["max", "min"], required=True)
    parser.add_argument("--source", required=True, help="what made the report, for the table's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = []
    for report in args.report:
        paths += [item for item in parse(report) if item["type"] == args.check and item["slack"] < 0]
    classes = defaultdict(list)
    for item in paths:
        name, unit = classify(item["start"], item["end"])
        item["unit"] = unit
        classes[name].append(item)

    lines = [f"failing {'setup' if args.check == 'max' else 'hold'} endpoints by class and unit", f"source: {args.source}",
             f"endpoints: {len(paths)}, total negative slack {sum(i['slack'] for i in paths):.1f} ps", ""]
    lines.append(f"{'class':38s} {'unit':52s} {'count':>6s} {'worst ps':>9s} {'TNS ps':>9s}")
    for name in ORDER:
        if name not in classes:
            continue
        items = classes[name]
        lines.append(f"{name:38s} {'(all)':52s} {len(items):6d} {min(i['slack'] for i in items):9.1f} "
                     f"{sum(i['slack'] for i in items):9.1f}")
        units = defaultdict(list)
        for item in items:
            units[item["unit"]].append(item)
        for unit in sorted(units, key=lambda u: min(i["slack"] for i in units[u])):
            group = units[unit]
            lines.append(f"{'':38s} {unit[:52]:52s} {len(group):6d} {min(i['slack'] for i in group):9.1f} "
                         f"{sum(i['slack'] for i in group):9.1f}")
    lines += ["", "worst path of each class, taken apart (ps): cells by threshold voltage, the kit's delay cells,",
              "macros, wire, stages, and the clock network delay at launch and capture", ""]
    lines.append(f"{'class':38s} {'slack':>7s} {'rvt':>6s} {'lvt':>6s} {'slvt':>6s} {'delay':>6s} {'macro':>6s} "
                 f"{'wire':>6s} {'stages':>6s} {'launch':>7s} {'capture':>7s}  path")
    for name in ORDER:
        if name not in classes:
            continue
        item = min(classes[name], key=lambda i: i["slack"])
        parts, stages, launch, capture = breakdown(item)
        lines.append(f"{name:38s} {item['slack']:7.1f} {parts['rvt']:6.1f} {parts['lvt']:6.1f} {parts['slvt']:6.1f} "
                     f"{parts['delay']:6.1f} {parts['macro']:6.1f} {parts['wire']:6.1f} {stages:6d} {launch:7.1f} "
                     f"{capture if capture is not None else float('nan'):7.1f}  {item['start']} -> {item['end']}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
