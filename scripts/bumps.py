#!/usr/bin/env python3
import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, nets):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        sys.exit(f"{path}: no units, die area or special nets")
    scale = int(units[1])
    die = [int(value) / scale for value in die.groups()]
    stripes = {net: [] for net in nets}
    for block in re.split(r"^\s*-\s+", special[0], flags=re.M)[1:]:
        net = block.split()[0]
        if net not in stripes:
            continue
        for layer, width, x1, y1, x2, y2 in STRIPE.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            stripes[net].append((layer, int(width) / scale, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return die, stripes


def overlap(low, high, other_low, other_high):
    return max(low, other_low), min(high, other_high)


# as many as fit with their pads inside the die, centred
def centres(low, high, pitch, pad):
    count = int((high - low - pad) // pitch) + 1
    start = low + (high - low - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Print a level's bumps as the power sources of its sign-off configuration.")
    parser.add_argument("def_file", help="a DEF of the level with its power grid")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad in um")
    parser.add_argument("--top", default="M9", help="the bumps' layer, with vertical straps")
    parser.add_argument("--below", default="M8", help="the layer under it, with horizontal straps")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    (left, bottom, right, top), stripes = read_def(args.def_file, (args.power, args.ground))
    columns = centres(left, right, args.pitch, args.pad)
    rows = centres(bottom, top, args.pitch, args.pad)
    half = args.pad / 2
    points = {args.power: [], args.ground: []}
    # Rails alternate in both directions, and a bump is fed where its own
    # net's straps on the two top layers cross under its pad.
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = args.power if (row + column) % 2 == 0 else args.ground
            columns_under = [overlap(s[2] - s[1] / 2, s[2] + s[1] / 2, x - half, x + half) + (s,) for s in stripes[net]
                             if s[0] == args.top and s[2] == s[4]]
            rows_under = [overlap(s[3] - s[1] / 2, s[3] + s[1] / 2, y - half, y + half) + (s,) for s in stripes[net]
                          if s[0] == args.below and s[3] == s[5]]
            crossings = [((left + right) / 2, (low + high) / 2)
                         for left, right, vertical in columns_under if left < right
                         for low, high, horizontal in rows_under if low < high
                         and vertical[3] <= (low + high) / 2 <= vertical[5] and horizontal[2] <= (left + right) / 2 <= horizontal[4]]
            if not crossings:
                sys.exit(f"bump at ({x:.3f}, {y:.3f}) finds no crossing of {net} straps on {args.top} and {args.below} under its pad")
            points[net].append(((column, row), x, y, crossings))

    print(f"# {len(columns)} x {len(rows)} bumps at {args.pitch:g} um, {args.pad:g} um pads, "
          f"first at ({columns[0]:.3f}, {rows[0]:.3f})")
    for net, bumps in points.items():
        print(f"sources.{net} = [")
        for (column, row), x, y, crossings in bumps:
            feeds = ", ".join(f'["{args.top}", {cx:.3f}, {cy:.3f}]' for cx, cy in sorted(crossings))
            print(f"  {feeds},")
        print("]")


if __name__ == "__main__":
    main()
