#!/usr/bin/env python3

import argparse
import csv
import re
import sys

# exit codes: 1 the pin order and the abstract differ, 2 the check could not run
DIFFERENT = 1
CANNOT_RUN = 2

EDGES = ("south", "east", "north", "west")
BLOCKED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
TOLERANCE_UM = 0.0015


class CannotRun(Exception):
    pass


def read_lef(path):
    """Returns the outline, the pins {name: (use, [(layer, x0, y0, x1, y1)])} and the obstruction layers."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.S | re.M)
    if not macro:
        raise CannotRun(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", body, flags=re.M)
    if not size:
        raise CannotRun(f"{path}: MACRO {macro.group(1)} has no SIZE")
    outline = (float(size.group(1)), float(size.group(2)))

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, flags=re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(pin_body))
        if not pins[name][1]:
            raise CannotRun(f"{path}: pin {name} has no shape")
    if not pins:
        raise CannotRun(f"{path} holds no PIN")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    blocked = {layer for layer, *_ in shapes(obstruction.group(1))} if obstruction else set()
    return outline, pins, blocked, text


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise CannotRun(f"unreadable shape '{line.strip()}'")
            found.append((layer, *map(float, words[1:])))
    return found


def placement(shape, outline):
    """Edge, position along it and layer of a pin shape, as the pin order gives them."""
    layer, x0, y0, x1, y1 = shape
    width, height = outline
    distances = {"south": y0, "east": width - x1, "north": height - y1, "west": x0}
    edge = min(EDGES, key=lambda name: distances[name])
    position = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    return edge, position, layer


def read_pin_order(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["edge", "position_um", "pin", "layer"]:
        raise CannotRun(f"{path}: expected the header edge,position_um,pin,layer")
    order = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[0] not in EDGES:
            raise CannotRun(f"{path}: unreadable row {number}: {','.join(row)}")
        edge, position, name, layer = row
        if name in order:
            raise CannotRun(f"{path}: pin {name} is listed twice")
        try:
            order[name] = (edge, float(position), layer)
        except ValueError:
            raise CannotRun(f"{path}: unreadable position in row {number}: {position}")
    if not order:
        raise CannotRun(f"{path} lists no pin")
    return order


def main():
    parser = argparse.ArgumentParser(description="compares the pin order for integration with the block's LEF abstract")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("pin_order", help="pin order file (edge,position_um,pin,layer)")
    args = parser.parse_args()

    try:
        outline, pins, blocked, text = read_lef(args.lef)
        order = read_pin_order(args.pin_order)
    except (OSError, CannotRun) as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return CANNOT_RUN

    faults = []
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(order)):
        faults.append(f"{name} is in the abstract but not in the pin order")
    for name in sorted(set(order) - set(signals)):
        faults.append(f"{name} is in the pin order but not in the abstract")
    for name in sorted(set(order) & set(signals)):
        edge, position, layer = order[name]
        found = [placement(shape, outline) for shape in signals[name]]
        if not any(side == edge and abs(at - position) <= TOLERANCE_UM and on == layer for side, at, on in found):
            side, at, on = found[0]
            faults.append(f"{name}: pin order {edge} {position:.3f} um on {layer}, abstract {side} {at:.3f} um on {on}")

    # supplies on TopMetal1 alone, TopMetal2 free for the chip
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][0] != use:
            faults.append(f"the abstract has no {use} pin {name}")
        elif {shape[0] for shape in pins[name][1]} != {SUPPLY_LAYER}:
            faults.append(f"{name} has shapes off {SUPPLY_LAYER}")
    if blocked != BLOCKED_LAYERS:
        faults.append(f"obstructions on {' '.join(sorted(blocked))}, expected {' '.join(sorted(BLOCKED_LAYERS))}")
    if re.search(rf"\bLAYER\s+{FREE_LAYER}\b", text):
        faults.append(f"the abstract has a shape on {FREE_LAYER}")

    for fault in faults[:20]:
        print(f"check_pins: {fault}", file=sys.stderr)
    if faults:
        print(f"check_pins: FAIL, {len(faults)} differences between {args.pin_order} and {args.lef}")
        return DIFFERENT
    print(f"check_pins: PASS, {len(order)} signal pins of {args.pin_order} as in {args.lef} "
          f"({outline[0]:.2f} x {outline[1]:.2f} um, supplies on {SUPPLY_LAYER})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
