#!/usr/bin/env python3
"""Feed points of the top's supply for the static drop check.

Reads the routed top's DEF and prints the [power] sources of
signoff/tmu.toml: for each supply net, a point on one of its M9 straps
at most PITCH um apart in x and in y, on the strap nearest each grid column, as the
integration notes ask (feed points no more than 50 um apart on each rail).
Fails when the DEF has no M9 strap of a net.

    scripts/feed_points.py build/tmu/final.def [PITCH]
"""

import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: feed_points.py DEF [PITCH]")
    path = sys.argv[1]
    pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    net = None
    for line in section.split("\n"):
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        shape = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if shape and net:
            x1, y1 = int(shape.group(1)), int(shape.group(2))
            x2 = x1 if shape.group(3) == "*" else int(shape.group(3))
            if x1 == x2:
                straps.setdefault(net, []).append(x1 / units)
    # The fewest columns and rows at most PITCH apart, spread evenly, so
    # that no point of the die is more than PITCH / 2 from the grid's lines.
    column_count = -(-width // pitch)
    row_count = -(-height // pitch)
    columns = [(i + 0.5) * width / column_count for i in range(int(column_count))]
    rows = [(i + 0.5) * height / row_count for i in range(int(row_count))]
    for name in ("VDD", "VSS"):
        if name not in straps:
            sys.exit(f"feed_points: no M9 strap of {name} in {path}")
        xs = sorted(set(straps[name]))
        points = []
        for column in columns:
            x = min(xs, key=lambda value: abs(value - column))
            for row in rows:
                points.append(f'["M9", {x:.3f}, {row:.3f}]')
        print(f"# {name}: {len(points)} points, {len(columns)} columns of M9 straps by {len(rows)} rows, at most {pitch:g} um apart")
        print(f"sources.{name} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
