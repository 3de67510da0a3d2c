#!/usr/bin/env python3
# ====================================================================
# scan_shift.py   Scan shift simulation of the final netlist
# ====================================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
MACRO_MODEL = PLATFORM / "verilog" / "fakeram_256x64.v"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Failure(Exception):
    pass


# --------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(path, wanted):
    cells = {}
    cell = None
    group = None
    depth = 0
    for line in open_text(path):
        text = line.strip()
        if depth == 1:
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and match.group(1) in wanted:
                cell = {"name": match.group(1), "pins": {}, "state": None, "gate": None}
                cells[cell["name"]] = cell
            elif match:
                cell = None
        elif depth == 2 and cell is not None:
            match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([\w, ]+?)\"?\s*\)", text)
            if match:
                kind, names = match.groups()
                if kind == "pin":
                    group = {"direction": None, "function": None}
                    cell["pins"][names] = group
                else:
                    group = {"kind": kind, "vars": [name.strip() for name in names.split(",")]}
                    cell["state"] = group
            else:
                group = None
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", text)
                if match:
                    cell["gate"] = {"style": match.group(1)}
        elif depth == 3 and cell is not None and group is not None:
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if match:
                key, value = match.groups()
                if key in {"direction", "function", "state_function", "clocked_on", "next_state",
                           "enable", "data_in", "clear", "preset"}:
                    group[key] = value.strip()
                if key in {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"} \
                        and value.strip() == "true":
                    cell["gate"][key] = current_pin(cell, group)
        depth += line.count("{") - line.count("}")
    return cells


def current_pin(cell, group):
    for name, pin in cell["pins"].items():
        if pin is group:
            return name
    raise Failure(f"clock gate attribute outside a pin in {cell['name']}")


# --------------------------------------------------------------------
# Model writing
# --------------------------------------------------------------------

def expression(text, cell):
    result = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", result) or re.search(r"\w\s+\w", result):
        raise Failure(f"cannot read function '{text}' of {cell}")
    return result


def cell_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    if not outputs:
        raise Failure(f"{name} has no output pin in Liberty")
    ports = ", ".join([f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]

    state = cell["state"]
    gate = cell["gate"]
    if gate is not None:
        if gate["style"] != "latch_posedge_precontrol":
            raise Failure(f"{name} is a {gate['style']} clock gate")
        clock = gate["clock_gate_clock_pin"]
        enable = gate["clock_gate_enable_pin"]
        test = gate["clock_gate_test_pin"]
        lines.append("  reg IQ;")
        lines.append(f"  always @({clock} or {enable} or {test})")
        lines.append(f"    if (!{clock}) IQ = {enable} | {test};")
    elif state is not None:
        if "clear" in state or "preset" in state:
            raise Failure(f"{name} has an asynchronous clear or preset")
        first, second = state["vars"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        if state["kind"] == "ff":
            clock = state["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!')})")
            lines.append(f"    {first} <= {expression(state['next_state'], name)};")
        else:
            enable = expression(state["enable"], name)
            data = expression(state["data_in"], name)
            signals = sorted(set(re.findall(r"\w+", enable + " " + data)))
            lines.append(f"  always @({' or '.join(signals)})")
            lines.append(f"    if ({enable}) {first} = {data};")

    for pin in outputs:
        function = pins[pin].get("state_function") or pins[pin]["function"]
        if function is None:
            raise Failure(f"{name} pin {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\((.*)")
    for line in open(netlist):
        match = pattern.match(line)
        if match:
            master, rest = match.groups()
            empty = rest.strip().startswith(")")
            masters[master] = masters.get(master, True) and empty
    return masters


def read_library(netlist):
    masters = netlist_masters(netlist)
    by_flavour = {}
    for master in masters:
        flavour = master.rsplit("_", 1)[1]
        if flavour not in FLAVOURS:
            raise Failure(f"cell {master} is of no known flavour")
        by_flavour.setdefault(flavour, set()).add(master)

    found = {}
    for flavour, names in by_flavour.items():
        for library in sorted(LIBERTY.glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_nldm_*.lib*")):
            found.update(liberty_cells(library, names - set(found)))
    return masters, found


def write_models(netlist, path, library=None):
    masters, found = library or read_library(netlist)

    # Tap and end cells have no Liberty view and no pins.
    models = []
    for master in sorted(masters):
        if master in found:
            models.append(cell_model(found[master]))
        elif masters[master]:
            models.append(f"module {master} ();\nendmodule")
        else:
            raise Failure(f"cell {master} is in no Liberty file")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n/* verilator lint_off LATCH */\n")
        handle.write("/* verilator lint_off COMBDLY */\n/* verilator lint_off MULTIDRIVEN */\n\n")
        handle.write("\n\n".join(models) + "\n")
    return len(models)


def write_macro_model(path):
    # Icarus cannot read the edge path in the SRAM model's specify block,
    # and no simulation here uses its timing, so the block is dropped.
    text = MACRO_MODEL.read_text()
    text, count = re.subn(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)
    if count != 1:
        raise Failure(f"{MACRO_MODEL} has {count} specify blocks, not 1")
    path.write_text(text)


def write_netlist(odb, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL)
    if not netlist.is_file():
        raise Failure(f"openroad wrote no netlist from {odb}")


# --------------------------------------------------------------------
# Chains from the flow report
# --------------------------------------------------------------------

def read_chains(report):
    chains = {}
    members = {}
    chain = None
    tree = False
    pattern = re.compile(r"chain (\d+)\s+clock (\w+)\s+flops\s+(\d+)\s+inverting (yes|no)\s+first \S+\s+last \S+$")
    for number, line in enumerate(open(report), 1):
        if number == 1 and line.rstrip() == "order tree":
            tree = True
            continue
        if line.startswith("  ") and chain is not None and line.strip():
            members[chain].append(plain_name(line.strip()))
            continue
        match = pattern.match(line.rstrip())
        if not match:
            raise Failure(f"{report}:{number}: cannot read '{line.rstrip()}'")
        chain, clock, length, inverting = match.groups()
        chain = int(chain)
        chains[chain] = (clock, int(length), inverting == "yes")
        members[chain] = []
    if sorted(chains) != list(range(9)):
        raise Failure(f"{report} lists chains {sorted(chains)}, not 0 to 8")
    for chain, (clock, length, inverting) in chains.items():
        if inverting != bool(length % 2):
            raise Failure(f"chain {chain} has {length} flops but inverting {inverting}")
        if len(members[chain]) != length:
            raise Failure(f"{report} names {len(members[chain])} flops of chain {chain}, not {length}")
    return chains, members, tree


# The stitch record holds database names, in which brackets carry a
# backslash, and the netlist holds escaped identifiers. Both are compared
# without backslashes.
def plain_name(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------
# Chains traced through the netlist
# --------------------------------------------------------------------

def read_netlist(netlist):
    instances = {}
    text = Path(netlist).read_text()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|input|output|inout|wire|endmodule)\b", statement):
            continue
        if statement.startswith("assign"):
            raise Failure(f"{netlist} has an assign statement, which the trace cannot follow")
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise Failure(f"{netlist}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)", body))
        instances[plain_name(name)] = (master, pins)
    return instances


def is_buffer(cell):
    if cell["state"] is not None or cell["gate"] is not None:
        return False
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
    return function in {inputs[0], "!" + inputs[0]}


def trace_chains(instances, cells):
    # Port and hold buffers sit on scan nets, so the trace looks through
    # every buffer and inverter.
    buffers = {}
    for name, cell in cells.items():
        if is_buffer(cell):
            pins = cell["pins"]
            buffers[name] = tuple(next(pin for pin in pins if pins[pin]["direction"] == way)
                                  for way in ["input", "output"])
    loads = {}
    for name, (master, pins) in instances.items():
        if master in buffers:
            entry, _ = buffers[master]
            loads.setdefault(pins.get(entry), []).append((name, "buffer"))
        elif master.startswith("SDFH") and pins.get("SI"):
            loads.setdefault(pins["SI"], []).append((name, "flop"))

    traced = {}
    for chain in range(9):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        seen = set()
        broken = None
        while True:
            stages = []
            nets = [net]
            visited = set()
            while nets:
                current = nets.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    stages.append(None)
                for name, kind in loads.get(current, []):
                    if kind == "flop":
                        stages.append(name)
                    else:
                        master, pins = instances[name]
                        nets.append(pins.get(buffers[master][1]))
            if len(stages) != 1:
                broken = f"net {net} reaches {len(stages)} scan stages, not 1"
                break
            if stages[0] is None:
                break
            if stages[0] in seen:
                broken = f"flop {stages[0]} is reached twice"
                break
            flops.append(stages[0])
            seen.add(stages[0])
            net = instances[stages[0]][1].get("QN")
        traced[chain] = (flops, broken)
    return traced


def compare_chains(traced, recorded):
    differing = []
    for chain in range(9):
        flops, broken = traced[chain]
        expected = recorded[chain]
        if flops == expected and broken is None:
            print(f"chain {chain}  order  pass  {len(flops)} flops as recorded")
            continue
        differing.append(chain)
        position = next((index for index, (found, wanted) in enumerate(zip(flops, expected)) if found != wanted),
                        min(len(flops), len(expected)))
        found = flops[position] if position < len(flops) else "end"
        wanted = expected[position] if position < len(expected) else "end"
        if found in expected:
            found += f" (recorded at {expected.index(found)})"
        missing = len(set(expected) - set(flops))
        extra = len(set(flops) - set(expected))
        print(f"chain {chain}  order  fail  {len(flops)} flops traced, {len(expected)} recorded, "
              f"{missing} missing, {extra} not recorded")
        print(f"  first difference at position {position}: {found} traced, {wanted} recorded")
        if broken:
            print(f"  trace stops after {len(flops)} flops: {broken}")
    return differing


# --------------------------------------------------------------------
# Tree order
# --------------------------------------------------------------------

# Chains restitched along the clock tree keep the flops of one leaf net in
# one run, and so the flops behind one clock gate. Ungated flops are held
# to the leaf rule only.
def clock_sources(instances, cells):
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["pins"] and cell["pins"][pin]["direction"] == "output" and net:
                drivers[net] = name
    return drivers


def clock_gate(flop, instances, cells, drivers):
    net = instances[flop][1].get("CLK")
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return None
        master, pins = instances[name]
        if master.startswith("ICG"):
            return name
        if not is_buffer(cells[master]):
            raise Failure(f"clock of {flop} passes {name} ({master}), neither a buffer nor a gate")
        entry = next(pin for pin in cells[master]["pins"] if cells[master]["pins"][pin]["direction"] == "input")
        net = pins.get(entry)
    raise Failure(f"clock of {flop} is more than 64 cells deep")


def runs_broken(sequence):
    broken = {}
    closed = set()
    previous = None
    for key in sequence:
        if key != previous:
            if key in closed:
                broken[key] = broken.get(key, 1) + 1
            if previous is not None:
                closed.add(previous)
            previous = key
    return broken


def check_tree_order(traced, instances, cells):
    drivers = clock_sources(instances, cells)
    failing = []
    for chain in range(9):
        flops, _ = traced[chain]
        leaves = [instances[flop][1].get("CLK") for flop in flops]
        gates = [clock_gate(flop, instances, cells, drivers) for flop in flops]
        gated = [gate for gate in gates if gate is not None]
        leaf_breaks = runs_broken(leaves)
        gate_breaks = runs_broken(gates)
        gate_breaks.pop(None, None)
        changes = sum(1 for first, second in zip(leaves, leaves[1:]) if first != second)
        verdict = "fail" if leaf_breaks or gate_breaks else "pass"
        print(f"chain {chain}  tree   {verdict}  {len(set(leaves))} leaves, {changes} leaf changes, "
              f"{len(set(gated))} gates, {len(flops) - len(gated)} ungated flops")
        for kind, breaks in (("leaf", leaf_breaks), ("gate", gate_breaks)):
            for key, runs in sorted(breaks.items())[:3]:
                print(f"  {kind} {key} entered {runs} times")
        if verdict == "fail":
            failing.append(chain)
    return failing


# --------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in ["results.txt", "scan_shift_tb"]:
        (work / name).unlink(missing_ok=True)

    try:
        if args.netlist:
            netlist = Path(args.netlist).resolve()
        elif args.odb:
            netlist = work / "feq.v"
            netlist.unlink(missing_ok=True)
            write_netlist(Path(args.odb).resolve(), netlist, work)
        else:
            raise Failure("give --odb or --netlist")
        for path in [netlist, Path(args.chains), MACRO_MODEL]:
            if not path.is_file():
                raise Failure(f"{path} is missing")

        chains, recorded, tree = read_chains(args.chains)
        library = read_library(netlist)
        count = write_models(netlist, work / "cells.v", library)
        write_macro_model(work / "fakeram_256x64.v")
        print(f"{count} cell models from Liberty")

        # Order
        instances = read_netlist(netlist)
        traced = trace_chains(instances, library[1])
        differing = compare_chains(traced, recorded)
        scattered = []
        if tree:
            scattered = check_tree_order(traced, instances, library[1])
        else:
            print("tree order not judged: the stitch record does not declare it")

        # Pattern long enough that a chain one flop shorter cannot match
        # by chance.
        pattern_length = 256
        cycles = max(length for _, length, _ in chains.values()) + pattern_length + 8
        generator = random.Random(args.seed)
        with open(work / "chains.svh", "w") as handle:
            lengths = ", ".join(str(chains[chain][1]) for chain in range(9))
            inverting = ", ".join(str(int(chains[chain][2])) for chain in range(9))
            handle.write(f"localparam int CYCLES = {cycles};\n")
            handle.write(f"localparam int PATTERN = {pattern_length};\n")
            handle.write(f"localparam int LENGTH [9] = '{{{lengths}}};\n")
            handle.write(f"localparam bit INVERTING [9] = '{{{inverting}}};\n")
            handle.write(f"localparam int unsigned SEED = {generator.getrandbits(31) | 1};\n")

        script = Path(__file__).resolve().parent
        command = ["verilator", "--binary", "--timing", "-O1", "-j", str(args.threads),
                   "--build-jobs", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "+incdir+" + str(work),
                   "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", str(work / "scan_shift_tb"),
                   str(work / "fakeram_256x64.v"), str(work / "cells.v"), str(netlist),
                   str(script / "scan_shift.sv")]
        with open(work / "verilator.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise Failure(f"Verilator failed, see {work / 'verilator.log'}")

        with open(work / "results.txt", "w") as log:
            run = subprocess.run([str(work / "scan_shift_tb")], stdout=log, stderr=subprocess.STDOUT, cwd=work)
        results = (work / "results.txt").read_text()
        print(results, end="")
        passed = set()
        for line in results.splitlines():
            match = re.match(r"chain (\d+) +length +(\d+) +(\w+)", line)
            if match and match.group(3) == "pass":
                passed.add(int(match.group(1)))
        missed = sorted(set(range(9)) - passed)
        faults = []
        if missed:
            faults.append(f"chains {missed} do not shift")
        elif run.returncode != 0 or "scan shift done" not in results:
            faults.append("simulation ended early")
        if differing:
            faults.append(f"chains {differing} differ from the stitch record")
        if scattered:
            faults.append(f"chains {scattered} leave a leaf or gate and enter it again")
        if faults:
            raise Failure(", ".join(faults))
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        sys.exit(1)
    print("SCAN SHIFT PASS: 9 chains shift with their recorded flops, order, lengths and inversion"
          + (", in tree order" if tree else ""))


if __name__ == "__main__":
    main()
