# ====================================================================
# clock_picture.py   Clock cells, depths and wires of a database
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# odb is there when openroad -python runs this script.
import odb

CLOCKS = ("clk", "pclk")

# Cells on a clock net, by instance name or master, in the order tried
KINDS = [
    ("gate",   "master", r"ICGx"),
    ("clkbuf", "name",   r"(.*/)?clkbuf_"),
    ("delay",  "name",   r"(.*/)?delaybuf_"),
    ("split",  "name",   r"clock_split_buffer_"),
    ("sram",   "name",   r"sram_clock_buffer_"),
    ("port",   "name",   r"port_clock_buffer_"),
    ("eco",    "name",   r"eco_clock_buffer_"),
    ("load",   "name",   r"(.*/)?clkload\d+$"),
]
KIND_PATTERNS = [(kind, source, re.compile(pattern)) for kind, source, pattern in KINDS]


# SystemExit makes openroad -python print a traceback, so the exit status
# is set with os._exit after the output is flushed.
def stop(status):
    sys.stdout.flush()
    os._exit(status)


def fail(text):
    print(f"CLOCK PICTURE FAIL: {text}")
    stop(1)


def kind_of(inst):
    master = inst.getMaster()
    for kind, source, pattern in KIND_PATTERNS:
        if pattern.match(master.getName() if source == "master" else inst.getName()):
            return kind
    if master.isBlock():
        return "macro"
    if master.isSequential():
        return "register"
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


# Each routed segment is written as its centre line, and vias are left out.
def wire_segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            rect = shape.shape
            if rect.isVia():
                continue
            if rect.getDX() >= rect.getDY():
                y = (rect.yMin() + rect.yMax()) // 2
                segments.append((rect.xMin(), y, rect.xMax(), y))
            else:
                x = (rect.xMin() + rect.xMax()) // 2
                segments.append((x, rect.yMin(), x, rect.yMax()))
    return segments


# --------------------------------------------------------------------
# Database
# --------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", type=Path, required=True)
parser.add_argument("--dump", type=Path, required=True)
arguments = parser.parse_args()

if not arguments.odb.is_file():
    fail(f"no database at {arguments.odb}")

database = odb.dbDatabase.create()
if odb.read_db(database, str(arguments.odb)) is None or database.getChip() is None:
    fail(f"{arguments.odb} could not be read")
block = database.getChip().getBlock()

dump = open(arguments.dump, "w")
database = arguments.odb.absolute()
if database.is_relative_to(Path.cwd()):
    database = database.relative_to(Path.cwd())
dump.write(f"database {database}\n")
dump.write(f"dbu {block.getDbUnitsPerMicron()}\n")
dump.write(f"die {box_text(block.getDieArea())}\n")

# --------------------------------------------------------------------
# Macros and keep-out
# --------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail("the database has no macros")
for inst in macros:
    dump.write(f"macro {inst.getName()} {box_text(inst.getBBox())}\n")

# The corner keep-out is the only hard placement blockage. The soft ones
# belong to the macro channels.
keepouts = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
if not keepouts:
    fail("the database has no hard placement blockage for the keep-out")
for blockage in keepouts:
    dump.write(f"keepout {box_text(blockage.getBBox())}\n")

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# Depth counts the buffers and gates between the port and a cell, so the
# cells on the port net are at depth 0. A wire carries the depth of its
# driver, and the port net is written at depth -1.
unrouted = []
unloaded = []
for clock in CLOCKS:
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"the database has no connected port {clock}")
    pin = port.getBBox()
    dump.write(f"port {clock} {(pin.xMin() + pin.xMax()) // 2} {(pin.yMin() + pin.yMax()) // 2}\n")

    counts = {}
    visited = set()
    frontier = [(port.getNet(), -1)]
    while frontier:
        net, driver_depth = frontier.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())

        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if not loads and driver_depth >= 0:
            driver = next(term.getInst() for term in net.getITerms() if term.isOutputSignal())
            dump.write(f"unloaded {clock} {driver.getName()}\n")
            unloaded.append(driver.getName())
            continue

        segments = wire_segments(net)
        if not segments:
            unrouted.append(net.getName())
        leaf = False
        for term in loads:
            inst = term.getInst()
            kind = kind_of(inst)
            if kind is None:
                fail(f"{net.getName()} of {clock} feeds {inst.getName()} "
                     f"({inst.getMaster().getName()}), a cell of no known clock kind")
            if kind == "macro":
                leaf = True
                continue
            if kind == "register":
                leaf = True
            x, y = centre(inst)
            depth = driver_depth + 1
            dump.write(f"cell {clock} {kind} {depth} {inst.getMaster().getName()} {inst.getName()} {x} {y}\n")
            counts[kind] = counts.get(kind, 0) + 1
            if kind in ("register", "load"):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append((output.getNet(), depth))

        role = "leaf" if leaf else "trunk"
        for x0, y0, x1, y1 in segments:
            dump.write(f"wire {clock} {driver_depth} {role} {x0} {y0} {x1} {y1}\n")

    if not counts.get("register"):
        fail(f"{clock} reaches no register")
    summary = "  ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"{clock:<5} {len(visited)} nets  {summary}")

dump.close()

if unloaded:
    print(f"{len(unloaded)} clock buffers drive no load: {' '.join(unloaded)}")
if unrouted:
    print(f"{len(unrouted)} clock nets with loads have no routed wire: {' '.join(unrouted)}")
print(f"dump {arguments.dump}")
stop(0)
