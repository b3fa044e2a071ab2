#!/usr/bin/python3

import argparse
import os
import random
import re
import sys
import time

WIDTH = 4096
UNIFORM_PASSES = 16
BIASED_PASSES = 48
CONFIRM_PASSES = 16
EXHAUSTIVE_LIMIT = 20
DIAGRAM_LIMIT = 1000000
SEED = 121
CHECK_SEED = 7717
FORM_SEED = 3301


class Failure(Exception):
    pass


# boolean expressions

class Expr:
    def __init__(self, kind, args=(), name=None):
        self.kind = kind
        self.args = tuple(args)
        self.name = name

    def variables(self):
        if self.kind == "var":
            return {self.name}
        names = set()
        for arg in self.args:
            names |= arg.variables()
        return names

    def python(self, lookup):
        if self.kind == "var":
            return lookup(self.name)
        if self.kind == "const":
            return "M" if self.name == "1" else "0"
        if self.kind == "not":
            return "(%s^M)" % self.args[0].python(lookup)
        operator = {"and": "&", "or": "|", "xor": "^"}[self.kind]
        return "(" + operator.join(arg.python(lookup) for arg in self.args) + ")"

    def evaluate(self, values, mask):
        if self.kind == "var":
            return values[self.name]
        if self.kind == "const":
            return mask if self.name == "1" else 0
        if self.kind == "not":
            return self.args[0].evaluate(values, mask) ^ mask
        result = self.args[0].evaluate(values, mask)
        for arg in self.args[1:]:
            value = arg.evaluate(values, mask)
            if self.kind == "and":
                result &= value
            elif self.kind == "or":
                result |= value
            else:
                result ^= value
        return result


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure("cannot parse function %r" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else Expr("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else Expr("xor", terms)

    def starts_factor(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_and():
        terms = [parse_factor()]
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_factor())
        return terms[0] if len(terms) == 1 else Expr("and", terms)

    def parse_factor():
        token = take()
        if token == "!":
            result = Expr("not", [parse_factor()])
        elif token == "(":
            result = parse_or()
            if take() != ")":
                raise Failure("unbalanced function %r" % text)
        elif token in ("0", "1"):
            result = Expr("const", name=token)
        elif token and re.match(r"[A-Za-z_]", token):
            result = Expr("var", name=token)
        else:
            raise Failure("cannot parse function %r" % text)
        while peek() == "'":
            take()
            result = Expr("not", [result])
        return result

    result = parse_or()
    if position != len(tokens):
        raise Failure("cannot parse function %r" % text)
    return result


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[name] = " ".join(value).strip('"')
            position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                stack[-1].attributes.setdefault(name, args)
        else:
            raise Failure("%s: unexpected token %r" % (path, token))
    return root


class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.state = None
        self.enable = None
        self.clock_pin = None
        self.gated_pin = None


def icg_enable(cell, clock_pin):
    table = cell.find("statetable")[0]
    columns = table.args[0].split()
    rows = [row.strip() for row in table.attributes["table"].split(",")]
    products = []
    for row in rows:
        fields = [field.strip() for field in row.split(":")]
        levels = fields[0].split()
        if levels[columns.index(clock_pin)] != "L" or fields[2] != "H":
            continue
        literals = []
        for column, level in zip(columns, levels):
            if column == clock_pin or level == "-":
                continue
            literal = Expr("var", name=column)
            literals.append(literal if level == "H" else Expr("not", [literal]))
        products.append(Expr("and", literals) if literals else Expr("const", name="1"))
    if not products:
        raise Failure("%s: statetable gives no enable" % cell.args[0])
    return Expr("or", products)


def read_cells(path):
    library = parse_liberty(path).find("library")[0]
    models = {}
    for cell in library.find("cell"):
        model = CellModel(cell.args[0])
        pins = {}
        for pin in cell.find("pin"):
            for name in pin.args:
                pins[name] = pin
        for name, pin in pins.items():
            direction = pin.attributes.get("direction")
            if direction == "input":
                model.inputs.append(name)
            elif direction == "output":
                model.outputs[name] = pin.attributes.get("function") or pin.attributes.get("state_function")
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                model.clock_pin = name
            if pin.attributes.get("clock_gate_out_pin") == "true":
                model.gated_pin = name
        flops = cell.find("ff")
        if "clock_gating_integrated_cell" in cell.attributes:
            model.kind = "gate"
            if model.clock_pin is None:
                model.clock_pin = "CLK"
            if model.gated_pin is None:
                model.gated_pin = [name for name in model.outputs][0]
            model.enable = icg_enable(cell, model.clock_pin)
        elif flops:
            flop = flops[0]
            model.kind = "flop"
            state, inverse = flop.args[0], flop.args[1]
            model.state = {
                "next_state": parse_function(flop.attributes["next_state"]),
                "clocked_on": flop.attributes["clocked_on"],
                "clear": parse_function(flop.attributes["clear"]) if "clear" in flop.attributes else None,
                "preset": parse_function(flop.attributes["preset"]) if "preset" in flop.attributes else None,
                "outputs": {},
            }
            for name, function in model.outputs.items():
                if function == state:
                    model.state["outputs"][name] = False
                elif function == inverse:
                    model.state["outputs"][name] = True
                else:
                    raise Failure("%s: output %s is not the state" % (model.name, name))
        elif not model.outputs:
            model.kind = "passive"
        else:
            functions = {}
            for name, function in model.outputs.items():
                if not function:
                    model.kind = "unknown"
                    break
                functions[name] = parse_function(function)
            if model.kind == "logic":
                model.outputs = functions
        models[model.name] = model
    return models


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = []
        self.ranges = {}
        self.assigns = []
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        statement = 0

        def fail(message):
            raise Failure("%s: statement %d: %s" % (path, statement + 1, message))

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expect(token):
            nonlocal position
            if tokens[position] != token:
                fail("expected %r, found %r" % (token, tokens[position]))
            position += 1

        def parse_range():
            nonlocal position
            if tokens[position] != "[":
                return None
            high = int(tokens[position + 1])
            if tokens[position + 2] != ":":
                fail("bad range")
            low = int(tokens[position + 3])
            if tokens[position + 4] != "]":
                fail("bad range")
            position += 5
            return high, low

        def bits(name, span):
            if span is None:
                return [name]
            high, low = span
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

        def parse_expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while True:
                    result += parse_expression()
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return result
            if "'" in token:
                position += 1
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    fail("unknown constant %s" % token)
                number = int(digits, base)
                return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(size)))]
            if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
                fail("unexpected %r" % token)
            name = name_of(token)
            position += 1
            if tokens[position] == "[":
                if tokens[position + 2] == "]":
                    index = int(tokens[position + 1])
                    position += 3
                    return ["%s[%d]" % (name, index)]
                return bits(name, parse_range())
            return bits(name, self.ranges.get(name))

        expect("module")
        self.name = name_of(tokens[position])
        position += 1
        expect("(")
        while tokens[position] != ")":
            position += 1
        position += 1
        expect(";")
        while position < count:
            token = tokens[position]
            if token == "endmodule":
                position += 1
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = parse_range()
                while True:
                    name = name_of(tokens[position])
                    position += 1
                    if span is not None:
                        self.ranges[name] = span
                    if token != "wire":
                        self.ports[name] = (token, span)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif token == "assign":
                position += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                if len(left) != len(right):
                    fail("assign of %d bits from %d" % (len(left), len(right)))
                self.assigns += list(zip(left, right))
            elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                celltype = token
                instance = name_of(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        connection = []
                    else:
                        connection = parse_expression()
                    expect(")")
                    pins[pin] = connection
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                self.cells.append((celltype, instance, pins))
            else:
                fail("unparsed statement starting %r" % token)
            statement += 1
        if position != count:
            fail("text after endmodule")


# simulation model of one netlist

class Design:
    def __init__(self, netlist, models, held_low):
        self.netlist = netlist
        self.models = models
        self.index = {}
        self.names = []
        self.driver = {}
        self.readers = {}
        self.free = {}
        self.registers = {}
        self.gates = {}
        self.macro_outputs = {}
        self.constant = {}
        self.clock_nets = set()
        self.logic = []
        self.build(held_low)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def build(self, held_low):
        netlist = self.netlist
        for constant in ("1'b0", "1'b1"):
            self.constant[self.net(constant)] = int(constant[-1])
        unknown = set()
        for number, (celltype, instance, pins) in enumerate(netlist.cells):
            model = self.models.get(celltype)
            if model is None:
                if celltype.startswith("RM_IHPSG13_"):
                    for pin, connection in pins.items():
                        if pin.endswith("DOUT"):
                            for bit, name in enumerate(reversed(connection)):
                                key = "macro:%s/%s[%d]" % (instance, pin, bit)
                                self.claim(name, ("macro", number, pin))
                                self.free[self.net(name)] = key
                    continue
                unknown.add(celltype)
                continue
            if model.kind == "unknown":
                unknown.add(celltype)
                continue
            if model.kind == "passive":
                continue
            for pin, connection in pins.items():
                if len(connection) > 1:
                    raise Failure("%s: %s pin %s has %d bits" % (netlist.path, instance, pin, len(connection)))
            connected = {pin: connection[0] for pin, connection in pins.items() if connection}
            for pin in connected:
                if pin not in model.inputs and pin not in model.outputs:
                    raise Failure("%s: %s has no pin %s" % (netlist.path, celltype, pin))
            inputs = {pin: self.net(connected[pin]) for pin in model.inputs if pin in connected}
            outputs = {pin: self.net(connected[pin]) for pin in model.outputs if pin in connected}
            for pin in outputs:
                self.claim(connected[pin], (celltype, number, pin))
            for pin, net in inputs.items():
                self.readers.setdefault(net, []).append((number, pin))
            missing = [pin for pin in model.inputs if pin not in inputs]
            if model.kind == "flop":
                state = model.state
                if missing:
                    raise Failure("%s: %s has open inputs %s" % (netlist.path, instance, missing))
                direct = [pin for pin, inverted in state["outputs"].items() if not inverted and pin in outputs]
                if not direct:
                    if outputs:
                        raise Failure("%s: %s drives only its inverted output" % (netlist.path, instance))
                    continue
                qname = connected[direct[0]]
                self.registers[qname] = (number, instance, model, inputs, outputs[direct[0]])
                for pin, net in outputs.items():
                    if state["outputs"][pin]:
                        raise Failure("%s: %s uses its inverted output" % (netlist.path, instance))
                    self.free[net] = "reg:" + qname
            elif model.kind == "gate":
                if missing:
                    raise Failure("%s: %s has open inputs %s" % (netlist.path, instance, missing))
                for pin, net in outputs.items():
                    self.gates[net] = (number, instance, model, inputs)
                    self.clock_nets.add(net)
            else:
                if missing and outputs:
                    raise Failure("%s: %s has open inputs %s" % (netlist.path, instance, missing))
                if outputs:
                    self.logic.append((number, model, inputs, outputs))
        if unknown:
            raise Failure("%s: cells without a function: %s" % (netlist.path, " ".join(sorted(unknown))))
        for left, right in netlist.assigns:
            self.claim(left, ("assign", right, None))
            self.logic.append((None, None, {"A": self.net(right)}, {"Y": self.net(left)}))
        for name, (direction, span) in netlist.ports.items():
            if direction != "input":
                continue
            for bit in bit_names(name, span):
                net = self.net(bit)
                self.claim(bit, ("port", None, None))
                if bit in held_low:
                    self.constant[net] = 0
                else:
                    self.free[net] = "port:" + bit
        self.mark_clocks()
        self.order()
        self.propagate_constants()

    def propagate_constants(self):
        for number, model, inputs, outputs in self.logic:
            if not all(net in self.constant for net in inputs.values()):
                continue
            for pin, net in outputs.items():
                if model is None:
                    self.constant[net] = self.constant[inputs["A"]]
                else:
                    values = {name: self.constant[inputs[name]] for name in model.outputs[pin].variables()}
                    self.constant[net] = model.outputs[pin].evaluate(values, 1)

    def claim(self, name, driver):
        net = self.net(name)
        if net in self.driver:
            raise Failure("%s: net %s has two drivers" % (self.netlist.path, name))
        self.driver[net] = driver

    def mark_clocks(self):
        clock_pins = []
        for qname, (number, instance, model, inputs, state) in self.registers.items():
            clock_pins.append(inputs[model.state["clocked_on"]])
        for net, (number, instance, model, inputs) in self.gates.items():
            clock_pins.append(inputs[model.clock_pin])
        for celltype, instance, pins in self.netlist.cells:
            model = self.models.get(celltype)
            if model is not None and model.kind == "flop":
                clock = pins.get(model.state["clocked_on"])
                if clock:
                    clock_pins.append(self.net(clock[0]))
        cells_by_output = {}
        for entry in self.logic:
            for pin, net in entry[3].items():
                cells_by_output[net] = entry
        pending = list(clock_pins)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            entry = cells_by_output.get(net)
            if entry is not None and len(entry[2]) == 1:
                pending += list(entry[2].values())
        for net in self.clock_nets:
            self.free.pop(net, None)

    def order(self):
        known = set(self.free) | set(self.constant) | self.clock_nets
        waiting = {}
        ready = []
        for position, entry in enumerate(self.logic):
            count = sum(1 for net in set(entry[2].values()) if net not in known)
            if count == 0:
                ready.append(position)
            else:
                waiting[position] = count
        users = {}
        for position, entry in enumerate(self.logic):
            for net in set(entry[2].values()):
                if net not in known:
                    users.setdefault(net, []).append(position)
        ordered = []
        while ready:
            position = ready.pop()
            ordered.append(position)
            for net in self.logic[position][3].values():
                if net in known:
                    continue
                known.add(net)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        del waiting[user]
                        ready.append(user)
        if waiting:
            undriven = set()
            for position in waiting:
                for net in self.logic[position][2].values():
                    if net not in known and net not in self.driver:
                        undriven.add(self.names[net])
            if undriven:
                raise Failure("%s: undriven nets read by logic: %s" % (
                    self.netlist.path, " ".join(sorted(undriven)[:10])))
            raise Failure("%s: combinational loop through %d cells" % (self.netlist.path, len(waiting)))
        self.logic = [self.logic[position] for position in ordered]
        self.rank = {}
        for rank, entry in enumerate(self.logic):
            for net in entry[3].values():
                self.rank[net] = rank
        for net in list(self.driver):
            if net in self.clock_nets:
                continue
            if net not in known and net not in self.rank:
                raise Failure("%s: net %s is never evaluated" % (self.netlist.path, self.names[net]))

    def code(self, entries, name):
        lines = ["def %s(V, M):" % name]
        for number, model, inputs, outputs in entries:
            for pin, net in outputs.items():
                if model is None:
                    text = "V[%d]" % inputs["A"]
                else:
                    text = model.outputs[pin].python(lambda variable: "V[%d]" % inputs[variable])
                lines.append("    V[%d]=%s" % (net, text))
        lines.append("    return V")
        scope = {}
        exec(compile("\n".join(lines), "<%s>" % name, "exec"), scope)
        return scope[name]

    def cone(self, roots):
        entries = set()
        support = set()
        pending = list(roots)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.free:
                support.add(net)
                continue
            if net in self.constant or net in self.clock_nets:
                continue
            rank = self.rank[net]
            if rank in entries:
                continue
            entries.add(rank)
            pending += list(self.logic[rank][2].values())
        return [self.logic[rank] for rank in sorted(entries)], support


def rename_registers(base, patched):
    # a register whose output was buffered in the layout is found by its instance name
    by_instance = {entry[1]: qname for qname, entry in patched.registers.items()}
    renamed = []
    for qname in list(base.registers):
        if qname in patched.registers:
            continue
        entry = base.registers[qname]
        other = by_instance.get(entry[1])
        if other is None or other in base.registers:
            continue
        del base.registers[qname]
        base.registers[other] = entry
        base.free[entry[4]] = "reg:" + other
        renamed.append((qname, other))
    return renamed


def bit_names(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


# vectors

def biased_word(generator, probability, width):
    # probability is a multiple of 1/16: and/or a uniform word per binary digit, lowest first
    word = 0
    for digit in range(4):
        random_word = generator.getrandbits(width)
        if (probability >> digit) & 1:
            word |= random_word
        else:
            word &= random_word
    return word


def vectors(keys, pass_number, seed, width):
    generator = random.Random("%d/%d" % (seed, pass_number))
    values = {}
    biased = pass_number >= UNIFORM_PASSES
    for key in keys:
        if biased:
            values[key] = biased_word(generator, generator.randint(2, 14), width)
        else:
            values[key] = generator.getrandbits(width)
    return values


# register targets

def clock_path(design, net):
    enables = []
    path = []
    while True:
        path.append(net)
        if net in design.gates:
            number, instance, model, inputs = design.gates[net]
            enables.append((model.enable, inputs))
            net = inputs[model.clock_pin]
            continue
        driver = design.driver.get(net)
        if driver is None or driver[0] in ("port", "macro"):
            break
        rank = design.rank.get(net)
        if rank is None:
            break
        number, model, inputs, outputs = design.logic[rank]
        if len(inputs) != 1:
            break
        net = list(inputs.values())[0]
    return enables, design.names[net]


def register_targets(design):
    targets = {}
    for qname, (number, instance, model, inputs, state_net) in design.registers.items():
        state = model.state
        enables, root = clock_path(design, inputs[state["clocked_on"]])
        targets[qname] = {
            "instance": instance,
            "model": model,
            "inputs": inputs,
            "data": (state["next_state"], inputs),
            "enable": enables,
            "clear": (state["clear"], inputs) if state["clear"] is not None else None,
            "preset": (state["preset"], inputs) if state["preset"] is not None else None,
            "root": root,
            "state": state_net,
        }
    return targets


def load(design, keys, pass_number, width, seed=SEED):
    values = vectors(keys, pass_number, seed, width)
    V = [0] * len(design.names)
    for net, key in design.free.items():
        V[net] = values[key]
    mask = (1 << width) - 1
    for net, value in design.constant.items():
        V[net] = mask if value else 0
    return V, mask


PARTS = ("next", "data", "enable", "clear", "preset")


def target_code(design, targets):
    lines = ["def parts(V, M):", "    R = {}"]
    for qname, target in targets.items():
        words = []
        for part in ("data", "clear", "preset"):
            if target[part] is None:
                words.append("0")
            else:
                expression, inputs = target[part]
                words.append(expression.python(lambda variable: "V[%d]" % inputs[variable]))
        enable = ["M"]
        for expression, inputs in target["enable"]:
            enable.append(expression.python(lambda variable: "V[%d]" % inputs[variable]))
        state = target["state"]
        lines.append("    d=%s; e=%s" % (words[0], "&".join(enable)))
        lines.append("    R[%r]=((e&d)|((e^M)&V[%d]),d,e,%s,%s)" % (qname, state, words[1], words[2]))
    lines.append("    return R")
    scope = {}
    exec(compile("\n".join(lines), "<parts>", "exec"), scope)
    return scope["parts"]


def simulator(design):
    if not hasattr(design, "simulate"):
        design.simulate = design.code(design.logic, "simulate")
    return design.simulate


def signatures(design, keys, targets):
    simulate = simulator(design)
    parts = target_code(design, targets)
    live = [net for net in range(len(design.names)) if net not in design.clock_nets]
    hashes = [0] * len(live)
    polarity = [0] * len(live)
    target_hashes = {qname: [0] * len(PARTS) for qname in targets}
    for pass_number in range(UNIFORM_PASSES + BIASED_PASSES):
        V, mask = load(design, keys, pass_number, WIDTH)
        simulate(V, mask)
        if pass_number == 0:
            polarity = [mask if V[net] & 1 else 0 for net in live]
        hashes = [hash((value, V[net] ^ flip)) for value, net, flip in zip(hashes, live, polarity)]
        for qname, words in parts(V, mask).items():
            entry = target_hashes[qname]
            for position, word in enumerate(words):
                entry[position] = hash((entry[position], word))
    full_hashes = {}
    full_polarity = {}
    for position, net in enumerate(live):
        full_hashes[net] = hashes[position]
        full_polarity[net] = 1 if polarity[position] else 0
    named = {qname: dict(zip(PARTS, values)) for qname, values in target_hashes.items()}
    return full_hashes, full_polarity, named


# cone simulation with forced nets

def cone_code(design, roots, forced):
    entries, support = design.cone(roots)
    lines = ["def cone(V, M):"]
    for net, value in forced.items():
        lines.append("    V[%d]=%s" % (net, "M" if value else "0"))
    nets = set(forced)
    for number, model, inputs, outputs in entries:
        for pin, net in outputs.items():
            nets.add(net)
            if net in forced:
                continue
            if model is None:
                text = "V[%d]" % inputs["A"]
            else:
                text = model.outputs[pin].python(lambda variable: "V[%d]" % inputs[variable])
            lines.append("    V[%d]=%s" % (net, text))
    lines.append("    return V")
    scope = {}
    exec(compile("\n".join(lines), "<cone>", "exec"), scope)
    return scope["cone"], entries, support, nets


class Variant:
    def __init__(self, design, roots, forced):
        self.design = design
        self.roots = list(roots)
        self.forced = dict(forced)
        self.function, self.entries, self.support, self.nets = cone_code(design, roots, forced)
        self.nets |= self.support
        self.nets -= set(forced)
        self.hashes = {net: 0 for net in self.nets}
        self.polarity = {}
        self.words = {net: [] for net in self.nets}

    def record(self, V, mask, first):
        V = list(V)
        self.function(V, mask)
        for net in self.nets:
            word = V[net]
            if first:
                self.polarity[net] = word & 1
            self.words[net].append(word)
            self.hashes[net] = hash((self.hashes[net], word ^ mask if self.polarity[net] else word))


def run_variants(design, keys, variants, seed=SEED):
    for pass_number in range(UNIFORM_PASSES + BIASED_PASSES):
        V, mask = load(design, keys, pass_number, WIDTH, seed)
        for variant in variants:
            variant.record(V, mask, pass_number == 0)


# and-inverter graph of the patch

class Aig:
    def __init__(self):
        self.nodes = [None]
        self.leaves = {}
        self.table = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = len(self.nodes)
            self.nodes.append(("leaf", key))
        return 2 * self.leaves[key]

    def conjunction(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if a > b:
            a, b = b, a
        if (a, b) not in self.table:
            self.table[(a, b)] = len(self.nodes)
            self.nodes.append(("and", a, b))
        return 2 * self.table[(a, b)]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def expression(self, expr, literals):
        if expr.kind == "var":
            return literals[expr.name]
        if expr.kind == "const":
            return 1 if expr.name == "1" else 0
        if expr.kind == "not":
            return self.expression(expr.args[0], literals) ^ 1
        values = [self.expression(arg, literals) for arg in expr.args]
        result = values[0]
        for value in values[1:]:
            if expr.kind == "and":
                result = self.conjunction(result, value)
            elif expr.kind == "or":
                result = self.disjunction(result, value)
            else:
                result = self.exclusive(result, value)
        return result

    def evaluate(self, roots, leaf_words, mask):
        values = [0] * len(self.nodes)
        for position, node in enumerate(self.nodes):
            if node is None:
                continue
            if node[0] == "leaf":
                values[position] = leaf_words.get(node[1], 0)
            else:
                a, b = node[1], node[2]
                values[position] = (values[a >> 1] ^ (mask if a & 1 else 0)) & (values[b >> 1] ^ (mask if b & 1 else 0))
        return [(values[root >> 1] ^ (mask if root & 1 else 0)) if root > 1 else (mask if root else 0)
                for root in roots]


# mapping onto the spare cell types

GATE_TYPES = {
    "inv": ("sg13g2_inv_1", ["A"], "Y"),
    "buf": ("sg13g2_buf_2", ["A"], "X"),
    "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "and2": ("sg13g2_and2_1", ["A", "B"], "X"),
    "or2": ("sg13g2_or2_1", ["A", "B"], "X"),
    "xor2": ("sg13g2_xor2_1", ["A", "B"], "X"),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "aoi21": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "oai21": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
}


def gate_word(kind, inputs, mask):
    if kind == "inv":
        return inputs[0] ^ mask
    if kind == "buf":
        return inputs[0]
    a, b = inputs[0], inputs[1]
    if kind == "nand2":
        return (a & b) ^ mask
    if kind == "nor2":
        return (a | b) ^ mask
    if kind == "and2":
        return a & b
    if kind == "or2":
        return a | b
    if kind == "xor2":
        return a ^ b
    if kind == "mux2":
        select = inputs[2]
        return (a & ~select & mask) | (b & select)
    if kind == "aoi21":
        return ((a & b) | inputs[2]) ^ mask
    if kind == "oai21":
        return ((a | b) & inputs[2]) ^ mask
    raise Failure("unknown gate type %s" % kind)


class Mapper:
    INFINITE = 1 << 30

    def __init__(self, aig, roots, flips=frozenset()):
        self.aig = aig
        self.roots = roots
        self.fanout = [0] * len(aig.nodes)
        for position, node in enumerate(aig.nodes):
            if node is not None and node[0] == "and":
                self.fanout[node[1] >> 1] += 1
                self.fanout[node[2] >> 1] += 1
        for root in roots:
            self.fanout[root >> 1] += 2
        self.primary = {}
        self.best = {}
        for position in range(1, len(aig.nodes)):
            node = aig.nodes[position]
            if node[0] == "leaf":
                self.primary[position] = 0
            elif self.fanout[position] > 1:
                self.solve(position, position)
                costs = self.best[position]
                self.primary[position] = 0 if costs[0][0] <= costs[1][0] else 1
                if position in flips:
                    self.primary[position] ^= 1
        self.gates = []
        self.gate_index = {}
        self.emitted = {}

    def inner(self, literal, root):
        node = literal >> 1
        return node != root and self.aig.nodes[node][0] == "and" and self.fanout[node] <= 1

    def cost(self, literal, root):
        node = literal >> 1
        if literal < 2:
            return 0
        if not self.inner(literal, root) and node != root:
            return 0 if (literal & 1) == self.primary[node] else 1
        self.solve(node, root)
        return self.best[node][literal & 1][0]

    def solve(self, node, root):
        if node in self.best:
            return
        self.best[node] = [(self.INFINITE, None), (self.INFINITE, None)]
        a, b = self.aig.nodes[node][1], self.aig.nodes[node][2]
        options = [[], []]
        options[0].append((1 + self.cost(a, root) + self.cost(b, root), ("and2", a, b)))
        options[0].append((1 + self.cost(a ^ 1, root) + self.cost(b ^ 1, root), ("nor2", a ^ 1, b ^ 1)))
        options[1].append((1 + self.cost(a, root) + self.cost(b, root), ("nand2", a, b)))
        options[1].append((1 + self.cost(a ^ 1, root) + self.cost(b ^ 1, root), ("or2", a ^ 1, b ^ 1)))
        for x, y in ((a, b), (b, a)):
            if x & 1 and self.inner(x, root):
                c, d = self.aig.nodes[x >> 1][1], self.aig.nodes[x >> 1][2]
                # node = ~(c & d) & y
                options[0].append((1 + self.cost(c, root) + self.cost(d, root) + self.cost(y ^ 1, root),
                                   ("aoi21", c, d, y ^ 1)))
                options[1].append((1 + self.cost(c ^ 1, root) + self.cost(d ^ 1, root) + self.cost(y, root),
                                   ("oai21", c ^ 1, d ^ 1, y)))
        if a & 1 and b & 1 and self.inner(a, root) and self.inner(b, root):
            first = self.aig.nodes[a >> 1][1:]
            second = self.aig.nodes[b >> 1][1:]
            for i in range(2):
                for j in range(2):
                    if first[i] != second[j] ^ 1:
                        continue
                    select, high, low = first[i], first[1 - i], second[1 - j]
                    # ~node = select ? high : low
                    options[1].append((1 + self.cost(select, root) + self.cost(high, root) + self.cost(low, root),
                                       ("mux2", low, high, select)))
                    options[0].append((1 + self.cost(select, root) + self.cost(high ^ 1, root)
                                       + self.cost(low ^ 1, root), ("mux2", low ^ 1, high ^ 1, select)))
                    if high == low ^ 1:
                        # ~node = select ? high : ~high = ~(select ^ high)
                        options[0].append((1 + self.cost(select, root) + self.cost(high, root),
                                           ("xor2", select, high)))
                        options[1].append((1 + self.cost(select, root) + self.cost(high ^ 1, root),
                                           ("xor2", select, high ^ 1)))
                        options[1].append((1 + self.cost(select ^ 1, root) + self.cost(high, root),
                                           ("xor2", select ^ 1, high)))
        for polarity in range(2):
            self.best[node][polarity] = min(options[polarity], key=lambda option: option[0])
        for polarity in range(2):
            other = self.best[node][1 - polarity]
            if other[0] + 1 < self.best[node][polarity][0]:
                self.best[node][polarity] = (other[0] + 1, ("inv", node * 2 + 1 - polarity))

    def gate(self, kind, inputs):
        key = (kind, tuple(inputs))
        if kind in ("nand2", "nor2", "and2", "or2", "xor2"):
            key = (kind, tuple(sorted(inputs, key=repr)))
        if key not in self.gate_index:
            self.gate_index[key] = len(self.gates)
            self.gates.append((kind, list(inputs)))
        return ("gate", self.gate_index[key])

    def emit(self, literal, root=None):
        if literal == 0:
            return ("tie", 0)
        if literal == 1:
            return ("tie", 1)
        node = literal >> 1
        polarity = literal & 1
        kind = self.aig.nodes[node][0]
        if kind == "leaf":
            if polarity:
                return self.gate("inv", [self.emit(literal ^ 1)])
            return ("leaf", self.aig.nodes[node][1])
        if node != root and not self.inner(literal, root):
            primary = self.primary[node]
            if (node, primary) not in self.emitted:
                self.emitted[(node, primary)] = self.emit_choice(node, primary, node)
            reference = self.emitted[(node, primary)]
            if polarity == primary:
                return reference
            return self.gate("inv", [reference])
        return self.emit_choice(node, polarity, root)

    def emit_choice(self, node, polarity, root):
        self.solve(node, root)
        cost, choice = self.best[node][polarity]
        kind, inputs = choice[0], choice[1:]
        if kind == "inv":
            return self.gate("inv", [self.emit(inputs[0], root)])
        return self.gate(kind, [self.emit(literal, root) for literal in inputs])

    def run(self):
        outputs = []
        for root in self.roots:
            node = root >> 1
            if root < 2 or self.aig.nodes[node][0] == "leaf" or self.fanout[node] > 1:
                outputs.append(self.emit(root))
            else:
                outputs.append(self.emit_choice(node, root & 1, node))
        return outputs


def evaluate_gates(gates, outputs, leaf_words, mask):
    values = []

    def value(reference):
        kind = reference[0]
        if kind == "tie":
            return mask if reference[1] else 0
        if kind == "leaf":
            return leaf_words.get(reference[1], 0)
        return values[reference[1]]

    for kind, inputs in gates:
        values.append(gate_word(kind, [value(reference) for reference in inputs], mask))
    return [value(reference) for reference in outputs]


def prune(gates, outputs):
    used = set()
    pending = [reference[1] for reference in outputs if reference[0] == "gate"]
    while pending:
        index = pending.pop()
        if index in used:
            continue
        used.add(index)
        pending += [reference[1] for reference in gates[index][1] if reference[0] == "gate"]
    renumber = {}
    kept = []
    for index, gate in enumerate(gates):
        if index in used:
            renumber[index] = len(kept)
            kept.append(gate)

    def fix(reference):
        return ("gate", renumber[reference[1]]) if reference[0] == "gate" else reference

    kept = [(kind, [fix(reference) for reference in inputs]) for kind, inputs in kept]
    return kept, [fix(reference) for reference in outputs]


# matching patched nets to base nets

def constant_hash():
    value = 0
    for pass_number in range(UNIFORM_PASSES + BIASED_PASSES):
        value = hash((value, 0))
    return value


def base_table(base, hashes, polarity):
    zero = constant_hash()
    table = {}
    for net in range(len(base.names)):
        if net in base.clock_nets or net in base.constant or hashes[net] == zero:
            continue
        if net not in base.free and net not in base.rank:
            continue
        table.setdefault(hashes[net], []).append((net, polarity[net]))
    return table, zero


def forced_support(design, net, forced):
    support = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in forced or current in design.constant or current in design.clock_nets:
            continue
        if current in design.free:
            support.add(design.free[current])
            continue
        pending += list(design.logic[design.rank[current]][2].values())
    return support


def exact_words(keys, pass_number, width):
    # exhaustive over at most EXHAUSTIVE_LIMIT keys, else biased random with their own seed
    keys = sorted(keys)
    if len(keys) <= EXHAUSTIVE_LIMIT:
        size = 1 << len(keys)
        mask = (1 << size) - 1
        values = {}
        for position, key in enumerate(keys):
            period = 1 << position
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, size, 2 * period):
                pattern |= block << start
            values[key] = pattern & mask
        return values, mask
    generator = random.Random("confirm/%d/%d" % (SEED, pass_number))
    values = {key: biased_word(generator, generator.randint(2, 14), width) for key in keys}
    return values, (1 << width) - 1


class Checker:
    def __init__(self, base, patched):
        self.designs = {"base": base, "patched": patched}
        self.code = {}
        self.results = {}

    def function(self, which, net, forced):
        key = (which, net, tuple(sorted(forced.items())))
        if key not in self.code:
            design = self.designs[which]
            self.code[key] = cone_code(design, [net], forced)[0]
        return self.code[key]

    def words(self, which, net, forced, values, mask):
        design = self.designs[which]
        V = [0] * len(design.names)
        for free_net, key in design.free.items():
            if key in values:
                V[free_net] = values[key]
        for constant_net, value in design.constant.items():
            V[constant_net] = mask if value else 0
        self.function(which, net, forced)(V, mask)
        return V[net]

    def same(self, first, second, invert):
        key = (first[0], first[1], tuple(sorted(first[2].items())), second[0], second[1],
               tuple(sorted(second[2].items())), invert)
        if key not in self.results:
            self.results[key] = self.compare(first, second, invert)
        return self.results[key]

    def constant(self, which, net, forced, value):
        key = ("constant", which, net, tuple(sorted(forced.items())), value)
        if key in self.results:
            return self.results[key]
        design = self.designs[which]
        keys = forced_support(design, net, forced)
        method = None
        if len(keys) > EXHAUSTIVE_LIMIT:
            diagram = Diagram(cone_order([(design, [net])]), DIAGRAM_LIMIT)
            try:
                result = diagram.cone(design, [net], dict(forced))[0]
            except Overflow:
                result = None
            if result is not None:
                method = "decision diagrams over %d inputs" % len(keys) if result == value else None
                self.results[key] = method
                return method
        exhaustive = len(keys) <= EXHAUSTIVE_LIMIT
        passes = 1 if exhaustive else CONFIRM_PASSES
        method = ("exhaustive over %d inputs" % len(keys) if exhaustive
                  else "random, %d biased vectors over %d inputs" % (passes * WIDTH, len(keys)))
        for pass_number in range(passes):
            values, mask = exact_words(keys, pass_number, WIDTH)
            if self.words(which, net, forced, values, mask) != (mask if value else 0):
                method = None
                break
        self.results[key] = method
        return method

    def compare(self, first, second, invert):
        # first and second are (design, net, forced); returns the method or None
        supports = [forced_support(self.designs[which], net, forced) for which, net, forced in (first, second)]
        keys = supports[0] | supports[1]
        if len(keys) > EXHAUSTIVE_LIMIT:
            order = cone_order([(self.designs[which], [net]) for which, net, forced in (first, second)])
            diagram = Diagram(order, DIAGRAM_LIMIT)
            try:
                sides = []
                for which, net, forced in (first, second):
                    memo = dict(forced)
                    sides.append(diagram.cone(self.designs[which], [net], memo)[0])
            except Overflow:
                pass
            else:
                if sides[0] != (diagram.negate(sides[1]) if invert else sides[1]):
                    return None
                return "decision diagrams over %d inputs" % len(keys)
        exhaustive = len(keys) <= EXHAUSTIVE_LIMIT
        passes = 1 if exhaustive else CONFIRM_PASSES
        for pass_number in range(passes):
            values, mask = exact_words(keys, pass_number, WIDTH)
            a = self.words(first[0], first[1], first[2], values, mask)
            b = self.words(second[0], second[1], second[2], values, mask)
            if a != (b ^ mask if invert else b):
                return None
        if exhaustive:
            return "exhaustive over %d inputs" % len(keys)
        return "random, %d biased vectors over %d inputs" % (passes * WIDTH, len(keys))


def substitute(expr, names):
    if expr.kind == "var":
        return Expr("var", name=names[expr.name])
    if expr.kind == "const":
        return expr
    return Expr(expr.kind, [substitute(arg, names) for arg in expr.args])


def fold(expr, constants):
    if expr.kind == "var":
        if expr.name in constants:
            return Expr("const", name=str(constants[expr.name]))
        return expr
    if expr.kind == "const":
        return expr
    args = [fold(arg, constants) for arg in expr.args]
    if expr.kind == "not":
        if args[0].kind == "const":
            return Expr("const", name="0" if args[0].name == "1" else "1")
        return Expr("not", args)
    if expr.kind in ("and", "or"):
        absorbing = "0" if expr.kind == "and" else "1"
        kept = []
        for arg in args:
            if arg.kind == "const":
                if arg.name == absorbing:
                    return Expr("const", name=absorbing)
                continue
            kept.append(arg)
        if not kept:
            return Expr("const", name="1" if expr.kind == "and" else "0")
        return kept[0] if len(kept) == 1 else Expr(expr.kind, kept)
    return Expr(expr.kind, args)


def pin_expression(design, expr, inputs):
    names = {pin: "n%d" % net for pin, net in inputs.items()}
    constants = {"n%d" % net: value for net, value in design.constant.items()}
    return fold(substitute(expr, names), constants)


def expression_nets(expr):
    return [int(name[1:]) for name in sorted(expr.variables()) if name.startswith("n")]


class Extraction:
    def __init__(self, base, patched, table, zero, new_registers, checker, log):
        self.base = base
        self.patched = patched
        self.table = table
        self.zero = zero
        self.new_registers = set(new_registers)
        self.checker = checker
        self.log = log
        self.aig = Aig()
        self.memo = {}
        self.cuts = []
        self.cut_by_net = {}
        self.confirmed_groups = {}
        self.ties = []

    def cut(self, group, patched_name, relative, method):
        first = group[0]
        if first in self.cut_by_net:
            return self.cut_by_net[first]
        if first not in self.confirmed_groups:
            confirmed = [first]
            for other in group[1:]:
                if self.checker.same(("base", first, {}), ("base", other, {}), False):
                    confirmed.append(other)
            self.confirmed_groups[first] = confirmed
        cut = {
            "id": "c%d" % (len(self.cuts) + 1),
            "nets": [self.base.names[net] for net in self.confirmed_groups[first]],
            "patched": patched_name,
            "polarity": "neg" if relative else "pos",
            "method": method,
            "candidates": len(group),
        }
        self.cuts.append(cut)
        self.cut_by_net[first] = cut
        return cut

    def base_leaf(self, net):
        group = [other for other, polarity in self.table.get(self.base_hashes[net], [])
                 if polarity == self.base_polarity[net]]
        if net in group:
            group.remove(net)
        group.insert(0, net)
        cut = self.cut(group, "(base net %s)" % self.base.names[net], 0, "identity")
        return self.aig.leaf(("cut", cut["id"]))

    def resolve(self, variant, net):
        key = (id(variant), net)
        if key in self.memo:
            return self.memo[key]
        result = self.lookup(variant, net)
        self.memo[key] = result
        return result

    def lookup(self, variant, net):
        patched = self.patched
        if net in variant.forced:
            return variant.forced[net]
        if net in patched.constant:
            return patched.constant[net]
        if variant.hashes[net] == self.zero:
            value = variant.polarity[net]
            method = self.checker.constant("patched", net, variant.forced, value)
            if method is not None:
                self.ties.append((patched.names[net], value, method))
                return value
            self.log.append("%s is constant under the vectors but not by the exact check" % patched.names[net])
        name = patched.names[net]
        if patched.free.get(net) == "reg:" + name and name in self.new_registers:
            return self.aig.leaf(("new", name))
        candidates = self.table.get(variant.hashes[net], [])
        for relative in (0, 1):
            group = [base_net for base_net, polarity in candidates if polarity ^ variant.polarity[net] == relative]
            if not group:
                continue
            group.sort(key=lambda base_net: (self.base.names[base_net] != name, base_net))
            method = self.checker.same(("patched", net, variant.forced), ("base", group[0], {}), relative)
            if method is None:
                self.log.append("signature match of %s with %s refuted by the exact check" % (
                    name, self.base.names[group[0]]))
                continue
            cut = self.cut(group, name, relative, method)
            return self.aig.leaf(("cut", cut["id"])) ^ relative
        if net in patched.free:
            raise Failure("%s (%s) of the patched netlist has no equal in the base" % (name, patched.free[net]))
        number, model, inputs, outputs = patched.logic[patched.rank[net]]
        literals = {pin: self.resolve(variant, input_net) for pin, input_net in inputs.items()}
        if model is None:
            return literals["A"]
        pin = [pin for pin, output in outputs.items() if output == net][0]
        return self.aig.expression(model.outputs[pin], literals)

    def root(self, variant, expr):
        literals = {}
        for name in sorted(expr.variables()):
            if name.startswith("n"):
                literals[name] = self.resolve(variant, int(name[1:]))
            else:
                literals[name] = self.base_leaf(int(name[1:]))
        return self.aig.expression(expr, literals)


# rewriting a changed register around its old data net

def find_forms(new, old, variant, new_literals, limit):
    # new = old | (a & b & z) or new = (a & b) ? z : old, with a, b literals of the new cone and z a new
    # register's output; the literals must cover every point where new and old differ
    mask = (1 << WIDTH) - 1
    count = len(new)
    rise = [n & ~o & mask for n, o in zip(new, old)]
    fall = [o & ~n & mask for n, o in zip(new, old)]
    changed = [r | f for r, f in zip(rise, fall)]
    literals = []
    seen = set()
    for net in sorted(variant.nets, key=lambda net: (variant.design.rank.get(net, -1), net)):
        if variant.hashes[net] in seen:
            continue
        seen.add(variant.hashes[net])
        words = variant.words[net]
        for invert in (0, 1):
            values = [word ^ mask for word in words] if invert else words
            if all(c & ~v == 0 for c, v in zip(changed, values)):
                literals.append(((net, invert), values))
    forms = []
    for z_literal, z_words in new_literals:
        for kind in ("or_and", "mux"):
            if kind == "or_and":
                if any(fall) or any(r & ~z for r, z in zip(rise, z_words)):
                    continue
                forbidden = [~n & z & mask for n, z in zip(new, z_words)]
            else:
                if any(c & (n ^ z) for c, n, z in zip(changed, new, z_words)):
                    continue
                forbidden = [(n ^ z) for n, z in zip(new, z_words)]
            residual = []
            for literal, values in literals:
                left = [v & f for v, f in zip(values, forbidden)]
                weight = sum(word.bit_count() for word in left)
                if weight == 0:
                    forms.append((kind, literal, (None, 0), z_literal))
                residual.append((weight, literal, left, values))
            residual.sort(key=lambda entry: entry[0])
            for weight, first, left, values in residual[:40]:
                if weight == 0:
                    continue
                for other_weight, second, other_left, other_values in residual:
                    if other_weight == 0 or second[0] == first[0] or (kind, second, first, z_literal) in forms:
                        continue
                    if all(l & v == 0 for l, v in zip(left, other_values)):
                        forms.append((kind, first, second, z_literal))
                        if len(forms) >= limit:
                            return forms
    return forms


def literal_expression(literal):
    net, invert = literal
    if net is None:
        return Expr("const", name="1")
    expr = Expr("var", name="n%d" % net)
    return Expr("not", [expr]) if invert else expr


def form_expression(form, old_net):
    kind, first, second, other = form
    select = fold(Expr("and", [literal_expression(first), literal_expression(second)]), {})
    old = Expr("var", name="b%d" % old_net)
    value = literal_expression(other)
    if kind == "or_and":
        return Expr("or", [old, Expr("and", [select, value])])
    return Expr("or", [Expr("and", [select, value]), Expr("and", [Expr("not", [select]), old])])


def form_text(form, patched):
    kind, first, second, other = form

    def text(literal):
        net, invert = literal
        return ("~" if invert else "") + patched.names[net]

    select = " & ".join(text(literal) for literal in (first, second) if literal[0] is not None) or "1"
    if kind == "or_and":
        return "old | (%s & %s)" % (select, text(other))
    return "(%s) ? %s : old" % (select, text(other))


def form_holds(form, new, old, words, mask):
    kind, first, second, other = form

    def value(literal, position):
        net, invert = literal
        if net is None:
            return mask
        return words[net][position] ^ (mask if invert else 0)

    for position in range(len(new)):
        select = value(first, position) & value(second, position)
        z = value(other, position)
        if kind == "or_and":
            expected = old[position] | (select & z)
        else:
            expected = (select & z) | (~select & old[position] & mask)
        if expected != new[position]:
            return False
    return True


# exact check by decision diagrams

class Overflow(Exception):
    pass


class Diagram:
    def __init__(self, order, limit):
        self.position = {key: index for index, key in enumerate(order)}
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.level)
            if found > self.limit:
                raise Overflow()
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, key):
        return self.node(self.position[key], 0, 1)

    def negate(self, a):
        return self.apply("xor", a, 1)

    def apply(self, operator, a, b):
        if operator == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1:
                return b
            if b == 1 or a == b:
                return a
        elif operator == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0:
                return b
            if b == 0 or a == b:
                return a
        else:
            if a == 0:
                return b
            if b == 0:
                return a
            if a == b:
                return 0
            if a == 1 and b == 1:
                return 0
        if a > b:
            a, b = b, a
        key = (operator, a, b)
        found = self.cache.get(key)
        if found is not None:
            return found
        level = min(self.level[a], self.level[b])
        a_low, a_high = (self.low[a], self.high[a]) if self.level[a] == level else (a, a)
        b_low, b_high = (self.low[b], self.high[b]) if self.level[b] == level else (b, b)
        if level == 1 << 30:
            # both terminal: only xor of 1 with 1 or with 0 is left
            result = a ^ b
        else:
            result = self.node(level, self.apply(operator, a_low, b_low), self.apply(operator, a_high, b_high))
        self.cache[key] = result
        return result

    def expression(self, expr, values):
        if expr.kind == "var":
            return values[expr.name]
        if expr.kind == "const":
            return 1 if expr.name == "1" else 0
        if expr.kind == "not":
            return self.negate(self.expression(expr.args[0], values))
        result = self.expression(expr.args[0], values)
        for arg in expr.args[1:]:
            result = self.apply(expr.kind, result, self.expression(arg, values))
        return result

    def cone(self, design, nets, memo):
        entries, support = design.cone([net for net in nets if net not in memo])
        for net in support:
            if net not in memo:
                memo[net] = self.variable(design.free[net])
        for net, value in design.constant.items():
            memo.setdefault(net, value)
        for number, model, inputs, outputs in entries:
            for pin, net in outputs.items():
                if net in memo:
                    continue
                if model is None:
                    memo[net] = memo[inputs["A"]]
                    continue
                expr = model.outputs[pin]
                memo[net] = self.expression(expr, {name: memo[inputs[name]] for name in expr.variables()})
        return [memo[net] for net in nets]


def cone_order(design_nets):
    # free inputs with the largest fan-out inside the cones go first, which keeps decoders small
    fanout = {}
    for design, nets in design_nets:
        entries, support = design.cone(nets)
        for net in support:
            fanout.setdefault(design.free[net], 0)
        for number, model, inputs, outputs in entries:
            for net in inputs.values():
                if net in design.free:
                    key = design.free[net]
                    fanout[key] = fanout.get(key, 0) + 1
    return sorted(fanout, key=lambda key: (-fanout[key], key))


def gate_diagram(diagram, kind, inputs):
    apply = diagram.apply
    if kind == "inv":
        return diagram.negate(inputs[0])
    if kind == "buf":
        return inputs[0]
    a, b = inputs[0], inputs[1]
    if kind == "nand2":
        return diagram.negate(apply("and", a, b))
    if kind == "nor2":
        return diagram.negate(apply("or", a, b))
    if kind in ("and2", "or2", "xor2"):
        return apply(kind[:-1] if kind != "xor2" else "xor", a, b)
    if kind == "mux2":
        select = inputs[2]
        return apply("or", apply("and", a, diagram.negate(select)), apply("and", b, select))
    if kind == "aoi21":
        return diagram.negate(apply("or", apply("and", a, b), inputs[2]))
    return diagram.negate(apply("and", apply("or", a, b), inputs[2]))


def target_diagrams(diagram, design, target, memo):
    expr, inputs = target["data"]
    nets = [inputs[pin] for pin in expr.variables()]
    values = dict(zip(nets, diagram.cone(design, nets, memo)))
    data = diagram.expression(expr, {pin: values[inputs[pin]] for pin in expr.variables()})
    enable = 1
    for gate_expr, gate_inputs in target["enable"]:
        nets = [gate_inputs[pin] for pin in gate_expr.variables()]
        values = dict(zip(nets, diagram.cone(design, nets, memo)))
        term = diagram.expression(gate_expr, {pin: values[gate_inputs[pin]] for pin in gate_expr.variables()})
        enable = diagram.apply("and", enable, term)
    clear = 0
    if target["clear"] is not None:
        expr, inputs = target["clear"]
        nets = [inputs[pin] for pin in expr.variables()]
        values = dict(zip(nets, diagram.cone(design, nets, memo)))
        clear = diagram.expression(expr, {pin: values[inputs[pin]] for pin in expr.variables()})
    return data, enable, clear


def target_nets(target):
    nets = []
    for expr, inputs in [target["data"]] + list(target["enable"]) + ([target["clear"]] if target["clear"] else []):
        nets += [inputs[pin] for pin in expr.variables()]
    return nets


def exact_check(base, patched, base_targets, patched_targets, extraction, gates, outputs, labels,
                new_registers, changed, limit=2000000):
    position = {label: index for index, label in enumerate(labels)}
    cut_nets = {cut["id"]: base.index[cut["nets"][0]] for cut in extraction.cuts}
    results = {}
    for name in new_registers + changed:
        parts = ["data", "enable", "reset_target"] if name in new_registers else ["rewire"]
        wanted = [outputs[position[(name, part)]] for part in parts]
        used_cuts = set()
        pending = list(wanted)
        while pending:
            reference = pending.pop()
            if reference[0] == "gate":
                pending += gates[reference[1]][1]
            elif reference[0] == "leaf" and reference[1][0] == "cut":
                used_cuts.add(reference[1][1])
        base_nets = [cut_nets[cut] for cut in sorted(used_cuts)]
        if name in changed:
            base_nets += target_nets(base_targets[name])
        order = cone_order([(patched, target_nets(patched_targets[name])), (base, base_nets)])
        order += sorted(("reg:" + other for other in new_registers if "reg:" + other not in order))
        if "reg:" + name not in order:
            order.append("reg:" + name)
        diagram = Diagram(order, limit)
        try:
            patched_memo = {}
            data, enable, clear = target_diagrams(diagram, patched, patched_targets[name], patched_memo)
            state = diagram.variable("reg:" + name)
            following = diagram.apply("or", diagram.apply("and", enable, data),
                                      diagram.apply("and", diagram.negate(enable), state))
            base_memo = {}
            leaves = {}
            for cut in sorted(used_cuts):
                leaves[("cut", cut)] = diagram.cone(base, [cut_nets[cut]], base_memo)[0]
            values = {}

            def value(reference):
                if reference[0] == "tie":
                    return reference[1]
                if reference[0] == "leaf":
                    if reference[1][0] == "cut":
                        return leaves[reference[1]]
                    return diagram.variable("reg:" + reference[1][1])
                index = reference[1]
                if index not in values:
                    kind, inputs = gates[index]
                    values[index] = gate_diagram(diagram, kind, [value(item) for item in inputs])
                return values[index]

            patched_next = [value(reference) for reference in wanted]
            if name in new_registers:
                new_data, new_enable, new_reset = patched_next
                result = diagram.apply("or", diagram.apply("and", new_enable, new_data),
                                       diagram.apply("and", diagram.negate(new_enable), state))
                equal = result == following and diagram.negate(new_reset) == clear
            else:
                base_data, base_enable, base_clear = target_diagrams(diagram, base, base_targets[name], base_memo)
                result = diagram.apply("or", diagram.apply("and", base_enable, patched_next[0]),
                                       diagram.apply("and", diagram.negate(base_enable), state))
                equal = result == following
            results[name] = ("equal" if equal else "different", len(order), len(diagram.level))
        except Overflow:
            results[name] = ("too large", len(order), limit)
    return results


# mapping, checks and output

def map_roots(extraction, roots, rounds=4):
    # tree mapping, then flip the polarity kept at each shared node while the gate count falls
    def attempt(flips):
        mapper = Mapper(extraction.aig, roots, flips)
        outputs = mapper.run()
        return prune(mapper.gates, outputs), mapper

    (gates, outputs), mapper = attempt(frozenset())
    shared = [node for node, value in mapper.primary.items() if extraction.aig.nodes[node][0] == "and"]
    flips = frozenset()
    for round_number in range(rounds):
        improved = False
        for node in shared:
            trial = flips ^ {node}
            (trial_gates, trial_outputs), trial_mapper = attempt(trial)
            if len(trial_gates) < len(gates):
                gates, outputs, flips, improved = trial_gates, trial_outputs, trial, True
        if not improved:
            break
    return gates, outputs


def leaf_support(aig, root):
    support = set()
    pending = [root >> 1]
    seen = set()
    while pending:
        node = pending.pop()
        if node in seen or node == 0:
            continue
        seen.add(node)
        entry = aig.nodes[node]
        if entry[0] == "leaf":
            support.add(entry[1])
        else:
            pending += [entry[1] >> 1, entry[2] >> 1]
    return support


def check_mapping(aig, roots, gates, outputs):
    methods = []
    for position, root in enumerate(roots):
        support = sorted(leaf_support(aig, root), key=repr)
        exhaustive = len(support) <= EXHAUSTIVE_LIMIT
        passes = 1 if exhaustive else CONFIRM_PASSES
        for pass_number in range(passes):
            values, mask = exact_words(support, pass_number, WIDTH)
            expected = aig.evaluate([root], values, mask)[0]
            mapped = evaluate_gates(gates, [outputs[position]], values, mask)[0]
            if expected != mapped:
                return None, position
        methods.append("exhaustive over %d cuts" % len(support) if exhaustive
                       else "random over %d cuts, %d vectors" % (len(support), passes * WIDTH))
    return methods, None


def reference_text(reference, names):
    kind = reference[0]
    if kind == "tie":
        return "tie:%d" % reference[1]
    if kind == "gate":
        return "new:" + names[reference[1]]
    leaf = reference[1]
    if leaf[0] == "cut":
        return "cut:" + leaf[1]
    return "new:" + leaf[1]


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch between two flat gate-level netlists")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--expect-new", nargs="*", default=[])
    parser.add_argument("--expect-changed", nargs="*", default=[])
    parser.add_argument("--hold-low", nargs="*", default=["scan_en", "test_mode"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)
    started = time.time()
    log = []
    report = []

    def note(text):
        report.append(text)
        print(text, flush=True)

    # netlists
    models = read_cells(args.liberty)
    held_low = set(args.hold_low)
    base = Design(Netlist(args.base), models, held_low)
    patched = Design(Netlist(args.patched), models, held_low)
    for name in held_low:
        if name not in base.netlist.ports:
            raise Failure("held port %s is not a port of the base" % name)
    note("base %s: %d cells, %d registers, %d free inputs" % (
        args.base, len(base.netlist.cells), len(base.registers), len(base.free)))
    note("patched %s: %d cells, %d registers, %d free inputs" % (
        args.patched, len(patched.netlist.cells), len(patched.registers), len(patched.free)))
    renamed = rename_registers(base, patched)
    note("base registers found by instance name, their output net renamed in the layout: %d" % len(renamed))
    keys = sorted(set(base.free.values()) | set(patched.free.values()))
    base_targets = register_targets(base)
    patched_targets = register_targets(patched)

    # registers
    missing = sorted(name for name in base_targets if name not in patched_targets)
    if missing:
        raise Failure("registers of the base missing in the patched netlist: %s" % " ".join(missing[:20]))
    new_registers = sorted(name for name in patched_targets if name not in base_targets)
    if sorted(new_registers) != sorted(args.expect_new):
        raise Failure("new registers %s, expected %s" % (" ".join(new_registers), " ".join(sorted(args.expect_new))))
    for name in new_registers:
        if patched_targets[name]["preset"] is not None:
            raise Failure("new register %s has a preset, the spare flops have a reset only" % name)

    # signatures
    base_hashes, base_polarity, base_parts = signatures(base, keys, base_targets)
    patched_hashes, patched_polarity, patched_parts = signatures(patched, keys, patched_targets)
    note("signatures: %d vectors (%d uniform, %d biased)" % (
        (UNIFORM_PASSES + BIASED_PASSES) * WIDTH, UNIFORM_PASSES * WIDTH, BIASED_PASSES * WIDTH))
    changed = []
    restructured = []
    for name in sorted(base_targets):
        if base_targets[name]["root"] != patched_targets[name]["root"]:
            raise Failure("register %s moves from clock %s to %s" % (
                name, base_targets[name]["root"], patched_targets[name]["root"]))
        before, after = base_parts[name], patched_parts[name]
        if any(before[part] != after[part] for part in ("next", "clear", "preset")):
            changed.append(name)
        elif before["data"] != after["data"] or before["enable"] != after["enable"]:
            restructured.append(name)
    note("changed registers: %s" % (" ".join(changed) or "none"))
    note("registers with a different clock gate split but the same next state: %d" % len(restructured))
    unexpected = [name for name in changed if name not in args.expect_changed]
    if unexpected:
        raise Failure("unexpected changed registers: %s" % " ".join(unexpected))
    unseen = [name for name in args.expect_changed if name not in changed]
    if unseen:
        raise Failure("registers expected to change are unchanged: %s" % " ".join(unseen))
    for name in changed:
        if base_parts[name]["enable"] != patched_parts[name]["enable"]:
            raise Failure("changed register %s has another load enable in the patched netlist" % name)
        if base_parts[name]["clear"] != patched_parts[name]["clear"]:
            raise Failure("changed register %s has another reset in the patched netlist" % name)

    table, zero = base_table(base, base_hashes, base_polarity)
    checker = Checker(base, patched)

    # first cones: data with the register's own state forced, and the old data of changed registers
    first_patched = {}
    first_base = {}
    for name in new_registers:
        target = patched_targets[name]
        expr, inputs = target["data"]
        data = pin_expression(patched, expr, inputs)
        state = patched.index[name]
        nets = expression_nets(data)
        first_patched[name] = (data, [Variant(patched, nets, {}), Variant(patched, nets, {state: 0}),
                                      Variant(patched, nets, {state: 1})])
    for name in changed:
        expr, inputs = patched_targets[name]["data"]
        data = pin_expression(patched, expr, inputs)
        first_patched[name] = (data, [Variant(patched, expression_nets(data), {})])
        expr, inputs = base_targets[name]["data"]
        old = pin_expression(base, expr, inputs)
        if old.kind != "var":
            raise Failure("data of %s in the base is not a single net" % name)
        first_base[name] = (int(old.name[1:]), Variant(base, [int(old.name[1:])], {}))
    run_variants(patched, keys, [variant for data, variants in first_patched.values() for variant in variants])
    run_variants(base, keys, [variant for net, variant in first_base.values()])

    def expression_words(expr, variant, position):
        values = {name: variant.words[int(name[1:])][position] for name in expr.variables()}
        return expr.evaluate(values, (1 << WIDTH) - 1)

    # load enables of new registers from their hold condition
    plans = {}
    mask = (1 << WIDTH) - 1
    passes = UNIFORM_PASSES + BIASED_PASSES
    for name in new_registers:
        data, (free, low, high) = first_patched[name]
        state = patched.index[name]
        target = patched_targets[name]
        gate_terms = [pin_expression(patched, expr, inputs) for expr, inputs in target["enable"]]
        clear_expr, clear_inputs = target["clear"]
        reset = pin_expression(patched, Expr("not", [clear_expr]), clear_inputs)
        plan = {"gate_terms": gate_terms, "reset": reset, "hold": None}
        if state in free.support:
            words_low = [expression_words(data, low, i) for i in range(passes)]
            words_high = [expression_words(data, high, i) for i in range(passes)]
            if any(a & ~b for a, b in zip(words_low, words_high)):
                raise Failure("new register %s toggles on its own state" % name)
            load = [(a ^ b) ^ mask for a, b in zip(words_low, words_high)]
            found = None
            for net in sorted(free.nets, key=lambda net: -patched.rank.get(net, -1)):
                if net == state:
                    continue
                words = free.words[net]
                if words == load:
                    found = (net, 0)
                elif all(word ^ mask == wanted for word, wanted in zip(words, load)):
                    found = (net, 1)
                if found:
                    break
            if found is None:
                note("%s: no net carries its load condition, the flop keeps its own feedback" % name)
            else:
                plan["hold"] = found
                note("%s: load enable is %s%s, taken out of the data path" % (
                    name, "~" if found[1] else "", patched.names[found[0]]))
        plans[name] = plan

    # second cones: data under the load condition, enables and resets
    second = []
    for name in new_registers:
        plan = plans[name]
        data = first_patched[name][0]
        state = patched.index[name]
        forced = {}
        terms = list(plan["gate_terms"])
        if plan["hold"] is not None:
            net, invert = plan["hold"]
            forced = {net: 0 if invert else 1, state: 0}
            literal = Expr("var", name="n%d" % net)
            terms.append(Expr("not", [literal]) if invert else literal)
        enable = fold(Expr("and", terms), {}) if terms else Expr("const", name="1")
        plan["data"] = (data, Variant(patched, expression_nets(data), forced))
        plan["enable"] = (enable, Variant(patched, expression_nets(enable), {state: 0}))
        plan["reset_target"] = (plan["reset"], Variant(patched, expression_nets(plan["reset"]), {}))
        second += [plan["data"][1], plan["enable"][1], plan["reset_target"][1]]
    run_variants(patched, keys, second)

    # changed registers: the whole new data, or the old data net with a small change
    independent = {}
    for name in changed:
        data, (variant,) = first_patched[name]
        old_net, old_variant = first_base[name]
        independent[name] = (Variant(patched, expression_nets(data), {}), Variant(base, [old_net], {}))
    run_variants(patched, keys, [pair[0] for pair in independent.values()], FORM_SEED)
    run_variants(base, keys, [pair[1] for pair in independent.values()], FORM_SEED)
    choices = {}
    for name in changed:
        data, (variant,) = first_patched[name]
        old_net, old_variant = first_base[name]
        new_words = [expression_words(data, variant, i) for i in range(passes)]
        old_words = old_variant.words[old_net]
        new_literals = []
        for other in new_registers:
            net = patched.index[other]
            if net in variant.nets:
                new_literals.append(((net, 0), variant.words[net]))
                new_literals.append(((net, 1), [word ^ mask for word in variant.words[net]]))
        forms = find_forms(new_words, old_words, variant, new_literals, 60)
        check_variant, check_old = independent[name]
        check_new = [expression_words(data, check_variant, i) for i in range(passes)]
        check_words = check_old.words[old_net]
        kept = [form for form in forms if form_holds(form, check_new, check_words, check_variant.words, mask)]
        if len(kept) < len(forms):
            log.append("%s: %d of %d forms refuted by independent vectors" % (name, len(forms) - len(kept), len(forms)))
        options = [("whole", data, None)]
        for form in kept:
            options.append((form_text(form, patched), form_expression(form, old_net), form))
        scored = []
        for label, expr, form in options:
            trial = Extraction(base, patched, table, zero, new_registers, checker, log)
            trial.base_hashes, trial.base_polarity = base_hashes, base_polarity
            root = trial.root(variant, expr)
            gates, outputs = map_roots(trial, [root], rounds=1)
            log.append("%s: %s maps to %d gates" % (name, label, len(gates)))
            scored.append((len(gates), label, expr))
        scored.sort(key=lambda entry: entry[0])
        choices[name] = [(label, expr, variant, base_targets[name]["instance"], old_net)
                         for count, label, expr in scored[:6]]
        note("%s: %d forms of the old data kept, best alone %s (%d gates)" % (
            name, len(options) - 1, scored[0][1], scored[0][0]))

    # forms chosen together, since the changed registers can share their select logic
    def joint_count(selection):
        trial = Extraction(base, patched, table, zero, new_registers, checker, log)
        trial.base_hashes, trial.base_polarity = base_hashes, base_polarity
        roots = [trial.root(choices[name][selection[name]][2], choices[name][selection[name]][1])
                 for name in changed]
        return len(map_roots(trial, roots, rounds=1)[0])

    selection = {name: 0 for name in changed}
    current = joint_count(selection) if changed else 0
    for round_number in range(3):
        improved = False
        for name in changed:
            for position in range(len(choices[name])):
                if position == selection[name]:
                    continue
                trial_selection = dict(selection, **{name: position})
                count = joint_count(trial_selection)
                if count < current:
                    current, selection, improved = count, trial_selection, True
        if not improved:
            break
    for name in changed:
        label, expr, variant, instance, old_net = choices[name][selection[name]]
        choices[name] = (expr, variant, label, instance, old_net)
        note("%s: new data = %s" % (name, label))

    # patch
    extraction = Extraction(base, patched, table, zero, new_registers, checker, log)
    extraction.base_hashes, extraction.base_polarity = base_hashes, base_polarity
    roots = []
    labels = []
    for name in new_registers:
        plan = plans[name]
        for part in ("data", "enable", "reset_target"):
            expr, variant = plan[part]
            roots.append(extraction.root(variant, expr))
            labels.append((name, part))
    for name in changed:
        expr, variant, label, instance, old_net = choices[name]
        roots.append(extraction.root(variant, expr))
        labels.append((name, "rewire"))
    gates, outputs = map_roots(extraction, roots)
    methods, failed = check_mapping(extraction.aig, roots, gates, outputs)
    if methods is None:
        raise Failure("mapped patch differs from the patched netlist at %s %s" % labels[failed])

    # names of new nets
    names = {index: "eco_%d" % (index + 1) for index in range(len(gates))}

    # end to end check against the patched netlist's next state
    end_to_end = final_check(base, patched, keys, base_targets, patched_targets, extraction, gates, outputs,
                             labels, new_registers, changed, plans)

    exact = exact_check(base, patched, base_targets, patched_targets, extraction, gates, outputs, labels,
                        new_registers, changed)

    write_outputs(args, base, patched, extraction, gates, outputs, labels, names, methods, end_to_end, exact,
                  changed, new_registers, plans, choices, report, log, started)


def final_check(base, patched, keys, base_targets, patched_targets, extraction, gates, outputs, labels,
                new_registers, changed, plans):
    base_parts = target_code(base, {name: base_targets[name] for name in changed})
    patched_parts = target_code(patched, {name: patched_targets[name] for name in new_registers + changed})
    cut_nets = {cut["id"]: base.index[cut["nets"][0]] for cut in extraction.cuts}
    position = {label: index for index, label in enumerate(labels)}
    mismatches = {}
    for pass_number in range(UNIFORM_PASSES + BIASED_PASSES):
        base_values, mask = load(base, keys, pass_number, WIDTH, CHECK_SEED)
        simulator(base)(base_values, mask)
        patched_values, mask = load(patched, keys, pass_number, WIDTH, CHECK_SEED)
        simulator(patched)(patched_values, mask)
        leaves = {}
        for node in extraction.aig.nodes[1:]:
            if node[0] != "leaf":
                continue
            kind, name = node[1]
            if kind == "cut":
                leaves[node[1]] = base_values[cut_nets[name]]
            else:
                leaves[node[1]] = patched_values[patched.index[name]]
        words = evaluate_gates(gates, outputs, leaves, mask)
        expected_base = base_parts(base_values, mask)
        expected = patched_parts(patched_values, mask)
        for name in new_registers:
            state = patched_values[patched.index[name]]
            data = words[position[(name, "data")]]
            enable = words[position[(name, "enable")]]
            reset = words[position[(name, "reset_target")]]
            following = (enable & data) | (~enable & state & mask)
            if following != expected[name][0]:
                mismatches[(name, "next state")] = mismatches.get((name, "next state"), 0) + 1
            if reset ^ mask != expected[name][3]:
                mismatches[(name, "reset")] = mismatches.get((name, "reset"), 0) + 1
        for name in changed:
            state = patched_values[patched.index[name]]
            data = words[position[(name, "rewire")]]
            enable = expected_base[name][2]
            following = (enable & data) | (~enable & state & mask)
            if following != expected[name][0]:
                mismatches[(name, "next state")] = mismatches.get((name, "next state"), 0) + 1
    return mismatches


def write_outputs(args, base, patched, extraction, gates, outputs, labels, names, methods, end_to_end, exact,
                  changed, new_registers, plans, choices, report, log, started):
    os.makedirs(args.out, exist_ok=True)
    used = set()
    for kind, inputs in gates:
        for reference in inputs:
            if reference[0] == "leaf" and reference[1][0] == "cut":
                used.add(reference[1][1])
    for reference in outputs:
        if reference[0] == "leaf" and reference[1][0] == "cut":
            used.add(reference[1][1])
    cuts = [cut for cut in extraction.cuts if cut["id"] in used]
    inverted = set()
    for kind, inputs in gates:
        if kind == "inv" and inputs[0][0] == "leaf" and inputs[0][1][0] == "cut":
            inverted.add(inputs[0][1][1])

    lines = ["# generated by flow/eco_logic.py from %s and %s" % (args.base, args.patched),
             "# a cut reference connects to one of the listed base nets; neg marks a cut whose base nets carry",
             "# the complement of the patched net, which the gates below already account for"]
    for cut in cuts:
        lines.append("\t".join(["cut", cut["id"], cut["polarity"]] + cut["nets"]))
    gate_names = {index: "g%d" % (index + 1) for index in range(len(gates))}
    for index, (kind, inputs) in enumerate(gates):
        pins = GATE_TYPES[kind][1]
        fields = ["gate", gate_names[index], kind]
        for pin, reference in zip(pins, inputs):
            fields.append("%s=%s" % (pin, reference_text(reference, names)))
        fields.append("%s=new:%s" % (GATE_TYPES[kind][2], names[index]))
        lines.append("\t".join(fields))
    position = {label: index for index, label in enumerate(labels)}
    for name in new_registers:
        fields = ["flop", name]
        for part, pin in (("data", "D"), ("enable", "ENABLE"), ("reset_target", "RESET_B")):
            fields.append("%s=%s" % (pin, reference_text(outputs[position[(name, part)]], names)))
        lines.append("\t".join(fields))
    for name in changed:
        expr, variant, label, instance, old_net = choices[name]
        lines.append("\t".join(["rewire", instance, "D", reference_text(outputs[position[(name, "rewire")]], names)]))
    with open(os.path.join(args.out, "patch.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = {}
    for kind, inputs in gates:
        counts[kind] = counts.get(kind, 0) + 1
    text = ["ECO logic patch", "", "base     %s" % args.base, "patched  %s" % args.patched, ""]
    text += report
    text += ["", "targets"]
    for index, (name, part) in enumerate(labels):
        text.append("  %-40s %-13s %-12s %s" % (name, part, reference_text(outputs[index], names), methods[index]))
    text += ["", "changed registers"]
    for name in changed:
        expr, variant, label, instance, old_net = choices[name]
        text.append("  %s: D pin of %s rewired, new data = %s (old = %s)" % (
            name, instance, label, base.names[old_net]))
    text += ["", "cuts"]
    for cut in cuts:
        absorbed = ""
        if cut["polarity"] == "neg":
            absorbed = ", complement through an inverter" if cut["id"] in inverted else ", complement absorbed"
        text.append("  %s %s %s <- %s, %d base nets, %s%s" % (
            cut["id"], cut["polarity"], cut["nets"][0], cut["patched"], len(cut["nets"]), cut["method"], absorbed))
        dropped = cut["candidates"] - len(cut["nets"])
        if dropped:
            text.append("     %d signature candidates refuted by the exact check" % dropped)
    if extraction.ties:
        text += ["", "constant nets of the patched cones, tied"]
        for name, value, method in sorted(set(extraction.ties)):
            text.append("  %s = %d, %s" % (name, value, method))
    text += ["", "gates by type"]
    for kind in sorted(counts):
        text.append("  %-6s %d" % (kind, counts[kind]))
    text.append("  total  %d" % len(gates))
    text += ["", "checks"]
    for line in log:
        text.append("  " + line)
    text.append("  mapped patch against the patched cones: every target matched")
    vectors_total = (UNIFORM_PASSES + BIASED_PASSES) * WIDTH
    wrong = [name for name, result in exact.items() if result[0] == "different"]
    for name in new_registers + changed:
        verdict, inputs, size = exact[name]
        if verdict == "equal":
            text.append("  %s: next state equal to the patched netlist, decision diagrams over %d inputs" % (name, inputs))
        elif verdict == "different":
            text.append("  %s: next state DIFFERS from the patched netlist (decision diagrams)" % name)
        else:
            text.append("  %s: decision diagrams over %d inputs passed %d nodes, random vectors only" % (
                name, inputs, size))
    if end_to_end or wrong:
        for (name, part), count in sorted(end_to_end.items()):
            text.append("  %s %s differs in %d of %d vector words" % (name, part, count, UNIFORM_PASSES + BIASED_PASSES))
        text.append("PATCH CHECK FAIL")
    else:
        text.append("  next state of every new and changed register, base with patch against the patched netlist:"
                    " equal over %d vectors" % vectors_total)
        text.append("PATCH CHECK PASS")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text[text.index("cuts"):]))
    print("run time %.0f s" % (time.time() - started))
    if end_to_end or wrong:
        raise Failure("patch check failed")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("eco_logic: %s" % error, file=sys.stderr)
        sys.exit(1)
