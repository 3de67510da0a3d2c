# ====================================================================
# check_views.py   Hand-off views against the routed database
# ====================================================================

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

# odb is there when openroad -python runs this script.
import odb

CORNERS = ("SS", "FF")
# Ports held by case analysis in each mode
MODES = {"func": {"scan_en": "0", "test_mode": "0"},
         "shift": {"test_mode": "1"}}
VIEWS = ["feq.gds", "feq.lef", "feq.v"] + \
        [f"feq_{corner}.spef" for corner in CORNERS] + \
        [f"feq_{mode}.sdc" for mode in MODES] + \
        [f"feq_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

faults = []


def fault(text):
    faults.append(text)


# openroad -python prints a traceback for SystemExit, so the status is set
# with os._exit once the output is flushed.
def stop(status):
    sys.stdout.flush()
    os._exit(status)


# --------------------------------------------------------------------
# Database
# --------------------------------------------------------------------

def read_database(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        print(f"VIEWS FAIL: {path} could not be read")
        stop(1)
    block = database.getChip().getBlock()
    ports = {}
    unread = set()
    for term in block.getBTerms():
        ports[term.getName()] = (term.getSigType(), term.getIoType())
        net = term.getNet()
        if term.getIoType() == "INPUT" and (net is None or not net.getITerms()):
            unread.add(term.getName())
    masters = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or master.isEndCap():
            continue
        masters[master.getName()] += 1
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size = ((die.xMax() - die.xMin()) / micron, (die.yMax() - die.yMin()) / micron)
    return block, ports, unread, masters, size


# --------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------

# The square is the hard placement blockage, and flow/macros.tcl covers
# it with obstructions on M1 to M4 of the same size.
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")


def keepout_of(block):
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    if len(hard) != 1:
        fault(f"the database has {len(hard)} hard placement blockages, not the one keep-out")
        return None
    box = hard[0]
    square = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) == square:
            covered.add(shape.getTechLayer().getName())
    for layer in KEEPOUT_LAYERS:
        if layer not in covered:
            fault(f"the keep-out has no obstruction on {layer} in the database")
    return square


# Below M5 means a routing layer under M5, a cut under V5, or any
# implant or well layer.
def below_m5(layer):
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel() < 5
    if layer.getType() == "CUT":
        lower = layer.getLowerLayer()
        return lower is None or lower.getRoutingLevel() < 5
    return True


def distance(square, box):
    dx = max(square[0] - box[2], box[0] - square[2], 0)
    dy = max(square[1] - box[3], box[1] - square[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def overlaps(square, box):
    return box[0] < square[2] and box[2] > square[0] and box[1] < square[3] and box[3] > square[1]


def block_shapes(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for cut in via.getBoxes():
                        yield (net.getName(), cut.getTechLayer(),
                               (x + cut.xMin(), y + cut.yMin(), x + cut.xMax(), y + cut.yMax()))
                else:
                    yield (net.getName(), sbox.getTechLayer(),
                           (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia():
                    yield (net.getName(), shape.getTechLayer(),
                           (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                x, y = shape.xMin() - frame.xMin(), shape.yMin() - frame.yMin()
                for cut in via.getBoxes():
                    yield (net.getName(), cut.getTechLayer(),
                           (x + cut.xMin(), y + cut.yMin(), x + cut.xMax(), y + cut.yMax()))
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                yield (term.getName(), box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Cell shapes are read only for cells near the square, in their placed
# orientation.
def cell_shapes(block, square, reach):
    for inst in block.getInsts():
        frame = inst.getBBox()
        if distance(square, (frame.xMin(), frame.yMin(), frame.xMax(), frame.yMax())) > reach:
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            yield (inst.getName(), box.getTechLayer(), (xs[0], ys[0], xs[1], ys[1]))


def check_keepout_database(block):
    square = keepout_of(block)
    if square is None:
        return None
    micron = block.getDbUnitsPerMicron()
    reach = 10 * micron
    closest = {}
    inside = []
    for owner, layer, box in list(block_shapes(block)) + list(cell_shapes(block, square, reach)):
        if not below_m5(layer):
            continue
        if overlaps(square, box):
            inside.append(f"{owner} on {layer.getName()}")
            continue
        if layer.getType() == "ROUTING":
            gap = distance(square, box) / micron
            if layer.getName() not in closest or gap < closest[layer.getName()][0]:
                closest[layer.getName()] = (gap, owner)
    for text in inside[:10]:
        fault(f"the database has a shape of {text} in the keep-out")
    if len(inside) > 10:
        fault(f"the database has {len(inside) - 10} more shapes below M5 in the keep-out")
    print("keep-out ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}), closest shape of the block below M5:".format(
        *(value / micron for value in square)))
    for name in KEEPOUT_LAYERS:
        gap, owner = closest.get(name, (None, ""))
        if gap is None:
            print(f"  {name}  none within {reach / micron:.0f} um")
        else:
            print(f"  {name}  {gap:7.3f} um  {owner}")
    return square


# --------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")


def read_liberty(path):
    root = Group("file", path.name)
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or COMMENT.match(line):
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                fault(f"{path.name} line {number} closes a group that was never opened")
                return None
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        fault(f"{path.name} line {number} is not understood: {line.strip()[:60]}")
        return None
    if len(stack) != 1:
        fault(f"{path.name} ends inside the group {stack[-1].kind} ({stack[-1].name})")
        return None
    return root


def liberty_pins(cell):
    pins = {pin.name: pin for pin in cell.groups("pin")}
    for bus in cell.groups("bus"):
        pins.update({pin.name: pin for pin in bus.groups("pin")})
    return pins


def first_value(group, table):
    for child in group.groups(table):
        values = child.attributes.get("values", "").strip('"')
        if values:
            return float(values.split(",")[0])
    return None


def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        for timing in pin.groups("timing"):
            if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
                key = (name, timing.attributes.get("related_pin", "").strip('"'))
                delay = first_value(timing, "cell_rise")
                if delay is not None:
                    delays[key] = max(delay, delays.get(key, delay))
    return delays


def platform_nominal(platform, corner):
    name = f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    path = platform / "lib" / "NLDM" / name
    if not path.exists():
        fault(f"the platform library {name} is missing")
        return None
    nominal = {}
    with gzip.open(path, "rt") as library:
        for line in library:
            match = SIMPLE.match(line)
            if match and match.group(1) in ("nom_voltage", "nom_temperature"):
                nominal[match.group(1)] = float(match.group(2))
            if len(nominal) == 2:
                return nominal
    fault(f"the platform library {name} gives no nominal voltage and temperature")
    return None


SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def check_liberty(views, mode, corner, design, ports, unread, clocks, platform):
    name = f"feq_{mode}_{corner}.lib"
    root = read_liberty(views / name)
    if root is None:
        return None
    libraries = root.groups("library")
    if len(libraries) != 1:
        fault(f"{name} holds libraries {[library.name for library in libraries]}, not one")
        return None
    library = libraries[0]
    if library.name != f"feq_{mode}_{corner}":
        fault(f"{name} holds the library {library.name}, not feq_{mode}_{corner}")
    cells = library.groups("cell")
    if [cell.name for cell in cells] != [design]:
        fault(f"{name} holds cells {[cell.name for cell in cells]}, not {design}")
        return None

    nominal = platform_nominal(platform, corner)
    if nominal:
        for key, value in nominal.items():
            if float(library.attributes.get(key, "nan")) != value:
                fault(f"{name} has {key} {library.attributes.get(key)}, not {value} of the {corner} cells")

    pins = liberty_pins(cells[0])
    for port in sorted(set(ports) - set(pins)):
        fault(f"{name} does not list port {port}")
    for pin in sorted(set(pins) - set(ports)):
        fault(f"{name} lists pin {pin}, which is no port of the block")
    for port, (signal, direction) in ports.items():
        if port in pins and signal not in ("POWER", "GROUND"):
            given = pins[port].attributes.get("direction", "").upper()
            if given != direction:
                fault(f"{name} gives {port} the direction {given}, not {direction}")
    for clock in clocks:
        if clock in pins and pins[clock].attributes.get("clock") != "true":
            fault(f"{name} does not mark {clock} as a clock")

    # A port that the mode holds has no arc, and every other input that
    # reaches a cell has a setup or recovery arc, so that the chip times it.
    held = MODES[mode]
    for port, (signal, direction) in sorted(ports.items()):
        if port not in pins or direction != "INPUT" or signal in ("POWER", "GROUND") or port in clocks:
            continue
        if port in unread or pins[port].attributes.get("clock") == "true":
            continue
        kinds = {timing.attributes.get("timing_type") for timing in pins[port].groups("timing")}
        if port in held:
            if kinds:
                fault(f"{name} times {port}, which mode {mode} holds at {held[port]}")
        elif not kinds & SETUP_TYPES:
            fault(f"{name} has no setup arc from {port}")

    delays = clock_to_output(pins)
    if not delays:
        fault(f"{name} has no clock-to-output arc")
    return delays


# --------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO",
                  "FOREIGN", "ORIGIN", "CLASS", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION",
                  "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "OBS"}


def check_lef(views, design, ports, size, tech, square, micron):
    path = views / "feq.lef"
    macros = []
    pins = {}
    pin = None
    layer = None
    inside = Counter()
    covered = Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in LEF_STATEMENTS:
            fault(f"feq.lef line {number} is not understood: {line.strip()[:60]}")
            return
        if words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "SIZE" and len(words) >= 4:
            lef_size = (float(words[1]), float(words[3]))
            if any(abs(given - die) > 0.001 for given, die in zip(lef_size, size)):
                fault(f"feq.lef has the size {lef_size[0]} by {lef_size[1]}, not {size[0]} by {size[1]}")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": 0}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = tech.findLayer(words[1])
            if layer is None:
                fault(f"feq.lef line {number} names the layer {words[1]}, which the technology lacks")
                return
        if words[0] in ("RECT", "POLYGON"):
            if pin is not None:
                pin["shapes"] += 1
            if layer is None:
                fault(f"feq.lef line {number} has a shape outside any layer")
                return
            # A polygon is judged by its bounding box
            points = words[3:] if words[1] == "MASK" else words[1:]
            values = [round(float(value) * micron) for value in points]
            xs, ys = values[0::2], values[1::2]
            if pin is None and words[0] == "RECT":
                covered[layer.getName()] += (xs[1] - xs[0]) * (ys[1] - ys[0])
            if square is not None and below_m5(layer) and \
                    overlaps(square, (min(xs), min(ys), max(xs), max(ys))):
                owner = "obstruction" if pin is None else "pin"
                inside[(owner, layer.getName())] += 1
    if macros != [design]:
        fault(f"feq.lef holds macros {macros}, not {design}")
    # The writer's rectangles on one layer do not overlap, so their sum is
    # the covered area.
    if covered:
        die = size[0] * size[1] * micron * micron
        shares = "  ".join(f"{name} {100 * area / die:.1f}%" for name, area in covered.items())
        print(f"feq.lef obstructions, share of the die: {shares}")
    for (owner, name), count in sorted(inside.items()):
        plural = "" if count == 1 else "s"
        fault(f"feq.lef has {count} {owner} shape{plural} on {name} in the keep-out")
    for port in sorted(set(ports) - set(pins)):
        fault(f"feq.lef has no pin {port}")
    for name in sorted(set(pins) - set(ports)):
        fault(f"feq.lef has the pin {name}, which is no port of the block")
    for name, (signal, direction) in ports.items():
        if name not in pins:
            continue
        pin = pins[name]
        if pin["shapes"] == 0:
            fault(f"feq.lef pin {name} has no shape")
        if pin["direction"] != direction:
            fault(f"feq.lef gives {name} the direction {pin['direction']}, not {direction}")
        wanted = signal if signal in ("POWER", "GROUND") else "SIGNAL"
        if pin["use"] != wanted and not (wanted == "SIGNAL" and pin["use"] == "CLOCK"):
            fault(f"feq.lef gives {name} the use {pin['use']}, not {wanted}")


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def check_netlist(views, design, ports, masters):
    path = views / "feq.v"
    modules = []
    declared = {}
    used = Counter()
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            modules.append(words[1].rstrip("("))
            continue
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name = match.groups()
            if high is None:
                declared[name] = kind.upper()
            else:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    declared[f"{name}[{bit}]"] = kind.upper()
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "assign", "wire"):
            used[match.group(1)] += 1
    if modules != [design]:
        fault(f"feq.v holds modules {modules}, not {design}")
    signals = {name: direction for name, (signal, direction) in ports.items()
               if signal not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(declared)):
        fault(f"feq.v does not declare port {name}")
    for name in sorted(set(declared) - set(signals)):
        fault(f"feq.v declares port {name}, which is no signal port of the block")
    for master in sorted(set(used) | set(masters)):
        if used[master] != masters[master]:
            fault(f"feq.v has {used[master]} {master} cells, the database {masters[master]}")


# --------------------------------------------------------------------
# SDC, SPEF and GDS
# --------------------------------------------------------------------

# Commands with their continuation lines joined, and the line each starts on
def sdc_commands(path):
    command = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not command:
            start = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        yield start, command + line
        command = ""
    if command:
        yield start, command


PORT_NAMES = re.compile(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))")


def check_sdc(views, mode, ports):
    name = f"feq_{mode}.sdc"
    clocks = []
    held = {}
    loose = []
    for number, command in sdc_commands(views / name):
        words = command.split()
        if not words:
            continue
        if words[0] == "source":
            fault(f"{name} line {number} sources another file, so it does not stand alone")
        elif words[0] == "create_clock":
            match = re.search(r"get_ports\s+\{?([\w\[\]]+)", command)
            if not match or match.group(1) not in ports:
                fault(f"{name} line {number} creates a clock on no port of the block")
            else:
                clocks.append(match.group(1))
        elif words[0] == "set_case_analysis":
            for braced, bare in PORT_NAMES.findall(command):
                for port in (braced or bare).split():
                    held[port] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" not in words:
            loose.append(number)
    if not clocks:
        fault(f"{name} creates no clock")
    if loose:
        fault(f"{name} has {len(loose)} port delays without a reference pin, the first on line {loose[0]}")

    wanted = MODES[mode]
    for port in sorted(set(wanted) | set(held)):
        if port not in held:
            fault(f"{name} leaves {port} free, which mode {mode} holds at {wanted[port]}")
        elif port not in wanted:
            fault(f"{name} holds {port} at {held[port]}, which mode {mode} leaves free")
        elif held[port] != wanted[port]:
            fault(f"{name} holds {port} at {held[port]}, not at {wanted[port]}")
    return clocks


def check_spef(views, corner, design):
    name = f"feq_{corner}.spef"
    header = None
    nets = 0
    last = ""
    with open(views / name) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                header = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
            if line.strip():
                last = line.strip()
    if header != design:
        fault(f"{name} is for the design {header}, not {design}")
    if nets == 0:
        fault(f"{name} holds no net")
    if last != "*END":
        fault(f"{name} does not end with a complete net")


def check_gds(views):
    with open(views / "feq.gds", "rb") as gds:
        start = gds.read(4)
        gds.seek(-4, os.SEEK_END)
        end = gds.read(4)
    if start != b"\x00\x06\x00\x02":
        fault("feq.gds does not begin with a GDSII header record")
    if end != b"\x00\x04\x04\x00":
        fault("feq.gds does not end with an ENDLIB record")


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    arguments = parser.parse_args()

    if not arguments.odb.is_file():
        print(f"VIEWS FAIL: no database at {arguments.odb}")
        stop(1)
    block, ports, unread, masters, size = read_database(arguments.odb)
    design = block.getName()
    if not ports:
        print(f"VIEWS FAIL: {arguments.odb} has no ports")
        stop(1)

    present = []
    for view in VIEWS:
        path = arguments.views / view
        if not path.is_file():
            fault(f"{view} is missing")
        elif path.stat().st_size == 0:
            fault(f"{view} is empty")
        else:
            present.append(view)

    square = check_keepout_database(block)
    clocks = {}
    for mode in MODES:
        if f"feq_{mode}.sdc" in present:
            clocks[mode] = check_sdc(arguments.views, mode, ports)
    if "feq.gds" in present:
        check_gds(arguments.views)
    if "feq.lef" in present:
        check_lef(arguments.views, design, ports, size, block.getDataBase().getTech(), square,
                  block.getDbUnitsPerMicron())
    if "feq.v" in present:
        check_netlist(arguments.views, design, ports, masters)
    for corner in CORNERS:
        if f"feq_{corner}.spef" in present:
            check_spef(arguments.views, corner, design)
    for mode in MODES:
        delays = {}
        for corner in CORNERS:
            if f"feq_{mode}_{corner}.lib" in present:
                delays[corner] = check_liberty(arguments.views, mode, corner, design, ports, unread,
                                               clocks.get(mode, []), arguments.platform)

        # A fast model with the slow corner's clock-to-output delays would
        # hide hold misses at the top, so every fast arc must be the
        # shorter one.
        if delays.get("SS") and delays.get("FF"):
            for key in sorted(set(delays["SS"]) | set(delays["FF"])):
                slow = delays["SS"].get(key)
                fast = delays["FF"].get(key)
                if slow is None or fast is None:
                    fault(f"{key[0]} has a clock-to-output arc from {key[1]} at one corner only in mode {mode}")
                elif fast >= slow:
                    fault(f"{key[0]} from {key[1]} is {fast:.1f} ps at FF, not below {slow:.1f} ps at SS, "
                          f"in mode {mode}")

    for view in present:
        print(f"{view:<16} {(arguments.views / view).stat().st_size:>12} bytes")
    if faults:
        print(f"VIEWS FAIL: {len(faults)} faults")
        for text in faults:
            print(f"  {text}")
        stop(1)
    print(f"VIEWS PASS: {len(VIEWS)} views, {len(ports)} ports")
    stop(0)


main()
