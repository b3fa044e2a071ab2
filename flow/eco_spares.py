#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_report import CannotRun, Spares, read_def, read_lef  # noqa: E402

# exit codes: 1 the patch can't be placed on the spares, 2 an input could not be read
REFUSED = 1
CANNOT_RUN = 2

LONG_NET = 600.0
REPEATER_PITCH = 1000.0
TIE_LOAD_LIMIT = 8
# the Liberty's default fanout limit, which sign-off's electrical check applies to every net
FANOUT_LIMIT = 8
REACH = 500.0
BUFFER_NEAR = 150.0
LINE_NEAR = 300.0
TAP_SLACK = 20.0
WEAK_PENALTY = 300.0
PLACEMENT_ROUNDS = 20
IMPROVE_ROUNDS = 10

# patch type: master, inputs, output, spare roles, strong enough for a long net
TYPES = {
    "nand2": ("sg13g2_nand2_1", ("A", "B"), "Y", ("nand2",), False),
    "nor2": ("sg13g2_nor2_1", ("A", "B"), "Y", ("nor2",), False),
    "and2": ("sg13g2_and2_1", ("A", "B"), "X", ("and2",), True),
    "or2": ("sg13g2_or2_1", ("A", "B"), "X", ("or2",), True),
    "inv": ("sg13g2_inv_1", ("A",), "Y", ("inv0", "inv1"), True),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), "X", ("mux2",), True),
    "xor2": ("sg13g2_xor2_1", ("A", "B"), "X", ("xor2",), False),
    "aoi21": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), "Y", ("aoi21",), False),
    "oai21": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), "Y", ("oai21",), False),
    "buf": ("sg13g2_buf_2", ("A",), "X", ("buf0", "buf1"), True),
}
FLOP = ("sg13g2_sdfrbpq_1", ("D", "RESET_B", "SCD", "SCE"), "Q", ("flop0", "flop1"), False)
FLOP_KEYS = ("D", "ENABLE", "RESET_B")

# existing drivers taken as strong enough for a long net
STRONG_MASTER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|and\d|or\d|mux\d)_\d+$")
DRIVE = re.compile(r"_(\d+)$")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\w*\.")
CLOCK = "clk"
SCAN_PORT = "scan_en"


class Refused(Exception):
    pass


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def plain(name):
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_length(points):
    """Rectilinear spanning tree, an upper bound on the Steiner length."""
    points = list(dict.fromkeys(points))
    if len(points) < 2:
        return 0.0
    distance = {point: manhattan(point, points[0]) for point in points[1:]}
    total = 0.0
    while distance:
        point = min(distance, key=lambda key: (distance[key], key))
        total += distance.pop(point)
        for other in distance:
            distance[other] = min(distance[other], manhattan(other, point))
    return total


# inputs

def read_ports(path, units):
    """Placed positions of the block's pins, which the shared DEF reader leaves out."""
    positions = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            tokens = line.split()
            if tokens[:1] == ["-"]:
                name = tokens[1]
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED") and name is not None and len(tokens) > index + 3:
                    positions[name] = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
    return positions


def read_grid(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the grid {path}: {error.strerror}")
    if not lines or lines[0].split() != ["cluster", "x_um", "y_um", "kind"]:
        raise CannotRun(f"{path}: the first line is not 'cluster x_um y_um kind'")
    centres = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        try:
            centres[fields[0]] = (float(fields[1]), float(fields[2]))
        except (ValueError, IndexError):
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
    return centres


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the scan chains {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "flop"]:
        raise CannotRun(f"{path}: the first line is not 'chain clock position flop'")
    chains = collections.OrderedDict()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        chain = chains.setdefault(fields[0], {"clock": fields[1], "flops": []})
        if chain["clock"] != fields[1] or int(fields[2]) != len(chain["flops"]):
            raise CannotRun(f"{path}:{number}: chain {fields[0]} is out of order or changes clock")
        chain["flops"].append(fields[3])
    if not chains:
        raise CannotRun(f"{path}: no chain")
    return chains


def read_netlist(path, wanted):
    """Pin connections of the wanted instances, by plain name, to compare with the DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read the netlist {path}: {error.strerror}")
    connections = {}
    for match in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", text, re.M | re.S):
        name = plain(match.group(2))
        if name not in wanted:
            continue
        connections[name] = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(3))}
    return connections


def parse_ref(text, where):
    kind, _, value = text.partition(":")
    if kind == "tie" and value in ("0", "1"):
        return ("tie", int(value))
    if kind in ("cut", "new") and value:
        return (kind, value)
    raise Refused(f"{where}: cannot parse the reference '{text}'")


def read_patch(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the patch {path}: {error.strerror}")
    patch = {"cuts": collections.OrderedDict(), "gates": collections.OrderedDict(),
             "flops": collections.OrderedDict(), "rewires": []}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = [field.strip() for field in re.split(r"\t+", text)]
        if any(not field or re.search(r"\s", field) for field in fields):
            raise Refused(f"{where}: fields must be tab separated: '{text}'")
        kind = fields[0]
        if kind == "cut":
            if len(fields) < 4 or fields[2] not in ("pos", "neg"):
                raise Refused(f"{where}: a cut needs an id, pos or neg, and at least one net")
            if fields[1] in patch["cuts"]:
                raise Refused(f"{where}: cut {fields[1]} is given twice")
            patch["cuts"][fields[1]] = {"polarity": fields[2], "nets": fields[3:], "where": where}
        elif kind == "gate":
            if len(fields) < 4 or fields[2] not in TYPES:
                raise Refused(f"{where}: a gate needs an id, a type of {', '.join(TYPES)} and its pins")
            if fields[1] in patch["gates"] or fields[1] in patch["flops"]:
                raise Refused(f"{where}: gate {fields[1]} is given twice")
            master, inputs, output, roles, strong = TYPES[fields[2]]
            pins = {}
            for field in fields[3:]:
                pin, equal, ref = field.partition("=")
                if not equal or pin in pins:
                    raise Refused(f"{where}: cannot parse the pin '{field}'")
                pins[pin] = parse_ref(ref, where)
            if set(pins) != set(inputs) | {output}:
                raise Refused(f"{where}: a {fields[2]} takes exactly the pins {', '.join(inputs + (output,))}, "
                              f"the patch gives {', '.join(sorted(pins))}")
            if pins[output][0] != "new":
                raise Refused(f"{where}: output {output} must drive a new net")
            patch["gates"][fields[1]] = {"type": fields[2], "pins": pins, "where": where}
        elif kind == "flop":
            if len(fields) != 5:
                raise Refused(f"{where}: a flop needs its Q net and exactly {', '.join(FLOP_KEYS)}")
            pins = {}
            for field in fields[2:]:
                pin, equal, ref = field.partition("=")
                if not equal or pin not in FLOP_KEYS or pin in pins:
                    raise Refused(f"{where}: cannot parse the flop pin '{field}'")
                pins[pin] = parse_ref(ref, where)
            if fields[1] in patch["flops"]:
                raise Refused(f"{where}: flop {fields[1]} is given twice")
            patch["flops"][fields[1]] = {"pins": pins, "where": where}
        elif kind == "rewire":
            if len(fields) != 4:
                raise Refused(f"{where}: a rewire needs an instance, a pin and a reference")
            patch["rewires"].append({"instance": fields[1], "pin": fields[2], "ref": parse_ref(fields[3], where),
                                     "where": where})
        else:
            raise Refused(f"{where}: unknown line kind '{kind}'")
    if not patch["gates"] and not patch["flops"] and not patch["rewires"]:
        raise Refused(f"{path}: the patch holds no gate, flop or rewire")
    return patch


# the design

class Design:
    def __init__(self, layout, masters, ports, grid):
        self.layout = layout
        self.masters = masters
        self.ports = ports
        self.spares = Spares(layout, masters)
        self.net_names = {}
        for net in layout.pins_of_net:
            self.net_names.setdefault(plain(net), net)
        for net in layout.ports_of_net:
            self.net_names.setdefault(plain(net), net)
        self.instance_names = {plain(name): name for name in layout.components}
        self.clusters = collections.OrderedDict()
        pattern = re.compile(r"(spare_\d+)_(\w+)$")
        for name in sorted(layout.components):
            match = pattern.match(name)
            if match:
                self.clusters.setdefault(match.group(1), {})[match.group(2)] = name
        self.centres = grid
        self._pins = {}

    def net(self, name):
        return self.net_names.get(plain(name))

    def instance(self, name):
        return self.instance_names.get(plain(name))

    def position(self, instance):
        component = self.layout.components[instance]
        master = self.masters.get(component.master)
        x = component.x / self.layout.units
        y = component.y / self.layout.units
        if master is None:
            return (x, y)
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2, y + height / 2)

    def net_points(self, net):
        if net not in self._pins:
            points = [self.position(instance) for instance, pin in self.layout.pins_of_net.get(net, ())]
            points += [self.ports[port] for port in self.layout.ports_of_net.get(net, ()) if port in self.ports]
            self._pins[net] = points
        return self._pins[net]

    def nearest_point(self, net, point):
        return min(self.net_points(net), key=lambda other: (manhattan(other, point), other))

    def driver(self, net):
        drivers = self.spares.drivers(net)
        return drivers[0] if len(drivers) == 1 else None

    def master_of(self, instance):
        return self.layout.components[instance].master


# one patch cell placed on a spare

class Node:
    def __init__(self, name, kind, type_name, inputs, output, net):
        self.name = name
        self.kind = kind
        self.type = type_name
        self.inputs = inputs
        self.output = output
        self.net = net
        self.spare = None
        self.cluster = None
        self.position = None
        self.ideal = None

    @property
    def strong(self):
        return self.kind != "flop" and TYPES[self.type][4]

    @property
    def roles(self):
        return FLOP[3] if self.kind == "flop" else TYPES[self.type][3]


class Eco:
    def __init__(self, design, patch, chains):
        self.design = design
        self.patch = patch
        self.chains = chains
        self.nodes = collections.OrderedDict()
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.fixed_sinks = collections.defaultdict(list)
        self.taken = {}
        self.enables = {}
        self.failures = []
        self.warnings = []
        self.stitched = []
        self.buffers = []
        self.where = {}
        self.moves = collections.OrderedDict()

    def fail(self, text):
        self.failures.append(text)

    # references

    def check_refs(self):
        design = self.design
        cuts = {}
        for cut_id, cut in self.patch["cuts"].items():
            nets = []
            for name in cut["nets"]:
                net = design.net(name)
                if net is None:
                    raise Refused(f"{cut['where']}: net {name} of cut {cut_id} is not in the layout")
                if design.driver(net) is None:
                    raise Refused(f"{cut['where']}: net {name} of cut {cut_id} has no single driver")
                nets.append(net)
            cuts[cut_id] = {"polarity": cut["polarity"], "nets": sorted(set(nets))}
        self.cuts = cuts

        for gate_id, gate in self.patch["gates"].items():
            master, inputs, output, roles, strong = TYPES[gate["type"]]
            net = plain(gate["pins"][output][1])
            node = Node(gate_id, "gate", gate["type"], {pin: gate["pins"][pin] for pin in inputs}, output, net)
            self.add_node(node, gate["where"])
        for register, flop in self.patch["flops"].items():
            inputs = {"D": flop["pins"]["D"], "RESET_B": flop["pins"]["RESET_B"]}
            node = Node(plain(register), "flop", "flop", inputs, "Q", plain(register))
            node.enable = flop["pins"]["ENABLE"]
            self.add_node(node, flop["where"])

        def check(ref, where):
            if ref[0] == "cut":
                if ref[1] not in cuts:
                    raise Refused(f"{where}: unknown cut {ref[1]}")
                # a neg cut's nets carry the complement of the patched net, which the gates already take in
            elif ref[0] == "new" and plain(ref[1]) not in self.drivers:
                raise Refused(f"{where}: new net {ref[1]} is driven by no gate or flop of the patch")

        for node in self.nodes.values():
            where = self.where[node.name]
            refs = list(node.inputs.items())
            if node.kind == "flop":
                refs.append(("ENABLE", node.enable))
            for pin, ref in refs:
                check(ref, where)
                if ref[0] == "new":
                    self.sinks[plain(ref[1])].append((node.name, pin))
        for rewire in self.patch["rewires"]:
            instance = design.instance(rewire["instance"])
            if instance is None:
                raise Refused(f"{rewire['where']}: instance {rewire['instance']} is not in the layout")
            if instance.startswith("spare_"):
                raise Refused(f"{rewire['where']}: {instance} is a spare; spares are taken through gate and flop lines")
            master = design.masters.get(design.master_of(instance))
            if master is None or master.pins.get(rewire["pin"]) != "INPUT":
                raise Refused(f"{rewire['where']}: {instance} has no input pin {rewire['pin']}")
            check(rewire["ref"], rewire["where"])
            rewire["instance"] = instance
            if rewire["ref"][0] == "new":
                self.fixed_sinks[plain(rewire["ref"][1])].append((instance, rewire["pin"]))
        for net, driver in self.drivers.items():
            if not self.sinks[net] and not self.fixed_sinks[net]:
                node = self.nodes[driver]
                if node.kind == "gate":
                    raise Refused(f"{self.where[driver]}: new net {net} of gate {driver} drives nothing")
                self.warnings.append(f"flop {driver} drives only its scan hop")

    def add_node(self, node, where):
        if node.net in self.drivers:
            raise Refused(f"{where}: new net {node.net} is also driven by {self.drivers[node.net]}")
        if self.design.net(node.net) is not None:
            raise Refused(f"{where}: new net {node.net} has the name of a net of the layout")
        self.drivers[node.net] = node.name
        self.nodes[node.name] = node
        self.where[node.name] = where

    # placement

    def ref_anchor(self, ref, point):
        if ref[0] == "new":
            return self.nodes[self.drivers[plain(ref[1])]].position
        if ref[0] == "cut":
            if point is None:
                return None
            nets = self.cuts[ref[1]]["nets"]
            return min((self.design.nearest_point(net, point) for net in nets),
                       key=lambda other: (manhattan(other, point), other))
        return None

    def sink_points(self, net):
        points = [self.nodes[name].position for name, pin in self.sinks[net]]
        points += [self.design.position(instance) for instance, pin in self.fixed_sinks[net]]
        return [point for point in points if point is not None]

    def node_refs(self, node):
        refs = [ref for pin, ref in sorted(node.inputs.items()) if pin != "RESET_B"]
        if node.kind == "flop":
            refs.append(node.enable)
        return refs

    def anchors(self, node, point):
        found = []
        for ref in self.node_refs(node):
            anchor = self.ref_anchor(ref, point)
            if anchor is not None:
                found.append(anchor)
        found += self.sink_points(node.net)
        return found

    def place(self):
        design = self.design
        xs = [centre[0] for centre in design.centres.values()]
        ys = [centre[1] for centre in design.centres.values()]
        middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for node in self.nodes.values():
            node.position = None
        for _ in range(PLACEMENT_ROUNDS):
            for node in self.nodes.values():
                points = self.anchors(node, node.position)
                if not points and node.position is None:
                    cut_points = []
                    for ref in self.node_refs(node):
                        if ref[0] == "cut":
                            for net in self.cuts[ref[1]]["nets"]:
                                cut_points += design.net_points(net)
                    points = cut_points
                if points:
                    node.position = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for node in self.nodes.values():
            if node.position is None:
                node.position = middle
            node.ideal = node.position

    def cost(self, node, point):
        total = 0.0
        for ref in self.node_refs(node):
            anchor = self.ref_anchor(ref, point)
            if anchor is not None:
                total += manhattan(anchor, point)
        sinks = self.sink_points(node.net)
        if sinks:
            length = tree_length([point] + sinks)
            total += length
            if not node.strong and length > LONG_NET:
                total += WEAK_PENALTY
        return total

    def free_spares(self, node):
        design = self.design
        found = []
        for cluster, cells in design.clusters.items():
            if node.kind == "flop":
                enable = self.enables.get(cluster)
                if enable is not None and enable != node.enable:
                    continue
            for role in node.roles:
                instance = cells.get(role)
                if instance and instance not in self.taken:
                    found.append((instance, cluster))
        return found

    def take(self, node, instance, cluster):
        self.taken[instance] = node.name
        node.spare = instance
        node.cluster = cluster
        node.position = self.design.position(instance)
        if node.kind == "flop":
            self.enables[cluster] = node.enable

    def release(self, node):
        if node.spare is None:
            return
        del self.taken[node.spare]
        cluster = node.cluster
        node.spare = None
        node.cluster = None
        if node.kind == "flop" and not any(self.nodes[name].kind == "flop" and self.nodes[name].cluster == cluster
                                           for name in self.taken.values() if name in self.nodes):
            self.enables.pop(cluster, None)

    def choose(self, node, ideal):
        best = None
        for instance, cluster in self.free_spares(node):
            point = self.design.position(instance)
            if math.dist(point, ideal) > REACH:
                continue
            key = (self.cost(node, point), instance)
            if best is None or key < best[0]:
                best = (key, instance, cluster)
        if best is None:
            raise Refused(f"no free spare {node.type} within {REACH:.0f} um of ({ideal[0]:.0f}, {ideal[1]:.0f}) "
                          f"for {node.name}")
        self.take(node, best[1], best[2])

    def assign(self):
        order = [node for node in self.nodes.values() if node.kind == "flop"]
        order += [node for node in self.nodes.values() if node.kind != "flop"]
        for node in order:
            self.choose(node, node.ideal)
        self.improve(order)

    def total_cost(self):
        total = 0.0
        for net, name in self.drivers.items():
            node = self.nodes[name]
            length = tree_length([node.position] + self.sink_points(net))
            total += length
            if not node.strong and length > LONG_NET:
                total += WEAK_PENALTY
        for node in self.nodes.values():
            for ref in self.node_refs(node):
                if ref[0] == "cut":
                    total += manhattan(self.ref_anchor(ref, node.position), node.position)
        return total

    def improve(self, order):
        """Moves to free spares and swaps of equal types while the total wire length falls."""
        cost = self.total_cost()
        for _ in range(IMPROVE_ROUNDS):
            better = False
            for node in order:
                start = (node.spare, node.cluster)
                best = (cost, start, None)
                self.release(node)
                for instance, cluster in self.free_spares(node):
                    if math.dist(self.design.position(instance), node.ideal) > REACH:
                        continue
                    self.take(node, instance, cluster)
                    trial = self.total_cost()
                    if trial < best[0] - 1e-6:
                        best = (trial, (instance, cluster), None)
                    self.release(node)
                self.take(node, *start)
                for other in order:
                    if other is node or other.type != node.type:
                        continue
                    if node.kind == "flop" and other.enable != node.enable:
                        continue
                    if math.dist(self.design.position(other.spare), node.ideal) > REACH or \
                            math.dist(self.design.position(node.spare), other.ideal) > REACH:
                        continue
                    self.swap(node, other)
                    trial = self.total_cost()
                    if trial < best[0] - 1e-6:
                        best = (trial, None, other)
                    self.swap(node, other)
                if best[1] is not None and best[1] != start:
                    self.release(node)
                    self.take(node, *best[1])
                elif best[2] is not None:
                    self.swap(node, best[2])
                else:
                    continue
                cost = best[0]
                better = True
            if not better:
                break

    def swap(self, node, other):
        first = (node.spare, node.cluster)
        second = (other.spare, other.cluster)
        self.release(node)
        self.release(other)
        self.take(node, *second)
        self.take(other, *first)

    # connections

    def connect(self, instance, pin, net):
        self.moves[(instance, pin)] = net

    def present(self, instance, pin):
        if (instance, pin) in self.moves:
            return self.moves[(instance, pin)]
        return self.design.layout.net_of_pin.get((instance, pin))

    def loads(self, net):
        """Input pins on a net once the moves so far are made."""
        design = self.design
        count = 0
        for instance, pin in design.layout.pins_of_net.get(net, ()):
            if (instance, pin) not in self.moves and design.spares.direction(instance, pin) == "INPUT":
                count += 1
        for (instance, pin), target in self.moves.items():
            if target == net and design.spares.direction(instance, pin) == "INPUT":
                count += 1
        return count + len(design.layout.ports_of_net.get(net, ()))

    def nearest_with_room(self, nets, point, what):
        """The nearest of equal nets that can take one more load within the fanout limit."""
        ordered = sorted(nets, key=lambda net: (manhattan(self.design.nearest_point(net, point), point), net))
        for net in ordered:
            if self.loads(net) < FANOUT_LIMIT:
                return net
        raise Refused(f"{what}: every net of the same function already drives {FANOUT_LIMIT} inputs")

    def nearest_of_cut(self, cut_id, point):
        return self.nearest_with_room(self.cuts[cut_id]["nets"], point, f"cut {cut_id}")

    def connect_ref(self, instance, pin, ref, cluster):
        if ref[0] == "new":
            self.connect(instance, pin, escaped(plain(ref[1])))
        elif ref[0] == "cut":
            self.connect(instance, pin, self.nearest_of_cut(ref[1], self.design.position(instance)))
        else:
            present = self.present(instance, pin)
            tie = re.match(r"spare_\d+_(low|high)\d$", present or "")
            wanted = "high" if ref[1] else "low"
            if tie and tie.group(1) == wanted:
                return
            if cluster is None:
                raise Refused(f"{instance}/{pin}: a tie for an existing cell needs a gate of the patch")
            net = self.design.net(f"{cluster}_{wanted}0")
            if net is None:
                raise Refused(f"{cluster} has no {wanted} tie net")
            self.connect(instance, pin, net)

    def scan_enable_net(self, point):
        design = self.design
        best = None
        for chain in self.chains.values():
            if chain["clock"] != CLOCK:
                continue
            for flop in chain["flops"]:
                instance = design.instance(flop)
                if instance is None or instance.startswith("spare_"):
                    continue
                key = (manhattan(design.position(instance), point), instance)
                if best is None or key < best[0]:
                    best = (key, instance)
        if best is None:
            raise Refused("no flop on a clk chain to take scan_en from")
        instance = best[1]
        end, inversions, stages, problem = design.spares.trace(instance, "SCE")
        if problem or end != ("PIN", SCAN_PORT) or inversions % 2:
            raise Refused(f"the SCE net of {instance}, the nearest clk chain flop, does not come from {SCAN_PORT}")

        # another net of the same scan_en buffer stage where that one is full
        net = design.layout.net_of_pin[(instance, "SCE")]
        if self.loads(net) < FANOUT_LIMIT:
            return net
        candidates = set()
        for chain in self.chains.values():
            for flop in chain["flops"]:
                other = design.instance(flop)
                if other is None or other.startswith("spare_"):
                    continue
                other_net = design.layout.net_of_pin.get((other, "SCE"))
                if other_net and design.spares.trace(other, "SCE")[:2] == (end, inversions):
                    candidates.add(other_net)
        return self.nearest_with_room(candidates, point, f"scan_en near {instance}")

    def wire(self):
        design = self.design
        for node in self.nodes.values():
            inputs = TYPES[node.type][1] if node.kind == "gate" else ("D", "RESET_B")
            for pin in inputs:
                self.connect_ref(node.spare, pin, node.inputs[pin], node.cluster)
            if node.kind == "flop":
                self.connect(node.spare, "SCE", self.scan_enable_net(node.position))
            self.connect(node.spare, node.output, escaped(node.net))
        for cluster in sorted(self.enables, key=lambda name: int(name.split("_")[1])):
            gate = design.clusters[cluster]["gate"]
            ref = self.enables[cluster]
            if ref == ("tie", 0):
                self.warnings.append(f"{gate}: enable tied low, so its flops never load")
            self.connect_ref(gate, "GATE", ref, cluster)
        for rewire in self.patch["rewires"]:
            if rewire["ref"][0] == "tie":
                raise Refused(f"{rewire['where']}: a rewire to a tie needs a tie cell near {rewire['instance']}; "
                              f"give a gate of the patch instead")
            self.connect_ref(rewire["instance"], rewire["pin"], rewire["ref"], None)

    # scan

    def stitch(self):
        design = self.design
        spare_flops = {node.spare: node for node in self.nodes.values() if node.kind == "flop"}
        for node in self.nodes.values():
            if node.kind != "flop":
                continue
            best = None
            for chain_id, chain in self.chains.items():
                if chain["clock"] != CLOCK:
                    continue
                members = chain["flops"]
                for index in range(len(members) - 1):
                    before, after = members[index], members[index + 1]
                    if SYNCHRONIZER.search(plain(before)) or SYNCHRONIZER.search(plain(after)):
                        continue
                    first = self.chain_instance(before, spare_flops)
                    second = self.chain_instance(after, spare_flops)
                    if first is None or second is None:
                        raise Refused(f"scan chain {chain_id} names {before if first is None else after}, "
                                      f"which is not in the layout")
                    key = (manhattan(design.position(first), node.position) +
                           manhattan(node.position, design.position(second)), int(chain_id), index)
                    if best is None or key < best[0]:
                        best = (key, chain_id, index, first, second)
            if best is None:
                raise Refused(f"no hop of a {CLOCK} chain for {node.name}")
            key, chain_id, index, first, second = best
            scan_in = self.present(second, "SCD")
            if scan_in is None:
                raise Refused(f"{second} has no SCD net to take the hop from")
            self.connect(node.spare, "SCD", scan_in)
            self.connect(second, "SCD", escaped(node.net))
            self.chains[chain_id]["flops"].insert(index + 1, node.spare)
            self.stitched.append((node, chain_id, first, second, key[0]))

    def chain_instance(self, name, spare_flops):
        if name in spare_flops:
            return name
        return self.design.instance(name)

    # nets after the change

    def net_pins(self, net):
        design = self.design
        pins = [pin for pin in design.layout.pins_of_net.get(net, ()) if pin not in self.moves]
        pins += [pin for pin, moved in self.moves.items() if moved == net]
        return pins

    def direction(self, instance, pin):
        return self.design.spares.direction(instance, pin)

    def changed_nets(self):
        nets = set(self.moves.values())
        for pin in self.moves:
            old = self.design.layout.net_of_pin.get(pin)
            if old is not None:
                nets.add(old)
        return sorted(nets)

    def net_length(self, net):
        design = self.design
        points = [design.position(instance) for instance, pin in self.net_pins(net)]
        points += [design.ports[port] for port in design.layout.ports_of_net.get(net, ()) if port in design.ports]
        return tree_length(points)

    def net_driver(self, net):
        drivers = [pin for pin in self.net_pins(net) if self.direction(*pin) == "OUTPUT"]
        drivers += [("PIN", port) for port in self.design.layout.ports_of_net.get(net, ())
                    if self.design.layout.ports[port][1] == "INPUT"]
        return drivers

    def strong(self, driver):
        if driver[0] == "PIN":
            return True
        node = self.node_of_spare(driver[0])
        if node is not None:
            return node.strong
        master = self.design.master_of(driver[0])
        drive = DRIVE.search(master)
        return bool(STRONG_MASTER.match(master)) or bool(drive and int(drive.group(1)) >= 2)

    def node_of_spare(self, instance):
        name = self.taken.get(instance)
        if name in self.nodes:
            return self.nodes[name]
        for buffer in self.buffers:
            if buffer["spare"] == instance:
                return buffer["node"]
        return None

    # long nets

    def free_buffer(self, point, limit):
        best = None
        for cluster, cells in self.design.clusters.items():
            for role in TYPES["buf"][3]:
                instance = cells.get(role)
                if instance is None or instance in self.taken:
                    continue
                distance = math.dist(self.design.position(instance), point)
                if distance > limit:
                    continue
                key = (distance, instance)
                if best is None or key < best[0]:
                    best = (key, instance, cluster)
        return best

    def add_buffer(self, purpose, instance, cluster, net_in, net_out):
        node = Node(f"{purpose}", "buffer", "buf", {}, "X", net_out)
        self.taken[instance] = node.name
        node.spare = instance
        node.cluster = cluster
        node.position = self.design.position(instance)
        self.buffers.append({"spare": instance, "node": node, "purpose": purpose, "input": net_in})
        self.connect(instance, "A", net_in)
        self.connect(instance, "X", net_out)
        return node

    def new_name(self, net, suffix):
        base = plain(net)
        index = 1
        while True:
            name = escaped(f"{base}_{suffix}{index}")
            if self.design.net(name) is None and name not in self.moves.values():
                return name
            index += 1

    def fix_long_nets(self):
        design = self.design
        for net in self.changed_nets():
            pins = self.net_pins(net)
            drivers = self.net_driver(net)
            if len(drivers) != 1:
                self.fail(f"net {net} has {len(drivers)} drivers after the change")
                continue
            driver = drivers[0]
            sinks = [pin for pin in pins if pin != driver and self.direction(*pin) != "OUTPUT"]
            length = self.net_length(net)
            if not sinks or length <= LONG_NET:
                continue
            if self.strong(driver):
                if design.net(net) is None:
                    self.repeat(net)
                continue

            # a weak driver keeps a short net to a buffer, which takes the loads of the change
            before = 0.0
            moved = sinks
            if design.net(net) is not None:
                before = tree_length(design.net_points(net))
                moved = [pin for pin in sinks if pin in self.moves]
                if not moved or (before > LONG_NET and length - before <= TAP_SLACK):
                    continue
            staying = [pin for pin in pins if pin not in moved]
            out = self.new_name(net, "tap" if design.net(net) is not None else "buf")
            best = None
            for cluster, cells in design.clusters.items():
                for role in TYPES["buf"][3]:
                    instance = cells.get(role)
                    if instance is None or instance in self.taken:
                        continue
                    point = design.position(instance)
                    weak = tree_length([design.position(pin[0]) for pin in staying] + [point])
                    if weak > LONG_NET and not (before > LONG_NET and weak - before <= TAP_SLACK):
                        continue
                    driven = tree_length([point] + [design.position(pin[0]) for pin in moved])
                    key = (weak + driven, instance)
                    if best is None or key < best[0]:
                        best = (key, instance, cluster)
            if best is None:
                name = driver[0]
                self.fail(f"net {net} of {length:.0f} um would keep the weak driver {name} "
                          f"({self.master_name(name)}): no free spare buf_2 keeps its part under {LONG_NET:.0f} um")
                continue
            for pin in moved:
                self.connect(pin[0], pin[1], out)
            purpose = f"tap of {plain(net)}" if design.net(net) is not None else f"driver of {plain(net)}"
            self.add_buffer(purpose, best[1], best[2], net, out)
            self.repeat(out)

    def master_name(self, instance):
        node = self.node_of_spare(instance)
        if node is not None:
            return TYPES[node.type][0] if node.kind != "flop" else FLOP[0]
        return self.design.master_of(instance)

    def repeat(self, net):
        """Buffers about every millimetre along the line from the driver to its farthest load."""
        design = self.design
        length = self.net_length(net)
        if length <= REPEATER_PITCH:
            return
        driver = self.net_driver(net)[0]
        source = design.position(driver[0])
        sinks = [pin for pin in self.net_pins(net) if pin != driver]
        far = max((design.position(pin[0]) for pin in sinks), key=lambda point: (manhattan(point, source), point))
        count = math.ceil(length / REPEATER_PITCH) - 1
        stages = [(driver[0], source, net)]
        for index in range(1, count + 1):
            share = index / (count + 1)
            point = (source[0] + (far[0] - source[0]) * share, source[1] + (far[1] - source[1]) * share)
            found = self.free_buffer(point, LINE_NEAR)
            if found is None:
                self.warnings.append(f"no spare buf_2 within {LINE_NEAR:.0f} um of ({point[0]:.0f}, {point[1]:.0f}) "
                                     f"for repeater {index} of net {net}")
                continue
            out = self.new_name(net, "rep")
            self.taken[found[1]] = "pending"
            stages.append((found[1], design.position(found[1]), out, found[2]))
        if len(stages) == 1:
            return

        # each load stays on the stage nearest to it
        for pin in sinks:
            point = design.position(pin[0])
            stage = min(range(len(stages)), key=lambda index: (manhattan(stages[index][1], point), index))
            if stage:
                self.connect(pin[0], pin[1], stages[stage][2])
        for index in range(1, len(stages)):
            instance, point, out, cluster = stages[index]
            del self.taken[instance]
            self.add_buffer(f"repeater {index} of {plain(net)}", instance, cluster, stages[index - 1][2], out)

    def check_nets(self):
        design = self.design
        report = []
        for net in self.changed_nets():
            pins = self.net_pins(net)
            drivers = self.net_driver(net)
            length = self.net_length(net)
            is_new = design.net(net) is None
            before = 0.0 if is_new else tree_length(design.net_points(net))
            row = {"net": net, "new": is_new, "length": length, "before": before, "pins": len(pins),
                   "driver": drivers[0] if len(drivers) == 1 else None,
                   "tie": bool(re.match(r"spare_\d+_(low|high)\d$", net))}
            report.append(row)
            if row["tie"] and len(pins) - 1 > TIE_LOAD_LIMIT:
                self.fail(f"tie net {net} would drive {len(pins) - 1} inputs, more than {TIE_LOAD_LIMIT}")
            if len(drivers) != 1:
                self.fail(f"net {net} has {len(drivers)} drivers after the change")
                continue
            if length > LONG_NET and not self.strong(drivers[0]):
                if is_new or before <= LONG_NET or length - before > TAP_SLACK:
                    self.fail(f"net {net} of {length:.0f} um keeps the weak driver {drivers[0][0]}")
            if length > REPEATER_PITCH * 1.5 and length - before > TAP_SLACK:
                self.fail(f"net {net} runs {length:.0f} um without a repeater")
            elif length > REPEATER_PITCH * 1.2 and length - before > TAP_SLACK:
                self.warnings.append(f"net {net} runs {length:.0f} um without a repeater")
        return report


# outputs

def write_outputs(eco, design, out_dir, arguments, report):
    created = [row["net"] for row in report if row["new"]]
    order = []
    for pin, net in eco.moves.items():
        if net not in order:
            order.append(net)
    with open(os.path.join(out_dir, "changes.tsv"), "w") as handle:
        handle.write(f"# written by flow/eco_spares.py from {arguments.patch}\n")
        for net in order:
            if net in created:
                handle.write(f"create_net\t{net}\n")
            for (instance, pin), moved in eco.moves.items():
                if moved == net:
                    handle.write(f"connect\t{instance}\t{pin}\t{net}\n")

    lengths = {row["net"]: row["length"] for row in report}
    rows = []
    for node in list(eco.nodes.values()) + [buffer["node"] for buffer in eco.buffers]:
        driven = eco.present(node.spare, node.output)
        x, y = design.position(node.spare)
        rows.append((node.name, node.type, node.spare, node.cluster, x, y, driven, lengths.get(driven, 0.0)))
    for cluster in sorted(eco.enables, key=lambda name: int(name.split("_")[1])):
        gate = design.clusters[cluster]["gate"]
        x, y = design.position(gate)
        driven = design.layout.net_of_pin.get((gate, "GCLK"))
        rows.append((f"enable {cluster}", "gate", gate, cluster, x, y, driven, tree_length(design.net_points(driven))))
    with open(os.path.join(out_dir, "assignment.tsv"), "w") as handle:
        handle.write(f"# written by flow/eco_spares.py from {arguments.patch}\n")
        handle.write("item\ttype\tspare\tcluster\tx_um\ty_um\tdriven_net\tlength_um\n")
        for row in rows:
            handle.write("\t".join(row[:4]) + f"\t{row[4]:.2f}\t{row[5]:.2f}\t{row[6]}\t{row[7]:.0f}\n")

    with open(os.path.join(out_dir, "scan_chains.txt"), "w") as handle:
        handle.write("chain\tclock\tposition\tflop\n")
        for chain_id, chain in eco.chains.items():
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{chain_id}\t{chain['clock']}\t{position}\t{flop}\n")

    lines = []
    say = lines.append
    say(f"ECO on spares of {arguments.defin}")
    say(f"patch {arguments.patch}: {len(eco.patch['gates'])} gates, {len(eco.patch['flops'])} flops, "
        f"{len(eco.patch['rewires'])} rewired pins, {len(eco.cuts)} cuts")
    say("")
    say(f"{'type':<8} {'patch':>6} {'buffers':>8} {'total':>6}")
    by_type = collections.Counter(node.type for node in eco.nodes.values())
    buffers = len(eco.buffers)
    for type_name in list(TYPES) + ["flop"]:
        extra = buffers if type_name == "buf" else 0
        if by_type[type_name] or extra:
            say(f"{type_name:<8} {by_type[type_name]:>6} {extra:>8} {by_type[type_name] + extra:>6}")
    say(f"{'gate':<8} {len(eco.enables):>6} {0:>8} {len(eco.enables):>6}   clock gates taking an enable")
    say(f"{'total':<8} {len(eco.nodes) + len(eco.enables):>6} {buffers:>8} "
        f"{len(eco.nodes) + len(eco.enables) + buffers:>6}")
    clusters = sorted({node.cluster for node in eco.nodes.values()} | {b["node"].cluster for b in eco.buffers},
                      key=lambda name: int(name.split("_")[1]))
    say("")
    say(f"clusters used: {len(clusters)} of {len(design.clusters)}: {' '.join(clusters)}")
    say("")
    signal = [row for row in report if not row["tie"]]
    ties = [row for row in report if row["tie"]]
    say(f"nets: {len(created)} new, {len(signal) - len(created)} changed, {len(ties)} tie nets of the clusters "
        f"left with fewer loads")
    say("lengths: rectilinear spanning tree over cell centres, before and after the change")
    say(f"{'net':<48} {'kind':<8} {'pins':>5} {'before':>7} {'after':>7}  driver")
    for row in sorted(signal, key=lambda row: (-row["length"], row["net"])):
        driver = row["driver"]
        if driver is None:
            described = "none"
        elif driver[0] == "PIN":
            described = f"port {driver[1]}"
        else:
            described = f"{driver[0]} ({eco.master_name(driver[0])})"
        before = "-" if row["new"] else f"{row['before']:.0f}"
        say(f"{row['net']:<48} {'new' if row['new'] else 'changed':<8} {row['pins']:>5} {before:>7} "
            f"{row['length']:>7.0f}  {described}")
    new_lengths = [(row["length"], row["net"]) for row in report if row["new"]]
    if new_lengths:
        length, net = max(new_lengths)
        say(f"longest new net: {net}, {length:.0f} um")
    say("")
    say("spare flops stitched into clk chains")
    for node, chain_id, first, second, added in eco.stitched:
        say(f"  {node.spare} ({node.name}) into chain {chain_id} between {first} and {second}, "
            f"{added:.0f} um over both hops")
    say("")
    for warning in eco.warnings:
        say(f"warning: {warning}")
    for failure in eco.failures:
        say(f"ECO SPARES FAIL: {failure}")
    if not eco.failures:
        say(f"ECO SPARES PASS: {len(eco.nodes) + buffers} spares taken, {len(eco.moves)} pins moved, "
            f"{len(created)} nets created")
    with open(os.path.join(out_dir, "table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def check_netlist(eco, design, netlist):
    """Every pin that moves sits on the same net in the netlist as in the DEF."""
    wanted = {plain(instance) for instance, pin in eco.moves}
    connections = read_netlist(netlist, wanted)
    for instance, pin in eco.moves:
        present = design.layout.net_of_pin.get((instance, pin))
        listed = connections.get(plain(instance))
        if listed is None:
            raise CannotRun(f"{instance} is in the DEF but not in the netlist {netlist}")
        if present is not None and listed.get(pin) is not None and plain(present) != listed[pin]:
            raise CannotRun(f"{instance}/{pin} is on {present} in the DEF and on {listed[pin]} in the netlist")
        if (present is None) != (listed.get(pin) is None):
            raise CannotRun(f"{instance}/{pin} is connected in only one of the DEF and the netlist")


def main():
    parser = argparse.ArgumentParser(description="place a logic patch on the spare cells of a routed layout")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # outputs of an earlier run must not outlive a refused one
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("changes.tsv", "assignment.tsv", "table.txt", "scan_chains.txt"):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)

    def say(text=""):
        print(text, flush=True)

    try:
        patch = read_patch(arguments.patch)
        chains = read_chains(arguments.chains)
        grid = read_grid(arguments.grid)
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.defin)
        ports = read_ports(arguments.defin, layout.units)
    except CannotRun as error:
        say(f"ECO SPARES FAIL: {error}")
        sys.exit(CANNOT_RUN)
    except Refused as error:
        say(f"ECO SPARES FAIL: {error}")
        sys.exit(REFUSED)

    design = Design(layout, masters, ports, grid)
    if not design.clusters:
        say("ECO SPARES FAIL: no spare cluster in the layout")
        sys.exit(REFUSED)
    missing = sorted(set(design.clusters) - set(grid))
    if missing:
        say(f"ECO SPARES FAIL: clusters {', '.join(missing)} are not in the grid file")
        sys.exit(CANNOT_RUN)

    eco = Eco(design, patch, chains)
    try:
        eco.check_refs()
        eco.place()
        eco.assign()
        eco.wire()
        eco.stitch()
        eco.fix_long_nets()
        report = eco.check_nets()
        check_netlist(eco, design, arguments.netlist)
    except Refused as error:
        say(f"ECO SPARES FAIL: {error}")
        sys.exit(REFUSED)
    except CannotRun as error:
        say(f"ECO SPARES FAIL: {error}")
        sys.exit(CANNOT_RUN)

    lines = write_outputs(eco, design, arguments.out, arguments, report)
    for line in lines:
        say(line)
    if eco.failures:
        for name in ("changes.tsv", "assignment.tsv", "scan_chains.txt"):
            os.remove(os.path.join(arguments.out, name))
        sys.exit(REFUSED)


if __name__ == "__main__":
    main()
