#!/usr/bin/env python3
"""Compare DSB's timing model with flat timing of its routed layout, port group by port group."""

import argparse
import re
import sys

# Port groups, in the order of the report. Every port falls in exactly one.
# The clock pins carry no figure of their own, and test_mode, scan_en and the
# resets are static or asynchronous in the models, so they have none either.
GROUPS = [
    ("transport inputs, west", r"trn_", "input"),
    ("transport outputs, west", r"trn_", "output"),
    ("link 0 and 1 inputs, north", r"lnk[01]_", "input"),
    ("link 0 and 1 outputs, north", r"lnk[01]_", "output"),
    ("link 2 and 3 inputs, south", r"lnk[23]_", "input"),
    ("link 2 and 3 outputs, south", r"lnk[23]_", "output"),
    ("command inputs, east", r"cmd_", "input"),
    ("command outputs, east", r"cmd_", "output"),
    ("ring inputs, east", r"ring_", "input"),
    ("ring outputs, east", r"ring_", "output"),
    ("phase outputs, east", r"phase_", "output"),
    ("scan inputs, east", r"scan_in\[", "input"),
    ("scan outputs, east", r"scan_out\[", "output"),
    ("static and asynchronous inputs", r"(test_mode|scan_en|rst_n|rst_ring_n)$", "input"),
    ("clocks", r"clk_(core|ring)$", "input"),
]
UNTIMED = {"static and asynchronous inputs", "clocks"}
FIGURES = {"input": ("setup", "hold"), "output": ("max", "min")}

NUMBER = r"(-?\d+\.\d+|-)"
PORT_LINE = re.compile(rf"port (\d+(?:\.\d+)?:\d+(?:\.\d+)?) (\S+) (input|output) (\S+) {NUMBER} {NUMBER} (sram|-)$")
SIDE_LINE = re.compile(r"side (flat|model)$")


class CheckError(Exception):
    pass


def read_figures(path, side):
    """{(condition, port): (direction, clock, late, early, note)} from one side's file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not lines or not SIDE_LINE.match(lines[0]) or lines[0].split()[1] != side:
        raise CheckError(f"{path}: not the {side} side's figures")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        match = PORT_LINE.match(line)
        if match:
            condition, port, direction, clock, late, early, note = match.groups()
            value = lambda text: None if text == "-" else float(text)
            if (condition, port) in figures:
                raise CheckError(f"{path}:{number}: {port} a second time at {condition}")
            figures[(condition, port)] = (direction, clock, value(late), value(early), note)
            continue
        raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not figures:
        raise CheckError(f"{path}: no port figures")
    return figures


def group_of(port, direction):
    found = [name for name, pattern, kind in GROUPS if kind == direction and re.match(pattern, port)]
    if len(found) != 1:
        raise CheckError(f"{port} ({direction}) is in {len(found)} port groups")
    return found[0]


def wrapper(netlist, output):
    """A top module with the block's ports, for reading the block as its model."""
    header, declarations = [], []
    with open(netlist) as text:
        for line in text:
            stripped = line.strip()
            if re.match(r"(input|output|inout)\b", stripped):
                declarations.append(stripped)
            elif declarations:
                break
            else:
                header.append(line)
    match = re.match(r"\s*module dsb \((.*?)\);", "".join(header), re.S)
    if not match:
        raise CheckError(f"{netlist}: no module dsb at its start")
    ports = [name.strip() for name in match.group(1).split(",")]
    if len(declarations) != len(ports):
        raise CheckError(f"{netlist}: {len(ports)} ports but {len(declarations)} declarations")
    with open(output, "w") as out:
        out.write(f"module dsb_check ({', '.join(ports)});\n")
        out.writelines(f"  {line}\n" for line in declarations)
        connections = ", ".join(f".{port}({port})" for port in ports)
        out.write(f"  dsb u_dsb ({connections});\n")
        out.write("endmodule\n")


def compare(args):
    flat = read_figures(args.flat, "flat")
    model = read_figures(args.model, "model")
    untimed = re.compile(args.untimed) if args.untimed else None
    missing = sorted(set(flat) ^ set(model))
    if missing:
        condition, port = missing[0]
        where = "model" if (condition, port) in flat else "flat timing"
        raise CheckError(f"{len(missing)} ports missing, first {port} at {condition} in the {where}")

    conditions = sorted({condition for condition, _ in flat}, key=lambda c: float(c.split(":")[0]))
    misses = []
    print(f"Model check: {args.title}")
    print(f"tolerance {args.setup_tolerance:.1f} ps for setup and latest clock to output, "
          f"{args.hold_tolerance:.1f} ps for hold and earliest")
    print("model minus flat timing, in ps; * marks a group with ports on an SRAM path, "
          "whose figures are estimates")
    for condition in conditions:
        transition, load = condition.split(":")
        print(f"\ninput transition {transition} ps, output load {load} fF")
        print(f"{'port group':32} {'ports':>5}  {'setup/max':>10} {'hold/min':>10}  worst port")
        rows = {}
        for (where, port), (direction, clock, late, early, note) in flat.items():
            if where != condition:
                continue
            group = group_of(port, direction)
            row = rows.setdefault(group, {"ports": 0, "sram": 0, "late": None, "early": None})
            row["ports"] += 1
            row["sram"] += note == "sram"
            model_direction, model_clock, model_late, model_early, _ = model[(condition, port)]
            if (model_direction, model_clock) != (direction, clock):
                misses.append(f"{port}: {model_direction} on {model_clock} in the model, "
                              f"{direction} on {clock} flat")
                continue
            for index, (name, flat_value, model_value) in enumerate(
                    zip(FIGURES[direction], (late, early), (model_late, model_early))):
                key = ("late", "early")[index]
                if group in UNTIMED or (untimed and untimed.match(port)):
                    if flat_value is not None or model_value is not None:
                        misses.append(f"{port}: {name} figure at {condition} on a pin that should have none")
                    continue
                if flat_value is None:
                    misses.append(f"{port}: no {name} path in flat timing at {condition}")
                    continue
                if model_value is None:
                    misses.append(f"{port}: no {name} arc in the model at {condition}")
                    continue
                difference = model_value - flat_value
                tolerance = args.setup_tolerance if key == "late" else args.hold_tolerance
                if abs(difference) > tolerance:
                    misses.append(f"{port}: {name} {model_value:.2f} in the model, "
                                  f"{flat_value:.2f} flat at {condition}")
                if row[key] is None or abs(difference) > abs(row[key][0]):
                    row[key] = (difference, port, name)
        for group, _, direction in GROUPS:
            if group not in rows:
                continue
            row = rows[group]
            cells = [f"{row[key][0]:+10.2f}" if row[key] else f"{'-':>10}" for key in ("late", "early")]
            worst = max((row[key] for key in ("late", "early") if row[key]), key=lambda r: abs(r[0]),
                        default=None)
            mark = "*" if row["sram"] else " "
            label = f"{group}{mark}"
            print(f"{label:32} {row['ports']:5d}  {cells[0]} {cells[1]}  "
                  f"{worst[1] + ' (' + worst[2] + ')' if worst else '-'}")

    for miss in misses[:args.show]:
        print(f"miss: {miss}")
    if misses:
        print(f"MODEL CHECK FAIL: {len(misses)} misses")
        return 1
    print("MODEL CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper", help="write the top module that holds the model")
    make_wrapper.add_argument("netlist")
    make_wrapper.add_argument("output")
    check = commands.add_parser("compare", help="compare the two sides' figures")
    check.add_argument("--setup-tolerance", type=float, required=True,
                       help="largest difference of setup and latest clock to output, ps")
    check.add_argument("--hold-tolerance", type=float, required=True,
                       help="largest difference of hold and earliest clock to output, ps")
    check.add_argument("--title", default="")
    check.add_argument("--show", type=int, default=20, help="misses to list")
    check.add_argument("--untimed", help="ports that the mode's models leave out, as a regular expression")
    check.add_argument("flat")
    check.add_argument("model")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            wrapper(args.netlist, args.output)
            return 0
        return compare(args)
    except CheckError as error:
        print(f"MODEL CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
