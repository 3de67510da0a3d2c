#!/usr/bin/env python3
# ====================================================================
# own_summary.py   Verdict of the own checks after sign-off
# ====================================================================

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^result\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|fail|info)\b\s*(.*)$")
FAULT = re.compile(r"^  (\w+)\s+(\S.*)$")
SIGNOFF = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$")
POWER = re.compile(r"^\s*(partial|idle)\s*/\s*full\s+([\d.]+)\s*%\s*\(limit\s+([\d.]+)\s*%\)")


class Unparsed(Exception):
    pass


def number(text):
    match = re.match(r"[<>=]*(-?[\d.]+)", text)
    return float(match.group(1)) if match else None


def severity(figure, limit):
    """Sort key of a figure against its limit, larger when worse."""
    value = number(figure)
    if value is None:
        return 0.0
    if limit.startswith(">="):
        return -value
    if "+-" in limit:
        return abs(value - number(limit))
    return value


def read_output(work, name):
    output = work / f"{name}.log"
    status = work / f"{name}.status"
    if not output.is_file():
        raise Unparsed(f"no output {output}")
    if not status.is_file():
        raise Unparsed(f"no exit status {status}")
    code = status.read_text().strip()
    if not code.isdigit():
        raise Unparsed(f"exit status '{code}' in {status}")
    return output.read_text(errors="replace").splitlines(), int(code)


# --------------------------------------------------------------------
# Parsers, one for each kind of output
# --------------------------------------------------------------------

def tagged(lines, verdict, scopes, keys):
    """Outputs with result lines and keyed fault lines (check_*.tcl, clock_report.tcl)."""
    verdicts = [match.group(1) for match in map(verdict.match, lines) if match]
    if len(verdicts) != len(scopes):
        raise Unparsed(f"{len(verdicts)} verdict lines, not {len(scopes)}")
    results = [match.groups() for match in map(RESULT.match, lines) if match]
    for key in keys:
        seen = [scope for name, _, _, _, scope in results if name == key]
        for scope in scopes:
            if not any(note.startswith(scope) for note in seen):
                raise Unparsed(f"no result for {key}" + (f" at {scope}" if scope else ""))
    failing = {name for name, _, _, result, _ in results if result == "fail"}
    after_fail = False
    for line in lines:
        match = verdict.match(line)
        if match:
            after_fail = match.group(1) == "FAIL"
        elif after_fail and FAULT.match(line):
            failing.add(FAULT.match(line).group(1))
    rows = {}
    for name, figure, limit, result, note in results:
        if name not in rows or severity(figure, limit) > severity(rows[name][0], rows[name][1]):
            rows[name] = (figure, limit, note)
    table = [(name, figure, limit, "info" if limit == "none" else "fail" if name in failing else "pass", note)
             for name, (figure, limit, note) in rows.items()]
    return table, failing, all(word == "PASS" for word in verdicts)


def scan(lines):
    verdicts = [line for line in lines if re.match(r"SCAN SHIFT (PASS|FAIL)", line)]
    chains = [re.match(r"chain (\d+) +length +(\d+) +(\w+)", line) for line in lines]
    chains = [match for match in chains if match]
    orders = [re.match(r"chain (\d+) +order +(\w+)", line) for line in lines]
    orders = [match for match in orders if match]
    if len(verdicts) != 1 or len(chains) != 9 or len(orders) != 9:
        raise Unparsed(f"{len(verdicts)} verdict lines, {len(chains)} shift and {len(orders)} order results,"
                       " not 1, 9 and 9")
    shifted = sum(match.group(3) == "pass" for match in chains)
    ordered = sum(match.group(2) == "pass" for match in orders)
    passed = verdicts[0].startswith("SCAN SHIFT PASS") and shifted == 9 and ordered == 9
    failing = set()
    if shifted != 9 or not passed:
        failing.add("scan_shift")
    if ordered != 9:
        failing.add("scan_order")
    return ([("scan_shift", f"{shifted}/9", "9/9", "fail" if "scan_shift" in failing else "pass",
              "chains that shift"),
             ("scan_order", f"{ordered}/9", "9/9", "fail" if "scan_order" in failing else "pass",
              "chains whose flops and order match the stitch record")],
            failing, passed)


def xprop(lines):
    verdicts = [line for line in lines if re.match(r"XPROP (PASS|FAIL)", line)]
    counts = [re.match(r"checks clk (\d+) pclk (\d+) unknown (\d+)", line) for line in lines]
    counts = [match for match in counts if match]
    if len(verdicts) != 1 or len(counts) != 1:
        raise Unparsed(f"{len(verdicts)} verdict lines and {len(counts)} sample counts, not 1 and 1")
    clk, pclk, unknown = counts[0].groups()
    passed = verdicts[0].startswith("XPROP PASS")
    return ([("xprop", unknown, "0", "pass" if passed else "fail", f"unknown of {clk} clk and {pclk} pclk samples")],
            set() if passed else {"xprop"}, passed)


def power(lines):
    ratios = {}
    for match in map(POWER.match, lines):
        if match:
            ratios[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(ratios) != {"partial", "idle"}:
        raise Unparsed("no partial / full and idle / full lines")
    table, failing = [], set()
    for load in ["idle", "partial"]:
        value, limit = ratios[load]
        key = f"power_{load}_ratio"
        result = "pass" if value <= limit else "fail"
        if result == "fail":
            failing.add(key)
        table.append((key, f"{value:.1f}%", f"<={limit:g}%", result, f"{load} over full load"))
    return table, failing, not failing


# --------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True, help="log of signoff run")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--modes", default="func shift")
    args = parser.parse_args()
    work = Path(args.work)
    corners = args.corners.split()
    modes = args.modes.split()

    checks = {
        "cells": lambda lines: tagged(lines, re.compile(r"^CELL CHECK (PASS|FAIL)$"), [""],
                                      ["slvt_share", "gated_flops", "utilization", "keepout"]),
        "clocks": lambda lines: tagged(lines, re.compile(r"^CLOCK REPORT (PASS|FAIL) \((\w+/\w+)\)$"),
                                       [f"{mode}/{corner}" for mode in modes for corner in corners],
                                       ["clock_reach", "clock_insertion", "clock_skew"]),
        "scan": scan,
        "xprop": xprop,
        "placed": lambda lines: tagged(lines, re.compile(r"^FLOORPLAN CHECK (PASS|FAIL)$"), [""],
                                          ["keepout", "pin_sides", "macros", "scan_chains", "routing_layers"]),
        "power": power,
    }

    rows, failing, broken = [], set(), []
    for name, parse in checks.items():
        try:
            lines, status = read_output(work, name)
            table, keys, passed = parse(lines)
        except Unparsed as reason:
            broken.append(f"{name}: {reason}")
            rows.append((name, name, "-", "-", "fail", f"unparsed: {reason}"))
            continue
        if (status != 0 or not passed) and not keys:
            keys = {name}
            table.append((name, f"exit {status}", "exit 0", "fail", "failed with every figure met"))
        rows.extend((name, *row) for row in table)
        failing |= keys

    pending = set()
    path = Path(args.pending)
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending.add(words[0])

    verdict = None
    signoff_log = Path(args.signoff)
    if signoff_log.is_file():
        for line in signoff_log.read_text(errors="replace").splitlines():
            if SIGNOFF.match(line):
                verdict = line.strip()
    if verdict is None:
        broken.append(f"signoff: no verdict line in {signoff_log}")

    print(f"{'source':<10} {'check':<20} {'figure':<10} {'limit':<10} {'result':<7} note")
    for source, key, figure, limit, result, note in rows:
        print(f"{source:<10} {key:<20} {figure:<10} {limit:<10} {result:<7} {note}".rstrip())
    if not broken:
        for key in sorted(pending - failing):
            print(f"note: pending row {key} has nothing failing under it")
    print(verdict or "SIGNOFF verdict missing")

    open_keys = sorted(failing & pending)
    missed = sorted(failing - pending)
    if broken or missed:
        print("OWN FAIL (" + "; ".join(broken + [f"{key} is not pending" for key in missed]) + ")")
        sys.exit(1)
    signoff_ok = verdict is not None and SIGNOFF.match(verdict).group(1) in ("PASS", "OPEN")
    if open_keys:
        print(f"OWN OPEN ({', '.join(open_keys)} pending)")
    else:
        print("OWN PASS")
    sys.exit(0 if signoff_ok else 1)


if __name__ == "__main__":
    main()
