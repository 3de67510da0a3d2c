#!/usr/bin/env python3
# ====================================================================
# power_models.py   Zero-delay cell models from ASAP7 Liberty
# ====================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path


# --------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path, wanted):
    cells = {}
    cell = None
    group = None
    depth = 0
    cell_depth = 0
    with open_text(path) as lines:
        for line in lines:
            text = line.strip()
            opened = text.count("{")
            closed = text.count("}")

            start = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if start and start.group(1) == "cell" and start.group(2) in wanted:
                cell = {"name": start.group(2), "pins": {}, "ff": None, "gate": False}
                cell_depth = depth + 1
            elif start and cell is not None and depth == cell_depth:
                kind, name = start.group(1), start.group(2)
                if kind == "pin":
                    group = {"kind": "pin", "name": name, "direction": None, "function": None}
                    cell["pins"][name] = group
                elif kind == "ff":
                    group = {"kind": "ff", "state": name.split(",")[0].strip()}
                    cell["ff"] = group
                else:
                    group = None

            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell" and depth == cell_depth:
                    cell["gate"] = value
                elif group is not None and depth == cell_depth + 1:
                    group[key] = value

            depth += opened - closed
            if cell is not None and depth < cell_depth:
                cells[cell["name"]] = cell
                cell = None
            if group is not None and depth <= cell_depth:
                group = None
    return cells


# --------------------------------------------------------------------
# Verilog writing
# --------------------------------------------------------------------

def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", text):
        raise ValueError(f"unsupported Liberty function {function}")
    return text


# Every state element starts at zero, as in a two-state simulator. Without
# this, X pessimism in the gates keeps control outputs unknown after reset.
def module(cell):
    pins = [pin for pin in cell["pins"].values() if pin["direction"] in ("input", "output")]
    ports = ", ".join(f"{pin['direction']} wire {pin['name']}" for pin in pins)
    lines = [f"module {cell['name']} ({ports});"]

    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']} is a {cell['gate']} clock gate")
        lines.append("  logic state = 1'b0;")
        lines.append("  always_latch if (!CLK) state = ENA | SE;")
        lines.append("  assign GCLK = CLK & state;")
        lines.append("endmodule")
        return "\n".join(lines)

    flop = cell["ff"]
    if flop:
        state = flop["state"]
        lines.append(f"  logic {state} = 1'b0;")
        clock = flop["clocked_on"]
        data = expression(flop["next_state"])
        if "clear" in flop or "preset" in flop:
            raise ValueError(f"{cell['name']} has an asynchronous clear or preset")
        lines.append(f"  always_ff @(posedge {clock}) {state} <= {data};")

    for pin in pins:
        if pin["direction"] == "output":
            if pin["function"] is None:
                raise ValueError(f"{cell['name']} output {pin['name']} has no function")
            value = pin["function"]
            if value in ("0", "1"):
                value = f"1'b{value}"
            else:
                value = expression(value)
            lines.append(f"  assign {pin['name']} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


# The kit model drives X while the macro is disabled and starts unknown.
# This one holds its last word and starts at zero, so that only traffic
# toggles the nets behind it.
RAM_MODEL = """module fakeram_256x64 (output reg [63:0] rd_out, input wire [7:0] addr_in, input wire we_in,
                       input wire [63:0] wd_in, input wire clk, input wire ce_in);
  reg [63:0] mem [0:255];
  integer index;
  initial begin
    rd_out = 64'd0;
    for (index = 0; index < 256; index = index + 1)
      mem[index] = 64'd0;
  end
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule"""


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("libraries", nargs="+", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    used = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE))
    need_ram = re.search(r"^\s+fakeram_256x64\s", text, re.MULTILINE) is not None

    cells = {}
    for library in arguments.libraries:
        if not library.is_file():
            sys.exit(f"power_models: missing library {library}")
        cells.update(read_cells(library, used - cells.keys()))

    missing = sorted(used - cells.keys())
    if missing:
        sys.exit(f"power_models: no Liberty model for {', '.join(missing)}")

    blocks = ["`timescale 1ns/1ps"]
    try:
        blocks += [module(cells[name]) for name in sorted(used)]
    except ValueError as error:
        sys.exit(f"power_models: {error}")
    if need_ram:
        blocks.append(RAM_MODEL)
    arguments.output.write_text("\n\n".join(blocks) + "\n")
    print(f"power_models: {len(used)} cells{' and fakeram_256x64' if need_ram else ''} -> {arguments.output}")


if __name__ == "__main__":
    main()
