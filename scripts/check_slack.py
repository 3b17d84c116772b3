#!/usr/bin/env python3
import re
import sys

USAGE = "usage: check_slack.py LEVEL STAGE LOG [PENDING]"


# hold is judged from the clock tree on
HOLD_STAGES = ("cts", "route", "final")


def last_value(text, name, kind="max"):
    values = re.findall(rf"^{name} {kind} (\S+)\s*$", text, re.MULTILINE)
    if not values:
        raise ValueError(f"no '{name} {kind}' line")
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
    if stage == "place":
        checks = ["setup"]
    elif stage in HOLD_STAGES:
        checks = ["setup", "hold"]
    else:
        print(f"FAIL slack_{level}_{stage}: unknown stage {stage}")
        return 1

    try:
        with open(log) as stream:
            text = stream.read()
        figures = {"setup": (last_value(text, "wns"), last_value(text, "tns"))}
        if "hold" in checks:
            figures["hold"] = (last_value(text, "worst slack", "min"), None)
    except (OSError, ValueError) as error:
        print(f"FAIL slack_{level}_{stage}: {log}: {error}")
        return 1

    # a negative slack needs a pending row, and a row needs a negative slack
    keys = pending_keys(pending)
    status = 0
    for check in checks:
        key = f"slack_{level}_{stage}" if check == "setup" else f"hold_{level}_{stage}"
        worst, total = figures[check]
        if check == "setup":
            figure = f"WNS {worst:.1f} ps, TNS {total:.1f} ps"
        else:
            figure = f"worst hold slack {worst:.1f} ps"
        listed = key in keys
        if worst < 0 and not listed:
            print(f"FAIL {key}: {figure}, not listed in {pending}")
            status = 1
        elif worst >= 0 and listed:
            print(f"FAIL {key}: {figure}, but {pending} still lists it")
            status = 1
        else:
            state = "PENDING" if listed else "PASS"
            print(f"{state} {key}: {figure}")
    return status


if __name__ == "__main__":
    sys.exit(main())
