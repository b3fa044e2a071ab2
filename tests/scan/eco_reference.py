"""Capture reference for a metal-only ECO: the base netlist with only the ECO's scan connections.

The used spare flops join their chains as in the ECO, but keep their tied data input and closed clock gate, so a
capture of the ECO netlist must equal this reference except at the spare flops and the registers whose next state
the ECO changes.
"""
import re
import sys

SCAN_PINS = {"SCD", "SCE", "RESET_B"}


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_reference.py BASE_NETLIST CHANGES OUT_NETLIST")
    base_path, changes_path, out_path = sys.argv[1:]
    with open(base_path) as handle:
        text = handle.read()

    # connections of the ECO's scan: every scan input it moves, and the outputs of the spare flops that feed them
    moves = []
    with open(changes_path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for row in rows:
        if row[0] not in ("create_net", "connect"):
            sys.exit(f"eco_reference: unknown line in {changes_path}: {' '.join(row)}")
    scan_nets = {row[3] for row in rows if row[0] == "connect" and row[2] == "SCD"}
    for row in rows:
        if row[0] != "connect":
            continue
        instance, pin, net = row[1:]
        if pin in SCAN_PINS or (pin == "Q" and net in scan_nets and re.match(r"spare_\d+_flop\d$", instance)):
            moves.append((instance, pin, net))
    if not any(pin == "SCD" for _, pin, _ in moves):
        sys.exit(f"eco_reference: {changes_path} moves no scan input")

    new_nets = set()
    for instance, pin, net in moves:
        name = re.escape(verilog_name(instance).rstrip())
        match = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            sys.exit(f"eco_reference: no instance {instance} in {base_path}")
        ports = match.group(1)
        connection = f".{pin}({verilog_name(net)})"
        if re.search(r"\." + pin + r"\(", ports):
            ports = re.sub(r"\." + pin + r"\((?:[^()]*)\)", lambda _: connection, ports, count=1)
        else:
            ports = ports.rstrip() + ",\n    " + connection
        text = text[:match.start(1)] + ports + text[match.end(1):]
        declared = re.escape(verilog_name(net).rstrip())
        if not re.search(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + declared + r"\s*;", text, re.M) and \
                not re.search(r"\b(input|output)\b[^;]*" + declared, text):
            new_nets.add(net)

    # new nets are declared after the module header
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    declarations = "".join(f"\n  wire {verilog_name(net)};" for net in sorted(new_nets))
    text = text[:header.end()] + declarations + text[header.end():]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"eco_reference: {len(moves)} scan connections of {changes_path} on {base_path}, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
