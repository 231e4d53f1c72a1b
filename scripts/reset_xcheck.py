#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL or a netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files in compile order")
    source.add_argument("--netlist")
    parser.add_argument("--width", type=int, help="SM_WIDTH of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True, help="kit platform folder, with verilog/stdcell")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command that runs a file list, options appended")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--idle-cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.rtl and args.width is None:
        parser.error("--rtl needs --width")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # design files and the cell models that they need
    try:
        library = gate_netlist.CellLibrary(args.platform, args.macro_model)
        if args.netlist:
            netlist = gate_netlist.Netlist(args.netlist)
            design = [args.netlist]
            masters = {master for master, _ in netlist.instances.values()}
        else:
            design = args.rtl
            masters = set()
            for path in design:
                with open(path) as handle:
                    masters.update(KIT_CELL.findall(handle.read()))
        files = library.write_models(masters, os.path.join(args.out, "cells.v"))
    except (gate_netlist.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        if args.rtl:
            handle.write(f"+define+SM_WIDTH={args.width}\n")
        for path in [BENCH] + design:
            handle.write(f"{os.path.abspath(path)}\n")
        for path in files:
            handle.write(f"-v {os.path.abspath(path)}\n")
    command = shlex.split(args.simulator) + [file_list, f"+reset_cycles={args.reset_cycles}",
                                             f"+idle_cycles={args.idle_cycles}"]
    log_path = os.path.join(args.out, "sim.log")
    exit_code, text = gate_netlist.simulate(command, args.out, args.timeout, "reset simulation")
    if exit_code is None:
        print(f"FAIL {text}")
        return 1
    what = args.netlist or f"RTL at SM_WIDTH {args.width}"
    summary = r"^(?:\w+ (?:unknown|not low) in .*|\w+ off its phase .*|\d+ control outputs read .*|reset check .*)$"
    for line in re.findall(summary, text, re.MULTILINE):
        print(line)
    print(f"{time.time() - start:.0f} s in all")
    if exit_code != 0 or "reset check passed" not in text:
        print(f"FAIL reset simulation of {what} (exit {exit_code}), see {log_path}")
        for line in text.splitlines()[-8:]:
            print(f"  {line}")
        return 1
    print(f"pass: no control output unknown and the AXI outputs low after a reset of {args.reset_cycles} cycles, "
          f"{what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
