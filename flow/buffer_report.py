#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap
import time

# layout stages in flow order, each with the log that its stage script writes
STAGES = [
    ("5_1_global", "5_1_global"),
    ("5_place", "5_place"),
    ("6_cts", "6_cts"),
    ("7_1_groute", "7_route"),
    ("7_route", "7_route"),
    ("8_eco", "8_eco"),
    ("9_final", "9_final"),
]
STAGE_NAMES = {
    "5_1_global": "first global placement",
    "5_place": "placement",
    "6_cts": "clock tree",
    "7_route": "route",
    "8_eco": "ECO",
    "9_final": "final",
}

# inserted cells by the names that the layout stages give them
ORIGINS = [
    ("repair", re.compile(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+")),
    ("hold", re.compile(r"hold\d+")),
    ("port buffer", re.compile(r"(input|output)\d+")),
    ("clock tree", re.compile(r"clkbuf_.*|register_clock_delay_.*|sram_clock_.*")),
    ("diode", re.compile(r"port_diode_.*|ANTENNA_.*")),
    ("scan output", re.compile(r"scan_out_buffer_.*")),
]
REPAIR_PREFIX = re.compile(r"([a-z_]+?)\d+$")

BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
BUFFER_INPUT = "A"
BUFFER_OUTPUTS = {"X", "Y"}
FLOP_MASTER = re.compile(r"sg13g2_s?df\w*")
GATE_MASTER = re.compile(r"sg13g2_s?lgcp\w*")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)")
DIODE_MASTER = re.compile(r"sg13g2_antenna\w*")
CLOCK_PORTS = {"clk", "reg_clk"}
RESET_PORTS = {"rst_n", "reg_rst_n"}
SCAN_PORT = re.compile(r"scan_(in|out)(\[\d+\])?")
RESET_SYNC = re.compile(r"(^|\.)u_\w*reset_sync\.")
# spare cells have tied inputs and open outputs, and are no buffers of any net
SPARE = re.compile(r"spare_\d+_\w+")

# causes of repair buffers in table order, with the limit that asks for them
CAUSES = [
    ("scan enable", "fanout limit (scan_en)"),
    ("tie", "fanout limit (tie cells)"),
    ("reset", "fanout limit (reset nets)"),
    ("gate enable", "clock-gate enables"),
    ("macro output", "capacitance limit (macro pins)"),
    ("input port", "input ports"),
    ("clock", "clock nets"),
    ("fanout", "fanout limit (register or logic)"),
    ("long wire", "slew and capacitance (long wire)"),
    ("macro input", "macro inputs, short wire"),
    ("timing", "setup (short, few loads)"),
]

# hold paths in table order
PATH_KINDS = [
    ("shift same gate", "scan shift hop, same clock gate"),
    ("shift other gate", "scan shift hop, different clock gates"),
    ("shift port", "scan shift, to or from a scan port"),
    ("macro", "functional, macro pins"),
    ("register", "functional, register to register in one domain"),
    ("crossing", "functional, register to register across domains"),
    ("port", "functional, ports"),
    ("other", "functional, other pins"),
]


class Failure(Exception):
    pass


# message table: id, keys (comma-separated, or - for a message that counts nothing), pattern
def read_messages(path):
    messages = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3:
                raise Failure(f"{path}:{number}: expected an id, keys and a pattern")
            ident, keys, pattern = fields
            keys = [] if keys == "-" else keys.split(",")
            expression = re.compile(pattern)
            if expression.groups != len(keys):
                raise Failure(f"{path}:{number}: {len(keys)} keys for {expression.groups} groups")
            messages[ident] = (keys, expression)
    if not messages:
        raise Failure(f"{path}: no messages")
    return messages


def read_log(path, messages, pattern):
    counts = collections.Counter()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            found = pattern.search(line)
            if not found:
                continue
            ident = found.group(1)
            if ident not in messages and not ident.startswith("RSZ-"):
                continue
            if ident not in messages:
                raise Failure(f"{path}:{number}: unknown repair message {ident}: {line.strip()}")
            keys, expression = messages[ident]
            match = expression.search(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            for key, value in zip(keys, match.groups()):
                counts[key] += float(value) if "." in value else int(value)
    return counts


def stage_files(layout, stage):
    names = [name for name, _ in STAGES]
    if stage not in names:
        raise Failure(f"unknown stage {stage}, expected one of {' '.join(names)}")
    own_log = dict(STAGES)[stage]
    logs = []
    for _, log in STAGES:
        if log not in logs:
            logs.append(log)
        if log == own_log:
            break
    paths = [os.path.join(layout, f"{log}.log") for log in logs]
    database = os.path.join(layout, f"{stage}.odb")
    for path in paths + [database]:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    # a log older than the one before it, or a database outside its own stage, is left from another run
    times = [os.path.getmtime(path) for path in paths]
    for before, after, path in zip(times, times[1:], paths[1:]):
        if after < before:
            raise Failure(f"{path} is older than the log of the stage before it, so it is left from another run")
    database_time = os.path.getmtime(database)
    if database_time > times[-1] or (len(times) > 1 and database_time < times[-2]):
        raise Failure(f"{database} was not written by the run of {paths[-1]}")
    return logs, paths, database


class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.insts = {}
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        self.read(path)

    def read(self, path):
        net = None
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if ended or not fields:
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
                kind = fields[0]
                if kind == "design" and len(fields) == 3 and number == 1:
                    self.name = fields[1]
                elif kind == "master" and len(fields) == 5:
                    self.masters[fields[1]] = {"area": float(fields[2]), "block": fields[3] == "1",
                                               "sequential": fields[4] == "1"}
                elif kind == "inst" and len(fields) == 5:
                    if fields[2] not in self.masters:
                        raise Failure(f"{path}:{number}: {fields[1]} has an unlisted master {fields[2]}")
                    self.insts[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif kind == "net" and len(fields) == 3:
                    net = {"name": fields[1], "type": fields[2], "driver": None, "loads": []}
                    self.nets[fields[1]] = net
                elif kind == "port" and len(fields) == 5 and net:
                    self.ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), net["name"])
                    self.connect(net, ("port", fields[1]), fields[2] == "INPUT", path, number)
                elif kind == "pin" and len(fields) == 4 and net:
                    if fields[1] not in self.insts:
                        raise Failure(f"{path}:{number}: pin of an unlisted cell {fields[1]}")
                    self.pins[fields[1]][fields[2]] = net["name"]
                    self.connect(net, (fields[1], fields[2]), fields[3] == "OUTPUT", path, number)
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
        if not ended:
            raise Failure(f"{path}: cut short, no end line")
        undriven = [net["name"] for net in self.nets.values() if net["driver"] is None and net["loads"]]
        if undriven:
            raise Failure(f"{path}: {len(undriven)} nets with loads and no driver, such as {undriven[0]}")

    @staticmethod
    def connect(net, term, drives, path, number):
        if drives:
            if net["driver"] is not None:
                raise Failure(f"{path}:{number}: net {net['name']} has two drivers")
            net["driver"] = term
        else:
            net["loads"].append(term)

    def master(self, inst):
        return self.insts[inst][0]

    def is_buffer(self, inst):
        return (inst != "port" and BUFFER_MASTER.fullmatch(self.master(inst)) is not None
                and SPARE.fullmatch(inst) is None)

    def output_net(self, inst):
        nets = [net for pin, net in self.pins[inst].items() if pin in BUFFER_OUTPUTS]
        if len(nets) != 1:
            raise Failure(f"buffer {inst} drives {len(nets)} nets")
        return nets[0]

    def input_net(self, inst):
        if BUFFER_INPUT not in self.pins[inst]:
            raise Failure(f"buffer {inst} has no input net")
        return self.pins[inst][BUFFER_INPUT]

    def location(self, term):
        if term[0] == "port":
            return self.ports[term[1]][1:3]
        return self.insts[term[0]][1:3]

    def loads(self, net):
        return [term for term in self.nets[net]["loads"]
                if term[0] == "port" or not DIODE_MASTER.fullmatch(self.master(term[0]))]

    # the driver behind a net, found by walking back through buffers and inverters
    def root(self, net):
        seen = set()
        while True:
            driver = self.nets[net]["driver"]
            if driver is None or not self.is_buffer(driver[0]):
                return net, driver
            if net in seen:
                raise Failure(f"loop of buffers at net {net}")
            seen.add(net)
            net = self.input_net(driver[0])

    # buffers and leaf pins below a net
    def tree(self, net):
        buffers = []
        leaves = []
        stack = [net]
        while stack:
            for term in self.loads(stack.pop()):
                if term[0] != "port" and self.is_buffer(term[0]) and term[1] == BUFFER_INPUT:
                    buffers.append(term[0])
                    stack.append(self.output_net(term[0]))
                else:
                    leaves.append(term)
        return buffers, leaves

    def area(self, inst):
        return self.masters[self.master(inst)]["area"]

    def kind(self, inst):
        if inst == "port":
            return "port"
        master = self.master(inst)
        if self.masters[master]["block"]:
            return "macro"
        if GATE_MASTER.fullmatch(master):
            return "gate"
        if FLOP_MASTER.fullmatch(master):
            return "flop"
        if TIE_MASTER.fullmatch(master):
            return "tie"
        if self.masters[master]["sequential"]:
            raise Failure(f"{inst} is a sequential cell of unknown kind {master}")
        return "logic"


# fanout limit of the Liberty, and the signal wire that loads an x1 buffer to its capacitance limit
def read_limits(liberty, wire_model, cell="sg13g2_buf_1"):
    with open(liberty) as handle:
        text = handle.read()
    found = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
    if not found:
        raise Failure(f"{liberty} has no default_max_fanout")
    fanout_limit = int(float(found.group(1)))
    found = re.search(r"cell\s*\(\s*\"?" + cell + r"\"?\s*\)(.*?)\n  cell\s*\(", text, re.S)
    if not found:
        raise Failure(f"{liberty} has no cell {cell}")
    capacitance = re.search(r"max_capacitance\s*:\s*([\d.]+)", found.group(1))
    if not capacitance:
        raise Failure(f"{liberty}: {cell} has no max_capacitance")
    with open(wire_model) as handle:
        found = re.search(r"^set_wire_rc\s+-signal\s.*-capacitance\s+([\d.eE+-]+)", handle.read(), re.M)
    if not found:
        raise Failure(f"{wire_model} has no signal wire capacitance")
    capacitance = float(capacitance.group(1))
    per_micron = float(found.group(1))
    return fanout_limit, capacitance, per_micron, capacitance / per_micron


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.fullmatch(name):
            return label
    return None


def span(design, terms):
    points = [design.location(term) for term in terms]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# the fewest buffers that keep every net of a tree at or under the fanout limit
def fanout_minimum(leaves, limit):
    return max(0, math.ceil((leaves - limit) / (limit - 1)))


def classify_tree(design, root_net, driver, leaves, fanout_limit, wire_limit):
    kind = "port" if driver is None else design.kind(driver[0])
    name = driver[1] if kind == "port" else (driver[0] if driver else None)
    pins = collections.Counter(design.kind(term[0]) + "." + term[1] if term[0] != "port" else "port"
                               for term in leaves)
    if driver is None:
        raise Failure(f"net {root_net} has buffers but no driver")
    if kind == "port" and name == "scan_en":
        return "scan enable"
    if kind == "tie":
        return "tie"
    if kind == "port" and name in RESET_PORTS or kind != "port" and RESET_SYNC.search(driver[0]):
        return "reset"
    if pins["flop.RESET_B"] * 2 > len(leaves):
        return "reset"
    if kind == "port" and name in CLOCK_PORTS or kind == "gate":
        return "clock"
    if pins["gate.GATE"]:
        return "gate enable"
    if kind == "macro":
        return "macro output"
    if kind == "port":
        return "input port"
    if len(leaves) > fanout_limit:
        return "fanout"
    if span(design, [driver] + leaves) > wire_limit:
        return "long wire"
    if any(term[0] != "port" and design.kind(term[0]) == "macro" for term in leaves):
        return "macro input"
    return "timing"


def repair_buffers(design, fanout_limit, wire_limit):
    roots = {}
    for inst in design.insts:
        if design.is_buffer(inst):
            root_net, driver = design.root(design.input_net(inst))
            roots.setdefault(root_net, driver)

    causes = {cause: {"count": 0, "area": 0.0, "trees": 0, "fanout_minimum": 0, "leaves": 0} for cause, _ in CAUSES}
    masters = collections.Counter()
    prefixes = collections.Counter()
    assigned = set()
    for root_net, driver in roots.items():
        buffers, leaves = design.tree(root_net)
        repair = [inst for inst in buffers if origin(inst) == "repair"]
        assigned.update(repair)
        if not repair:
            continue
        cause = classify_tree(design, root_net, driver, leaves, fanout_limit, wire_limit)
        entry = causes[cause]
        entry["count"] += len(repair)
        entry["area"] += sum(design.area(inst) for inst in repair)
        entry["trees"] += 1
        entry["leaves"] += len(leaves)
        entry["fanout_minimum"] += fanout_minimum(len(leaves), fanout_limit)
        for inst in repair:
            masters[design.master(inst)] += 1
            prefixes[REPAIR_PREFIX.match(inst).group(1)] += 1

    every = [inst for inst in design.insts if origin(inst) == "repair"]
    missing = [inst for inst in every if inst not in assigned]
    if missing:
        raise Failure(f"{len(missing)} repair cells sit in no buffer tree, such as {missing[0]} "
                      f"({design.master(missing[0])})")
    return causes, dict(masters), dict(prefixes)


# endpoints below a net, through buffers and then logic
def endpoints(design, net, limit=20000):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            raise Failure(f"fanout cone of {net} passes {limit} nets")
        for term in design.loads(current):
            kind = design.kind(term[0])
            if kind == "logic" or kind == "tie":
                for pin, output in design.pins[term[0]].items():
                    if design.nets[output]["driver"] == (term[0], pin):
                        stack.append(output)
            else:
                found.add((kind,) + term)
    return found


# startpoints behind a net, through buffers and then logic
def startpoints(design, net, limit=20000):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            raise Failure(f"fanin cone of {net} passes {limit} nets")
        driver = design.nets[current]["driver"]
        if driver is None:
            continue
        kind = design.kind(driver[0])
        if kind == "logic":
            for pin, source in design.pins[driver[0]].items():
                if design.nets[source]["driver"] != driver:
                    stack.append(source)
        else:
            found.add((kind,) + driver)
    return found


def clock_source(design, flop):
    net = design.pins[flop].get("CLK")
    if net is None:
        raise Failure(f"register {flop} has no clock net")
    while True:
        root_net, driver = design.root(net)
        if driver is None:
            raise Failure(f"clock of {flop} has no driver")
        kind = design.kind(driver[0])
        if kind == "port":
            return driver[1], None
        if kind != "gate":
            raise Failure(f"clock of {flop} comes from {driver[0]} ({design.master(driver[0])})")
        port, _ = clock_source(design, driver[0])
        return port, driver[0]


def hold_buffers(design):
    kinds = {kind: 0 for kind, _ in PATH_KINDS}
    masters = collections.Counter()
    area = 0.0
    clocks = {}

    def clock_of(flop):
        if flop not in clocks:
            clocks[flop] = clock_source(design, flop)
        return clocks[flop]

    holds = sorted(inst for inst in design.insts if origin(inst) == "hold")
    for inst in holds:
        masters[design.master(inst)] += 1
        area += design.area(inst)
        ends = endpoints(design, design.output_net(inst))
        starts = startpoints(design, design.input_net(inst))
        if not ends:
            raise Failure(f"hold buffer {inst} reaches no endpoint")
        end_pins = {(end[0], end[2]) for end in ends}
        start_kinds = {start[0] for start in starts}
        scan_ports = {start[2] for start in starts if start[0] == "port" and SCAN_PORT.fullmatch(start[2])}
        scan_ports |= {end[2] for end in ends if end[0] == "port" and SCAN_PORT.fullmatch(end[2])}
        if scan_ports:
            kinds["shift port"] += 1
        elif ("flop", "SCD") in end_pins:
            start_flops = [start[1] for start in starts if start[0] == "flop"]
            end_flops = [end[1] for end in ends if end[:1] == ("flop",) and end[2] == "SCD"]
            if not start_flops:
                raise Failure(f"hold buffer {inst} pads a scan input without a register or scan port behind it")
            gates = {clock_of(flop)[1] for flop in start_flops + end_flops}
            kinds["shift same gate" if len(gates) == 1 else "shift other gate"] += 1
        elif any(pin[0] == "macro" for pin in end_pins) or "macro" in start_kinds:
            kinds["macro"] += 1
        elif any(pin[0] == "port" for pin in end_pins) or "port" in start_kinds:
            kinds["port"] += 1
        elif end_pins <= {("flop", "D")} and start_kinds <= {"flop", "tie"}:
            domains = {clock_of(start[1])[0] for start in starts if start[0] == "flop"}
            domains |= {clock_of(end[1])[0] for end in ends}
            kinds["register" if len(domains) == 1 else "crossing"] += 1
        else:
            kinds["other"] += 1
    return kinds, dict(masters), area, len(holds)


def summarize(args):
    messages = read_messages(args.messages)
    pattern = re.compile(r"\[(?:INFO|WARNING|ERROR) ([A-Z]+-\d+)\]")
    logs, paths, database = stage_files(args.layout, args.stage)
    stages = {}
    for log, path in zip(logs, paths):
        stages[log] = dict(read_log(path, messages, pattern))

    design = Design(args.dump)
    if design.name != "htj2k_decoder":
        raise Failure(f"{args.dump} holds {design.name}")
    fanout_limit, capacitance, per_micron, wire_limit = read_limits(args.liberty, args.wire_model)
    causes, masters, prefixes = repair_buffers(design, fanout_limit, wire_limit)
    kinds, hold_masters, hold_area, holds = hold_buffers(design)

    origins = collections.Counter(origin(inst) for inst in design.insts)
    cell_area = sum(design.area(inst) for inst in design.insts
                    if not design.masters[design.master(inst)]["block"]
                    and not design.master(inst).startswith(("sg13g2_fill", "sg13g2_decap")))
    return {
        "run": args.run,
        "stage": args.stage,
        "fanout_limit": fanout_limit,
        "capacitance_limit": capacitance,
        "wire_capacitance": per_micron,
        "wire_limit": round(wire_limit, 1),
        "cell_area": cell_area,
        "cells": sum(1 for inst in design.insts
                     if not design.master(inst).startswith(("sg13g2_fill", "sg13g2_decap"))),
        "origins": {label: origins[label] for label, _ in ORIGINS},
        "repair": {"causes": causes, "masters": masters, "prefixes": prefixes},
        "hold": {"kinds": kinds, "masters": hold_masters, "area": hold_area, "count": holds},
        "logs": stages,
    }


# log keys in table order, with their row labels
LOG_ROWS = [
    ("placement_repair_area", "timing-driven placement repair, area (um2)"),
    ("slew_found", "slew violations found"),
    ("capacitance_found", "capacitance violations found"),
    ("fanout_found", "fanout violations found"),
    ("design_inserted", "buffers inserted by design repair"),
    ("design_nets", "nets buffered by design repair"),
    ("tie_added", "tie cells added"),
    ("tie_removed", "buffers behind tie cells removed"),
    ("crosstalk_reset_nets", "crosstalk cures, nets ahead of reset pins or into macros"),
    ("crosstalk_block_nets", "crosstalk cures, nets into or over macros"),
    ("capacitance_unmet", "drivers left over the capacitance limit"),
    ("slew_unmet", "drivers left over the slew limit"),
    ("setup_endpoints", "setup endpoints repaired"),
    ("setup_inserted", "buffers inserted by setup repair"),
    ("setup_removed", "buffers removed by setup repair"),
    ("port_input_buffers", "input port buffers"),
    ("port_output_buffers", "output port buffers"),
    ("hold_endpoints", "hold endpoints found"),
    ("hold_inserted", "hold buffers inserted"),
]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def number(value):
    if isinstance(value, float):
        return f"{value:,.0f}"
    return f"{value:,}"


def write_table(path, summaries):
    names = [summary["run"] for summary in summaries]
    sources = ", ".join(f"{summary['run']} from {summary['stage']}" for summary in summaries)
    text = [f".. written by flow/buffer_report.py from the summaries in runs/buffers ({sources}) "
            f"(make buffer-report)", ""]
    text += [
        "Repair and hold buffers",
        "-----------------------",
        "",
        "The layout inserts buffers and inverters to repair slew, capacitance and fanout, to meet setup and hold, "
        "and to drive the tie, reset and scan-enable nets. Each inserted cell keeps the name that its step gives it "
        "(``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``split`` and ``wire`` for repair, ``hold`` for "
        "hold repair). The name does not give the cause, because timing-driven placement and setup repair both "
        "write ``rebuffer`` cells. Every repair cell is therefore placed in the buffer tree of its root, the driver "
        "found by walking back through buffers and inverters, and the tree is given one cause from its root and "
        "its leaf pins.",
        "",
        "The causes are tried in the order of the table. A tree from ``scan_en`` or a tie cell, from the reset "
        "ports or a reset synchronizer or with most of its leaves on ``RESET_B`` pins, or from a clock, "
        "is counted with that net. A tree that ends on a clock-gate enable, or starts at a macro output or an "
        "input port, is counted with these. A tree from a register or logic is counted against the fanout limit "
        "when it has more leaves than the limit, as a long wire when the half-perimeter of its root and leaves is "
        "above the wire limit, at the macro inputs when a leaf is a macro pin, and as setup repair otherwise. "
        f"The fanout limit is the Liberty default of {summaries[0]['fanout_limit']}. The wire limit of "
        f"{summaries[0]['wire_limit']:,.0f} um is the length of signal wire whose capacitance "
        f"({summaries[0]['wire_capacitance'] * 1000:.3f} fF/um in the placement and routing estimates) reaches "
        f"the {summaries[0]['capacitance_limit']} pF limit of an x1 buffer. "
        "The fanout minimum is the fewest buffers that keep every net of the trees at or "
        "under the fanout limit, so the buffers above it are there for slew, capacitance, crosstalk or timing.",
        "",
        "Each hold buffer is followed forward through buffers and logic to its endpoints and back to its "
        "startpoints. A buffer that reaches a scan input (``SCD``) pads a scan shift hop, and the hop is under "
        "one clock gate when the clock pins of its registers trace back to the same gate or all to the clock "
        "port. A buffer on the path from a scan input port or to a scan output port counts apart. "
        "The other hold buffers pad functional paths to or from macro pins, to or from ports, or between "
        "registers of one clock or of both.",
        "",
    ]
    text = [line for paragraph in text
            for line in (textwrap.wrap(paragraph, 118) if len(paragraph) > 118 and paragraph[0] != "." else [paragraph])]
    header = ["layout"] + names
    rows = [
        ["stage"] + [summary["stage"] for summary in summaries],
        ["cells, without fill and decap"] + [number(summary["cells"]) for summary in summaries],
        ["standard-cell area (um2)"] + [number(summary["cell_area"]) for summary in summaries],
    ]
    for label, _ in ORIGINS:
        rows.append([f"{label} cells"] + [number(summary["origins"][label]) for summary in summaries])
    repair_area = [sum(entry["area"] for entry in summary["repair"]["causes"].values()) for summary in summaries]
    rows.append(["repair cell area (um2)"] + [number(area) for area in repair_area])
    rows.append(["repair share of the cells"] +
                [f"{100 * summary['origins']['repair'] / summary['cells']:.1f}%" for summary in summaries])
    rows.append(["repair share of the standard-cell area"] +
                [f"{100 * area / summary['cell_area']:.1f}%" for area, summary in zip(repair_area, summaries)])
    text += list_table("Layouts", header, rows)

    header = ["cause"]
    for name in names:
        header += [f"{name} cells", f"{name} area (um2)", f"{name} trees", f"{name} fanout minimum"]
    rows = []
    for cause, label in CAUSES:
        row = [label]
        for summary in summaries:
            entry = summary["repair"]["causes"][cause]
            row += [number(entry["count"]), number(entry["area"]), number(entry["trees"]),
                    number(entry["fanout_minimum"])]
        rows.append(row)
    row = ["total"]
    for summary in summaries:
        entries = summary["repair"]["causes"].values()
        row += [number(sum(entry[key] for entry in entries)) for key in ("count", "area", "trees", "fanout_minimum")]
    rows.append(row)
    text += list_table("Repair buffers by cause", header, rows)

    prefixes = sorted({prefix for summary in summaries for prefix in summary["repair"]["prefixes"]})
    masters = sorted({master for summary in summaries for master in summary["repair"]["masters"]})
    rows = [[f"``{prefix}``"] + [number(summary["repair"]["prefixes"].get(prefix, 0)) for summary in summaries]
            for prefix in prefixes]
    rows += [[f"``{master}``"] + [number(summary["repair"]["masters"].get(master, 0)) for summary in summaries]
             for master in masters]
    text += list_table("Repair buffers by name and master", ["name or master"] + names, rows)

    logs = [log for log in STAGE_NAMES if any(log in summary["logs"] for summary in summaries)]
    rows = []
    for log in logs:
        for key, label in LOG_ROWS:
            values = [summary["logs"][log].get(key, 0) if log in summary["logs"] else None for summary in summaries]
            if all(not value for value in values):
                continue
            rows.append([STAGE_NAMES[log], label] +
                        ["" if value is None else number(value) for value in values])
    text += list_table("Repair messages by stage", ["stage", "message"] + names, rows)

    rows = [[label] + [number(summary["hold"]["kinds"][kind]) for summary in summaries] for kind, label in PATH_KINDS]
    rows.append(["total"] + [number(summary["hold"]["count"]) for summary in summaries])
    rows.append(["area (um2)"] + [number(summary["hold"]["area"]) for summary in summaries])
    masters = sorted({master for summary in summaries for master in summary["hold"]["masters"]})
    rows += [[f"``{master}``"] + [number(summary["hold"]["masters"].get(master, 0)) for summary in summaries]
             for master in masters]
    text += list_table("Hold buffers by path", ["path"] + names, rows)

    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="repair and hold buffers of a layout stage, by cause")
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("summary", help="sort the buffers of one layout stage")
    summary.add_argument("--layout", required=True, help="layout folder with the stage logs and databases")
    summary.add_argument("--stage", required=True, help="stage whose database is sorted, such as 9_final")
    summary.add_argument("--dump", required=True, help="cells and nets of that database, from flow/buffer_dump.tcl")
    summary.add_argument("--messages", required=True, help="table of the repair messages of the logs")
    summary.add_argument("--run", required=True, help="name of the layout in the table, such as 1.0")
    summary.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells, for the limits")
    summary.add_argument("--wire-model", required=True, help="Tcl file with set_wire_rc of the signal wires")
    summary.add_argument("--out", required=True, help="summary in JSON")
    table = commands.add_parser("table", help="write the table of every summary")
    table.add_argument("--out", required=True)
    table.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        if args.command == "summary":
            result = summarize(args)
            with open(args.out, "w") as handle:
                json.dump(result, handle, indent=1, sort_keys=True)
                handle.write("\n")
            causes = result["repair"]["causes"]
            print(f"buffer_report: {args.run} {args.stage}: {sum(entry['count'] for entry in causes.values())} "
                  f"repair buffers, {result['hold']['count']} hold buffers")
        else:
            summaries = []
            for path in args.summaries:
                with open(path) as handle:
                    summaries.append(json.load(handle))
            if len({summary["fanout_limit"] for summary in summaries}) != 1 or \
                    len({summary["wire_limit"] for summary in summaries}) != 1:
                raise Failure("the summaries were made with different limits")
            order = [name for name, _ in STAGES]
            summaries.sort(key=lambda summary: (summary["run"], order.index(summary["stage"])))
            write_table(args.out, summaries)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"buffer_report: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"buffer_report: wrote {args.out} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
