#!/usr/bin/env python3
"""Writes a monitor that is bound into the top and fails when a register behind an RTL clock gate changes in a
cycle whose enable is low. The design is run with the gates held open, so such a change is the one that the gated
design would have lost."""
import argparse
import json
import re
import subprocess
import sys

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre"}
GATE_CELL = "sg13g2_slgcp_1"

MACRO_STUBS = """
(* blackbox *) module RM_IHPSG13_1P_512x64_c2_bm_bist(input A_CLK, input A_MEN, input A_WEN, input A_REN,
  input [8:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK,
  input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
(* blackbox *) module RM_IHPSG13_2P_512x32_c2_bm_bist(input A_CLK, input A_MEN, input A_WEN, input A_REN,
  input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK,
  input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM, input B_CLK, input B_MEN, input B_WEN, input B_REN,
  input [8:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK,
  input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN, input [8:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
endmodule
(* blackbox *) module sg13g2_slgcp_1(output GCLK, input GATE, input CLK, input SCE);
endmodule
"""


def elaborate(sources, top, work):
    stubs = f"{work}/stubs.v"
    with open(stubs, "w") as handle:
        handle.write(MACRO_STUBS)
    netlist = f"{work}/flat.json"
    script = (f"read_verilog {stubs}; read_slang --ignore-assertions {' '.join(sources)} --top {top}; hierarchy -top {top}; proc; "
              f"flatten; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=900,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if result.returncode != 0:
        sys.exit(f"monitor.py: elaboration failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


def gated_registers(module):
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            clock = cell["connections"]["GCLK"][0]
            gates[clock] = re.sub(r"\.u_cell$", "", name)
    if not gates:
        sys.exit("monitor.py: the design holds no clock gate")
    flops = {gate: [] for gate in gates.values()}
    memories = {gate: set() for gate in gates.values()}
    for name, cell in module["cells"].items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in gates:
            continue
        gate = gates[clock]
        if cell["type"] in FLOP_TYPES:
            if not name.startswith("$driver$"):
                sys.exit(f"monitor.py: register cell {name} has no name to refer to")
            flops[gate].append((name[len("$driver$"):], len(cell["connections"]["Q"])))
        elif cell["type"] == "$memwr_v2":
            memories[gate].add(cell["parameters"]["MEMID"].lstrip("\\"))
        elif not cell["type"].startswith("$mem"):
            sys.exit(f"monitor.py: {cell['type']} {name} on a gated clock is not a register")
    described = module.get("memories", {})
    for gate in memories:
        memories[gate] = [(memory, int(described[memory]["width"]), int(described[memory]["start_offset"]),
                           int(described[memory]["size"])) for memory in sorted(memories[gate])]
    return flops, memories


def write_monitor(path, top, flops, memories):
    lines = ["module gating_monitor (", "  input logic clk,", "  input logic rst_n", ");", ""]
    lines.append("  int faults = 0;")
    lines.append("  logic checking = 1'b0;")
    lines.append("  logic reset_seen = 1'b0;")
    lines.append("  logic compare;")
    for index, gate in enumerate(sorted(flops)):
        lines.append(f"  logic enable_{index};")
        lines.append(f"  longint held_{index} = 0;")
        lines.append(f"  longint cycles_{index} = 0;")
        for number, (expression, width) in enumerate(flops[gate]):
            lines.append(f"  logic [{width - 1}:0] saved_{index}_{number};")
        for number, (memory, width, offset, size) in enumerate(memories[gate]):
            lines.append(f"  logic [{width - 1}:0] memory_{index}_{number} [{offset}:{offset + size - 1}];")
            lines.append(f"  logic [{width - 1}:0] word_{index}_{number};")
    lines.append("")
    lines.append("  // values before each edge against those before the previous one, whose enable was low; an element of")
    lines.append("  // an array of arrays is packed by streaming")
    lines.append("  always @(posedge clk) begin")
    lines.append("    compare = checking && rst_n && !reset_seen;")
    for index, gate in enumerate(sorted(flops)):
        lines.append(f"    if (compare && !enable_{index}) begin")
        lines.append(f"      held_{index} = held_{index} + 1;")
        for number, (expression, width) in enumerate(flops[gate]):
            lines.append(f"      if ({expression} !== saved_{index}_{number}) begin")
            lines.append(f"        faults = faults + 1;")
            lines.append(f"        if (faults <= 20) $display(\"GATING FAULT at %0t: {expression} changed while "
                         f"{gate}.enable was low\", $time);")
            lines.append("      end")
        for number, (memory, width, offset, size) in enumerate(memories[gate]):
            lines.append(f"      for (int i = {offset}; i < {offset + size}; i++) begin")
            lines.append(f"        word_{index}_{number} = {{>>{{{memory}[i]}}}};")
            lines.append(f"        if (word_{index}_{number} !== memory_{index}_{number}[i]) begin")
            lines.append(f"          faults = faults + 1;")
            lines.append(f"          if (faults <= 20) $display(\"GATING FAULT at %0t: {memory}[%0d] changed while "
                         f"{gate}.enable was low\", $time, i);")
            lines.append("        end")
            lines.append("      end")
        lines.append("    end")
        lines.append(f"    if (compare) cycles_{index} = cycles_{index} + 1;")
        lines.append(f"    enable_{index} = {gate}.enable;")
        for number, (expression, width) in enumerate(flops[gate]):
            lines.append(f"    saved_{index}_{number} = {expression};")
        for number, (memory, width, offset, size) in enumerate(memories[gate]):
            lines.append(f"    for (int i = {offset}; i < {offset + size}; i++) memory_{index}_{number}[i] = "
                         f"{{>>{{{memory}[i]}}}};")
    lines.append("    checking = rst_n;")
    lines.append("    reset_seen = 1'b0;")
    lines.append("  end")
    lines.append("")
    lines.append("  // a reset between two edges clears registers without a clock")
    lines.append("  always @(negedge rst_n) reset_seen = 1'b1;")
    lines.append("")
    lines.append("  final begin")
    for index, gate in enumerate(sorted(flops)):
        registers = sum(width for _, width in flops[gate])
        stored = sum(width * size for _, width, _, size in memories[gate])
        lines.append(f"    $display(\"gating: {gate} {registers} register bits and {stored} array bits, enable low "
                     f"in %0d of %0d cycles\", held_{index}, cycles_{index});")
    checked = " + ".join(f"held_{index}" for index in range(len(flops)))
    lines.append(f"    if (faults == 0 && ({checked}) > 0) $display(\"GATING PASS\");")
    lines.append("    else $display(\"GATING FAIL: %0d changes behind a closed gate\", faults);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {top} gating_monitor u_gating_monitor (.clk(clk), .rst_n(main_rst_n));")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    module = elaborate(arguments.sources, arguments.top, arguments.work)
    flops, memories = gated_registers(module)
    for gate in sorted(flops):
        bits = sum(width for _, width in flops[gate])
        stored = sum(width * size for _, width, _, size in memories[gate])
        print(f"{gate}: {len(flops[gate])} registers of {bits} bits, {len(memories[gate])} arrays of {stored} bits")
    write_monitor(arguments.out, arguments.top, flops, memories)


if __name__ == "__main__":
    main()
