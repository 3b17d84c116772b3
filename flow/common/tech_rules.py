#!/usr/bin/env python3
"""Writes the run-time copy of the kit's technology LEF that the layout stages read.

The kit's design rule manual (M1-M3 Design Rules, Table 3.12.1) asks 25 nm
between an edge of 36 nm or less and a longer edge facing it (tip to side,
M1.S.2, which holds for M2 and M3 too), and 31 nm between two such edges
where one is under 24 nm (M1.S.4 and S.5). The technology LEF gives M3 an
end-of-line rule only for ends under 25 nm with a parallel edge beside
them, and 18 nm otherwise, which lets a router leave a line end 18 nm from
the side of a grid via's pad, or a wire 18 nm from a pad's 34 nm end. The
copy adds to the end-of-line rule of M3 one without the parallel-edge
condition, for every end under 37 nm: 25 nm in front of it and 31 nm to
another such end (the manual's 27 nm between two ends of 24 to 36 nm is
taken at 31). Nothing else changes.

M2 keeps the kit's rule: with the same rule there, the D and SI pins of
the scan flops SDFHx2 and SDFHx3 have no access point for the router, and
the layouts of both levels measure clean on M2 by the manual's table.
"""
import argparse
import re
import sys

KIT_RULE = (' SPACING 0.018 ENDOFLINE 0.025 WITHIN {within} ENDTOEND 0.031\n'
            ' PARALLELEDGE 0.025 WITHIN 0.02 ; "')
MANUAL_RULE = '\n SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031 ; "'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("lef", help="the kit's technology LEF")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.lef).read()

    for layer, within in (("M3", "0.0125"),):
        section = re.search(rf"^LAYER {layer}\n.*?^END {layer}\n", text, re.MULTILINE | re.DOTALL)
        if not section:
            sys.exit(f"tech rules: {args.lef} has no layer {layer}")
        rule = KIT_RULE.format(within=within)
        body = section.group(0)
        if body.count(rule) != 1:
            sys.exit(f"tech rules: the end-of-line rule of {layer} in {args.lef} is not the one this copy was written for")
        body = body.replace(rule, rule[:-2] + MANUAL_RULE)
        text = text[:section.start()] + body + text[section.end():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"tech rules: wrote {args.out}, end-of-line rule of the manual added on M3")


if __name__ == "__main__":
    main()
