#!/usr/bin/env python3

import argparse
import itertools
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LIBRARY = "sg13g2_stdcell"


# sign-off times with the flow platform's copy of the kit's Liberty, so the list is made from that copy
def kit_liberty(folder, corner):
    return os.path.join(folder, f"{LIBRARY}_{corner}.lib")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def matching_brace(text, start):
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"' and text[index - 1] != "\\":
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in Liberty")


def cell_spans(text):
    """Yields (name, start, end) of every cell group, end just past its closing brace."""
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, flags=re.M):
        end = matching_brace(text, match.end() - 1) + 1
        yield match.group(1), match.start(), end


def groups(body, kind):
    """Yields (argument, body) of the groups of one kind directly inside body."""
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        end = matching_brace(body, match.end() - 1)
        yield match.group(1).strip().strip('"'), body[match.end():end]
        position = end + 1


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The text of a group without its nested groups."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        own = top_level(body)
        self.area = float(attribute(own, "area") or 0)
        self.clock_gate = attribute(own, "clock_gating_integrated_cell") is not None
        self.latch = re.search(r"\blatch\s*\(", body) is not None
        self.flop = re.search(r"\bff\s*\(", body) is not None
        self.pins = {}
        for pin, pin_body in groups(body.split("test_cell")[0], "pin"):
            pin_own = top_level(pin_body)
            self.pins[pin] = {
                "direction": attribute(pin_own, "direction"),
                "function": attribute(pin_own, "function"),
                "three_state": attribute(pin_own, "three_state"),
                "body": pin_body,
            }

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "input"]

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] in ("output", "inout")]

    def drive(self):
        match = re.search(r"_(\d+)$", self.name)
        return int(match.group(1)) if match else None

    def intrinsic_delay(self, output):
        """Mean of rise and fall delay at the smallest slew and load of the tables."""
        values = []
        for kind in ("cell_rise", "cell_fall"):
            for _, table in groups(self.pins[output]["body"], kind):
                first = re.search(r"values\s*\(\s*\\?\s*\"\s*([-\d.eE+]+)", table)
                if first:
                    values.append(float(first.group(1)))
        return sum(values) / len(values) if values else None


def evaluate(function, values):
    """Evaluates a Liberty function string for one assignment of its inputs."""
    expression = function.replace("'", " NOTPOST ")
    tokens = re.findall(r"[A-Za-z_][\w]*|[!&|*+^()]|NOTPOST|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("|", "+"):
            take()
            value = parse_xor() | value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value &= parse_unary()
        return value

    def parse_unary():
        if peek() == "!":
            take()
            return 1 - parse_unary()
        value = parse_atom()
        while peek() == "NOTPOST":
            take()
            value = 1 - value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {function}")
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"bad function {function}")
    return result


def truth_table(function, inputs):
    return tuple(evaluate(function, dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs)))


def is_four_input_nand_or_nor(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 4 or len(outputs) != 1 or cell.latch or cell.flop:
        return None
    function = cell.pins[outputs[0]]["function"]
    if not function:
        return None
    table = truth_table(function, inputs)
    rows = list(itertools.product((0, 1), repeat=4))
    if table == tuple(0 if all(row) else 1 for row in rows):
        return "four-input NAND"
    if table == tuple(0 if any(row) else 1 for row in rows):
        return "four-input NOR"
    return None


def is_four_to_one_mux(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 6 or len(outputs) != 1 or cell.latch or cell.flop:
        return False
    function = cell.pins[outputs[0]]["function"]
    if not function:
        return False
    for selects in itertools.permutations(inputs, 2):
        data = [pin for pin in inputs if pin not in selects]
        chosen = set()
        works = True
        for select_bits in itertools.product((0, 1), repeat=2):
            follower = None
            for candidate in data:
                follows = True
                for data_bits in itertools.product((0, 1), repeat=4):
                    values = dict(zip(selects, select_bits))
                    values.update(zip(data, data_bits))
                    if evaluate(function, values) != values[candidate]:
                        follows = False
                        break
                if follows:
                    follower = candidate
                    break
            if follower is None or follower in chosen:
                works = False
                break
            chosen.add(follower)
        if works:
            return True
    return False


def is_plain_buffer(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.latch or cell.flop:
        return False
    data = cell.pins[outputs[0]]
    return data["function"] == inputs[0] and not data["three_state"]


def classify(cells):
    """Returns {cell: reason} for every cell that the approved list removes."""
    removed = {}
    for cell in cells.values():
        if any(data["three_state"] for data in cell.pins.values()):
            removed[cell.name] = "tri-state driver"
        elif cell.latch and not cell.clock_gate:
            removed[cell.name] = "latch"
        elif is_four_input_nand_or_nor(cell):
            removed[cell.name] = is_four_input_nand_or_nor(cell)
        elif is_four_to_one_mux(cell):
            removed[cell.name] = "4:1 mux"
        elif cell.drive() == 16:
            removed[cell.name] = "x16 drive"

    # delay cells are buffers far slower than the plain buffer of the same drive
    buffers = {cell.name: cell.intrinsic_delay(cell.outputs()[0]) for cell in cells.values() if is_plain_buffer(cell)}
    fastest = min(delay for delay in buffers.values() if delay is not None)
    delays = {name: delay for name, delay in buffers.items() if delay is not None and delay > 2.0 * fastest}
    if delays:
        shortest = min(delays, key=delays.get)
        for name in sorted(delays):
            if name != shortest and name not in removed:
                removed[name] = f"delay cell ({delays[name]:.3f} ns, longer than {shortest} at {delays[shortest]:.3f} ns)"
    return removed, sorted(delays)


def write_filtered(text, removed, path):
    spans = [(start, end) for name, start, end in cell_spans(text) if name in removed]
    out = []
    position = 0
    for start, end in spans:
        out.append(text[position:start])
        position = end
        while position < len(text) and text[position] in " \t":
            position += 1
        if position < len(text) and text[position] == "\n":
            position += 1
    out.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(out))


def main():
    parser = argparse.ArgumentParser(description="filtered Liberty, don't-use list and report of the approved cell list")
    parser.add_argument("--out", required=True, help="folder for the filtered Liberty files and lists")
    default_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    parser.add_argument("--liberty", default=default_folder, help="folder of the kit's standard-cell Liberty files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    decisions = {}
    kept_by_corner = {}
    for corner in CORNERS:
        source = kit_liberty(args.liberty, corner)
        with open(source) as handle:
            text = handle.read()
        cells = {}
        clean = strip_comments(text)
        for name, start, end in cell_spans(clean):
            cells[name] = Cell(name, clean[start:end])
        if not cells:
            sys.exit(f"cell_list: no cells in {source}")
        removed, delay_cells = classify(cells)
        decisions[corner] = (removed, delay_cells, source)
        kept_by_corner[corner] = sorted(set(cells) - set(removed))
        write_filtered(text, removed, os.path.join(args.out, f"{LIBRARY}_{corner}.lib"))

    # every corner must remove the same cells
    reference = set(decisions[CORNERS[0]][0])
    for corner in CORNERS[1:]:
        if set(decisions[corner][0]) != reference:
            sys.exit(f"cell_list: {corner} removes {sorted(set(decisions[corner][0]) ^ reference)} unlike {CORNERS[0]}")
    if set(kept_by_corner[corner]) != set(kept_by_corner[CORNERS[0]]):
        sys.exit("cell_list: the corners' libraries hold different cells")

    removed, delay_cells, source = decisions[CORNERS[0]]
    kept = kept_by_corner[CORNERS[0]]
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(removed)))
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in kept))

    lines = [
        "Approved cell list",
        "==================",
        "",
        f"Generated by flow/cell_list.py from {os.path.dirname(source)} for the corners {', '.join(CORNERS)}.",
        f"The kit holds {len(kept) + len(removed)} cells, of which {len(removed)} are removed and {len(kept)} stay.",
        f"Delay cells found by their timing: {', '.join(delay_cells)}.",
        "",
        "Removed cells",
        "-------------",
        "",
    ]
    width = max(len(name) for name in removed)
    lines.append(f"{'=' * width}  {'=' * 60}")
    lines.append(f"{'cell':<{width}}  reason")
    lines.append(f"{'=' * width}  {'=' * 60}")
    for name in sorted(removed):
        lines.append(f"{name:<{width}}  {removed[name]}")
    lines.append(f"{'=' * width}  {'=' * 60}")
    lines.append("")
    with open(os.path.join(args.out, "cell_list_report.rst"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_list: removed {len(removed)} of {len(kept) + len(removed)} cells, wrote {args.out}")


if __name__ == "__main__":
    main()
