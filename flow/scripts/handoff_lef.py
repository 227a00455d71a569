#!/usr/bin/env python3
"""A level's abstract with its obstructions cut to the die's own outline."""

# The tool's abstract obstructs the whole bounding box on every layer that
# holds a shape, and fills anything outside the die, so an L-shaped die comes
# out with its notch and the chip's layers above the level blocked. Here each
# kept layer is obstructed over the die's outline only, layers above the
# level's top layer are left free, and a pin that stands back from the edge
# gets a clear lane out to it on its own layer.

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def die_outline(def_path):
    text = open(def_path, encoding="utf-8").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    area = re.search(r"^DIEAREA (.*?) ;", text, re.MULTILINE)
    if not units or not area:
        fail(f"{def_path} has no UNITS or DIEAREA")
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        return int(units.group(1)), db.Region(db.Box(points[0], points[1]))
    return int(units.group(1)), db.Region(db.Polygon(points))


def routing_layers(tech_lef):
    text = open(tech_lef, encoding="utf-8").read()
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING ;", text, re.MULTILINE)


def to_dbu(value, dbu):
    return int(round(float(value) * dbu))


def lane_to_edge(pin, die):
    """The box from a pin to the nearest die edge on its row or column, or None where it touches one."""
    outside = db.Region(die.bbox().enlarged(1, 1)) - die
    if not (db.Region(pin.enlarged(1, 1)) & outside).is_empty():
        return None
    far = die.bbox()
    width = min(pin.width(), pin.height())
    candidates = [
        db.Box(pin.right, pin.bottom - width, far.right, pin.top + width),
        db.Box(far.left, pin.bottom - width, pin.left, pin.top + width),
        db.Box(pin.left - width, pin.top, pin.right + width, far.top),
        db.Box(pin.left - width, far.bottom, pin.right + width, pin.bottom),
    ]
    best = None
    for reach in candidates:
        beyond = db.Region(reach) & outside
        if beyond.is_empty():
            continue
        edge = beyond.bbox()
        if reach.right == far.right:
            lane = db.Box(pin.right, reach.bottom, edge.left, reach.top)
        elif reach.left == far.left:
            lane = db.Box(edge.right, reach.bottom, pin.left, reach.top)
        elif reach.top == far.top:
            lane = db.Box(reach.left, pin.top, reach.right, edge.bottom)
        else:
            lane = db.Box(reach.left, edge.top, reach.right, pin.bottom)
        if best is None or lane.area() < best.area():
            best = lane
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the tool's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's layout, for its die")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, die = die_outline(args.def_path)
    metals = routing_layers(args.tech_lef)
    if args.top_layer not in metals:
        fail(f"{args.top_layer} is no routing layer of {args.tech_lef}")
    above = set(metals[metals.index(args.top_layer) + 1:])

    text = open(args.lef, encoding="utf-8").read()
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        fail(f"{args.lef} has no OBS section")
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.MULTILINE)

    # signal pins by layer
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
            if found and layer:
                box = db.Box(*(to_dbu(value, dbu) for value in found.groups()))
                pins.setdefault(layer, []).append(box)

    lines = ["  OBS"]
    lanes = 0
    for layer in layers:
        if layer in above:
            continue
        shape = die.dup()
        for pin in pins.get(layer, []):
            lane = lane_to_edge(pin, die)
            if lane is not None:
                shape -= db.Region(lane)
                lanes += 1
        lines.append(f"    LAYER {layer} ;")
        for piece in shape.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = piece.bbox()
            lines.append(f"     RECT  {box.left / dbu:g} {box.bottom / dbu:g} {box.right / dbu:g} {box.top / dbu:g} ;")
    lines.append("  END")

    result = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    open(args.out, "w", encoding="utf-8").write(result)
    kept = [layer for layer in layers if layer not in above]
    print(f"{args.out}: obstructions on {len(kept)} layers, {kept[0]} to {kept[-1]}, over the die's outline;"
          f" {lanes} pins given a lane to the edge; {', '.join(sorted(set(layers) & above)) or 'no layer'} left free")


if __name__ == "__main__":
    main()
