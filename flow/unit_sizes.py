#!/usr/bin/env python3

import argparse
import bisect
import collections
import fnmatch
import re
import sys
import textwrap
import time

# units in table order: name, group, instance paths
UNITS = [
    ("segment ingest", "ingest", ["u_segment_ingest"]),
    ("block order", "ingest", ["u_segment_ingest.u_block_order"]),
    ("segment buffer", "ingest", ["u_segment_buffer"]),
    ("MagSgn reader", "stream readers", ["u_cleanup_decoder.u_magsgn_reader"]),
    ("MEL reader", "stream readers", ["u_cleanup_decoder.u_mel_reader"]),
    ("VLC reader", "stream readers", ["u_cleanup_decoder.u_vlc_reader"]),
    ("control and queues", "cleanup decoder", ["u_cleanup_decoder"]),
    ("MEL decoder", "cleanup decoder", ["u_cleanup_decoder.u_mel_decoder"]),
    ("VLC decoder and code tables", "cleanup decoder", ["u_cleanup_decoder.u_vlc_decoder",
                                                        "u_cleanup_decoder.u_vlc_decoder.u_vlc_table"]),
    ("quad context", "cleanup decoder", ["u_cleanup_decoder.u_quad_context"]),
    ("MagSgn decoder", "cleanup decoder", ["u_cleanup_decoder.u_magsgn_decoder"]),
    ("coefficient writer", "writer and stripe store", ["u_coefficient_writer"]),
    ("stripe store", "writer and stripe store", ["u_stripe_store"]),
    ("glue", "inverse wavelet", ["u_inverse_wavelet"]),
    ("wavelet scheduler", "inverse wavelet", ["u_inverse_wavelet.u_wavelet_scheduler"]),
    ("dequantizer", "inverse wavelet", ["u_inverse_wavelet.u_dequantizer"]),
    ("horizontal lifting", "inverse wavelet", ["u_inverse_wavelet.u_horizontal_lifting"]),
    ("vertical lifting", "inverse wavelet", ["u_inverse_wavelet.u_vertical_lifting"]),
    ("lifting state", "inverse wavelet", ["u_inverse_wavelet.u_lifting_state"]),
    ("output stage", "output", ["u_output_stage"]),
    ("register port", "register access", ["u_reg_port"]),
    ("register bridge", "register access", ["u_reg_bridge"]),
    ("register file", "register access", ["u_reg_file"]),
    ("memory test controller", "memory test", ["u_memory_test"]),
    ("SRAM read registers and BIST collars", "wrappers", ["**.u_ram[0-9]"]),
    ("clock gates", "wrappers", ["**.u_clock_gate", "**.u_collar_gate"]),
    ("reset synchronizers", "wrappers", ["**.u_*_reset_sync"]),
    ("two-flop synchronizers", "wrappers", ["u_reg_bridge.u_acknowledge_sync", "u_reg_bridge.u_request_sync"]),
]

# Logic that feeds an SRAM wrapper or a clock gate is counted with the unit that instantiates it, because what these
# wrappers hold of their own is the read register and the collar.
FEED_PARENT = {"SRAM read registers and BIST collars", "clock gates"}

# ports: pattern, unit (None for clocks, resets and test controls)
PORTS = [
    ("s_axis_*", "segment ingest"),
    ("m_axis_*", "output stage"),
    ("reg_clk", None),
    ("reg_rst_n", None),
    ("reg_*", "register port"),
    ("scan_out*", "scan"),
    ("scan_*", None),
    ("test_mode", None),
    ("clk", None),
    ("rst_n", None),
]

# cells that the layout adds, by instance name
ADDED = [
    (r"clkbuf_\S+|clkload\d+\S*|sram_clock_(root|delay)_\d+|register_clock_delay_\d+", "clock-tree buffers"),
    (r"hold\d+", "hold buffers"),
    (r"rebuffer\d+(_\d+)?|fanout\d+|load_slew\d+|max_cap\d+|wire\d+|split\d+", "repair buffers"),
    (r"input\d+|output\d+", "port buffers"),
    (r"scan_out_buffer_\d+", "scan buffers"),
    (r"port_diode_\d+", "port diodes"),
]

# logic without a name of its own: synthesis and the layout's remapping
ANONYMOUS = re.compile(r"_\d+_|remap\d+|net\d+|clone\d+|clockgate\$_\d+")

ADDITIONS = ["scan flop swap", "scan buffers", "clock-tree buffers", "repair buffers", "port buffers", "hold buffers",
             "port diodes", "antenna diodes", "decap cells", "spare cells"]

# spare clusters for metal-only changes, with their own tie cells and diodes
SPARE = re.compile(r"spare_\d+_\w+")

KINDS = {"clock", "reset", "scan"}


class Failure(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"'
                           r'|(?:[^\s(){};:,"\[\]\\]|\[[^\]]*\])+|[(){};:,]', re.S)


def liberty_tokens(text, path):
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith(("/*", "//", "\\"))):
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
    if position != len(text):
        raise Failure(f"{path}:{line}: unparsed Liberty text {text[position:position + 30]!r}")
    return tokens, lines


def liberty_groups(tokens, lines, path):
    # a group is (name, arguments, attributes, groups)
    root = ("", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{lines[index]}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if index + 1 >= count:
            raise Failure(f"{path}:{lines[index]}: Liberty ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            # a simple attribute ends at a semicolon or at the end of its line
            end = index + 2
            while end < count and tokens[end] != ";" and lines[end] == lines[index + 1]:
                if tokens[end] in ("{", "}", "(", ")"):
                    raise Failure(f"{path}:{lines[end]}: unparsed value of {token}")
                end += 1
            if end == index + 2:
                raise Failure(f"{path}:{lines[index]}: attribute {token} has no value")
            stack[-1][2][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                index = end + 2 if end + 1 < count and tokens[end + 1] == ";" else end + 1
        else:
            raise Failure(f"{path}:{lines[index]}: unexpected Liberty text {token!r} before {following!r}")
    if len(stack) != 1:
        raise Failure(f"{path}: Liberty ends inside a group")
    return root


def expression_pins(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


class Master:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.direction = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.scan_pins = set()
        self.sequential = False
        self.macro = False

    @property
    def outputs(self):
        return {pin for pin, direction in self.direction.items() if direction == "output"}

    @property
    def inputs(self):
        return {pin for pin, direction in self.direction.items() if direction == "input"}

    @property
    def physical(self):
        return not self.direction

    @property
    def tie(self):
        return bool(self.outputs) and not self.inputs

    @property
    def diode(self):
        return bool(self.inputs) and not self.outputs

    def pin_kind(self, pin):
        if pin in self.clock_pins:
            return "clock"
        if pin in self.async_pins:
            return "reset"
        if pin in self.scan_pins:
            return "scan"
        return None


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens, lines = liberty_tokens(text, path)
        root = liberty_groups(tokens, lines, path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise Failure(f"{path}: no library group")
        for library in libraries:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                name = cell[1][0]
                if "area" not in cell[2]:
                    raise Failure(f"{path}: cell {name} has no area")
                master = Master(name, float(cell[2]["area"]))
                for group in cell[3]:
                    kind, arguments, attributes = group[0], group[1], group[2]
                    if kind in ("pin", "bus", "bundle"):
                        direction = attributes.get("direction", "").strip('"')
                        for pin in arguments:
                            if direction in ("input", "output", "inout"):
                                master.direction[pin] = direction
                            if attributes.get("clock", "").strip('"') == "true":
                                master.clock_pins.add(pin)
                            if attributes.get("clock_gate_clock_pin", "").strip('"') == "true":
                                master.clock_pins.add(pin)
                            if attributes.get("clock_gate_test_pin", "").strip('"') == "true":
                                master.scan_pins.add(pin)
                            if attributes.get("nextstate_type") in ("scan_in", "scan_enable"):
                                master.scan_pins.add(pin)
                    elif kind in ("ff", "ff_bank"):
                        master.sequential = True
                        master.clock_pins |= expression_pins(attributes.get("clocked_on"))
                        master.async_pins |= expression_pins(attributes.get("clear"))
                        master.async_pins |= expression_pins(attributes.get("preset"))
                    elif kind in ("latch", "latch_bank"):
                        master.sequential = True
                    elif kind == "memory":
                        master.macro = True
                masters[name] = master
    return masters


def plain_flop(masters, master):
    name = master.name.replace("_sdf", "_df", 1)
    if name == master.name or name not in masters:
        raise Failure(f"scan flop {master.name} has no plain flop {name} in the Liberty")
    return masters[name]


# verilog

VERILOG_TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*"
                           r"|\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class VerilogParser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        self.offsets = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            token = match.group()
            if token[0].isspace() or token.startswith(("/*", "//", "(*")):
                continue
            self.tokens.append(token)
            self.offsets.append(match.start())
        if position != len(text):
            raise Failure(f"{self.where(position)}: unparsed text {text[position:position + 30]!r}")
        self.index = 0

    def where(self, offset):
        return f"{self.path}:{bisect.bisect_right(self.lines, offset) + 1}"

    def fail(self, message):
        offset = self.offsets[min(self.index, len(self.offsets) - 1)] if self.offsets else 0
        raise Failure(f"{self.where(offset)}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("netlist ends early")
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def name(self, escaped=False):
        # nets keep the backslash of an escaped name, so that \a[1] stays apart from bit 1 of a
        token = self.take()
        if token.startswith("\\"):
            return token if escaped else token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            self.fail(f"expected a name, found {token!r}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token!r}")
        return int(token)

    def parse(self):
        netlist = Netlist(self.path)
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                self.fail("more than one module: the netlist must be flat")
            self.name()
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    self.name(escaped=True)
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            self.body(netlist)
        if modules == 0:
            self.fail("no module")
        return netlist

    def declaration_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def body(self, netlist):
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.declaration_range()
                while True:
                    name = self.name(escaped=True)
                    if bits:
                        netlist.widths[name] = bits
                    if token != "wire":
                        netlist.ports[name] = (token, bits)
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "assign":
                self.take()
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    if target is None:
                        self.fail("assign to a constant")
                    if source is not None and netlist.net(source) != netlist.net(target):
                        netlist.aliases[netlist.net(target)] = netlist.net(source)
            elif token is None:
                self.fail("netlist ends inside a module")
            else:
                self.instance(netlist)

    def instance(self, netlist):
        master = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master}")
        name = self.name()
        if name in netlist.instances:
            self.fail(f"instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by position on {name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = (master, pins)

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            size, value = re.match(r"(\d+)\s*'\s*[sS]?[bBoOdDhH]\s*(.*)", token).groups()
            return [None] * int(size)
        if token is not None and token.isdigit():
            self.fail(f"unsized constant {token}")
        name = self.name(escaped=True)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
        elif name in netlist.widths:
            high, low = netlist.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    return VerilogParser(text, path).parse()


def read_def(path):
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            pending += line
            if ";" not in line:
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                raise Failure(f"{path}: unparsed component {' '.join(fields)[:60]!r}")
            components[fields[1].replace("\\", "")] = fields[2]
    raise Failure(f"{path}: no COMPONENTS section")


# attribution

def path_parts(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def build_unit_index():
    return [(pattern.split("."), unit) for unit, group, patterns in UNITS for pattern in patterns]


def fits(prefix, pattern):
    # a leading ** stands for any number of instances above
    if pattern[0] == "**":
        pattern = pattern[1:]
        if len(prefix) < len(pattern):
            return False
        prefix = prefix[len(prefix) - len(pattern):]
    elif len(prefix) != len(pattern):
        return False
    return all(fnmatch.fnmatchcase(part, glob) for part, glob in zip(prefix, pattern))


def unit_of_path(parts, entries):
    """The unit of the longest instance path in parts that the table knows, and that path's length."""
    for length in range(len(parts), 0, -1):
        prefix = parts[:length]
        found = {unit for pattern, unit in entries if fits(prefix, pattern)}
        if len(found) > 1:
            raise Failure(f"instance path {'.'.join(prefix)} fits units {sorted(found)}")
        if found:
            return found.pop(), length
    return None, 0


def unit_of_cell(name, entries):
    """Row and feeding unit of a cell named by its instance path, or (None, None)."""
    parts = path_parts(name)[:-1]
    unit, length = unit_of_path(parts, entries)
    if unit is None:
        return None, None
    if unit not in FEED_PARENT:
        return unit, unit
    parent, _ = unit_of_path(parts[:length - 1], entries)
    if parent is None:
        raise Failure(f"wrapper of {name} has no parent unit")
    return unit, parent


def port_unit(port):
    for pattern, unit in PORTS:
        if fnmatch.fnmatchcase(port, pattern):
            return unit
    raise Failure(f"port {port} has no unit in the port table")


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        unknown = sorted({master for master, pins in netlist.instances.values() if master not in masters})
        if unknown:
            raise Failure(f"{netlist.path}: masters not in the Liberty: {', '.join(unknown[:10])}")
        for name, (master_name, pins) in netlist.instances.items():
            master = masters[master_name]
            for pin, bits in pins.items():
                if pin not in master.direction:
                    raise Failure(f"{netlist.path}: {name} ({master_name}) has no pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    net = netlist.net(bit)
                    if master.direction[pin] == "output":
                        if net in self.drivers:
                            raise Failure(f"{netlist.path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, (direction, bits) in netlist.ports.items():
            names = [port] if bits is None else [f"{port}[{bit}]" for bit in range(min(bits), max(bits) + 1)]
            for bit in names:
                net = netlist.net(bit)
                if direction == "input":
                    self.drivers[net] = ("", port)
                else:
                    self.loads[net].append(("", port))


def attribute(design):
    """The row of every cell: a unit or one of the additions."""
    netlist, masters = design.netlist, design.masters
    entries = build_unit_index()
    row = {}
    vote = {}
    pending = []

    # named cells, by master and then by instance path
    for name, (master_name, pins) in netlist.instances.items():
        master = masters[master_name]
        added = next((label for pattern, label in ADDED if re.fullmatch(pattern, name)), None)
        if SPARE.fullmatch(name):
            row[name] = "spare cells"
        elif master.physical:
            row[name] = "decap cells"
        elif master.tie:
            row[name] = "tie cells"
        elif master.diode:
            row[name] = added if added == "port diodes" else "antenna diodes"
        elif master.macro:
            unit, parent = unit_of_cell(name, entries)
            if unit is None:
                raise Failure(f"{netlist.path}: macro {name} is in no unit")
            row[name] = "SRAM macros"
            vote[name] = parent
        elif added:
            row[name] = added
            pending.append(name)
        elif ANONYMOUS.fullmatch(name):
            pending.append(name)
        else:
            unit, parent = unit_of_cell(name, entries)
            if unit is None:
                raise Failure(f"{netlist.path}: cell {name} ({master_name}) fits no rule")
            row[name] = unit
            vote[name] = parent

    order = {unit: index for index, (unit, group, patterns) in enumerate(UNITS)}
    pending_set = set(pending)

    def load_cells(name):
        master_name, pins = netlist.instances[name]
        master = masters[master_name]
        for pin, bits in pins.items():
            if master.direction[pin] != "output":
                continue
            for bit in bits:
                if bit is not None:
                    yield from design.loads.get(netlist.net(bit), [])

    def driver_cells(name):
        master_name, pins = netlist.instances[name]
        master = masters[master_name]
        for pin, bits in pins.items():
            if master.direction[pin] == "output":
                continue
            for bit in bits:
                if bit is not None and netlist.net(bit) in design.drivers:
                    yield design.drivers[netlist.net(bit)]

    def named_driver_units(name):
        units = collections.Counter()
        for driver, pin in driver_cells(name):
            if driver and driver in row and driver not in pending_set and row[driver] in order:
                units[row[driver]] += 1
        return units

    def choose(counter, name):
        if not counter:
            return None
        best = max(counter.values())
        tied = [key for key, count in counter.items() if count == best]
        if len(tied) == 1:
            return tied[0]
        units = [key for key in tied if key not in KINDS]
        if units:
            inputs = named_driver_units(name)
            return min(units, key=lambda key: (-inputs.get(key, 0), order.get(key, len(order))))
        return sorted(tied)[0]

    # each cell without a unit of its own follows most of the pins that it drives, latest cells first
    remaining = {}
    for name in pending:
        remaining[name] = sum(1 for load, pin in load_cells(name) if load in pending_set)
    ready = [name for name in pending if remaining[name] == 0]
    kind_of = {}
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        counter = collections.Counter()
        for load, pin in load_cells(name):
            if not load:
                unit = port_unit(pin)
                if unit:
                    counter[unit] += 1
                continue
            kind = masters[netlist.instances[load][0]].pin_kind(pin)
            if load in pending_set:
                if kind_of[load]:
                    counter[kind_of[load]] += 1
            elif kind:
                counter[kind] += 1
            elif load in vote:
                counter[vote[load]] += 1
        kind_of[name] = choose(counter, name)
        for driver, pin in driver_cells(name):
            if driver in pending_set:
                remaining[driver] -= 1
                if remaining[driver] == 0:
                    ready.append(driver)
    if done != len(pending):
        loop = sorted(name for name in pending if remaining[name] > 0)
        raise Failure(f"{netlist.path}: combinational loop through {', '.join(loop[:5])}")

    # cells that feed only clock, reset or scan pins, or nothing, follow the cells that drive them, earliest first
    owner = {}
    waiting = {name: sum(1 for driver, pin in driver_cells(name) if driver in pending_set) for name in pending}
    ready = [name for name in pending if waiting[name] == 0]
    while ready:
        name = ready.pop()
        if kind_of[name] not in KINDS and kind_of[name] is not None:
            owner[name] = kind_of[name]
        else:
            counter = collections.Counter()
            for driver, pin in driver_cells(name):
                if not driver:
                    unit = port_unit(pin)
                    if unit and unit not in KINDS:
                        counter[unit] += 1
                elif driver in pending_set:
                    if owner.get(driver):
                        counter[owner[driver]] += 1
                elif row.get(driver) in order:
                    counter[row[driver]] += 1
            if not counter:
                # driven by ports alone, as a gate on two reset pins: the unit of the cells it drives
                for load, pin in load_cells(name):
                    if load and load not in pending_set and row.get(load) in order:
                        counter[row[load]] += 1
            owner[name] = choose(counter, name)
        for load, pin in load_cells(name):
            if load in pending_set:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)

    # a buffer on a test control that feeds only such cells, as test_mode in front of the BIST enables, follows them
    for name in pending:
        if name not in row and owner.get(name) is None:
            counter = collections.Counter()
            for load, pin in load_cells(name):
                unit = owner.get(load) or row.get(load)
                if unit in order:
                    counter[unit] += 1
            owner[name] = choose(counter, name)

    for name in pending:
        if name in row:
            if row[name] == "repair buffers" and kind_of[name] == "scan":
                row[name] = "scan buffers"
            continue
        if owner.get(name) is None:
            raise Failure(f"{netlist.path}: cell {name} ({netlist.instances[name][0]}) reaches no unit")
        row[name] = owner[name]

    missing = [name for name in netlist.instances if name not in row]
    if missing:
        raise Failure(f"{netlist.path}: unattributed cells {', '.join(missing[:5])}")
    return row


def tally(design, row):
    """Cells, registers and area of each row, with scan flops at the area of their plain flops."""
    masters = design.masters
    figures = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (master_name, pins) in design.netlist.instances.items():
        master = masters[master_name]
        figure = figures[row[name]]
        figure[0] += 1
        if master.sequential:
            figure[1] += 1
        if master.sequential and master.scan_pins:
            plain = plain_flop(masters, master)
            figure[2] += plain.area
            figures["scan flop swap"][2] += master.area - plain.area
        else:
            figure[2] += master.area
    return figures


def register_arrays(design, row):
    arrays = collections.Counter()
    for name, (master_name, pins) in design.netlist.instances.items():
        if design.masters[master_name].sequential:
            base = re.sub(r"\$.*$", "", name)
            base = re.sub(r"\[\d+\]", "", base)
            arrays[(row[name], base)] += 1
    return arrays


def totals(design):
    cells = registers = 0
    area = register_area = macro_area = 0.0
    kinds = collections.Counter()
    for master_name, pins in design.netlist.instances.values():
        master = design.masters[master_name]
        cells += 1
        area += master.area
        if master.sequential:
            registers += 1
            register_area += master.area
            kinds[master_name] += 1
        if master.macro:
            macro_area += master.area
    most = design.masters[kinds.most_common(1)[0][0]] if kinds else None
    return cells, registers, area, register_area, macro_area, most


def check_sums(label, design, figures):
    cells, registers, area, register_area, macro_area, most = totals(design)
    sum_cells = sum(figure[0] for figure in figures.values())
    sum_registers = sum(figure[1] for figure in figures.values())
    sum_area = sum(figure[2] for figure in figures.values())
    good = sum_cells == cells and sum_registers == registers and abs(sum_area - area) <= 1e-6 * max(area, 1.0)
    print(f"unit_sizes: {label}: netlist {cells} cells, {registers} registers, {area:.3f} um2; "
          f"rows {sum_cells} cells, {sum_registers} registers, {sum_area:.3f} um2: {'PASS' if good else 'FAIL'}")
    if not good:
        raise Failure(f"{label}: the rows do not add up to the netlist")


def check_def(design, path):
    components = read_def(path)
    cells = {name.replace("\\", ""): master for name, (master, pins) in design.netlist.instances.items()}
    unknown = sorted({master for master in components.values() if master not in design.masters})
    if unknown:
        raise Failure(f"{path}: masters not in the Liberty: {', '.join(unknown[:10])}")
    extra = {name: master for name, master in components.items() if name not in cells}
    missing = sorted(name for name in cells if name not in components)
    moved = sorted(name for name in cells if name in components and components[name] != cells[name])
    not_fill = sorted(name for name, master in extra.items() if not design.masters[master].physical)
    if missing or moved or not_fill:
        raise Failure(f"{path}: the layout differs from the netlist: {len(missing)} cells missing, {len(moved)} "
                      f"of another master, {len(not_fill)} more cells that are not fill "
                      f"({', '.join((missing + moved + not_fill)[:5])})")
    fill_area = sum(design.masters[master].area for master in extra.values())
    print(f"unit_sizes: {path}: {len(components)} components, {len(cells)} as in the netlist and "
          f"{len(extra)} fill cells of {fill_area:.0f} um2: PASS")
    return len(extra), fill_area


# table

def number(value):
    return f"{value:,.0f}"


def grid(widths, lines, spans):
    """Grid table text. lines holds (group cell, cells) pairs; a group cell of None continues the one above."""
    def border(character, keep_first=False):
        first = "|" + " " * (widths[0] + 2) if keep_first else "+" + character * (widths[0] + 2)
        return first + "".join("+" + character * (width + 2) for width in widths[1:]) + "+"

    def text(cells, columns):
        parts = []
        index = 0
        for cell, span in zip(cells, columns):
            width = sum(widths[index:index + span]) + 3 * (span - 1)
            number_like = re.fullmatch(r"[\d,.]+", cell) is not None
            parts.append("| " + (cell.rjust(width) if number_like else cell.ljust(width)) + " ")
            index += span
        return "".join(parts) + "|"

    top = spans[0]
    output = [border("-")]
    output.append(text(top, [1, 1, 3, 3]))
    output.append("|" + " " * (widths[0] + 2) + "|" + " " * (widths[1] + 2)
                  + "".join("+" + "-" * (width + 2) for width in widths[2:]) + "+")
    output.append(text(spans[1], [1] * len(widths)))
    output.append(border("="))
    for index, (group, cells) in enumerate(lines):
        output.append(text([group or ""] + cells, [1] * len(widths)))
        following = lines[index + 1][0] if index + 1 < len(lines) else "end"
        output.append(border("-", keep_first=following is None))
    return output


def write_table(path, run, columns, figures, registers, arrays, fill, netlists):
    units = [unit for unit, group, patterns in UNITS]
    groups = {unit: group for unit, group, patterns in UNITS}

    def values(keys):
        result = []
        for label in columns:
            chosen = [figures[label][key] for key in keys if key in figures[label]]
            result += [number(sum(item[0] for item in chosen)), number(sum(item[1] for item in chosen)),
                       number(sum(item[2] for item in chosen))]
        return result

    def present(key):
        return any(key in figures[label] and (figures[label][key][0] or figures[label][key][2]) for label in columns)

    everything = sorted({key for label in columns for key in figures[label]})
    unknown = [key for key in everything if key not in units + ADDITIONS + ["SRAM macros", "tie cells"]]
    if unknown:
        raise Failure(f"rows without a place in the table: {unknown}")

    lines = []

    def add(group, label, keys):
        previous = lines[-1][2] if lines else None
        lines.append((None if group == previous else group, [label] + values(keys), group))

    for unit in units:
        if present(unit):
            add(groups[unit], unit, [unit])
    add("units", "all units", units)
    add("macros", "SRAM macros", ["SRAM macros"])
    add("ties", "tie cells", ["tie cells"])
    for key in ADDITIONS:
        if present(key):
            add("added by the layout", key, [key])
    add("total", "netlist", everything)
    add("total", "standard cells", [key for key in everything if key not in ("SRAM macros", "decap cells")])
    lines = [(group, cells) for group, cells, _ in lines]

    header = [["group", "unit"] + columns, ["", ""] + ["cells", "registers", "area um2"] * len(columns)]
    widths = [max(len(group or "") for group, cells in lines + [("group", [])]),
              max(len(cells[0]) for group, cells in lines)]
    for index in range(1, 1 + 3 * len(columns)):
        widths.append(max(len(header[1][index + 1]), max(len(cells[index]) for group, cells in lines)))
    for index, label in enumerate(columns):
        spanned = sum(widths[2 + 3 * index:5 + 3 * index]) + 6
        if len(label) > spanned:
            widths[4 + 3 * index] += len(label) - spanned

    common = []
    for label in columns:
        count, register_area, area, macro_area, most = registers[label]
        common.append((label, count, register_area, 100 * register_area / (area - macro_area), most))
    fill_text = (f"The routed layout holds {number(fill[0])} fill cells of {number(fill[1])} um\\ :sup:`2` beside the "
                 "cells of its netlist, and they are left out." if fill else "Fill is left out.")
    paragraphs = [
        f"The table gives the cells, registers and cell area of each unit in run {run}, from the synthesized netlist "
        "and the routed netlist of the same RTL. Both netlists are flat. A register keeps the instance path of its "
        "unit in its name, and so do the SRAM macros and the clock gates. A cell without such a name is counted with "
        "the unit that most of the pins it drives belong to, traced back from the registers, macros and output ports "
        "through the logic. Logic that feeds only clock, reset or scan pins is counted with the cells that drive it "
        "instead, so the reset multiplexers count with the reset synchronizers. Where two units have as many of its "
        "pins, a cell goes to the unit of its input registers. Glue logic of a parent module therefore counts with the "
        "unit that it feeds (the cleanup decoder's with the MagSgn decoder, the top level's with the units), and "
        "logic in front of an SRAM wrapper or a clock gate counts with the unit that instantiates the wrapper. The "
        "code tables are combinational and leave no name in a flat netlist, so they count with the VLC decoder.",
        "A register is a flop or a scan flop. Clock gates count as cells but not as registers. The flops of the "
        "synchronizers and the read registers behind the SRAM macros count as registers of the wrapper rows. Every "
        "flop of the approved list has an asynchronous reset pin, which makes the flops large. "
        + " ".join(f"In the {label} netlist the {number(count)} registers take {number(register_area)} "
                   f"um\\ :sup:`2`, {share:.0f}% of the standard-cell area, and most are ``{most.name}`` of "
                   f"{most.area:.1f} um\\ :sup:`2`."
                   for label, count, register_area, share, most in common),
        "The rows added by the layout are found by cell name and master. In the routed columns each scan flop "
        "counts in its unit at the area of the plain flop of the same drive, and the difference is in the scan flop "
        "swap row. The scan buffers drive the scan-enable nets and the scan outputs. The layout removes the buffers "
        "of synthesis and buffers the nets again, so the repair buffers, which include those of the reset and tie "
        "nets, take the place of buffers that the synthesis columns count within the units. " + fill_text,
    ]
    text = [f".. written by flow/unit_sizes.py from {' and '.join(netlists)} (make sizes)", "",
            "Cells by unit", "-------------", ""]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, width=116, break_on_hyphens=False) + [""]
    text += grid(widths, lines, header)
    text += ["", f"The largest register arrays of the {columns[0]} netlist are these.", ""]

    array_header = ["register array", "unit", "registers"]
    largest = sorted(arrays.items(), key=lambda item: (-item[1], item[0][1]))[:12]
    array_rows = [[f"``{base}``", unit, number(count)] for (unit, base), count in largest]
    array_widths = [max(len(item[index]) for item in [array_header] + array_rows) for index in range(3)]
    array_rule = "  ".join("=" * width for width in array_widths)
    text += [array_rule, "  ".join(item.ljust(width) for item, width in zip(array_header, array_widths)).rstrip(),
             array_rule]
    text += ["  ".join(item.ljust(width) if index < 2 else item.rjust(width)
                       for index, (item, width) in enumerate(zip(entry, array_widths))).rstrip()
             for entry in array_rows]
    text += [array_rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="cells, registers and cell area by unit of flat netlists")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells or macros")
    parser.add_argument("--synth", help="synthesized netlist")
    parser.add_argument("--routed", help="routed netlist")
    parser.add_argument("--def", dest="layout", help="routed DEF, checked against the routed netlist")
    parser.add_argument("--run", default="", help="name of the run the netlists come from")
    parser.add_argument("--out", help="reStructuredText table to write")
    args = parser.parse_args()
    if not args.synth and not args.routed:
        parser.error("give --synth, --routed or both")
    if args.layout and not args.routed:
        parser.error("--def needs --routed")
    if args.out and not args.run:
        parser.error("--out needs --run")

    start = time.monotonic()
    try:
        masters = read_liberty(args.liberty)
        columns = []
        figures = {}
        registers = {}
        arrays = None
        fill = None
        netlists = []
        for label, path in (("synthesis", args.synth), ("routed", args.routed)):
            if not path:
                continue
            design = Design(read_verilog(path), masters)
            row = attribute(design)
            figures[label] = tally(design, row)
            check_sums(label, design, figures[label])
            cells, count, area, register_area, macro_area, most = totals(design)
            registers[label] = (count, register_area, area, macro_area, most)
            if arrays is None:
                arrays = register_arrays(design, row)
            if label == "routed" and args.layout:
                fill = check_def(design, args.layout)
            columns.append(label)
            netlists.append(path)
        if args.out:
            write_table(args.out, args.run, columns, figures, registers, arrays, fill, netlists)
    except (Failure, OSError) as error:
        print(f"unit_sizes: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"unit_sizes: wrote {args.out or 'no table'} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
