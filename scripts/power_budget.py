#!/usr/bin/env python3
# ====================================================================
# power_budget.py   Partial-load budget tables from the cell tables
# ====================================================================

import argparse
import collections
import math
import re
import sys

LOADS = ("full", "partial4", "mixed", "idle")
PASSES = LOADS + ("clock",)
COLUMNS = ["cell", "ref", "internal_w", "switching_w", "leakage_w", "output_density", "clock_density"]

TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_)")
SPLIT = re.compile(r"^clock_split")
HOLD = re.compile(r"^hold\d+$")

# Limit of the specification, as a fraction of full load
PARTIAL_LIMIT = 0.65


class Failure(Exception):
    pass


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole > 0 else "-"


# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

def read_cells(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path} has the header {header}, not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[0] in cells:
                raise Failure(f"{path} line {number} cannot be read: '{line.strip()}'")
            try:
                internal, switching, leakage, output = (float(field) for field in fields[2:6])
                clock = None if fields[6] == "-" else float(fields[6])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, output, clock or 0.0)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} cannot be read: '{line.strip()}'")
            cells[fields[0]] = {
                "ref": fields[1],
                "pin": internal + switching,
                "total": internal + switching + leakage,
                "output": output,
                "clock": clock,
            }
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells


def read_rows(path, width=None):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if not fields[0] or (width is not None and len(fields) != width):
                raise Failure(f"{path} line {number} cannot be read: '{line.strip()}'")
            rows.append(fields)
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def read_windows(path):
    rows = read_rows(path, 6)
    if rows[0] != ["load", "test", "start_ns", "end_ns", "period_ns", "beats"]:
        raise Failure(f"{path} has the header {rows[0]}")
    windows = {}
    for load, test, start, end, period, beats in rows[1:]:
        try:
            windows[load] = {"test": test, "start": int(start), "end": int(end),
                             "period": float(period), "beats": int(beats)}
        except ValueError:
            raise Failure(f"{path} cannot read the window of {load}")
    missing = [load for load in LOADS if load not in windows]
    if missing:
        raise Failure(f"{path} gives no window for {', '.join(missing)}")
    return windows


def read_reference(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^total standard cells\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                return [float(value) for value in match.groups()]
    raise Failure(f"{path} gives no line 'total standard cells'")


# --------------------------------------------------------------------
# Design model
# --------------------------------------------------------------------

class Design:
    def __init__(self, passes, paths, drivers):
        self.passes = passes
        self.clock = passes["clock"]
        self.names = list(self.clock)
        for load in LOADS:
            if set(passes[load]) != set(self.clock):
                raise Failure(f"the {load} table holds other cells than the clock-only table")

        # Parent of every clock cell, from the sink paths first and the
        # drivers of tree cells off those paths after
        self.parent = {}
        self.paths = {}
        for fields in paths:
            sink, chain = fields[0], [entry for entry in fields[1:] if entry]
            if sink not in self.clock:
                raise Failure(f"clock path of an unknown cell {sink}")
            if not chain or not chain[-1].startswith("port:"):
                raise Failure(f"clock path of {sink} reaches no clock port")
            for entry in chain:
                if not entry.startswith(("port:", "other:")) and entry not in self.clock:
                    raise Failure(f"clock path of {sink} passes an unknown cell {entry}")
            self.paths[sink] = chain
            for child, above in zip([sink] + chain, chain):
                if self.parent.setdefault(child, above) != above:
                    raise Failure(f"{child} has two clock drivers, {self.parent[child]} and {above}")
        for cell, driver in drivers:
            self.parent.setdefault(cell, driver)
        sequential = [name for name in self.names if self.is_flop(name) or self.is_gate(name)]
        missing = [name for name in sequential if name not in self.paths]
        if missing:
            raise Failure(f"{len(missing)} flip-flops and gates have no clock path ({missing[0]})")

        self.gate_memo = {}
        self.sinks = collections.defaultdict(list)
        for sink in self.paths:
            self.sinks[self.gate_above(sink)].append(sink)
        self.tree = [name for name in self.names if self.is_tree(name) or self.is_split(name)]
        self.hung = collections.defaultdict(list)
        for cell in self.tree:
            gate = self.gate_above(cell)
            if gate == "?":
                raise Failure(f"clock tree cell {cell} hangs below no gate and no clock port")
            self.hung[gate].append(cell)
        self.below = collections.defaultdict(set)
        for sink, chain in self.paths.items():
            for entry in chain:
                self.below[entry].add(sink)

    def is_flop(self, name):
        return self.clock[name]["ref"].startswith("SDF")

    def is_gate(self, name):
        return name in self.clock and self.clock[name]["ref"].startswith("ICG")

    def is_tree(self, name):
        path = name.split("/")
        return bool(TREE.match(path[0]) or TREE.match(path[-1]))

    def is_split(self, name):
        return bool(SPLIT.match(name.split("/")[-1]))

    def is_hold(self, name):
        return bool(HOLD.match(name))

    def gate_above(self, name):
        if name in self.gate_memo:
            return self.gate_memo[name]
        seen = set()
        above = self.parent.get(name)
        while above is not None and not above.startswith("port:") and not self.is_gate(above):
            if above.startswith("other:") or above in seen:
                above = None
                break
            seen.add(above)
            above = self.parent.get(above)
        self.gate_memo[name] = above or "?"
        return self.gate_memo[name]

    def root_gate(self, gate):
        while True:
            above = self.gate_above(gate)
            if not self.is_gate(above):
                return gate
            gate = above

    def unit_of(self, name):
        path = name.split("/")
        if self.is_tree(name):
            return "(clock tree)"
        if len(path) == 1 and self.is_hold(name):
            return "(hold buffers)"
        if len(path) == 1:
            return "(top)"
        if path[0] in ("u_front", "u_back"):
            return "/".join(path[:2]) if len(path) > 2 else path[0] + "/(other)"
        return path[0]

    def power(self, names, load):
        table = self.passes[load]
        return sum(table[name]["total"] for name in names)

    def powers(self, names):
        return [self.power(names, load) for load in LOADS]

    # Clock-pin power of a flip-flop is its clock-only power scaled by
    # the clock density that the workload leaves on its CLK pin.
    def pin_power(self, name, load):
        return self.clock[name]["pin"] * self.clock_duty(name, load)

    def clock_duty(self, name, load):
        rate = self.clock[name]["clock"]
        if not rate:
            raise Failure(f"flip-flop {name} has no clock in the clock-only pass")
        return self.passes[load][name]["clock"] / rate

    def gate_duty(self, name, load):
        row = self.passes[load][name]
        return row["output"] / row["clock"] if row["clock"] else 0.0

    def still(self, name, load):
        row = self.passes[load][name]
        return row["clock"] > 0 and row["output"] == 0

    def flops_below(self, gate):
        found = []
        for sink in self.sinks[gate]:
            if self.is_flop(sink):
                found.append(sink)
            elif self.is_gate(sink):
                found += self.flops_below(sink)
        return found

    def branch_of(self, domain):
        if domain.startswith("port:"):
            return f"{domain[5:]} trunk"
        root = self.root_gate(domain)
        path = root.split("/")
        if path[-1] == "u_icg":
            return re.sub(r"g_entry\[\d+\]", "g_entry[*]", "/".join(path[:-1])) + " (unit gate)"
        unit = path[0]
        if unit in ("u_front", "u_back") and len(path) > 2:
            unit = "/".join(path[:2])
        return f"{unit} (register gates)"


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def title(self, text):
        self.lines += ["", "=" * 72, text, "=" * 72, ""]

    def text(self, line=""):
        self.lines.append(line)

    def table(self, header, rows, left=1):
        if not rows:
            raise Failure(f"table '{header[0]}' is empty")
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            cells = [str(value).ljust(width) if index < left else str(value).rjust(width)
                     for index, (value, width) in enumerate(zip(row, widths))]
            self.lines.append("  ".join(cells).rstrip())
        self.lines.append("")


def figures(values):
    return [milliwatts(value) for value in values]


def main():
    parser = argparse.ArgumentParser(description="Partial-load power budget of the routed netlist")
    parser.add_argument("--tables", required=True, help="folder written by power_cells.tcl")
    parser.add_argument("--reference", required=True, help="power_by_unit.txt of the same check-power run")
    parser.add_argument("--report", required=True, help="report file to write")
    arguments = parser.parse_args()

    tables = arguments.tables
    passes = {name: read_cells(f"{tables}/cells_{name}.tsv") for name in PASSES}
    windows = read_windows(f"{tables}/windows.tsv")
    design = Design(passes, read_rows(f"{tables}/clock_paths.tsv"),
                    read_rows(f"{tables}/clock_drivers.tsv", 2))
    names = design.names

    # The cell tables must give the totals of the power check
    totals = design.powers(names)
    reference = read_reference(arguments.reference)
    for load, total, expected in zip(LOADS, totals, reference):
        if abs(total * 1e3 - expected) > 0.0015:
            raise Failure(f"{load}: cells add up to {milliwatts(total)} mW, {arguments.reference} gives {expected:.3f} mW")
    full = totals[0]

    report = Report()
    report.text("Standard-cell power at TT of the routed netlist with its SPEF, zero-delay")
    report.text("activity of the bench dumps, eight fakeram_256x64 excluded (mW)")
    report.text("")
    rows = []
    for load in LOADS:
        window = windows[load]
        cycles = (window["end"] - window["start"]) / window["period"]
        rows.append([load, window["test"], window["start"], window["end"], f"{cycles:.0f}", window["beats"]])
    report.table(["Load", "Run", "Start ns", "End ns", "Cycles", "Input beats"], rows)

    units = collections.defaultdict(list)
    for name in names:
        units[design.unit_of(name)].append(name)

    clock_cells = [name for name in names if design.is_tree(name) or design.is_gate(name)]
    branches = collections.defaultdict(lambda: {"gates": 0, "buffers": 0, "cells": [], "split": []})
    for cell in clock_cells:
        branch = branches[design.branch_of(design.gate_above(cell))]
        branch["gates" if design.is_gate(cell) else "buffers"] += 1
        branch["cells"].append(cell)
    splits = [name for name in names if design.is_split(name)]
    for cell in splits:
        branches[design.branch_of(design.gate_above(cell))]["split"].append(cell)

    # ----------------------------------------------------------------
    # Parts in the layout of the power check
    # ----------------------------------------------------------------

    def unit_cells(*labels):
        missing = [label for label in labels if label not in units]
        if missing:
            raise Failure(f"no cells of unit {missing[0]}")
        return [name for label in labels for name in units[label]]

    def branch_cells(*labels):
        missing = [label for label in labels if label not in branches]
        if missing:
            raise Failure(f"no clock branch {missing[0]}")
        return [name for label in labels for name in branches[label]["cells"]]

    parts = [
        ("Equalizer lanes", unit_cells("u_front/u_lane0", "u_front/u_lane1")),
        ("Equalizer gate branch (tree)", branch_cells("u_front/u_lane_gate (unit gate)")),
        ("Clock trunk, ungated", branch_cells("clk trunk")),
        ("Rotator lanes", unit_cells("u_back/g_lane[0].u_rotator", "u_back/g_lane[1].u_rotator")),
        ("Rotator gate branches", branch_cells("u_back/g_gate[0].u_rotator_gate (unit gate)",
                                               "u_back/g_gate[1].u_rotator_gate (unit gate)")),
        ("Demapper lanes", unit_cells("u_back/g_lane[0].u_demapper", "u_back/g_lane[1].u_demapper")),
        ("Demapper gate branches", branch_cells("u_back/g_gate[0].u_demapper_gate (unit gate)",
                                                "u_back/g_gate[1].u_demapper_gate (unit gate)")),
        ("Packer and its branch", unit_cells("u_back/u_packer") + branch_cells("u_back/u_packer_gate (unit gate)")),
        ("Output queue and its branches", unit_cells("u_back/u_output")
         + branch_cells("u_back/u_output (register gates)", "u_back/u_output/g_entry[*].u_gate (unit gate)")),
        ("Hold buffers", unit_cells("(hold buffers)")),
    ]
    report.title("1  Standard-cell power by part, layout of the power check (mW)")
    report.text("A register gate inside a lane counts in its lane and in its branch, so the")
    report.text("rest is taken by difference.")
    report.text("")
    rows = []
    named = [0.0] * len(LOADS)
    for label, cells in parts:
        values = design.powers(cells)
        named = [sum(pair) for pair in zip(named, values)]
        rows.append([label] + figures(values))
    rows.append(["Rest, by difference"] + figures([total - part for total, part in zip(totals, named)]))
    rows.append(["Total"] + figures(totals))
    rows.append(["Ratio to full load", ""] + [percent(total, full) for total in totals[1:]])
    report.table(["Part"] + list(LOADS), rows)

    report.text(f"Clock split buffers: {len(splits)} cells, "
                + ", ".join(f"{load} {value}" for load, value in zip(LOADS, figures(design.powers(splits))))
                + " mW, charged to their branches as in the power check.")

    # ----------------------------------------------------------------
    # Units with their clock trees
    # ----------------------------------------------------------------

    # Owners are matched in order, and an owner that matches none counts
    # with the APB, the registers and the top-level cells.
    others = "APB, registers, top-level cells"
    fixed_part = [
        ("Equalizer, lanes and tree", r"^u_front/u_lane(0|1|_gate)$"),
        ("Front units and their trees", r"^u_front/"),
        ("Clock trunk", r"^trunk$"),
        ("Symbol buffer and reader", r"^u_back/u_(sbuf|reader)$"),
        (others, None),
        ("Hold buffers", r"^\(hold buffers\)$"),
    ]
    back_half = [
        ("Rotator, lanes and tree", r"^u_back/g_(lane|gate)\[\d\]\.u_rotator(_gate)?$"),
        ("Demapper, lanes and tree", r"^u_back/g_(lane|gate)\[\d\]\.u_demapper(_gate)?$"),
        ("Packer and its tree", r"^u_back/u_packer(_gate)?$"),
        ("Output queue and its tree", r"^u_back/u_output$"),
    ]

    def category_of(name):
        owner = design.unit_of(name)
        if design.is_tree(name) or design.is_split(name):
            gate = design.gate_above(name)
            owner = "trunk" if gate.startswith("port:") else design.unit_of(design.root_gate(gate))
        for label, pattern in fixed_part + back_half:
            if pattern and re.match(pattern, owner):
                return label
        return others

    members = collections.defaultdict(list)
    for name in names:
        members[category_of(name)].append(name)
    report.title("2  Power by unit with the clock tree charged to its unit (mW)")
    report.text("Every tree cell, split buffers and dummy loads included, counts in the unit")
    report.text("of the topmost gate above it.")
    report.text("")
    rows = []
    values = {}
    for label, _ in fixed_part + back_half:
        values[label] = design.powers(members[label])
        rows.append([label] + figures(values[label]) + [percent(values[label][1], values[label][0])])
    rows.append(["Total"] + figures(totals) + [percent(totals[1], full)])
    report.table(["Part"] + list(LOADS) + ["partial4/full"], rows)

    fixed = sum(values[label][1] for label, _ in fixed_part)
    limit = PARTIAL_LIMIT * full
    back_full = sum(values[label][0] for label, _ in back_half)
    report.text(f"Rows above the rotator at partial4: {milliwatts(fixed)} mW, {percent(fixed, full)} of full load")
    report.text(f"Limit at {PARTIAL_LIMIT:.0%} of full load: {milliwatts(limit)} mW")
    report.text(f"Back half allowed at partial4: {milliwatts(limit - fixed)} mW, "
                f"{percent(limit - fixed, back_full)} of its {milliwatts(back_full)} mW at full load")

    # ----------------------------------------------------------------
    # Activity by unit
    # ----------------------------------------------------------------

    activity_units = [
        ("Equalizer 0", "u_front/u_lane0"),
        ("Equalizer 1", "u_front/u_lane1"),
        ("Rotator 0", "u_back/g_lane[0].u_rotator"),
        ("Rotator 1", "u_back/g_lane[1].u_rotator"),
        ("Demapper 0", "u_back/g_lane[0].u_demapper"),
        ("Demapper 1", "u_back/g_lane[1].u_demapper"),
        ("Packer", "u_back/u_packer"),
        ("Output queue", "u_back/u_output"),
        ("Symbol buffer", "u_back/u_sbuf"),
    ]
    shown = ("full", "partial4")
    report.title("3  Activity at full load and partial4")
    report.text("Clock duty is the share of cycles in which a flip-flop is clocked, and output")
    report.text("transitions are counted per clock cycle over the window. A still flip-flop is")
    report.text("clocked at partial4 but never changes. Pin and cell figures are in mW.")
    report.text("")
    rows = []
    other_partial = {}
    for label, unit in activity_units:
        cells = units[unit]
        flops = [name for name in cells if design.is_flop(name)]
        if not flops:
            raise Failure(f"unit {unit} holds no flip-flops")
        still = [name for name in flops if design.still(name, "partial4")]
        row = [label, len(flops)]
        row += [f"{sum(design.clock_duty(name, load) for name in flops) / len(flops):.3f}" for load in shown]
        row += [milliwatts(sum(design.pin_power(name, load) for name in flops)) for load in shown]
        row += [f"{sum(design.passes[load][name]['output'] for name in flops) / len(flops) * windows[load]['period'] * 1e-9:.3f}"
                for load in shown]
        row += [len(still), milliwatts(sum(design.pin_power(name, "partial4") for name in still))]
        others = [name for name in cells if not design.is_flop(name)]
        row += [milliwatts(design.power(others, load)) for load in shown]
        row += [milliwatts(design.power(cells, load)) for load in shown]
        other_partial[unit] = design.power(others, "partial4")
        rows.append(row)
    report.table(["Unit", "Flops", "Duty full", "Duty p4", "Pins full", "Pins p4", "Trans full", "Trans p4",
                  "Still p4", "Still pins", "Other full", "Other p4", "Unit full", "Unit p4"], rows)

    flops = [name for name in names if design.is_flop(name)]
    report.text(f"Flip-flops: {len(flops)}, clock pins at full clock rate {milliwatts(sum(design.clock[name]['pin'] for name in flops))} mW, "
                f"{sum(design.clock[name]['pin'] for name in flops) / len(flops) * 1e6:.2f} uW each")
    report.text("Clock-pin power of every flip-flop: "
                + ", ".join(f"{load} {milliwatts(sum(design.pin_power(name, load) for name in flops))}" for load in LOADS)
                + " mW")
    report.text("Rotator cells other than flip-flops at partial4: "
                f"{milliwatts(other_partial['u_back/g_lane[0].u_rotator'] + other_partial['u_back/g_lane[1].u_rotator'])} mW")

    # ----------------------------------------------------------------
    # Clock gates
    # ----------------------------------------------------------------

    def slots_of(gate):
        found = set()
        for flop in design.flops_below(gate):
            match = re.search(r"g_slot\[(\d)\]", flop)
            found.add(match.group(1) if match else "gain")
        return found

    def register_of(gate):
        found = {re.sub(r"(\[\d+\])*\$.*$", "", flop.split("/")[-1]) for flop in design.flops_below(gate)}
        return ", ".join(sorted(found)) or "no flip-flops"

    def gate_group(gate):
        if gate == "u_front/u_lane_gate/u_icg":
            return "Equalizer unit gate"
        if re.match(r"^u_front/u_lane[01]/", gate):
            return "Equalizer register gates"
        if re.match(r"^u_back/g_gate\[\d\]\.u_rotator_gate/u_icg$", gate):
            return "Rotator unit gates"
        if re.match(r"^u_back/g_gate\[\d\]\.u_demapper_gate/u_icg$", gate):
            return "Demapper unit gates"
        if re.match(r"^u_back/g_lane\[\d\]\.u_demapper/", gate):
            slots = sorted(slots_of(gate))
            if slots == ["gain"]:
                return "Demapper register gates, gain"
            if slots in (["2"], ["3"], ["4"]):
                return "Demapper register gates, slots 2 to 4"
            return f"Demapper register gates, slot {', '.join(slots)}"
        if gate == "u_back/u_packer_gate/u_icg":
            return "Packer unit gate"
        if gate.startswith("u_back/u_packer/"):
            return f"Packer register gate, {register_of(gate)}"
        if re.match(r"^u_back/u_output/g_entry\[\d+\]\.u_gate/u_icg$", gate):
            return "Output queue entry gates"
        if gate.startswith("u_back/u_output/"):
            return "Output queue register gates"
        if gate == "u_front/u_estimator/u_gate/u_icg":
            return "Estimator unit gate"
        if gate.startswith("u_back/u_sbuf/"):
            return "Symbol buffer gates"
        return "Other register gates"

    gates = [name for name in names if design.is_gate(name)]
    groups = collections.defaultdict(list)
    for gate in gates:
        groups[gate_group(gate)].append(gate)
    report.title("4  Enable duty of the clock gates")
    report.text("The duty of a gate is the transition count of its GCLK over that of its CLK,")
    report.text("so a gate below another gate is given against its own input clock. Each")
    report.text("figure is the mean of the group, and the range is that of full load.")
    report.text("")
    rows = []
    order = ["Equalizer unit", "Equalizer register", "Rotator", "Demapper unit", "Demapper register gates, slot",
             "Demapper register gates, gain", "Packer unit", "Packer register", "Output queue entry",
             "Output queue register", "Estimator", "Symbol", "Other"]

    def rank(label):
        return next(index for index, prefix in enumerate(order + [""]) if label.startswith(prefix)), label

    for group in sorted(groups, key=rank):
        members_of_group = groups[group]
        means = [sum(design.gate_duty(gate, load) for gate in members_of_group) / len(members_of_group) for load in LOADS]
        spread = [design.gate_duty(gate, "full") for gate in members_of_group]
        rows.append([group, len(members_of_group)] + [f"{mean:.3f}" for mean in means]
                    + [f"{min(spread):.3f} to {max(spread):.3f}"])
    report.table(["Gates", "Count"] + list(LOADS) + ["Range full"], rows)
    window = windows["full"]
    cycles = (window["end"] - window["start"]) / window["period"]
    report.text(f"Input beats at full load: {window['beats']} in {cycles:.0f} cycles, {window['beats'] / cycles:.3f} of the window")

    # ----------------------------------------------------------------
    # Clock tree by branch
    # ----------------------------------------------------------------

    branch_rows = [
        ("Clock trunk (clk)", ["clk trunk"]),
        ("Equalizer unit gate", ["u_front/u_lane_gate (unit gate)"]),
        ("Rotator unit gates (2)", ["u_back/g_gate[0].u_rotator_gate (unit gate)",
                                    "u_back/g_gate[1].u_rotator_gate (unit gate)"]),
        ("Demapper unit gates (2)", ["u_back/g_gate[0].u_demapper_gate (unit gate)",
                                     "u_back/g_gate[1].u_demapper_gate (unit gate)"]),
        ("Packer unit gate", ["u_back/u_packer_gate (unit gate)"]),
        ("Output queue gates", ["u_back/u_output (register gates)", "u_back/u_output/g_entry[*].u_gate (unit gate)"]),
        ("Estimator unit gate", ["u_front/u_estimator/u_gate (unit gate)"]),
    ]
    listed = {label for _, labels in branch_rows for label in labels}
    branch_rows.append(("Other register gates and pclk", sorted(set(branches) - listed)))
    report.title("5  Clock tree by branch (mW)")
    report.text("Buffers and gates count in the branch of the gate that they hang below, as in")
    report.text("the power check. Split buffers are shown apart, by the same rule.")
    report.text("")
    rows = []
    tree_total = [0.0] * len(LOADS)
    split_total = [0.0] * len(LOADS)
    for label, labels in branch_rows:
        cells = [name for branch in labels for name in branches[branch]["cells"]]
        split = [name for branch in labels for name in branches[branch]["split"]]
        values = design.powers(cells)
        tree_total = [sum(pair) for pair in zip(tree_total, values)]
        split_total = [sum(pair) for pair in zip(split_total, design.powers(split))]
        rows.append([label, sum(branches[branch]["gates"] for branch in labels),
                     sum(branches[branch]["buffers"] for branch in labels)] + figures(values)
                    + [len(split), milliwatts(design.power(split, "full"))])
    rows.append(["Tree and gates", "", ""] + figures(tree_total) + [len(splits), milliwatts(split_total[0])])
    report.table(["Branch", "Gates", "Buffers"] + list(LOADS) + ["Split", "Split full"], rows)
    with_splits = [tree + split for tree, split in zip(tree_total, split_total)]
    report.text("Tree, gates and split buffers: "
                + ", ".join(f"{load} {value}" for load, value in zip(LOADS, figures(with_splits)))
                + f" mW, {percent(with_splits[0], full)} of full load")

    # Demapper branch by the gate that each part hangs below
    unit_gates = [f"u_back/g_gate[{lane}].u_demapper_gate/u_icg" for lane in (0, 1)]
    register_gates = [sink for gate in unit_gates for sink in design.sinks[gate] if design.is_gate(sink)]
    slot_groups = collections.defaultdict(list)
    for gate in register_gates:
        slot_groups[gate_group(gate)].append(gate)
    pieces = [("Tree below the unit gates", [cell for gate in unit_gates for cell in design.hung[gate]]),
              ("Register gate cells", register_gates)]
    for group in sorted(slot_groups):
        pieces.append((f"Tree below the {group[len('Demapper register gates, '):]} register gates",
                       [cell for gate in slot_groups[group] for cell in design.hung[gate]]))
    report.text("")
    report.text("The demapper branch of both lanes, split buffers included, is split below by")
    report.text("the gate that each part hangs from.")
    report.text("")
    rows = [[label, len(cells)] + figures(design.powers(cells)) for label, cells in pieces]
    rows.append(["Demapper branch", sum(len(cells) for _, cells in pieces)]
                + figures(design.powers([cell for _, cells in pieces for cell in cells])))
    report.table(["Part", "Cells"] + list(LOADS), rows)

    # ----------------------------------------------------------------
    # Hold buffers and gate costs
    # ----------------------------------------------------------------

    hold = units["(hold buffers)"]
    report.title("6  Hold buffers and cell means")
    kinds = collections.Counter(design.clock[name]["ref"] for name in hold)
    report.text(f"Hold buffers: {len(hold)} (" + ", ".join(f"{count} {ref}" for ref, count in sorted(kinds.items()))
                + "), " + ", ".join(f"{load} {value}" for load, value in zip(LOADS, figures(design.powers(hold))))
                + " mW")
    report.text("")

    unit_gate_names = [gate for gate in gates if gate.split("/")[-1] == "u_icg"]
    register_gate_names = [gate for gate in gates if gate not in unit_gate_names]
    back_gates = [gate for gate in unit_gate_names if re.match(r"^u_back/(g_gate\[\d\]\.u_(rotator|demapper)_gate|u_packer_gate)/", gate)]
    small = re.compile(r"^(AND2|OR2|NAND2|NOR2|XOR2|XNOR2|INV|AO21|OA21|AOI21|OAI21)x")
    rotator_logic = [name for unit in ("u_back/g_lane[0].u_rotator", "u_back/g_lane[1].u_rotator")
                     for name in units[unit] if small.match(design.clock[name]["ref"])]
    rows = [
        ["Register gate cell, mean", len(register_gate_names),
         f"{design.power(register_gate_names, 'full') / len(register_gate_names) * 1e6:.2f}"],
        ["Two-input logic cell of the rotators, mean", len(rotator_logic),
         f"{design.power(rotator_logic, 'full') / len(rotator_logic) * 1e6:.3f}"],
        ["Flip-flop clock pin at full rate, mean", len(flops),
         f"{sum(design.clock[name]['pin'] for name in flops) / len(flops) * 1e6:.3f}"],
    ]
    rows += [[gate, 1, f"{design.power([gate], 'full') * 1e6:.2f}"] for gate in sorted(back_gates)]
    report.text("Gate and logic costs at full load are taken at the means below (uW).")
    report.text("")
    report.table(["Cell", "Count", "uW"], rows)

    # ----------------------------------------------------------------
    # Candidates
    # ----------------------------------------------------------------

    def bit_of(name):
        match = re.search(r"\[(\d+)\]\$", name)
        return int(match.group(1)) if match else -1

    def low_bits(name):
        if re.search(r"/(ic|is|qc|qs)_high\[", name):
            return bit_of(name) <= 3
        if re.search(r"/(ic|is|qc|qs)_low\[", name) or re.search(r"/sum_[iq]\[", name):
            return bit_of(name) <= 7
        return False

    def table_register(name):
        return re.search(r"/(table_(direct|mirror|quadrant)|(sine|cosine)_(magnitude|negative|full|reduced))", name) is not None

    def merged_high(name):
        return "/merged[" in name and bit_of(name) >= 40

    def slot_high(name):
        return re.search(r"g_slot\[[234]\]", name) is not None

    # A selection takes the flip-flops on the unit gate that it picks, and
    # each register gate below whose flip-flops are all picked. A tree
    # cell is freed when every sink below it is selected. The bound also
    # charges the rest of the tree below the unit gate to its direct
    # sinks in proportion.
    def candidate(gate_names, pick):
        result = collections.Counter()
        for gate in gate_names:
            direct = design.sinks[gate]
            selected = {sink for sink in direct if design.is_flop(sink) and pick(sink)}
            chosen = 0
            for sink in direct:
                if design.is_gate(sink):
                    below = design.flops_below(sink)
                    if below and all(pick(flop) for flop in below):
                        selected.add(sink)
                        selected.update(below)
                        chosen += 1
            picked_direct = sum(1 for sink in direct if sink in selected)
            tree = design.hung[gate]
            freed = [cell for cell in tree if cell in design.below and design.below[cell] <= selected]
            freed += [cell for cell in tree if cell not in design.below and design.parent.get(cell) in freed]
            selected_flops = [name for name in selected if design.is_flop(name)]
            selected_gates = [name for name in selected if design.is_gate(name)]
            pins = sum(design.pin_power(name, "partial4") for name in selected_flops
                       if design.gate_above(name) == gate)
            gate_cells = design.power(selected_gates, "partial4")
            freed_power = design.power(freed, "partial4")
            rest = design.power(tree, "partial4") - freed_power
            result["flops"] += len(selected_flops)
            result["gates"] += len(selected_gates)
            result["freed"] += len(freed)
            result["pins"] += pins
            result["gate_cells"] += gate_cells
            result["tree"] += freed_power
            result["bound"] += pins + gate_cells + freed_power + rest * picked_direct / len(direct)
            result["still"] += sum(1 for name in selected_flops if design.still(name, "partial4"))
        return result

    rotator_gates = [f"u_back/g_gate[{lane}].u_rotator_gate/u_icg" for lane in (0, 1)]
    candidates = [
        ("A", "Demapper slots 2 to 4 on a gate of their own", unit_gates, slot_high),
        ("B", "Rotator low product and sum bits held", rotator_gates, low_bits),
        ("C", "Packer merged bits 40 to 99 held", ["u_back/u_packer_gate/u_icg"], merged_high),
        ("D", "Rotator sine and cosine registers held", rotator_gates, table_register),
    ]
    report.title("7  Savings of the candidate changes at partial4 (mW)")
    report.text("The saving on the present tree adds the clock pins of the selected flip-flops")
    report.text("on the unit gate, the selected register gate cells and the freed tree cells.")
    report.text("")
    rows = []
    for key, label, gate_names, pick in candidates:
        result = candidate(gate_names, pick)
        if result["flops"] == 0:
            raise Failure(f"candidate {key} selects no flip-flops")
        present = result["pins"] + result["gate_cells"] + result["tree"]
        rows.append([key, label, result["flops"], result["gates"], result["still"], result["freed"],
                     milliwatts(result["pins"]), milliwatts(result["gate_cells"]), milliwatts(result["tree"]),
                     milliwatts(present), milliwatts(result["bound"])])
    report.table(["No.", "Change", "Flops", "Gates", "Still", "Freed", "Pins", "Gate cells", "Tree",
                  "Present", "Bound"], rows, left=2)
    packer_logic = [name for name in units["u_back/u_packer"] if not design.is_flop(name)]
    report.text(f"G  Packer logic other than flip-flops at partial4, the bound of a narrow path: "
                f"{milliwatts(design.power(packer_logic, 'partial4'))} mW")
    report.text(f"E  Hold buffers at partial4: {milliwatts(design.power(hold, 'partial4'))} mW, "
                f"at full load {milliwatts(design.power(hold, 'full'))} mW")

    report.text("")
    report.text(f"power_budget: PASS, partial4 is {percent(totals[1], full)} of full load, "
                f"limit {milliwatts(limit)} mW")
    text = "\n".join(report.lines).lstrip("\n") + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"power_budget: FAIL {error}")
        sys.exit(1)
    except (KeyError, ValueError, ZeroDivisionError) as error:
        print(f"power_budget: FAIL tables do not fit together ({error.__class__.__name__}: {error})")
        sys.exit(1)
