#!/usr/bin/env python3
"""Copy a Liberty model with one arc moved, for the model check to catch."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="for example hold_rising")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of the arc")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    start = text.find(f'pin("{args.pin}") {{')
    if start < 0:
        sys.exit(f"{args.source}: no pin {args.pin}")
    end = text.find("\n    pin(", start + 1)
    pin = text[start:end]

    # the arc's timing group runs from its 'timing() {' to the next one or the pin's end
    kind = pin.find(f"timing_type : {args.timing_type};")
    if kind < 0:
        sys.exit(f"{args.pin}: no {args.timing_type} arc")
    group_start = pin.rfind("timing() {", 0, kind)
    group_end = pin.find("timing() {", kind)
    group_end = len(pin) if group_end < 0 else group_end
    group = pin[group_start:group_end]

    def moved(match):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + args.shift:g}",
                      match.group(0))

    changed = re.sub(r"values\((.*?)\);", moved, group, flags=re.S)
    if changed == group:
        sys.exit(f"{args.pin}: no values in its {args.timing_type} arc")
    pin = pin[:group_start] + changed + pin[group_end:]
    with open(args.output, "w") as out:
        out.write(text[:start] + pin + text[end:])


if __name__ == "__main__":
    main()
