#!/usr/bin/env python3
import re
import sys

USAGE = "usage: check_slack.py LEVEL STAGE LOG [PENDING]"


def last_value(text, name):
    values = re.findall(rf"^{name} max (\S+)\s*$", text, re.MULTILINE)
    if not values:
        raise ValueError(f"no '{name} max' line")
    return float(values[-1])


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
    if len(sys.argv) not in (4, 5):
        print(USAGE, file=sys.stderr)
        return 2
    level, stage, log = sys.argv[1:4]
    pending = sys.argv[4] if len(sys.argv) == 5 else "signoff/pending"
    key = f"slack_{level}_{stage}"

    # a negative slack needs a pending row, and a row needs a negative slack

    try:
        with open(log) as stream:
            text = stream.read()
        wns = last_value(text, "wns")
        tns = last_value(text, "tns")
    except (OSError, ValueError) as error:
        print(f"FAIL {key}: {log}: {error}")
        return 1

    listed = key in pending_keys(pending)
    figure = f"WNS {wns:.1f} ps, TNS {tns:.1f} ps"
    if wns < 0 and not listed:
        print(f"FAIL {key}: {figure}, not listed in {pending}")
        return 1
    if wns >= 0 and listed:
        print(f"FAIL {key}: {figure}, but {pending} still lists it")
        return 1
    state = "PENDING" if listed else "PASS"
    print(f"{state} {key}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
