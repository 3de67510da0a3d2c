#!/usr/bin/env python3
# ====================================================================
# xprop_sim.py   Four-state reset simulation of the final netlist
# ====================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import MACRO_MODEL, Failure, write_macro_model, write_models, write_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in ["results.txt", "xprop_sim_tb.vvp"]:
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
        for path in [netlist, MACRO_MODEL]:
            if not path.is_file():
                raise Failure(f"{path} is missing")

        count = write_models(netlist, work / "cells.v")
        write_macro_model(work / "fakeram_256x64.v")
        print(f"{count} cell models from Liberty")

        bench = Path(__file__).resolve().parent / "xprop_sim.sv"
        command = ["iverilog", "-g2012", "-s", "xprop_sim_tb", "-o", str(work / "xprop_sim_tb.vvp"),
                   str(work / "fakeram_256x64.v"), str(work / "cells.v"), str(netlist), str(bench)]
        with open(work / "iverilog.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise Failure(f"iverilog failed, see {work / 'iverilog.log'}")

        # The SRAM model reports every access with an unknown address while
        # its enable is still unknown, so only the bench's own lines are kept.
        with open(work / "vvp.log", "w") as log:
            run = subprocess.run(["vvp", "-n", str(work / "xprop_sim_tb.vvp")], stdout=log,
                                 stderr=subprocess.STDOUT, cwd=work)
        lines = [line for line in (work / "vvp.log").read_text().splitlines()
                 if re.match(r"(\S+ ns  \w+ is |checks |xprop done)", line)]
        (work / "results.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))

        summary = [re.match(r"checks clk (\d+) pclk (\d+) unknown (\d+) start (\d)$", line) for line in lines]
        summary = [match for match in summary if match]
        if run.returncode != 0 or not summary or "xprop done" not in lines:
            raise Failure(f"simulation ended early, see {work / 'vvp.log'}")
        clk_checks, pclk_checks, unknown, start = (int(value) for value in summary[0].groups())
        if not start:
            raise Failure("the control outputs were known before reset, so the flops did not start unknown")
        if clk_checks < 100 or pclk_checks < 10:
            raise Failure(f"only {clk_checks} clk and {pclk_checks} pclk samples")
        if unknown:
            raise Failure(f"{unknown} unknown control output samples after reset")
    except Failure as failure:
        print(f"XPROP FAIL: {failure}")
        sys.exit(1)
    print(f"XPROP PASS: no control output unknown in {clk_checks} clk and {pclk_checks} pclk samples after reset")


if __name__ == "__main__":
    main()
