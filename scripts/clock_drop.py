#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import pathlib
import re
import sys

# shares of the supply at virus power, and the combined bars at 1.25 times it
SCALE = 1.25
PARTITION_CLOCK_PCT = 0.4
TOP_CLOCK_PCT = 1.2
COMBINED_CLOCK_PCT = 2.0
COMBINED_ANY_PCT = 3.0


class Unreadable(Exception):
    pass


def output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for master, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            outputs[master] = {pin for pin, pin_body in pins if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    if not outputs:
        raise Unreadable(f"no MACRO in {', '.join(lef_paths)}")
    return outputs


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Design name, {instance: master}, the clock nets' (instance, pin) pairs and {supply net: use}."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (design and components and nets and special):
        raise Unreadable(f"{path}: no design name, components, nets or special nets")
    masters = {plain(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components[1], re.M)}
    clock_pins = []
    for block in re.split(r";\s*$", nets[1], flags=re.M):
        if re.search(r"\+\s*USE\s+CLOCK\b", block):
            connections = block.split("+", 1)[0]
            clock_pins += [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                           if instance != "PIN"]
    supplies = {}
    for block in re.split(r";\s*$", special[1], flags=re.M):
        if (name := re.search(r"^\s*-\s+(\S+)", block, re.M)) and (use := re.search(r"\+\s*USE\s+(POWER|GROUND)\b", block)):
            supplies[name[1]] = use[1]
    if not masters or not clock_pins or not supplies:
        raise Unreadable(f"{path}: found {len(masters)} components, {len(clock_pins)} clock net pins and {len(supplies)} supply nets")
    return design[1], masters, clock_pins, supplies


def read_drops(folder, supplies, volts):
    """{net: {instance: (drop in % of the supply, x, y)}}, the worst row of each instance."""
    drops = {}
    for net, use in supplies.items():
        path = pathlib.Path(folder) / f"{net}.voltage.csv"
        try:
            with open(path) as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        worst = {}
        try:
            for row in rows:
                volt = float(row["Voltage"])
                drop = 100 * (volts - volt if use == "POWER" else volt) / volts
                instance = plain(row["Instance"])
                if instance not in worst or drop > worst[instance][0]:
                    worst[instance] = (drop, float(row["X location"]), float(row["Y location"]))
        except (KeyError, ValueError, TypeError) as error:
            raise Unreadable(f"{path}: unreadable row ({error})")
        if not worst:
            raise Unreadable(f"{path}: no instance voltages")
        drops[net] = worst
    return drops


class Level:
    def __init__(self, folder, def_path, outputs, gate_pattern, volts):
        self.design, self.masters, clock_pins, self.supplies = read_def(def_path)
        unknown = sorted({self.masters.get(instance, "?") for instance, _ in clock_pins} - outputs.keys())
        if unknown:
            raise Unreadable(f"{def_path}: no LEF for {', '.join(unknown[:5])}")
        drivers = {instance for instance, pin in clock_pins if pin in outputs[self.masters[instance]]}
        gates = {instance for instance, master in self.masters.items() if fnmatch.fnmatch(master, gate_pattern)}
        self.clock_cells = drivers | gates
        self.drops = read_drops(folder, self.supplies, volts)
        for net, drops in self.drops.items():
            if missing := sorted(self.clock_cells - drops.keys()):
                raise Unreadable(f"{folder}/{net}.voltage.csv: no voltage at clock cells {', '.join(missing[:5])}")

    def worst(self, net, instances):
        found = [(self.drops[net][name][0], name) for name in instances if name in self.drops[net]]
        return max(found) if found else (None, None)


def main():
    parser = argparse.ArgumentParser(description="Static drop at clock buffers and clock gates, per level and combined.")
    parser.add_argument("--partition", nargs=2, metavar=("IR_FOLDER", "DEF"), required=True,
                        help="the partition's ir output folder of the sign-off run, and its final DEF")
    parser.add_argument("--top", nargs=2, metavar=("IR_FOLDER", "DEF"), required=True,
                        help="the same for the top")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysis corner in volts")
    parser.add_argument("--gate", default="ICG*", help="master pattern of the clock gates")
    args = parser.parse_args()

    failures = []
    levels = {}
    try:
        outputs = output_pins(args.lef)
    except Unreadable as error:
        sys.exit(f"clock_drop: FAIL, {error}")
    for role, (folder, def_path) in (("partition", args.partition), ("top", args.top)):
        try:
            levels[role] = Level(folder, def_path, outputs, args.gate, args.supply)
        except Unreadable as error:
            failures.append(f"{role} not checked: {error}")

    # each level at virus power
    limits = {"partition": PARTITION_CLOCK_PCT, "top": TOP_CLOCK_PCT}
    for role, level in levels.items():
        print(f"{role} {level.design}: {len(level.clock_cells)} clock cells")
        for net in level.drops:
            drop, name = level.worst(net, level.clock_cells)
            if drop is None:
                failures.append(f"{role} {net}: no clock cell has a voltage")
                continue
            _, x, y = level.drops[net][name]
            verdict = "pass" if drop <= limits[role] else "FAIL"
            print(f"  {net} clock cells {drop:.3f}% at {name} ({x:g}, {y:g}), at most {limits[role]}%: {verdict}")
            if drop > limits[role]:
                failures.append(f"{role} {net} clock cells {drop:.3f}% over {limits[role]}%")

    # partition drop on top of the top's drop at the partitions' pins
    if len(levels) == 2:
        partition, top = levels["partition"], levels["top"]
        copies = [name for name, master in top.masters.items() if master == partition.design]
        if not copies:
            failures.append(f"the top holds no instance of {partition.design}")
        print(f"combined at {SCALE} times virus power over {len(copies)} copies of {partition.design}")
        for net in sorted(partition.drops.keys() & top.drops.keys()):
            at_pins, copy = top.worst(net, copies)
            if at_pins is None:
                failures.append(f"top {net}: no voltage at the partitions")
                continue
            top_clock, _ = top.worst(net, top.clock_cells)
            part_clock, _ = partition.worst(net, partition.clock_cells)
            part_any, _ = partition.worst(net, partition.drops[net])
            top_any, _ = top.worst(net, top.drops[net])
            figures = (("clock cells", SCALE * max(part_clock + at_pins, top_clock or 0), COMBINED_CLOCK_PCT),
                       ("any cell", SCALE * max(part_any + at_pins, top_any), COMBINED_ANY_PCT))
            print(f"  {net} top at the partition pins {at_pins:.3f}% ({copy})")
            for what, drop, limit in figures:
                verdict = "pass" if drop <= limit else "FAIL"
                print(f"  {net} {what} {drop:.3f}%, at most {limit}%: {verdict}")
                if drop > limit:
                    failures.append(f"combined {net} {what} {drop:.3f}% over {limit}%")
        if missing := sorted(partition.drops.keys() ^ top.drops.keys()):
            failures.append(f"supply nets in one level only: {', '.join(missing)}")

    for failure in failures:
        print(f"clock_drop: {failure}")
    print("clock_drop: FAIL" if failures else "clock_drop: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
