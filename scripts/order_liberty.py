# ====================================================================
# order_liberty.py   Fixed order of timing groups in a model
# ====================================================================

# write_timing_model emits the timing groups of a pin that is timed
# against both clocks (scan_en) in either order from one build to the
# next. The groups of every pin are put in a fixed order here, so that a
# rebuild of the views is byte-equal to the committed model.
import argparse
import re
import sys
from pathlib import Path

OPENING = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')

# The writer's own order within one related pin
TIMING_TYPES = ["min_clock_tree_path", "max_clock_tree_path",
                "hold_rising", "hold_falling", "setup_rising", "setup_falling",
                "removal_rising", "removal_falling", "recovery_rising", "recovery_falling",
                "rising_edge", "falling_edge", "combinational"]


def depth_change(line):
    return line.count("{") - line.count("}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += depth_change(lines[index])
        if depth == 0:
            return index + 1
    sys.exit(f"order_liberty: the group at line {start + 1} is not closed")


def timing_key(block):
    attributes = {}
    depth = 0
    for line in block:
        if depth == 1:
            match = SIMPLE.match(line)
            if match:
                attributes[match.group(1)] = match.group(2)
        depth += depth_change(line)
    kind = attributes.get("timing_type", "combinational")
    rank = TIMING_TYPES.index(kind) if kind in TIMING_TYPES else len(TIMING_TYPES)
    return (attributes.get("related_pin", ""), rank, kind,
            attributes.get("timing_sense", ""), attributes.get("when", ""))


# Timing groups of one pin go back into the places that timing groups held
def order_pin(lines):
    body = lines[1:-1]
    pieces = []
    index = 0
    while index < len(body):
        match = OPENING.match(body[index])
        if match and match.group(1) == "timing":
            end = group_end(body, index)
            pieces.append(("timing", body[index:end]))
            index = end
        else:
            pieces.append(("line", [body[index]]))
            index += 1
    timings = sorted((block for kind, block in pieces if kind == "timing"), key=timing_key)
    keys = [timing_key(block) for block in timings]
    if len(set(keys)) != len(keys):
        sys.exit(f"order_liberty: {lines[0].strip()} has two timing groups with one key")
    ordered = [lines[0]]
    for kind, block in pieces:
        ordered.extend(timings.pop(0) if kind == "timing" else block)
    ordered.append(lines[-1])
    return ordered


def order(lines):
    result = []
    index = 0
    pins = 0
    while index < len(lines):
        match = OPENING.match(lines[index])
        if match and match.group(1) == "pin":
            end = group_end(lines, index)
            result.extend(order_pin(lines[index:end]))
            pins += 1
            index = end
        else:
            result.append(lines[index])
            index += 1
    return result, pins


parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("--output", type=Path)
arguments = parser.parse_args()

text = arguments.model.read_text()
lines = text.split("\n")
ordered, pins = order(lines)
if pins == 0:
    sys.exit(f"order_liberty: {arguments.model} holds no pin group")
output = arguments.output or arguments.model
output.write_text("\n".join(ordered))
moved = sum(1 for before, after in zip(lines, ordered) if before != after)
print(f"order_liberty: {output.name}: {pins} pins, {moved} lines moved")
