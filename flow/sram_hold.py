#!/usr/bin/env python3
"""Works out from the Liberty views how much earlier the SRAM clock pins must be clocked than the registers."""

import argparse
import bisect
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    length = len(text)
    word = re.compile(r"\s*([A-Za-z_][\w.\[\]:]*)\s*")
    root = Group("root", "")
    stack = [root]
    while position < length:
        while position < length and (text[position].isspace() or text[position] == ";"):
            position += 1
        if position >= length:
            break
        if text[position] == "}":
            stack.pop()
            position += 1
            continue
        match = word.match(text, position)
        if not match:
            raise ValueError(f"liberty: cannot read near {text[position:position + 40]!r}")
        name = match.group(1)
        position = match.end()
        if position < length and text[position] == ":":
            end = position + 1
            while end < length and text[end] not in ";\n":
                if text[end] == '"':
                    end = text.index('"', end + 1)
                end += 1
            stack[-1].attributes[name] = text[position + 1:end].strip().strip('"')
            position = end + 1
        elif position < length and text[position] == "(":
            depth = 0
            end = position
            while True:
                if text[end] == "(":
                    depth += 1
                elif text[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif text[end] == '"':
                    end = text.index('"', end + 1)
                end += 1
            args = text[position + 1:end]
            position = end + 1
            while position < length and text[position] in " \t":
                position += 1
            if position < length and text[position] == "{":
                group = Group(name, args.strip().strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
        else:
            raise ValueError(f"liberty: unexpected text after {name!r}")
    return root


def numbers(raw):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", raw)]


def lookup(table, templates, first, second=None):
    """Bilinear lookup, in the order of the template's variables; values past the ends are extrapolated."""
    template = templates.get(table.args, {})
    index_1 = numbers(table.attributes.get("index_1", template.get("index_1", "")))
    index_2 = numbers(table.attributes.get("index_2", template.get("index_2", "")))
    values = numbers(table.attributes["values"])
    if not index_2:
        return interpolate(index_1, values, first)
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    step = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    x0, x1 = index[step - 1], index[step]
    y0, y1 = values[step - 1], values[step]
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


def library_of(path):
    with open(path) as handle:
        root = parse(handle.read())
    library = root.named("library")[0]
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.args] = group.attributes
    return library, templates


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            # some views put a bus's timing beside its pin group
            yield group
            for pin in group.named("pin"):
                yield pin


def sram_hold(path, clock_slew, data_slew):
    """Largest hold requirement of the inputs of every cell in the file, functional and BIST, against their own clock."""
    library, templates = library_of(path)
    worst = (float("-inf"), "")
    for cell in library.named("cell"):
        for pin in pins_of(cell):
            for timing in pin.named("timing"):
                if timing.attributes.get("timing_type") != "hold_rising":
                    continue
                for table in timing.named("rise_constraint") + timing.named("fall_constraint"):
                    value = lookup(table, templates, clock_slew, data_slew)
                    if value > worst[0]:
                        worst = (value, f"{cell.args}/{pin.args}")
    return worst


def clock_to_output(path, cells, clock_slew, load):
    """Shortest clock-to-output delay of the given flops."""
    library, templates = library_of(path)
    least = (float("inf"), "")
    for cell in library.named("cell"):
        if cell.args not in cells:
            continue
        for pin in pins_of(cell):
            for timing in pin.named("timing"):
                if timing.attributes.get("timing_type") != "rising_edge":
                    continue
                for table in timing.named("cell_rise") + timing.named("cell_fall"):
                    value = lookup(table, templates, clock_slew, load)
                    if value < least[0]:
                        least = (value, f"{cell.args}/{pin.args}")
    return least


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=4, metavar=("NAME", "CELLS_LIB", "MARGIN_NS", "SLEW_NS"),
                        required=True, help="corner name, the standard-cell Liberty, hold margin and clock slew")
    parser.add_argument("--sram", action="append", nargs=2, metavar=("NAME", "LIB"), required=True,
                        help="corner name and an SRAM Liberty of that corner")
    parser.add_argument("--flops", required=True, help="file with one approved cell a line; the flops are taken")
    parser.add_argument("--load", type=float, default=0.002, help="least load on a launching flop, pF")
    args = parser.parse_args()

    try:
        with open(args.flops) as handle:
            flops = {name.strip() for name in handle if re.match(r"sg13g2_s?df", name.strip())}
        if not flops:
            print(f"sram_hold: {args.flops} lists no flop", file=sys.stderr)
            return 2
        for name, cells_lib, margin, slew in args.corner:
            slew = float(slew)
            hold = max(sram_hold(path, slew, slew) for corner, path in args.sram if corner == name)
            launch = clock_to_output(cells_lib, flops, slew, args.load)
            if hold[1] == "" or launch[1] == "":
                print(f"sram_hold: corner {name} has no hold check or no flop", file=sys.stderr)
                return 2
            offset = hold[0] + float(margin) - launch[0]
            print(f"{name} {offset:.4f} {hold[0]:.4f} {hold[1]} {launch[0]:.4f} {launch[1]}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"sram_hold: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
