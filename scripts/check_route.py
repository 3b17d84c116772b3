#!/usr/bin/env python3
import re
import sys

USAGE = "usage: check_route.py LEVEL LOG [PENDING]"


def pending_keys(path):
    keys = set()
    try:
        with open(path) as rows:
            for line in rows:
                words = line.split()
                if words and not line.startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) not in (3, 4):
        print(USAGE, file=sys.stderr)
        return 2
    level, log = sys.argv[1:3]
    pending = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"
    key = f"route_{level}"

    # the last count that the route stage printed, and a row only for a count
    try:
        with open(log) as stream:
            counts = re.findall(r"^route: (\d+) violations left by the router\s*$", stream.read(), re.MULTILINE)
    except OSError as error:
        print(f"FAIL {key}: {error}")
        return 1
    if not counts:
        print(f"FAIL {key}: {log} has no count of violations left by the router")
        return 1
    violations = int(counts[-1])

    listed = key in pending_keys(pending)
    if violations > 0 and not listed:
        print(f"FAIL {key}: {violations} violations left by the router, not listed in {pending}")
        return 1
    if violations == 0 and listed:
        print(f"FAIL {key}: no violation left by the router, but {pending} still lists it")
        return 1
    state = "PENDING" if listed else "PASS"
    print(f"{state} {key}: {violations} violations left by the router")
    return 0


if __name__ == "__main__":
    sys.exit(main())
