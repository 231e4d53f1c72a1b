#!/usr/bin/env python3
"""Count the macro instances of a flat gate-level netlist and hold them to
expected counts.

An expectation is MASTER=COUNT, or MASTER:PATTERN=COUNT for the instances
of MASTER whose names match the glob PATTERN. The report lists every macro
instance, then a line per expectation and a closing verdict; the exit status
is 1 on any miss and 2 where the netlist can't be read.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def parse_expectation(text):
    match = re.fullmatch(r"([A-Za-z0-9_]+)(?::(.+))?=([0-9]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expectation not understood: {text}")
    return match.group(1), match.group(2), int(match.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", action="append", type=parse_expectation, required=True)
    args = parser.parse_args()

    masters = {master for master, _, _ in args.expect}
    try:
        with open(args.netlist) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"FAIL: netlist not read: {error}")
        return 2

    modules = [line for line in lines if re.match(r"^\s*module\s", line)]
    if not modules:
        print(f"FAIL: {args.netlist} holds no module")
        return 2
    if len(modules) > 1:
        print(f"FAIL: {args.netlist} holds {len(modules)} modules, where a flat netlist has one")
        return 2

    found = []
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(1) in masters:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    for master, name in sorted(found):
        print(f"{master} {name}")

    failures = 0
    for master, pattern, expected in args.expect:
        names = [name for kind, name in found if kind == master and (pattern is None or fnmatch.fnmatchcase(name, pattern))]
        what = master if pattern is None else f"{master} matching {pattern}"
        verdict = "pass" if len(names) == expected else "FAIL"
        if len(names) != expected:
            failures += 1
        print(f"{verdict}: {len(names)} {what}, expected {expected}")

    if failures:
        print(f"FAIL: {failures} of {len(args.expect)} macro counts missed in {args.netlist}")
        return 1
    print(f"pass: every macro count of {args.netlist} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
