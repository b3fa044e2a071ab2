#!/usr/bin/env python3

import argparse
import collections
import heapq
import math
import os
import re
import sys

# exit codes: 1 a spare check failed, 2 the report could not run
FAILED = 1
CANNOT_RUN = 2

FLOPS = {"flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1"}
LOGIC = {
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "inv0": "sg13g2_inv_1",
    "inv1": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "buf0": "sg13g2_buf_2",
    "buf1": "sg13g2_buf_2",
}
TIES = {
    "tielo0": "sg13g2_tielo",
    "tielo1": "sg13g2_tielo",
    "tielo2": "sg13g2_tielo",
    "tielo3": "sg13g2_tielo",
    "tiehi0": "sg13g2_tiehi",
}
DIODES = {"diode0": "sg13g2_antennanp", "diode1": "sg13g2_antennanp"}
ROLES = {**FLOPS, "gate": "sg13g2_slgcp_1", **LOGIC, **TIES, **DIODES}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LOAD_LIMIT = 8

SPARE_NAME = re.compile(r"spare_(\d{2,})_(\w+)$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_PORT = "clk"
SCAN_PORT = "scan_en"
KINDS = ("grid", "gap", "cover", "control")

DISTANCE_LIMIT = 200.0
GATE_RANK = 10
BUCKET = 100.0
PERCENTILES = (50, 90, 99)

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY"}
DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
DEF_SKIPPED = {
    "VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS",
    "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS",
}
DEF_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
    "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT",
}


class CannotRun(Exception):
    pass


Master = collections.namedtuple("Master", "width height pins")
Component = collections.namedtuple("Component", "master x y orient")


def read_lef(path):
    """Size and pin directions of every macro of a LEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read the cell LEF {path}: {error.strerror}")
    masters = {}
    skipped = None
    macro = None
    pin = None
    size = None
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if skipped:
            if tokens[:2] == ["END", skipped]:
                skipped = None
            continue
        if macro is None:
            if tokens[0] == "PROPERTYDEFINITIONS":
                skipped = tokens[0]
            elif tokens[0] == "MACRO":
                if len(tokens) != 2:
                    raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
                macro, size, pins = tokens[1], None, {}
            continue
        if pin is None and tokens[0] == "SIZE":
            try:
                if len(tokens) < 4 or tokens[2] != "BY":
                    raise ValueError
                size = (float(tokens[1]), float(tokens[3]))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
        elif pin is None and tokens[0] == "PIN":
            pin = tokens[1]
            pins[pin] = None
        elif pin is not None and tokens[0] == "DIRECTION":
            pins[pin] = tokens[1]
        elif tokens == ["END", pin]:
            pin = None
        elif tokens == ["END", macro]:
            if size is None:
                raise CannotRun(f"{path}:{number}: macro {macro} has no SIZE")
            masters[macro] = Master(size[0], size[1], pins)
            macro = None
    if macro is not None or not masters:
        raise CannotRun(f"{path}: no complete MACRO")
    return masters


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.net_of_pin = {}
        self.pins_of_net = {}
        self.ports_of_net = collections.defaultdict(list)
        self.sections = set()


def def_statements(handle, path):
    """Yields (section, line number, tokens) of every statement, without the wiring of a net."""
    section = None
    skipped = None
    tokens = []
    start = 0
    wiring = False
    for number, line in enumerate(handle, 1):
        if skipped:
            if line.lstrip().startswith("END") and line.split()[:2] == ["END", skipped]:
                skipped = None
            continue
        if wiring and ";" not in line:
            if line.lstrip().startswith("- "):
                raise CannotRun(f"{path}:{number}: net starts before the one above ends")
            continue
        for token in line.split():
            if token == ";":
                if not tokens:
                    raise CannotRun(f"{path}:{number}: empty statement")
                yield section, start, tokens
                if section is None and tokens[0] in DEF_SKIPPED:
                    skipped = tokens[0]
                elif section is None and tokens[0] in DEF_SECTIONS:
                    section = tokens[0]
                tokens = []
                wiring = False
                continue
            if wiring:
                continue
            if not tokens:
                start = number
            tokens.append(token)
            if tokens[0] == "END" and len(tokens) == 2:
                yield section, start, tokens
                if tokens[1] == section:
                    section = None
                elif tokens[1] != "DESIGN":
                    raise CannotRun(f"{path}:{start}: END {tokens[1]} outside its section")
                tokens = []
            elif section == "NETS" and token == "+":
                wiring = True
    if tokens:
        raise CannotRun(f"{path}: file ends inside a statement that starts on line {start}")


def parse_component(layout, tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CannotRun(f"{where}: cannot parse component '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    x = y = orient = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CannotRun(f"{where}: cannot parse component {name} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS:
            point = tokens[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS or \
                    not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2]):
                raise CannotRun(f"{where}: cannot parse the placement of component {name}")
            x, y, orient = int(point[1]), int(point[2]), point[4]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in COMPONENT_OPTIONS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CannotRun(f"{where}: component {name} has an unknown option + {keyword}")
    if name in layout.components:
        raise CannotRun(f"{where}: component {name} appears twice")
    layout.components[name] = Component(master, x, y, orient)


def parse_port(layout, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRun(f"{where}: cannot parse pin '{' '.join(tokens[:6])}'")
    name = tokens[1]
    net = name
    direction = None
    for index in range(2, len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "NET":
            net = tokens[index + 2]
        elif tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
            direction = tokens[index + 2]
    layout.ports[name] = (net, direction)


def parse_net(layout, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRun(f"{where}: cannot parse net '{' '.join(tokens[:6])}'")
    name = tokens[1]
    if name in layout.pins_of_net:
        raise CannotRun(f"{where}: net {name} appears twice")
    pins = layout.pins_of_net.setdefault(name, [])
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        connection = tokens[index:index + 4]
        if len(connection) != 4 or connection[0] != "(" or connection[3] != ")" or connection[1] == "*":
            raise CannotRun(f"{where}: cannot parse a connection of net {name} at '{' '.join(connection)}'")
        if connection[1] == "PIN":
            layout.ports_of_net[name].append(connection[2])
        else:
            pin = (connection[1], connection[2])
            if pin in layout.net_of_pin:
                raise CannotRun(f"{where}: {pin[0]}/{pin[1]} is on nets {layout.net_of_pin[pin]} and {name}")
            layout.net_of_pin[pin] = name
            pins.append(pin)
        index += 4


def read_def(path):
    layout = Layout()
    counts = {}
    parsers = {"COMPONENTS": parse_component, "PINS": parse_port, "NETS": parse_net}
    statements = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the layout {path}: {error.strerror}")
    with handle:
        for section, number, tokens in def_statements(handle, path):
            where = f"{path}:{number}"
            if ended:
                raise CannotRun(f"{where}: statement after END DESIGN")
            if tokens[0] == "END":
                if tokens[1] == "DESIGN":
                    ended = True
                else:
                    layout.sections.add(tokens[1])
                continue
            if section in parsers:
                parsers[section](layout, tokens, where)
                statements[section] += 1
            elif tokens[0] in DEF_SECTIONS or tokens[0] in DEF_SKIPPED:
                if tokens[0] in DEF_SECTIONS:
                    if len(tokens) != 2 or not tokens[1].isdigit():
                        raise CannotRun(f"{where}: cannot parse '{' '.join(tokens)}'")
                    counts[tokens[0]] = int(tokens[1])
            elif tokens[0] in DEF_STATEMENTS:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(tokens) != 4 or not tokens[3].isdigit():
                        raise CannotRun(f"{where}: cannot parse '{' '.join(tokens)}'")
                    layout.units = int(tokens[3])
            else:
                raise CannotRun(f"{where}: cannot parse '{' '.join(tokens[:6])}'")
    if not ended:
        raise CannotRun(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    for section in DEF_SECTIONS:
        if section not in layout.sections:
            raise CannotRun(f"{path}: no {section} section")
        if counts[section] != statements[section]:
            raise CannotRun(f"{path}: {section} announces {counts[section]} entries and holds {statements[section]}")
    for pin in layout.net_of_pin:
        if pin[0] not in layout.components:
            raise CannotRun(f"{path}: net {layout.net_of_pin[pin]} connects {pin[0]}, which is not a component")
    for net, ports in layout.ports_of_net.items():
        for port in ports:
            if port not in layout.ports:
                raise CannotRun(f"{path}: net {net} connects port {port}, which is not in PINS")
    return layout


def read_used(path):
    try:
        with open(path) as handle:
            names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CannotRun(f"cannot read the used list: {error}")
    if not names:
        raise CannotRun(f"the used list {path} is empty")
    return frozenset(names)


def read_grid(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the grid {path}: {error.strerror}")
    if not lines or lines[0].split() != ["cluster", "x_um", "y_um", "kind"]:
        raise CannotRun(f"{path}: the first line is not 'cluster x_um y_um kind'")
    kinds = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 4 or fields[3] not in KINDS:
                raise ValueError
            float(fields[1])
            float(fields[2])
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        kinds[fields[0]] = fields[3]
    return kinds


class Spares:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.failures = []

    def fail(self, text):
        self.failures.append(text)

    def master_of(self, instance):
        return self.masters.get(self.layout.components[instance].master)

    def direction(self, instance, pin):
        master = self.master_of(instance)
        return master.pins.get(pin) if master else None

    def centre(self, instance):
        component = self.layout.components[instance]
        master = self.master_of(instance)
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x / self.layout.units + width / 2, component.y / self.layout.units + height / 2

    def drivers(self, net):
        found = [pin for pin in self.layout.pins_of_net.get(net, ()) if self.direction(*pin) == "OUTPUT"]
        found += [("PIN", port) for port in self.layout.ports_of_net.get(net, ())
                  if self.layout.ports[port][1] == "INPUT"]
        return found

    def describe(self, pins):
        if not pins:
            return "nothing"
        names = [f"port {name}" if instance == "PIN" else f"{instance}/{name}" for instance, name in pins[:3]]
        if len(pins) > 3:
            names.append(f"{len(pins) - 3} more")
        return ", ".join(names)

    def trace(self, instance, pin):
        """Follows a pin's net back through buffers and inverters to the first other driver."""
        net = self.layout.net_of_pin.get((instance, pin))
        inversions = 0
        stages = 0
        seen = set()
        while True:
            if net is None:
                return None, inversions, stages, "is not connected"
            if net in seen:
                return None, inversions, stages, f"sits on a loop of buffers through net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, stages, f"is on net {net} with {len(drivers)} drivers ({self.describe(drivers)})"
            driver = drivers[0]
            if driver[0] == "PIN":
                return driver, inversions, stages, None
            master = self.layout.components[driver[0]].master
            if BUFFER.match(master):
                stages += 1
            elif INVERTER.match(master):
                stages += 1
                inversions += 1
            else:
                return driver, inversions, stages, None
            net = self.layout.net_of_pin.get((driver[0], "A"))

    def fanout(self, instance, pin):
        """Sinks of a pin's net, followed forward through buffers and inverters."""
        start = self.layout.net_of_pin.get((instance, pin))
        sinks = []
        nets = [start] if start else []
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load in self.layout.pins_of_net[net]:
                if self.direction(*load) == "OUTPUT":
                    continue
                master = self.layout.components[load[0]].master
                if load[1] == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    for output in ("X", "Y"):
                        following = self.layout.net_of_pin.get((load[0], output))
                        if following and following not in seen:
                            seen.add(following)
                            nets.append(following)
                else:
                    sinks.append(load)
            sinks += [("PIN", port) for port in self.layout.ports_of_net.get(net, ())]
        return sinks


def find_clusters(spares):
    clusters = collections.defaultdict(dict)
    for name in spares.layout.components:
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = name
    return dict(sorted(clusters.items(), key=lambda item: int(item[0])))


def check_contents(spares, clusters):
    components = spares.layout.components
    numbers = [int(number) for number in clusters]
    for missing in sorted(set(range(max(numbers) + 1)) - set(numbers)):
        spares.fail(f"no cell of spare cluster {missing:02d}, the clusters are numbered 00 to {max(numbers):02d}")
    for number, cells in clusters.items():
        prefix = f"spare_{number}"
        for role, master in ROLES.items():
            if role not in cells:
                spares.fail(f"{prefix} has no {role} ({master})")
            elif components[cells[role]].master != master:
                spares.fail(f"{cells[role]} is {components[cells[role]].master}, not {master}")
        for role, instance in cells.items():
            if role not in ROLES:
                spares.fail(f"{instance} ({components[instance].master}) is not a role of a spare cluster")
            elif components[instance].x is None:
                spares.fail(f"{instance} is not placed")
            elif components[instance].master not in spares.masters:
                spares.fail(f"{instance}: master {components[instance].master} is not in the cell LEF")


def check_used(spares, instance, role):
    """A spare taken by an ECO: every input connected, every output driving a load."""
    layout = spares.layout
    master = spares.master_of(instance)
    for pin, direction in master.pins.items():
        net = layout.net_of_pin.get((instance, pin))
        if direction == "INPUT" and net is None:
            spares.fail(f"{instance}/{pin} is not connected, though the ECO uses {instance}")
        if direction == "OUTPUT" and role not in DIODES:
            loads = [other for other in layout.pins_of_net.get(net, ()) if other != (instance, pin)]
            loads += layout.ports_of_net.get(net, [])
            if not loads:
                spares.fail(f"{instance}/{pin} drives nothing, though the ECO uses {instance}")
    if role in DIODES and not any(layout.net_of_pin.get((instance, pin)) for pin in master.pins):
        spares.fail(f"{instance} is unconnected, though the ECO uses it as a diode")


def check_connections(spares, clusters, used=frozenset()):
    layout = spares.layout
    counts = collections.Counter()
    clock_stages = []
    scan_stages = []
    for number, cells in clusters.items():
        prefix = f"spare_{number}"
        complete = {role: instance for role, instance in cells.items()
                    if role in ROLES and layout.components[instance].master == ROLES[role]}

        # tie nets
        for role in TIES:
            if role not in complete:
                continue
            tie = complete[role]
            output = TIE_OUTPUTS[ROLES[role]]
            net = layout.net_of_pin.get((tie, output))
            if net is None:
                continue
            loads = [pin for pin in layout.pins_of_net[net] if pin != (tie, output)]
            ports = layout.ports_of_net.get(net, [])
            if ports:
                spares.fail(f"tie net {net} of {tie} reaches port {', '.join(ports)}")
            if len(loads) > TIE_LOAD_LIMIT:
                spares.fail(f"tie net {net} of {tie} drives {len(loads)} inputs, more than {TIE_LOAD_LIMIT}")
            for instance, pin in loads:
                match = SPARE_NAME.match(instance)
                if not match or match.group(1) != number:
                    spares.fail(f"tie net {net} of {tie} drives {instance}/{pin}, which is not a cell of {prefix}")

        for role, instance in complete.items():
            master = spares.master_of(instance)
            if master is None:
                continue

            # spares that the ECO took keep only their clock and test enable checks
            if instance in used:
                check_used(spares, instance, role)
                counts["used"] += 1
                if role in DIODES or role in LOGIC:
                    continue

            # diodes left open
            if role in DIODES:
                for pin in master.pins:
                    net = layout.net_of_pin.get((instance, pin))
                    if net is not None:
                        spares.fail(f"{instance}/{pin} is on net {net}, a spare diode must be unconnected")
                counts["diode"] += 1
                continue

            for pin, direction in master.pins.items():
                if instance in used and not ((role == "gate" and pin in ("CLK", "SCE")) or
                                             (role in FLOPS and pin == "CLK")):
                    continue
                if direction == "OUTPUT":
                    if role in TIES or (role == "gate" and pin == "GCLK"):
                        continue
                    net = layout.net_of_pin.get((instance, pin))
                    others = []
                    if net is not None:
                        others = [("PIN", port) for port in layout.ports_of_net.get(net, ())]
                        others += [other for other in layout.pins_of_net[net] if other != (instance, pin)]
                    if others:
                        spares.fail(f"{instance}/{pin} is not open, net {net} also connects {spares.describe(others)}")
                    counts["open output"] += 1
                    continue
                if direction != "INPUT":
                    continue

                # clock gate on the tree of clk
                if role == "gate" and pin == "CLK":
                    end, inversions, stages, problem = spares.trace(instance, pin)
                    if problem is None and end != ("PIN", CLOCK_PORT):
                        end_master = layout.components[end[0]].master if end[0] != "PIN" else None
                        if end_master and CLOCK_GATE.match(end_master):
                            problem = f"is behind the clock gate {end[0]}"
                        else:
                            problem = f"is driven by {spares.describe([end])}, not by the tree of port {CLOCK_PORT}"
                    if problem is None and inversions % 2:
                        problem = f"reaches port {CLOCK_PORT} through an odd number of inverters ({inversions})"
                    if problem:
                        spares.fail(f"{instance}/{pin} {problem}")
                    else:
                        clock_stages.append(stages)
                    counts["clock tree"] += 1

                # clock gate test enable on scan_en
                elif role == "gate" and pin == "SCE":
                    end, inversions, stages, problem = spares.trace(instance, pin)
                    if problem is None and end != ("PIN", SCAN_PORT):
                        problem = f"is driven by {spares.describe([end])}, not by port {SCAN_PORT}"
                    if problem is None and inversions % 2:
                        problem = f"reaches port {SCAN_PORT} through an odd number of inverters ({inversions})"
                    if problem:
                        spares.fail(f"{instance}/{pin} {problem}")
                    else:
                        scan_stages.append(stages)
                    counts[SCAN_PORT] += 1

                # flop clock behind its own gate
                elif role in FLOPS and pin == "CLK":
                    gate = f"{prefix}_gate"
                    end, inversions, stages, problem = spares.trace(instance, pin)
                    if problem is None and end != (gate, "GCLK"):
                        problem = f"is driven by {spares.describe([end])}, not by {gate}/GCLK"
                    if problem is None and inversions % 2:
                        problem = f"reaches {gate}/GCLK through an odd number of inverters ({inversions})"
                    if problem:
                        spares.fail(f"{instance}/{pin} {problem}")
                    counts["gated clock"] += 1

                # every other input on a tie cell of its own cluster
                else:
                    tie_master = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                    net = layout.net_of_pin.get((instance, pin))
                    drivers = spares.drivers(net) if net else []
                    if net is None:
                        spares.fail(f"{instance}/{pin} is not connected, it must be on a {tie_master} of {prefix}")
                    elif len(drivers) != 1 or drivers[0][0] == "PIN" or \
                            layout.components[drivers[0][0]].master != tie_master or \
                            not drivers[0][0].startswith(prefix + "_tie"):
                        spares.fail(f"{instance}/{pin} is on net {net} driven by {spares.describe(drivers)}, "
                                    f"not by a {tie_master} of {prefix}")
                    counts[tie_master] += 1

        # gated clock reaches only the cluster's own flops
        if "gate" in complete:
            allowed = {(complete[role], "CLK") for role in FLOPS if role in complete}
            for sink in spares.fanout(complete["gate"], "GCLK"):
                if sink not in allowed:
                    spares.fail(f"{complete['gate']}/GCLK reaches {spares.describe([sink])}, not a flop of {prefix}")
    return counts, clock_stages, scan_stages


class Buckets:
    def __init__(self, points, left, bottom, right, top):
        self.left = left
        self.bottom = bottom
        self.columns = int((right - left) / BUCKET) + 1
        self.rows = int((top - bottom) / BUCKET) + 1
        self.cells = collections.defaultdict(list)
        for point in points:
            self.cells[self.index(point[0], point[1])].append(point)

    def index(self, x, y):
        return int((x - self.left) / BUCKET), int((y - self.bottom) / BUCKET)

    def nearest(self, x, y, rank):
        """The rank-th nearest point to (x, y) and its distance."""
        column, row = self.index(x, y)
        best = []
        ring = 0
        while True:
            for cell in self.ring(column, row, ring):
                for point in self.cells.get(cell, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if len(best) < rank:
                        heapq.heappush(best, (-distance, point[2]))
                    elif distance < -best[0][0]:
                        heapq.heapreplace(best, (-distance, point[2]))
            # points beyond this ring are at least ring * BUCKET away
            if len(best) == rank and -best[0][0] <= ring * BUCKET:
                break
            if ring > max(self.columns, self.rows):
                break
            ring += 1
        if len(best) < rank:
            return math.inf, None
        return -best[0][0], best[0][1]

    def within(self, x, y, limit):
        """The number of points within limit of (x, y)."""
        column, row = self.index(x, y)
        reach = int(limit / BUCKET) + 1
        count = 0
        for cell_column in range(column - reach, column + reach + 1):
            for cell_row in range(row - reach, row + reach + 1):
                for point in self.cells.get((cell_column, cell_row), ()):
                    count += math.hypot(point[0] - x, point[1] - y) <= limit
        return count

    @staticmethod
    def ring(column, row, ring):
        if ring == 0:
            yield column, row
            return
        for offset in range(-ring, ring + 1):
            yield column + offset, row - ring
            yield column + offset, row + ring
        for offset in range(-ring + 1, ring):
            yield column - ring, row + offset
            yield column + ring, row + offset


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def measure_distances(spares, clusters, say, used=frozenset()):
    layout = spares.layout
    spare_names = {instance for cells in clusters.values() for instance in cells.values()}
    registers = []
    for name, component in layout.components.items():
        master = spares.masters.get(component.master)
        if name in spare_names or master is None or not {"CLK", "D", "Q"} <= master.pins.keys():
            continue
        if component.x is None:
            spares.fail(f"register {name} is not placed")
            continue
        registers.append((*spares.centre(name), name))
    flops = []
    gates = []
    for cells in clusters.values():
        for role, instance in cells.items():
            if layout.components[instance].x is None or spares.master_of(instance) is None or instance in used:
                continue
            if role in FLOPS:
                flops.append((*spares.centre(instance), instance))
            elif role in LOGIC:
                gates.append((*spares.centre(instance), instance))
    if not registers:
        spares.fail("no register in the layout")
        return None
    everything = registers + flops + gates
    bounds = (min(point[0] for point in everything), min(point[1] for point in everything),
              max(point[0] for point in everything), max(point[1] for point in everything))
    figures = []
    for label, points, rank in (("nearest spare flop", flops, 1), ("tenth nearest spare gate", gates, GATE_RANK)):
        buckets = Buckets(points, *bounds)
        distances = []
        worst = (-1.0, None, None)
        over = 0
        for x, y, name in registers:
            distance, spare = buckets.nearest(x, y, rank)
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, name, spare)
            if distance > DISTANCE_LIMIT:
                over += 1
        shares = ", ".join(f"p{share} {percentile(distances, share):.1f}" for share in PERCENTILES)
        say(f"{label}: largest {worst[0]:.1f} um, from {worst[1]} to {worst[2]}; {shares} um")
        # after an ECO the spares left are measured, since the reach is a target of the unchanged layout
        if over and used:
            say(f"after the ECO, {over} registers have their {label} beyond {DISTANCE_LIMIT:.0f} um")
        elif over:
            spares.fail(f"{over} registers have their {label} beyond {DISTANCE_LIMIT:.0f} um, "
                        f"the farthest {worst[1]} at {worst[0]:.1f} um from {worst[2]}")
        figures.append(worst[0])
    say(f"registers measured: {len(registers)} (flops with CLK, D and Q outside the spares)")

    # clusters within reach of the registers of each unit
    centres = []
    for cells in clusters.values():
        points = [spares.centre(instance) for instance in cells.values() if layout.components[instance].x is not None]
        if points:
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    buckets = Buckets([(x, y, None) for x, y in centres], *bounds)
    say()
    say(f"{'unit':<22} {'registers':>9} {'clusters within 200 um':>24}")
    totals = {}
    for unit, kind, prefixes in UNIT_CLASSES:
        counts = []
        for x, y, name in registers:
            if unit_of(name) == unit:
                counts.append(buckets.within(x, y, DISTANCE_LIMIT))
        if not counts:
            spares.fail(f"no register of the {unit}")
            continue
        totals.setdefault(kind, []).extend(counts)
        say(f"{unit:<22} {len(counts):>9} {sum(counts) / len(counts):>16.2f} mean, {min(counts)} least")
    for kind, counts in totals.items():
        say(f"{kind:<22} {len(counts):>9} {sum(counts) / len(counts):>16.2f} mean")
    return figures


# units whose registers are counted by the clusters within their reach, by the longest matching instance path
UNIT_CLASSES = [
    ("register file", "control units", ("u_reg_file", "u_reg_port", "u_reg_bridge")),
    ("segment ingest", "control units", ("u_segment_ingest",)),
    ("block order", "control units", ("u_segment_ingest.u_block_order",)),
    ("wavelet scheduler", "control units", ("u_inverse_wavelet.u_wavelet_scheduler",)),
    ("output stage", "control units", ("u_output_stage",)),
    ("lifting datapath", "lifting datapath", ("u_inverse_wavelet.u_horizontal_lifting",
                                              "u_inverse_wavelet.u_vertical_lifting",
                                              "u_inverse_wavelet.u_lifting_state")),
]


def unit_of(name):
    plain = name.replace("\\", "")
    best = (0, None)
    for unit, kind, prefixes in UNIT_CLASSES:
        for prefix in prefixes:
            if plain.startswith(prefix + ".") and len(prefix) > best[0]:
                best = (len(prefix), unit)
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="spare clusters of a layout: contents, grid, reach and connections")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
                        help="standard-cell LEF")
    parser.add_argument("--grid", help="grid file written with the clusters at placement")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--used", help="spare instances that an ECO connected, one a line")
    arguments = parser.parse_args()

    # a report left from an earlier run must not outlive a run that stops early
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def finish(status):
        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        masters = read_lef(arguments.lef)
        kinds = read_grid(arguments.grid) if arguments.grid else None
        layout = read_def(arguments.layout)
        used = read_used(arguments.used) if arguments.used else frozenset()
    except CannotRun as error:
        say(f"SPARES FAIL: {error}")
        finish(CANNOT_RUN)

    spares = Spares(layout, masters)
    say(f"spare report of {arguments.layout}")
    say(f"layout: {len(layout.components)} components, {len(layout.pins_of_net)} nets, "
        f"{layout.units} units per um")
    unknown = collections.Counter(component.master for component in layout.components.values()
                                  if component.master not in masters)
    for master, count in sorted(unknown.items()):
        if master.startswith("sg13g2_"):
            spares.fail(f"master {master} of {count} components is not in the cell LEF {arguments.lef}")
        else:
            say(f"not in the cell LEF, so taken as no register: {master} ({count})")

    clusters = find_clusters(spares)
    if not clusters:
        say("SPARES FAIL: no spare cluster in the layout")
        finish(FAILED)
    check_contents(spares, clusters)
    spare_instances = {instance for cells in clusters.values() for instance in cells.values()}
    for instance in sorted(used - spare_instances):
        spares.fail(f"{instance} of the used list {arguments.used} is not a spare cell")

    # count and area by master
    say()
    say(f"clusters: {len(clusters)}")
    by_master = collections.Counter(layout.components[instance].master
                                    for cells in clusters.values() for instance in cells.values())
    say(f"{'master':<20} {'cells':>6} {'area_um2':>10}")
    total_area = 0.0
    for master, count in sorted(by_master.items()):
        size = masters.get(master)
        area = count * size.width * size.height if size else 0.0
        total_area += area
        say(f"{master:<20} {count:>6} {area:>10.2f}")
    total_cells = sum(by_master.values())
    say(f"{'total':<20} {total_cells:>6} {total_area:>10.2f}")

    # grid
    say()
    say(f"{'cluster':<10} {'x_um':>9} {'y_um':>9}  kind")
    for number, cells in clusters.items():
        placed = [instance for instance in cells.values()
                  if layout.components[instance].x is not None and spares.master_of(instance)]
        centres = [spares.centre(instance) for instance in placed]
        name = f"spare_{number}"
        kind = "-"
        if kinds is not None:
            kind = kinds.get(name, "missing")
            if name not in kinds:
                spares.fail(f"{name} is not in the grid file {arguments.grid}")
        if centres:
            x = (min(point[0] for point in centres) + max(point[0] for point in centres)) / 2
            y = (min(point[1] for point in centres) + max(point[1] for point in centres)) / 2
            say(f"{name:<10} {x:>9.2f} {y:>9.2f}  {kind}")
        else:
            say(f"{name:<10} {'-':>9} {'-':>9}  {kind}")
    if kinds is not None:
        for name in sorted(set(kinds) - {f"spare_{number}" for number in clusters}):
            spares.fail(f"{name} of the grid file has no cell in the layout")
        tally = collections.Counter(kinds.get(f"spare_{number}") for number in clusters)
        say("kinds: " + ", ".join(f"{kind} {tally[kind]}" for kind in KINDS))

    # reach from the registers
    say()
    say(f"distances: euclidean, between cell centres, limit {DISTANCE_LIMIT:.0f} um")
    if used:
        say(f"spares used by the ECO ({arguments.used}): {len(used)}, left out of the distances")
        by_master = collections.Counter(layout.components[instance].master for instance in used
                                        if instance in layout.components)
        say("used: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    figures = measure_distances(spares, clusters, say, used)

    # connections
    say()
    counts, clock_stages, scan_stages = check_connections(spares, clusters, used)
    say(f"inputs on tielo cells: {counts['sg13g2_tielo']}, on tiehi cells: {counts['sg13g2_tiehi']}")
    say(f"gate clocks on the tree of {CLOCK_PORT}: {counts['clock tree']}"
        + (f", {min(clock_stages)} to {max(clock_stages)} buffer stages" if clock_stages else ""))
    say(f"gate test enables on {SCAN_PORT}: {counts[SCAN_PORT]}"
        + (f", {min(scan_stages)} to {max(scan_stages)} buffer stages" if scan_stages else ""))
    say(f"flop clocks behind their own gate: {counts['gated clock']}")
    say(f"open outputs: {counts['open output']}, unconnected diodes: {counts['diode']}")
    if used:
        say(f"used spares checked as connected: {counts['used']}")

    say()
    if spares.failures:
        for failure in spares.failures:
            say(f"SPARES FAIL: {failure}")
        finish(FAILED)
    left = f", {total_cells - len(used)} left after the ECO" if used else ""
    say(f"SPARES PASS: {len(clusters)} clusters, {total_cells} cells{left}, {total_area:.0f} um2, "
        f"nearest {'unused ' if used else ''}spare flop at most {figures[0]:.1f} um and tenth nearest "
        f"{'unused ' if used else ''}spare gate at most {figures[1]:.1f} um from every register")
    finish(0)


if __name__ == "__main__":
    main()
