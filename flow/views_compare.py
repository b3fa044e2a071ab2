#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
INPUT_CHECKS = ("setup", "hold")
OUTPUT_CHECKS = ("late", "early")
# commands of the mode's constraints that the comparison replaces with its own port delays
REPLACED = ("current_design", "set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_driving_cell",
            "set_input_transition")


def liberty_pins(path):
    """Yields (pin, direction, related clocks) of the one cell of a timing model."""
    text = Path(path).read_text()
    for block in re.split(r"\n\s*pin\s*\(", text)[1:]:
        name = re.match(r'\s*"?([^")]+)"?\s*\)', block).group(1)
        body = block.split("\n    }\n", 1)[0]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body).group(1)
        clocks = sorted(set(re.findall(r'related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*'
                                       r'(?:setup_rising|hold_rising|rising_edge)', body)))
        yield name, direction, clocks


def commands(path):
    """Commands of an SDC file, with continued lines joined."""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    return [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pins = list(liberty_pins(args.liberty))
    if not pins:
        sys.exit(f"views_compare: no pin in {args.liberty}")

    # port arcs of the model, each timed with no delay outside the block
    arcs = [(name, direction, clock) for name, direction, clocks in pins for clock in clocks]
    if not arcs:
        sys.exit(f"views_compare: no port arc in {args.liberty}")
    with open(out / "arcs.tsv", "w", newline="") as handle:
        csv.writer(handle, delimiter="\t").writerows(arcs)
    delays = []
    for name, direction, clocks in pins:
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for index, clock in enumerate(clocks):
            extra = " -add_delay" if index else ""
            delays.append(f"{command} 0 -clock [get_clocks {{{clock}}}]{extra} [get_ports {{{name}}}]")

    # A bound that ignores clock latency has no counterpart in a model, whose arcs all start at the clock pin, so
    # the bounds on the reset and scan ports and between the clocks are left out, and the clocks kept apart.
    kept = [line for line in commands(args.sdc) if line.split()[0] not in REPLACED + ("set_max_delay",)]
    clocks = re.findall(r"^create_clock\s.*?-name\s+(\S+)", "\n".join(kept), flags=re.M)
    if len(clocks) < 2:
        sys.exit(f"views_compare: expected two clocks in {args.sdc}")
    groups = [f"set_clock_groups -asynchronous {' '.join(f'-group [get_clocks {{{clock}}}]' for clock in clocks)}"]
    (out / "compare.sdc").write_text("\n".join(kept + groups + delays) + "\n")

    # wrapper that holds the model as its one instance
    directions = {}
    widths = {}
    for name, direction, _ in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        directions[base] = direction
        if match:
            widths[base] = max(widths.get(base, 0), int(match.group(2)) + 1)
    buses = list(directions)
    ports = [f"  {directions[base]} {f'[{widths[base] - 1}:0] ' if base in widths else ''}{base};" for base in buses]
    lines = [f"module {args.cell}_wrapper ({', '.join(buses)});", *ports,
             f"  {args.cell} block ({', '.join(f'.{base}({base})' for base in buses)});", "endmodule"]
    (out / "wrapper.v").write_text("\n".join(lines) + "\n")
    print(f"views_compare: {len(arcs)} port arcs of {len(pins)} pins in {args.liberty}")


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            port, clock, check, value, period, latency = row
            figures[(port, clock, check)] = (None if value == "none" else float(value), float(period),
                                             None if latency == "none" else float(latency))
    return figures


def port_figure(check, value, period):
    """Setup and hold of an input, relative to the clock at the block's pin, or its clock to output."""
    if check == "setup":
        return period - value
    if check == "hold":
        return -value
    return value


def signed(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def report(args):
    folder = Path(args.dir)
    failed = False
    for corner in CORNERS:
        try:
            block = read_figures(folder / f"block_{corner}.tsv")
            model = read_figures(folder / f"model_{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"views_compare: {error}", file=sys.stderr)
            failed = True
            continue
        for label, checks in (("input", INPUT_CHECKS), ("output", OUTPUT_CHECKS)):
            for check in checks:
                keys = [key for key in block if key[2] == check]
                missing = [key for key in keys if (block[key][0] is None) != (model.get(key, (None,))[0] is None)]
                pairs = [(model[key][0] - block[key][0], key) for key in keys
                         if block[key][0] is not None and model.get(key, (None,))[0] is not None]
                if check in INPUT_CHECKS:
                    pairs = [(-difference, key) for difference, key in pairs]
                name = f"{corner:<5} {label} {check}"
                if not pairs or missing:
                    print(f"{name:<19} {len(pairs)} arcs timed on both sides, {len(missing)} on one side only")
                    failed = True
                    continue
                values = [port_figure(check, block[key][0], block[key][1]) for _, key in pairs]
                worst = max(pairs, key=lambda pair: abs(pair[0]))
                print(f"{name:<19} {len(pairs):>3} arcs, block {signed(min(values))} to {signed(max(values))} ns, "
                      f"model - block {signed(min(pairs)[0])} to {signed(max(pairs)[0])} ns"
                      + (f", most at {worst[1][0]}" if round(abs(worst[0]), 3) else ""))

        # clock arrival at every register and at the registers behind the ports
        try:
            with open(folder / f"clocks_{corner}.tsv", newline="") as handle:
                rows = list(csv.reader(handle, delimiter="\t"))
        except OSError as error:
            print(f"views_compare: {error}", file=sys.stderr)
            failed = True
            rows = []
        print(f"{corner:<5} {'clocks':<13} " + ", ".join(
            f"{clock} {int(count):,} registers {float(low):.3f} to {float(high):.3f} ns, mean {float(mean):.3f} ns"
            for clock, count, low, mean, high in rows))
        latencies = collections.defaultdict(list)
        for (port, clock, check), (_, _, latency) in block.items():
            if latency is not None:
                latencies[clock].append(latency)
        print(f"{corner:<5} {'port clocks':<13} " + ", ".join(
            f"{clock} {min(values):.3f} to {max(values):.3f} ns" for clock, values in sorted(latencies.items()))
            + " at the port registers")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="port timing of the Liberty views against the routed block")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="constraints and wrapper for the two sessions of each corner")
    step.add_argument("--liberty", required=True, help="one of the block's timing models, for its pins and arcs")
    step.add_argument("--sdc", required=True, help="the block's written constraints of the mode")
    step.add_argument("--cell", required=True, help="cell name of the model")
    step.add_argument("--out", required=True, help="folder of the comparison")
    step = steps.add_parser("report", help="a few lines a corner from the figures of both sessions")
    step.add_argument("--dir", required=True, help="folder of the comparison")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
