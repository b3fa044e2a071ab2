import re
import sys

import chains


# the net text of a pin in the instance statement that begins at start
def connection_span(text, start, pin):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start)
    if match is None or ";" in text[start:match.start()].replace("\\;", ""):
        raise chains.NetlistError(f"no pin {pin} after offset {start}")
    depth = 1
    index = match.end()
    while depth:
        character = text[index]
        if character == "\\":
            while not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        index += 1
    return match.end(), index - 1


def instance_start(text, cell, name):
    match = re.compile(r"(?<![\w$\\])" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(").search(text)
    if match is None:
        raise chains.NetlistError(f"no instance {name} of {cell}")
    return match.start()


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("enable", "bypass", "gate_off", "test_mode"):
        sys.exit("usage: break_netlist.py enable|bypass|gate_off|test_mode NETLIST MODEL[,MODEL...] OUTPUT")
    mode, netlist, models, output = sys.argv[1:]
    design = chains.Design(*chains.read_netlist(netlist), chains.cell_outputs(models.split(",")))
    flops, _ = design.trace(0)
    if len(flops) < 3:
        raise chains.NetlistError("chain 0 is too short to break")
    middle = flops[len(flops) // 2]
    following = flops[len(flops) // 2 + 1]
    with open(netlist) as handle:
        text = handle.read()

    # the middle flop of chain 0 captures its functional input
    if mode == "enable":
        cell, _ = design.instances[middle]
        begin, end = connection_span(text, instance_start(text, cell, middle), "SCE")
        text = text[:begin] + "1'b0" + text[end:]
        print(f"{chains.plain_name(middle)}: scan enable tied to 0")
    # the clock gate with the most flops behind it stays shut
    elif mode == "gate_off":
        banks = {}
        for name, (cell, connections) in design.instances.items():
            if chains.is_scan_flop(cell):
                gate = design.clock_gate(connections["CLK"])
                if gate is not None:
                    banks[gate] = banks.get(gate, 0) + 1
        if not banks:
            raise chains.NetlistError("no flop is behind a clock gate")
        gate = max(sorted(banks), key=banks.get)
        cell, _ = design.instances[gate]
        begin, end = connection_span(text, instance_start(text, cell, gate), "GATE")
        text = text[:begin] + "1'b0" + text[end:]
        print(f"{chains.plain_name(gate)}: enable tied to 0, {banks[gate]} flops behind it")
    # every clock gate opens on test_mode, which holds them all open in capture
    elif mode == "test_mode":
        spans = []
        for match in re.finditer(r"(?<![\w$\\])sg13g2_s?lgcp_\d+\s+\S+\s*\(", text):
            spans.append(connection_span(text, match.start(), "SCE"))
        if not spans:
            raise chains.NetlistError("no clock gate")
        pieces = []
        last = 0
        for begin, end in spans:
            pieces += [text[last:begin], "test_mode"]
            last = end
        text = "".join(pieces) + text[last:]
        print(f"{len(spans)} clock gates: test enable on test_mode")
    # the flop after it is fed from before it, so the chain is one flop shorter
    else:
        source = design.instances[middle][1]["SCD"]
        cell, _ = design.instances[following]
        begin, end = connection_span(text, instance_start(text, cell, following), "SCD")
        text = text[:begin] + source + " " + text[end:]
        print(f"{chains.plain_name(following)}: scan input taken from before {chains.plain_name(middle)}")

    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
