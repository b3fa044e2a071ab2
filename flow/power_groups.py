#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import json
import math
import sys

import unit_sizes
from unit_sizes import Failure

# groups in table order, after the macros, clock gates and registers that are found by master
GROUPS = ["clock tree", "clock gates", "registers", "SRAM macros", "hold buffers", "repair buffers", "port buffers",
          "other cells", "fill and antenna"]

# cells that the layout adds, by instance name: group, patterns
NAMED = [
    ("clock tree", ["clkbuf_*", "clkload[0-9]*", "register_clock_delay_*", "sram_clock_root_*",
                    "sram_clock_delay_*"]),
    ("hold buffers", ["hold[0-9]*"]),
    ("repair buffers", ["rebuffer[0-9]*", "fanout[0-9]*", "load_slew[0-9]*", "max_cap[0-9]*", "split[0-9]*",
                        "wire[0-9]*"]),
    ("port buffers", ["input[0-9]*", "output[0-9]*"]),
]

# rows of the unit table that are not units of the plan
OWN_ROWS = ["clock tree", "hold buffers", "repair buffers", "port buffers", "fill and antenna"]

# the same activity through sign-off's power check may give a total this much apart
REFERENCE_SHARE = 0.001

# rows of the size table that are neither units nor groups here
OTHER_ROWS = ["tie cells", "scan buffers", "spare cells"]

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]

# an instance's parts may differ from its total by this much, relative, from the printed digits alone
TOLERANCE = 1e-6

# the sums of the table must meet the total to the three decimals reported, in mW
ROUNDING_MW = 0.001


def clock_gate_masters(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens, lines = unit_sizes.liberty_tokens(text, path)
        root = unit_sizes.liberty_groups(tokens, lines, path)
        for library in root[3]:
            for cell in library[3]:
                if cell[0] == "cell" and cell[2].get("clock_gating_integrated_cell"):
                    names.add(cell[1][0])
    return names


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + COLUMNS:
            raise Failure(f"{path}:1: header {header} is not instance, cell, {', '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed figures {fields[2:]}")
            if not all(math.isfinite(figure) for figure in figures):
                raise Failure(f"{path}:{number}: figures {fields[2:]} are not finite")
            if abs(sum(figures[:3]) - figures[3]) > TOLERANCE * abs(figures[3]) + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], figures)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_total(path):
    """The design total in mW from the timer's total.txt, or from a sign-off report.json."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        figures = json.loads(text).get("figures", {})
        if "power_mw" not in figures:
            raise Failure(f"{path}: no figure power_mw")
        return float(figures["power_mw"])
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "design_mw":
            return float(fields[1])
    raise Failure(f"{path}: no line design_mw")


def is_buffer(master):
    return len(master.inputs) == 1 and len(master.outputs) == 1 and not master.sequential and not master.macro


def group_of(name, cell, masters, gates):
    if cell not in masters:
        raise Failure(f"instance {name}: master {cell} is not in the Liberty")
    master = masters[cell]
    named = next((group for group, patterns in NAMED if any(fnmatch.fnmatchcase(name, glob) for glob in patterns)),
                 None)
    if named:
        if not is_buffer(master):
            raise Failure(f"instance {name}: {cell} is no buffer or inverter, yet its name puts it in the {named}")
        return named
    if master.macro:
        return "SRAM macros"
    if cell in gates:
        return "clock gates"
    if master.sequential:
        if not master.clock_pins or not master.outputs or cell.startswith(("sg13g2_dl", "sg13g2_lat")):
            raise Failure(f"instance {name}: {cell} is sequential but neither a flop nor a clock gate")
        return "registers"
    if master.physical or master.diode:
        return "fill and antenna"
    return "other cells"


def gate_of_registers(design, groups, gates):
    """For every register the clock gate that its clock pin is reached from through buffers, or None."""
    netlist, masters = design.netlist, design.masters
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if groups.get(name) != "registers":
            continue
        clock_pins = [pin for pin in masters[cell].clock_pins if pin in pins]
        if len(clock_pins) != 1:
            raise Failure(f"register {name} ({cell}) has {len(clock_pins)} connected clock pins")
        bit = pins[clock_pins[0]][0]
        net = netlist.net(bit)
        seen = set()
        while True:
            if net in seen or net not in design.drivers:
                raise Failure(f"clock of register {name} has no driver on net {net}")
            seen.add(net)
            driver, pin = design.drivers[net]
            if not driver:
                found[name] = None
                break
            driver_cell = netlist.instances[driver][0]
            if driver_cell in gates:
                found[name] = driver
                break
            if not is_buffer(masters[driver_cell]):
                raise Failure(f"clock of register {name} passes through {driver} ({driver_cell})")
            (input_pin,) = masters[driver_cell].inputs
            net = netlist.net(netlist.instances[driver][1][input_pin][0])
    return found


def place_inferred_gates(design, gates):
    """A copy of the design in which each clock gate without a unit in its name (as synthesis names an inferred
    gate) stands in the unit of most of the registers it clocks, and the map from the new names to the old."""
    netlist, masters = design.netlist, design.masters
    entries = unit_sizes.build_unit_index()
    renamed = {}
    for name, (cell, pins) in list(netlist.instances.items()):
        if cell not in gates or unit_sizes.unit_of_cell(name.replace("\\", ""), entries)[0] is not None:
            continue
        if unit_sizes.SPARE.fullmatch(name):
            continue
        prefixes = collections.Counter()
        nets = [netlist.net(bit) for pin in masters[cell].outputs for bit in pins.get(pin, []) if bit is not None]
        while nets:
            for load, pin in design.loads.get(nets.pop(), []):
                if not load:
                    continue
                load_cell = netlist.instances[load][0]
                if is_buffer(masters[load_cell]):
                    nets += [netlist.net(bit) for output in masters[load_cell].outputs
                             for bit in netlist.instances[load][1].get(output, []) if bit is not None]
                elif masters[load_cell].sequential and pin in masters[load_cell].clock_pins:
                    parts = unit_sizes.path_parts(load.replace("\\", ""))[:-1]
                    length = unit_sizes.unit_of_path(parts, entries)[1]
                    if length:
                        prefixes[".".join(parts[:length])] += 1
        if not prefixes:
            raise Failure(f"clock gate {name} has no unit in its name and clocks no register of a unit")
        renamed[f"{prefixes.most_common(1)[0][0]}.{name.replace(chr(92), '')}"] = name
    if not renamed:
        return design, {}
    old_to_new = {old: new for new, old in renamed.items()}
    netlist.instances = {old_to_new.get(name, name): value for name, value in netlist.instances.items()}
    return unit_sizes.Design(netlist, masters), renamed


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines += [rule, ""]
    return lines


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power by cell group and by unit from an instance power table")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells or macros")
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout the table was made on")
    parser.add_argument("--power", required=True, help="instance power table (instances.tsv)")
    parser.add_argument("--total", required=True, help="total.txt of the power run or report.json of sign-off")
    parser.add_argument("--title", required=True, help="what the table is of, for the heading")
    parser.add_argument("--out", required=True, help="reStructuredText report to write")
    parser.add_argument("--reference", help="report.json of a sign-off power run of the same activity")
    args = parser.parse_args()

    try:
        masters = unit_sizes.read_liberty(args.liberty)
        gates = clock_gate_masters(args.liberty)
        rows = read_table(args.power)
        total_mw = read_total(args.total)
        design = unit_sizes.Design(unit_sizes.read_verilog(args.netlist), masters)
        design, renamed = place_inferred_gates(design, gates)
        netlist = design.netlist
        names = {renamed.get(name, name).replace("\\", ""): name for name in netlist.instances}

        # every instance of the table is in the netlist, or is a fill or antenna cell that only the layout holds
        for name, (cell, figures) in rows.items():
            if name in names:
                if netlist.instances[names[name]][0] != cell:
                    raise Failure(f"instance {name} is {cell} in the table and "
                                  f"{netlist.instances[names[name]][0]} in the netlist")
            elif cell not in masters or not (masters[cell].physical or masters[cell].diode):
                raise Failure(f"instance {name} ({cell}) of the table is not in the netlist {args.netlist}")
        missing = [name for name in names if name not in rows]
        if missing:
            raise Failure(f"{len(missing)} cells of the netlist are not in the table ({', '.join(missing[:5])})")

        groups = {name: group_of(name, cell, masters, gates) for name, (cell, figures) in rows.items()}
        by_netlist_name = {names[name]: group for name, group in groups.items() if name in names}

        # units as the size table of the plan attributes cells, macros with the unit of their wrapper
        row = unit_sizes.attribute(design)
        unit_order = [unit for unit, group, patterns in unit_sizes.UNITS]
        entries = unit_sizes.build_unit_index()
        unit = {}
        for name in rows:
            group = groups[name]
            if group in OWN_ROWS:
                unit[name] = group
            elif group == "SRAM macros":
                unit[name] = unit_sizes.unit_of_cell(name, entries)[1]
            else:
                unit[name] = row[names[name]]
            if unit[name] not in unit_order + OWN_ROWS + OTHER_ROWS:
                raise Failure(f"instance {name} falls in the row '{unit[name]}' of the size table, which has no place here")

        gate = gate_of_registers(design, by_netlist_name, gates)
        reference_mw = read_total(args.reference) if args.reference else None
    except (Failure, OSError, ValueError) as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1

    # sums
    group_sums = collections.defaultdict(lambda: [0.0] * 4)
    group_counts = collections.Counter()
    unit_sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, figures) in rows.items():
        for index, figure in enumerate(figures):
            group_sums[groups[name]][index] += figure
        group_counts[groups[name]] += 1
        unit_sums[unit[name]][groups[name]] += figures[3]
        unit_sums[unit[name]]["total"] += figures[3]
    table_mw = sum(sums[3] for sums in group_sums.values()) * 1e3
    unit_mw = sum(sums["total"] for sums in unit_sums.values()) * 1e3
    agree = abs(table_mw - total_mw) <= ROUNDING_MW and abs(unit_mw - total_mw) <= ROUNDING_MW
    print(f"power_groups: {args.power}: {len(rows)} instances, groups {table_mw:.4f} mW, units {unit_mw:.4f} mW, "
          f"total {total_mw:.4f} mW: {'PASS' if agree else 'FAIL'}")

    registers = collections.Counter()
    gated = collections.Counter()
    per_gate = collections.Counter()
    for name, source in gate.items():
        registers[row[name]] += 1
        if source:
            gated[row[name]] += 1
            per_gate[renamed.get(source, source).replace("\\", "")] += 1

    # report
    lines = [f".. written by flow/power_groups.py from {args.power}", "", args.title, "=" * len(args.title), "",
             f"Total {total_mw:.3f} mW, of which the groups below add up to {table_mw:.3f} mW.", ""]
    group_rows = []
    for group in GROUPS:
        if group_counts[group]:
            sums = group_sums[group]
            group_rows.append([group, f"{group_counts[group]:,}", *(milliwatts(value) for value in sums),
                               f"{100 * sums[3] * 1e3 / total_mw:.1f}"])
    group_rows.append(["all", f"{len(rows):,}", *(milliwatts(sum(group_sums[g][i] for g in GROUPS))
                                                  for i in range(4)), "100.0"])
    lines += ["By group", "--------", ""]
    lines += table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], group_rows)

    unit_columns = ["clock gates", "registers", "SRAM macros", "other cells"]
    unit_rows = []
    for name in unit_order + OWN_ROWS + OTHER_ROWS:
        if name in unit_sums:
            sums = unit_sums[name]
            breakdown = [milliwatts(sums[column]) if name in unit_order else "" for column in unit_columns]
            unit_rows.append([name, *breakdown, milliwatts(sums["total"])])
    lines += ["By unit", "-------", ""]
    lines += table(["unit", "clock gates mW", "registers mW", "macros mW", "other mW", "total mW"], unit_rows)

    register_rows = []
    for name in unit_order:
        if registers[name]:
            register_rows.append([name, f"{registers[name]:,}", f"{gated[name]:,}",
                                  f"{100 * gated[name] / registers[name]:.0f}"])
    register_rows.append(["all", f"{sum(registers.values()):,}", f"{sum(gated.values()):,}",
                          f"{100 * sum(gated.values()) / max(sum(registers.values()), 1):.0f}"])
    lines += ["Registers behind a clock gate", "-----------------------------", ""]
    lines += table(["unit", "registers", "behind a gate", "%"], register_rows)
    lines += table(["clock gate", "registers"], [[name, f"{count:,}"] for name, count in sorted(per_gate.items())])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_groups: wrote {args.out}")

    close = True
    if reference_mw is not None:
        difference = total_mw - reference_mw
        close = abs(difference) <= REFERENCE_SHARE * reference_mw
        print(f"power_groups: {total_mw:.4f} mW against {reference_mw:.4f} mW of sign-off, {difference:+.4f} mW "
              f"({100 * difference / reference_mw:+.3f}%): {'PASS' if close else 'FAIL'}")
    return 0 if agree and close else 1


if __name__ == "__main__":
    sys.exit(main())
