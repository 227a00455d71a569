#!/usr/bin/env python3
"""The top's GDS holds every copy of the block, with the block's own shapes."""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--copies", type=int, required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
names = [cell.name for cell in layout.top_cells()]
if names != [args.top]:
    fail(f"{args.gds} has top cells {names}, expected {args.top}")

block = layout.cell(args.block)
if block is None:
    fail(f"{args.gds} holds no cell {args.block}")
shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
if shapes == 0:
    fail(f"{args.block} in {args.gds} has no shapes of its own")

copies = sum(1 for instance in layout.cell(args.top).each_inst() if instance.cell.name == args.block)
if copies != args.copies:
    fail(f"{args.top} places {copies} copies of {args.block}, expected {args.copies}")

print(f"{args.top}: {copies} copies of {args.block} ({block.bbox().width() * layout.dbu:.3f} by "
      f"{block.bbox().height() * layout.dbu:.3f} um, {shapes} shapes of its own)")
