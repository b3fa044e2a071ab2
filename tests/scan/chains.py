import os
import re
import sys

CHAINS = 9
MAIN_CHAINS = 8
TOP = "htj2k_decoder"

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENT.sub(" ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == "endmodule":
            if statement:
                yield statement
            yield [word]
            statement = []
        elif word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


# an escaped name keeps its backslash, so that it stays apart from a bit of a bus
def net_name(words):
    return "".join(words)


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        text = COMMENT.sub(" ", text)
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule\b", text, flags=re.S):
            name = body.split("(")[0].split()[0]
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.split(r"[\s,]+", declaration) if word and word not in ("reg", "wire"))
            outputs[name] = pins
    return outputs


def split_connections(words):
    connections = {}
    index = 0
    while index < len(words):
        if words[index] != ".":
            raise NetlistError("positional connections are not read: " + " ".join(words[:12]))
        pin = words[index + 1]
        if words[index + 2] != "(":
            raise NetlistError(f"bad connection of pin {pin}")
        depth = 1
        end = index + 3
        while depth:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
            end += 1
        connections[pin] = words[index + 3:end - 1]
        index = end
        if index < len(words) and words[index] == ",":
            index += 1
    return connections


def read_netlist(path):
    with open(path) as handle:
        words = tokens(handle.read())
    instances = {}
    aliases = {}
    ports = {}
    modules = []
    inside = False
    for statement in statements(words):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules.append(statement[1] if len(statement) > 1 else "")
            inside = modules[-1] == TOP
            continue
        if head == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if head in ("input", "output", "inout"):
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                names = [word for word in rest[close + 1:] if word != ","]
                for name in names:
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
            else:
                for name in rest:
                    if name not in (",", "wire", "logic"):
                        ports[name] = head
        elif head in ("wire", "tri", "reg", "supply0", "supply1", "timeunit", "timeprecision"):
            continue
        elif head == "assign":
            equal = statement.index("=")
            aliases[net_name(statement[1:equal])] = net_name(statement[equal + 1:])
        else:
            cell, name = statement[0], statement[1]
            if statement[2] == "#":
                raise NetlistError(f"instance {name} has parameters; the netlist is not flat")
            if statement[2] != "(" or statement[-1] != ")":
                raise NetlistError(f"cannot read the statement of {name}")
            connections = split_connections(statement[3:-1])
            instances[name] = (cell, {pin: net_name(net) for pin, net in connections.items()})
    if TOP not in modules:
        raise NetlistError(f"no module {TOP} in {path}")
    if len(modules) > 1:
        raise NetlistError(f"{path} holds {len(modules)} modules; a flat netlist is needed")
    return ports, instances, aliases


# spare flops for metal-only changes stay off the chains until a change uses them
SPARE_FLOP = re.compile(r"spare_\d+_flop\d")


def is_scan_flop(cell):
    return re.match(r"sg13g2_sdf\w+$", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)\w*$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_\d+$", cell) is not None


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, ports, instances, aliases, outputs):
        self.ports = ports
        self.instances = instances
        self.aliases = aliases
        self.drivers = {}
        for name, (cell, connections) in instances.items():
            if cell not in outputs:
                raise NetlistError(f"no cell model for {cell} ({name})")
            for pin, net in connections.items():
                if pin in outputs[cell] and net:
                    self.drivers.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        net = self.resolve(net)
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        if drivers:
            return net, drivers[0]
        if self.ports.get(net) == "input":
            return net, None
        raise NetlistError(f"net {net} has no driver")

    # the port behind buffers, inverters and clock gates, and whether it arrives inverted
    def source(self, net, ports):
        inverted = False
        for _ in range(1000):
            net, found = self.driver(net)
            if found is None:
                if net not in ports:
                    raise NetlistError(f"reaches port {net}, expected {' or '.join(ports)}")
                return net, inverted
            name, pin = found
            cell, connections = self.instances[name]
            if is_buffer(cell) and pin == "X":
                net = connections["A"]
            elif is_inverter(cell) and pin == "Y":
                net = connections["A"]
                inverted = not inverted
            elif is_clock_gate(cell) and pin == "GCLK":
                net = connections["CLK"]
            else:
                raise NetlistError(f"reaches {cell} {name} pin {pin}")
        raise NetlistError("no port after 1000 cells")

    # the port behind buffers and inverters alone, and whether it arrives inverted
    def repeated_port(self, net):
        inverted = False
        for _ in range(1000):
            net, found = self.driver(net)
            if found is None:
                return net, inverted
            name, pin = found
            cell, connections = self.instances[name]
            if is_buffer(cell) and pin == "X":
                net = connections["A"]
            elif is_inverter(cell) and pin == "Y":
                net = connections["A"]
                inverted = not inverted
            else:
                raise NetlistError(f"comes from {cell} {plain_name(name)} pin {pin}")
        raise NetlistError("no port after 1000 cells")

    # the nearest clock gate behind buffers and inverters, or None on the root clock
    def clock_gate(self, net):
        for _ in range(1000):
            net, found = self.driver(net)
            if found is None:
                return None
            name, pin = found
            cell, connections = self.instances[name]
            if is_clock_gate(cell) and pin == "GCLK":
                return name
            if is_buffer(cell) and pin == "X" or is_inverter(cell) and pin == "Y":
                net = connections["A"]
            else:
                raise NetlistError(f"clock comes from {cell} {plain_name(name)} pin {pin}")
        raise NetlistError("no clock gate or port after 1000 cells")

    # flops of one chain from scan_in to scan_out, and whether scan_out is inverted
    def trace(self, index):
        flops = []
        inverted = False
        net = f"scan_out[{index}]"
        scan_in = f"scan_in[{index}]"
        while True:
            net, found = self.driver(net)
            if found is None:
                if net != scan_in:
                    raise NetlistError(f"chain {index} starts at port {net}")
                break
            name, pin = found
            cell, connections = self.instances[name]
            if is_buffer(cell) and pin == "X":
                net = connections["A"]
            elif is_inverter(cell) and pin == "Y":
                net = connections["A"]
                inverted = not inverted
            elif is_scan_flop(cell) and pin in ("Q", "Q_N"):
                if name in flops:
                    raise NetlistError(f"chain {index} loops at {plain_name(name)}")
                flops.append(name)
                inverted ^= pin == "Q_N"
                if "SCD" not in connections:
                    raise NetlistError(f"{plain_name(name)} has no scan data input")
                net = connections["SCD"]
            else:
                raise NetlistError(f"chain {index} runs into {cell} {plain_name(name)} pin {pin}")
        flops.reverse()
        return flops, inverted


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["chain", "clock", "position", "flop"]:
            raise NetlistError(f"{path} does not start with the chain table header")
        for line in handle:
            if not line.strip():
                continue
            chain, clock, position, flop = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), clock, flop.replace("\\", "")))
    return {chain: sorted(rows) for chain, rows in chains.items()}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: chains.py NETLIST MODEL[,MODEL...] CHAIN_LIST OUTPUT")
    netlist, models, chain_list, output = sys.argv[1:]
    faults = []
    try:
        design = Design(*read_netlist(netlist), cell_outputs(models.split(",")))
        listed = read_chain_list(chain_list) if os.path.exists(chain_list) else None
        rows = []
        on_chain = set()
        for index in range(CHAINS):
            expected_clock = "clk" if index < MAIN_CHAINS else "reg_clk"
            flops, inverted = design.trace(index)
            if not flops:
                faults.append(f"chain {index} holds no flop")
            clocks = set()
            hops = 0
            previous_gate = None
            for position, name in enumerate(flops):
                cell, connections = design.instances[name]
                clocks.add(design.source(connections["CLK"], ("clk", "reg_clk"))[0])
                gate = design.clock_gate(connections["CLK"])
                hops += position > 0 and gate != previous_gate
                previous_gate = gate
                enable, enable_inverted = design.source(connections["SCE"], ("scan_en",))
                if enable_inverted:
                    faults.append(f"{plain_name(name)} takes scan_en inverted")
            if clocks and clocks != {expected_clock}:
                faults.append(f"chain {index} is clocked by {', '.join(sorted(clocks))}, expected {expected_clock}")
            if listed is not None:
                names = [plain_name(name) for name in flops]
                entries = listed.get(index, [])
                listed_names = [flop for _, _, flop in entries]
                if len(listed_names) != len(names):
                    faults.append(f"chain {index} has {len(names)} flops in the netlist and {len(listed_names)} "
                                  f"in the chain list")
                elif listed_names != names:
                    position = next(p for p, pair in enumerate(zip(names, listed_names)) if pair[0] != pair[1])
                    faults.append(f"chain {index} differs from the chain list at position {position}: "
                                  f"{names[position]} in the netlist, {listed_names[position]} in the list")
                if any(clock != expected_clock for _, clock, _ in entries):
                    faults.append(f"chain {index} is listed on another clock than {expected_clock}")
            shared = on_chain.intersection(flops)
            if shared:
                faults.append(f"chain {index} shares {len(shared)} flops with an earlier chain")
            on_chain.update(flops)
            rows.append((index, expected_clock, len(flops), int(inverted)))
            print(f"chain {index} on {expected_clock}: {len(flops)} flops, {hops} hops between gates"
                  f"{', inverted' if inverted else ''}")
        if listed is not None and set(listed) - set(range(CHAINS)):
            faults.append(f"the chain list names chains {sorted(set(listed) - set(range(CHAINS)))}")
        spares = [name for name, (cell, _) in design.instances.items() if is_scan_flop(cell)
                  and SPARE_FLOP.fullmatch(plain_name(name)) and name not in on_chain]
        unchained = [name for name, (cell, _) in design.instances.items() if is_scan_flop(cell)
                     and name not in on_chain and name not in spares]
        print(f"scan flops on the chains: {len(on_chain)}, on none: {len(unchained)}, spare flops on none: {len(spares)}"
              + ("" if listed is not None else f", no chain list at {chain_list}"))
        if unchained:
            faults.append(f"scan flops on no chain: {len(unchained)}, the first {plain_name(unchained[0])}")

        # every clock gate opens on scan_en, which reaches its test pin through buffers and inverter pairs alone
        gates = sorted(name for name, (cell, _) in design.instances.items() if is_clock_gate(cell))
        on_scan_enable = 0
        for name in gates:
            try:
                port, port_inverted = design.repeated_port(design.instances[name][1].get("SCE", ""))
            except NetlistError as error:
                faults.append(f"clock gate {plain_name(name)}: test enable {error}")
                continue
            if port != "scan_en":
                faults.append(f"clock gate {plain_name(name)}: test enable comes from port {port}")
            elif port_inverted:
                faults.append(f"clock gate {plain_name(name)}: test enable takes scan_en inverted")
            else:
                on_scan_enable += 1
        gated = sum(design.clock_gate(design.instances[name][1]["CLK"]) is not None for name in on_chain)
        print(f"clock gates: {len(gates)}, {on_scan_enable} with the test enable on scan_en, {gated} flops behind them")
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        faults.append(f"{type(error).__name__}: {error}")
    if faults:
        for fault in faults[:20]:
            print("SCAN FAIL:", fault)
        sys.exit(1)
    with open(output, "w") as handle:
        for row in rows:
            handle.write("%d %s %d %d\n" % row)


if __name__ == "__main__":
    main()
