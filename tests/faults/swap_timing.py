# ====================================================================
# swap_timing.py   Model copy with one pin's timing groups reversed
# ====================================================================

# The copy has the timing groups of one pin in reverse order, as
# write_timing_model sometimes emits those of a pin timed against both
# clocks.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("copy", type=Path)
parser.add_argument("--pin", default="scan_en")
arguments = parser.parse_args()

lines = arguments.model.read_text().split("\n")
opening = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{')
start = next((index for index, line in enumerate(lines) if opening.match(line)), None)
if start is None:
    sys.exit(f"swap_timing: no pin {arguments.pin} in {arguments.model}")

# Timing groups directly inside the pin
groups = []
depth = 0
for index in range(start, len(lines)):
    if depth == 1 and re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
        groups.append([index, None])
    depth += lines[index].count("{") - lines[index].count("}")
    if groups and groups[-1][1] is None and depth == 1:
        groups[-1][1] = index + 1
    if depth == 0:
        break
if len(groups) < 2 or any(before[1] != after[0] for before, after in zip(groups, groups[1:])):
    sys.exit(f"swap_timing: pin {arguments.pin} has {len(groups)} timing groups, not two or more in a row")

first, end = groups[0][0], groups[-1][1]
reversed_groups = [line for begin, stop in reversed(groups) for line in lines[begin:stop]]
swapped = lines[:first] + reversed_groups + lines[end:]
arguments.copy.write_text("\n".join(swapped))
print(f"swap_timing: {arguments.copy.name}: {len(groups)} groups of {arguments.pin} from line {first + 1} reversed")
