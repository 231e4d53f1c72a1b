#!/usr/bin/env python3
"""table of placement trials: placed slack by group, cell density and global-route use by region"""

import argparse
import os
import re
import sys

USAGE_HEADER = re.compile(r"^region\s+x0\s+y0\s+x1\s+y1\s+cells%\s+M2%")
USAGE_LINE = re.compile(r"^(.+?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)"
                        r"((?:\s+[\d.]+){6})\s+([\d.]+)\s+(\d+)\s+(\d+)$")
STORE_LINE = re.compile(r"^store nets: (\d+), half-perimeter wire (\d+) um$")
GROUP_LINE = re.compile(r"^\| (.+?) \| (\d+) \| (\d+) \| ([+-][\d.]+|-) \| (\d+) \| ([+-][\d.]+|-) \|$")
TOTAL_LINE = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
TIGHTEST_LINE = re.compile(r"GRT-9011\] Tightest area .*: (\d+)% of what detailed routing can fill")
SETUP_LINE = re.compile(r"^core_clk\s+worst setup slack\s+(-?[\d.]+) ps$")
HOLD_LINE = re.compile(r"^worst hold slack\s+(-?[\d.]+) ps$")


class TrialError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise TrialError(f"{path}: {error.strerror}")


def read_usage(path):
    regions = {}
    store_wire = None
    lines = read_lines(path)
    if not lines or not USAGE_HEADER.match(lines[0]):
        raise TrialError(f"{path}: no usage header")
    for number, line in enumerate(lines[1:], 2):
        match = USAGE_LINE.match(line)
        store = STORE_LINE.match(line)
        if match:
            regions[match.group(1).strip()] = {"cells": float(match.group(6)), "use": float(match.group(8)),
                                               "over": int(match.group(10))}
        elif store:
            store_wire = int(store.group(2))
        else:
            raise TrialError(f"{path}:{number}: line not understood: {line!r}")
    if "core" not in regions or store_wire is None:
        raise TrialError(f"{path}: no core region or no store nets line")
    return regions, store_wire


def read_groups(path):
    groups = {}
    for number, line in enumerate(read_lines(path), 1):
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)] = match.group(4)
        elif line.startswith("| group ") or line.startswith("|---") or line.startswith("path groups:"):
            continue
        elif line.strip():
            raise TrialError(f"{path}:{number}: line not understood: {line!r}")
    for name in ("ACS arrays", "histogram saturating increment words"):
        if name not in groups:
            raise TrialError(f"{path}: no group {name}")
    return groups


def read_route(path):
    total = None
    tightest = None
    for line in read_lines(path):
        match = TOTAL_LINE.match(line)
        if match:
            total = int(match.group(3))
        match = TIGHTEST_LINE.search(line)
        if match:
            tightest = int(match.group(1))
    if total is None or tightest is None:
        raise TrialError(f"{path}: no final congestion total or tightest area")
    return total, tightest


def read_timing(path):
    setup = hold = None
    for line in read_lines(path):
        match = SETUP_LINE.match(line)
        if match:
            setup = float(match.group(1))
        match = HOLD_LINE.match(line)
        if match:
            hold = float(match.group(1))
    if setup is None or hold is None:
        raise TrialError(f"{path}: no core_clk setup or hold line")
    return setup, hold


def describe(path):
    for line in read_lines(path):
        if line.startswith("# "):
            return line[2:].strip()
    raise TrialError(f"{path}: no describing comment")


def region(regions, prefix):
    found = [value for name, value in regions.items() if name.startswith(prefix)]
    if not found:
        raise TrialError(f"no region {prefix}")
    return found


def row(name, folder, settings, text=None):
    placed, store_wire = read_usage(os.path.join(folder, "reports", "5_place.usage.rpt"))
    routed, _ = read_usage(os.path.join(folder, "reports", "7_route_global.usage.rpt"))
    overflow, tightest = read_route(os.path.join(folder, "reports", "7_route_global.congestion.rpt"))
    setup, hold = read_timing(os.path.join(folder, "reports", "7_route_global.timing.rpt"))
    groups_file = os.path.join(folder, "reports", "5_place.groups.md")
    if settings:
        groups = read_groups(groups_file)
        acs = groups["ACS arrays"]
        loop = groups["histogram saturating increment words"]
        what = describe(settings)
    elif text:
        groups = read_groups(groups_file)
        acs = groups["ACS arrays"]
        loop = groups["histogram saturating increment words"]
        what = text
    else:
        acs = loop = "-"
        what = "the low-power revision's layout, for reference"
    west, east = (region(placed, f"{side} histogram channel")[0]["cells"] for side in ("west", "east"))
    west_use, east_use = (region(routed, f"{side} histogram channel")[0]["use"] for side in ("west", "east"))
    pins = max(value["use"] for value in region(routed, "pins of store"))
    forward = region(routed, "forward ACS array")[0]["use"]
    backward = region(routed, "backward ACS array")[0]["use"]
    return [name, what, acs, loop, f"{west:.1f} / {east:.1f}", f"{routed['core']['use']:.1f}",
            f"{west_use:.1f} / {east_use:.1f}", f"{pins:.1f}", f"{forward:.1f} / {backward:.1f}",
            f"{store_wire:,}", str(overflow), f"{tightest}", f"{setup:+.1f} / {hold:+.1f}"]


HEADINGS = ["run", "floorplan", "placed ACS (ps)", "placed histogram loop (ps)", "channel cells % (west / east)",
            "core use %", "channel use % (west / east)", "store pins use %, fullest", "ACS use % (forward / backward)",
            "store nets (um)", "overflow", "tightest %", "setup / hold after global route (ps)"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trial", action="append", default=[], metavar="NAME=FOLDER=SETTINGS")
    parser.add_argument("--reference", metavar="NAME=FOLDER[=TEXT]",
                        help="a layout to compare with, described by TEXT; with TEXT its endpoint groups are read too")
    args = parser.parse_args()
    rows = []
    try:
        if args.reference:
            name, folder, *text = args.reference.split("=", 2)
            rows.append(row(name, folder, None, text[0] if text else None))
        for trial in args.trial:
            name, folder, settings = trial.split("=", 2)
            rows.append(row(name, folder, settings))
    except (TrialError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    if not rows:
        print("FAIL: no trial given", file=sys.stderr)
        return 1
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [HEADINGS] + rows:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
