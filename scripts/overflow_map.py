#!/usr/bin/env python3
"""Overflow of a global-route congestion report, or violations of a detailed
route, by 100 um tile and by net.

Reads the report that global_route writes with -congestion_report_file and
prints the total horizontal and vertical overflow, a map of overflow per
100 um tile (north at the top), and the nets that cross the most
congested cells. With --drc it reads the report that detailed_route writes
with -output_drc instead, and counts violations by kind, by layer and by
tile. It is a diagnostic for floorplan work, not a sign-off check; it
exits 1 on a line that it cannot parse or an empty report.
"""
import collections
import re
import sys

TILE = 100.0


def main(path, drc=False):
    kind = None
    entries = []
    current = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            current = {"kind": text.split(":", 1)[1].strip(), "nets": []}
            entries.append(current)
        elif text.startswith("srcs:"):
            current["nets"] = [s[4:] for s in text[5:].split() if s.startswith("net:")]
        elif text.startswith(("congestion information:", "comment:")):
            match = re.search(r"overflow:\s*(-?\d+)", text)
            if not match:
                sys.exit(f"overflow_map: line {number}: no overflow figure: {text}")
            current["overflow"] = int(match.group(1))
        elif text.startswith("bbox"):
            numbers = re.findall(r"-?\d+(?:\.\d+)?", text.split("on Layer")[0])
            if len(numbers) != 4:
                sys.exit(f"overflow_map: line {number}: cannot read the box: {text}")
            current["box"] = [float(n) for n in numbers]
            current["layer"] = text.split("on Layer")[1].strip()
        else:
            sys.exit(f"overflow_map: line {number}: unparsed: {text}")
    if not entries:
        sys.exit("overflow_map: the report holds no congestion")
    if drc:
        return violations(entries)
    tiles = collections.Counter()
    totals = collections.Counter()
    nets = collections.Counter()
    for entry in entries:
        if "box" not in entry or "overflow" not in entry:
            sys.exit("overflow_map: an entry has no box or no overflow")
        x1, y1, x2, y2 = entry["box"]
        direction = "H" if entry["kind"].lower().startswith("horizontal") else "V"
        tiles[(int(((x1 + x2) / 2) // TILE), int(((y1 + y2) / 2) // TILE), direction)] += entry["overflow"]
        totals[direction] += entry["overflow"]
        for net in entry["nets"]:
            nets[net] += 1
    print(f"overflow_map: {len(entries)} congested cells, horizontal {totals['H']}, vertical {totals['V']}")
    columns = max(k[0] for k in tiles) + 1
    rows = max(k[1] for k in tiles) + 1
    for direction in "HV":
        print(f"{direction} overflow per {TILE:.0f} um tile, north at the top, x from 0")
        for row in range(rows - 1, -1, -1):
            cells = [tiles.get((column, row, direction), 0) for column in range(columns)]
            print(f"{row * TILE:6.0f} " + " ".join(f"{c:5d}" if c else "    ." for c in cells))
    print("nets in the most congested cells")
    for net, count in nets.most_common(40):
        print(f"{count:6d} {net}")


def violations(entries):
    """Count a detailed route's violations by kind, layer and 100 um tile."""
    tiles = collections.Counter()
    kinds = collections.Counter()
    nets = collections.Counter()
    for entry in entries:
        if "box" not in entry:
            sys.exit("overflow_map: a violation has no box")
        x1, y1, x2, y2 = entry["box"]
        tiles[(int(((x1 + x2) / 2) // TILE), int(((y1 + y2) / 2) // TILE))] += 1
        kinds[(entry["kind"], entry["layer"])] += 1
        for net in entry["nets"]:
            nets[net] += 1
    print(f"overflow_map: {len(entries)} violations")
    for (kind, layer), count in kinds.most_common():
        print(f"{count:6d} {kind} on {layer}")
    columns = max(k[0] for k in tiles) + 1
    rows = max(k[1] for k in tiles) + 1
    print(f"violations per {TILE:.0f} um tile, north at the top, x from 0")
    for row in range(rows - 1, -1, -1):
        cells = [tiles.get((column, row), 0) for column in range(columns)]
        print(f"{row * TILE:6.0f} " + " ".join(f"{c:5d}" if c else "    ." for c in cells))
    print("nets in the most violations")
    for net, count in nets.most_common(40):
        print(f"{count:6d} {net}")


if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if a != "--drc"]
    if len(arguments) != 1:
        sys.exit("usage: overflow_map.py [--drc] REPORT")
    main(arguments[0], drc="--drc" in sys.argv[1:])
