#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# the requirements' limit on SLVT, in percent of cells
LIMIT = 28.0

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def masters(path):
    found = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                found[match.group(1)] += 1
    return found


# Instances of a lower level count with its cells where expand is set, and
# not at all otherwise.
def tally(level, found, sizes, lower, expand):
    counts = Counter()
    areas = Counter()
    for master, number in found.items():
        vt = VT.search(master)
        if master in lower and not expand:
            continue
        elif master in lower:
            inner_counts, inner_areas = lower[master]
            for key in inner_counts:
                counts[key] += number * inner_counts[key]
                areas[key] += number * inner_areas[key]
        elif PHYSICAL.match(master) or MACRO.match(master):
            continue
        elif not vt:
            raise ValueError(f"{level}: cell {master} has no threshold voltage")
        elif master not in sizes:
            raise ValueError(f"{level}: cell {master} has no size in the LEF files")
        else:
            counts[vt.group(1)] += number
            areas[vt.group(1)] += number * sizes[master]
    if not counts:
        raise ValueError(f"{level}: no standard cells found")
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST", help="lower levels first")
    arguments = parser.parse_args()

    failures = 0
    levels = {}
    try:
        sizes = lef_sizes(arguments.lef)
        for argument in arguments.levels:
            level, _, path = argument.partition("=")
            found = masters(path)
            lower = dict(levels)
            levels[level] = tally(level, found, sizes, lower, False)
            copies = [f"{found[master]} x {master}" for master in found if master in lower]
            if copies:
                label = f"{level} with {', '.join(copies)}"
                levels[label] = tally(label, found, sizes, lower, True)
    except (OSError, ValueError) as error:
        print(f"FAIL     {error}")
        print("FAIL")
        return 1

    for level, (counts, areas) in levels.items():
        cells = sum(counts.values())
        area = sum(areas.values())
        share = 100.0 * counts["SL"] / cells
        passed = share <= LIMIT
        failures += not passed
        print(f"{'ok' if passed else 'FAIL':8} {level}: SLVT {counts['SL']} of {cells} cells ({share:.1f}%, at most {LIMIT:.0f}), "
              f"{areas['SL']:.0f} of {area:.0f} um2 ({100.0 * areas['SL'] / area:.1f}%); "
              f"LVT {100.0 * counts['L'] / cells:.1f}%, RVT {100.0 * counts['R'] / cells:.1f}% of cells")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
