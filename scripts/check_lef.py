#!/usr/bin/env python3
"""Check DSB's LEF abstract against the pin order and the final layout's die."""

import argparse
import re
import sys

# Sides of the outline, the layer of their pins, and how the pin order runs
# along them: west and east from north to south, north and south from west
# to east.
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = "M8"


def read_lef(path):
    size, pins, obstructions = None, {}, set()
    pin, layer, in_obs, use = None, None, False, {}
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "USE" and pin:
            use[pin] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin:
            box = [float(value) for value in words[1:5]]
            pins[pin].append((layer, box))
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins, obstructions, use


def read_die(path):
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{path}: no DIEAREA")


def read_order(path):
    order = {side: [] for side in PIN_LAYERS}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in order:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        order[words[0]].append(words[2])
    return order


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(edges, key=edges.get)
    return side if edges[side] < 1e-3 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    parser.add_argument("def_file", help="the final layout, for the die")
    args = parser.parse_args()

    (width, height), pins, obstructions, use = read_lef(args.lef)
    die = read_die(args.def_file)
    order = read_order(args.pin_order)
    faults = []

    if abs(width - die[0]) > 1e-3 or abs(height - die[1]) > 1e-3:
        faults.append(f"SIZE {width} x {height} is not the die's {die[0]} x {die[1]}")

    # signal pins: side, layer and order along the side
    placed = {side: [] for side in PIN_LAYERS}
    for side, names in order.items():
        for name in names:
            shapes = pins.get(name)
            if not shapes:
                faults.append(f"{name}: no pin in the LEF")
                continue
            layer, box = shapes[0]
            found = side_of(box, width, height)
            if found != side or len(shapes) != 1:
                faults.append(f"{name}: on {found or 'no edge'} with {len(shapes)} shapes, not on {side}")
                continue
            if layer != PIN_LAYERS[side]:
                faults.append(f"{name}: on {layer}, not {PIN_LAYERS[side]}")
            along = -(box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            placed[side].append((along, name))
    for side, names in order.items():
        built = [name for _, name in sorted(placed[side])]
        expected = [name for name in names if name in built]
        for index, (got, want) in enumerate(zip(built, expected)):
            if got != want:
                faults.append(f"{side}: pin {index + 1} is {got}, the pin order gives {want}")
                break

    ordered = {name for names in order.values() for name in names}
    supplies = [name for name in pins if use.get(name) in ("POWER", "GROUND")]
    extra = sorted(set(pins) - ordered - set(supplies))
    if extra:
        faults.append(f"{len(extra)} pins not in the pin order, first {extra[0]}")

    # supply pins on M8 only, and obstructions over every signal layer
    for kind in ("POWER", "GROUND"):
        named = [name for name in supplies if use[name] == kind]
        if len(named) != 1:
            faults.append(f"{len(named)} {kind.lower()} pins")
    for name in supplies:
        layers = {layer for layer, _ in pins[name]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{name}: shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")

    for fault in faults[:20]:
        print(f"lef: {fault}")
    if faults:
        print(f"LEF CHECK FAIL: {len(faults)} faults")
        return 1
    counts = ", ".join(f"{len(placed[side])} {side}" for side in PIN_LAYERS)
    print(f"LEF CHECK PASS: {width} x {height} um, pins {counts}, "
          f"{' '.join(sorted(supplies))} on {SUPPLY_LAYER}, obstructions on {len(obstructions)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
