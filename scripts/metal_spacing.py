#!/usr/bin/env python3
"""Measures the metal spacing of a whole GDS, every gap between facing edges.

The kit's design rule manual (M1-M3 Design Rules, Table 3.12.1, which
holds for M2 and M3 too) sets the spacing by the lengths of the two facing
edges: 18 nm where both are longer than 36 nm (S.1), 25 nm where one is and
the other is not (S.2), 27 nm where both lie from 24 to 36 nm (S.3), and
31 nm where both are shorter than 24 nm (S.4) or one is shorter and the
other lies from 24 to 36 nm (S.5). The flow's DRC deck drops every marker
that touches an edge of another length, so that a line end (18 nm) facing
a long edge, or a long edge facing an end of 24 to 36 nm, is reported by
none of its rules at any distance. Here each pair of classes is measured on
its own.

M4 and above are measured against their smallest spacing in any direction
(M4 and M5 24 nm, M6 and M7 32 nm, M8 and M9 40 nm); the deck's own rules
for them are direction- and track-dependent and are not repeated here.

Gaps are measured by projection: edges that face each other and overlap
along their length. Corner-to-corner spacing is left to the deck. The whole
die is read flat, with no windows.

Prints one line per rule and a verdict, PASS or FAIL; exits 1 on any gap
below its figure, on a layer that holds no shapes, or on a file that cannot
be read.
"""
import argparse
import sys
import time

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# edge classes of M1 to M3 in nm: short (under 24), mid (24 to 36), long
# (over 36), and the spacing of each pair of classes
CLASSED = {"M1", "M2", "M3"}
PAIRS = [
    ("S.1", "long", "long", 18),
    ("S.2", "long", "mid", 25),
    ("S.2", "long", "short", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "short", "short", 31),
    ("S.5", "mid", "short", 31),
]
FLOOR = {"M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def classes(edges, dbu):
    nm = lambda value: int(round(value / 1000.0 / dbu))
    return {
        "short": edges.with_length(0, nm(24), False),
        "mid": edges.with_length(nm(24), nm(36) + 1, False),
        "long": edges.with_length(nm(36) + 1, 2**31 - 1, False),
    }


def places(pairs, dbu, limit):
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        found.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu * 1000))
        if len(found) == limit:
            break
    return "; ".join(f"({x:.3f}, {y:.3f}) {gap:.1f} nm" for x, y, gap in found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6", help="layers to measure, each must hold shapes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=5, help="places printed per rule")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL metal spacing: {args.gds} cannot be read: {error}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"FAIL metal spacing: {args.gds} has {len(layout.top_cells())} top cells")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu
    nm = lambda value: int(round(value / 1000.0 / dbu))
    print(f"info metal spacing: {args.gds}, top cell {top.name}, die {top.dbbox()}")

    failed = 0
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"FAIL metal spacing: no layer {name}")
            return 1
        start = time.time()
        index = layout.find_layer(LAYERS[name], 0)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.threads = args.threads
        if region.is_empty():
            print(f"FAIL {name}: the layer holds no shapes")
            failed += 1
            continue
        region.merge()
        edges = region.edges()
        rules = []
        if name in CLASSED:
            by_class = classes(edges, dbu)
            for rule, first, second, spacing in PAIRS:
                if first == second:
                    pairs = by_class[first].space_check(nm(spacing), False, db.Edges.Projection)
                else:
                    pairs = by_class[first].separation_check(by_class[second], nm(spacing), False, db.Edges.Projection)
                rules.append((f"{name}.{rule} {first}-{second} {spacing} nm", pairs))
        else:
            spacing = FLOOR[name]
            pairs = edges.space_check(nm(spacing), False, db.Edges.Projection)
            rules.append((f"{name} any {spacing} nm", pairs))
        for label, pairs in rules:
            count = pairs.count()
            if count:
                failed += 1
                print(f"FAIL {label}: {count} gaps below, at {places(pairs, dbu, args.show)}")
            else:
                print(f"ok {label}: no gap below")
        print(f"info {name}: {region.count()} merged shapes, {edges.count()} edges, {time.time() - start:.0f} s")

    if failed:
        print(f"FAIL metal spacing: {failed} items failed in {args.gds}")
        return 1
    print(f"PASS metal spacing: {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
