# ====================================================================
# damage_views.py   Deliberate test damage for the view check
# ====================================================================

# The damaged folder links every view but two. Its slow func model loses
# the pin fft_tvalid and its LEF the pin irq, so check_views.py must fail
# on both.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--damaged", required=True, type=Path)
arguments = parser.parse_args()

arguments.damaged.mkdir(parents=True, exist_ok=True)
for view in sorted(arguments.views.glob("feq*")):
    link = arguments.damaged / view.name
    if link.exists() or link.is_symlink():
        link.unlink()
    if view.name not in ("feq_func_SS.lib", "feq.lef"):
        link.symlink_to(view.resolve())


# Liberty pin group
def without_liberty_pin(lines, name):
    opening = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{')
    kept = []
    depth = 0
    removed = False
    for line in lines:
        if depth == 0 and opening.match(line):
            depth = 1
            removed = True
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    if not removed:
        sys.exit(f"damage_views: no pin {name} in the Liberty")
    return kept


# LEF pin
def without_lef_pin(lines, name):
    kept = []
    inside = False
    removed = False
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
            removed = True
        if not inside:
            kept.append(line)
        if inside and words[:2] == ["END", name]:
            inside = False
    if not removed:
        sys.exit(f"damage_views: no pin {name} in the LEF")
    return kept


liberty = (arguments.views / "feq_func_SS.lib").read_text().splitlines()
(arguments.damaged / "feq_func_SS.lib").write_text("\n".join(without_liberty_pin(liberty, "fft_tvalid")) + "\n")

lef = (arguments.views / "feq.lef").read_text().splitlines()
(arguments.damaged / "feq.lef").write_text("\n".join(without_lef_pin(lef, "irq")) + "\n")
