#!/usr/bin/env python3
"""Splice the routed nets of a scratch DEF into a patched DEF.

Only the named nets change: each one's entry in the patched DEF's NETS section
is replaced by the scratch DEF's entry, whose connections must be the same.
Every other line of the patched DEF is kept as it is.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section: name -> (first line index, last line index)."""
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise ValueError("no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"line {index + 1} starts no net: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def connections(lines, first, last):
    text = " ".join(lines[first:last + 1])
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    # DEF escapes brackets in names
    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replaced = {}
    for name in names:
        key = def_name(name)
        if key not in patched_entries or key not in routed_entries:
            print(f"FAIL: net {name} is missing from the {'patched' if key not in patched_entries else 'routed'} DEF")
            return 1
        if connections(patched, *patched_entries[key]) != connections(routed, *routed_entries[key]):
            print(f"FAIL: net {name} connects other pins in the routed DEF")
            return 1
        if "+ ROUTED" not in " ".join(routed[routed_entries[key][0]:routed_entries[key][1] + 1]):
            print(f"FAIL: net {name} has no wiring in the routed DEF")
            return 1
        replaced[patched_entries[key][0]] = (patched_entries[key][1], routed_entries[key])

    out = []
    index = 0
    while index < len(patched):
        if index in replaced:
            last, (first_routed, last_routed) = replaced[index]
            out.extend(routed[first_routed:last_routed + 1])
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"{args.out}: wiring of {len(replaced)} nets from {args.routed}, every other line from {args.patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
