#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="one file of the kit's cell models for every threshold voltage")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT behavioural models")
    parser.add_argument("--delay-ns", type=float, default=0.01, help="output delay of flops and latches")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    folder = Path(options.kit)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        print(f"FAIL cell models: missing in {folder}: {missing or 'RVT model files'}", file=sys.stderr)
        return 1

    # Flops and latches get a small output delay. With none, a flop behind a
    # deeper branch of the clock tree can take its neighbour's new value in
    # the same time step.
    storage_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
    delayed = rf"\1buf #({options.delay_ns}) (\2, \3);"

    text = "".join(path.read_text() for path in sources)
    text = storage_output.sub(delayed, text)
    if not storage_output.search("".join(path.read_text() for path in sources)):
        print("FAIL cell models: no flop output found to delay", file=sys.stderr)
        return 1

    # the primitives are guarded, so each flavour can repeat them
    copies = [text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in FLAVOURS]
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text("\n".join(copies))
    modules = sum(len(re.findall(r"^module ", copy, re.MULTILINE)) for copy in copies)
    print(f"cell models: {modules} modules in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
