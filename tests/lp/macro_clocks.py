#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^([ \t]+)(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\n\s*\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def output_net(text, instance, pin):
    """the net on an output pin of an instance in a flat netlist"""
    for match in INSTANCE.finditer(text):
        if match.group(3).lstrip("\\") == instance:
            for connection in PIN.finditer(match.group(4)):
                if connection.group(1) == pin:
                    return connection.group(2).strip()
    raise ValueError(f"no instance {instance} with a pin {pin}")


def main():
    parser = argparse.ArgumentParser(description="a netlist copy with each macro clock pin on another source")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", required=True, help="module name of a macro")
    parser.add_argument("--clock-pin", action="append", required=True, help="clock pin of the macros")
    parser.add_argument("--source", action="append", required=True,
                        help="INSTANCE_PATTERN=NET or INSTANCE_PATTERN=CELL/PIN, the first match taken")
    parser.add_argument("--expect", type=int, required=True, help="number of clock pins to be moved")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    sources = []
    try:
        for item in args.source:
            pattern, source = item.split("=", 1)
            if "/" in source:
                source = output_net(text, *source.rsplit("/", 1))
            sources.append((pattern, source))
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    moved = []

    def rewire(match):
        if match.group(2) not in args.macro:
            return match.group(0)
        name = match.group(3).lstrip("\\")
        source = next((net for pattern, net in sources if fnmatch.fnmatchcase(name, pattern)), None)
        if source is None:
            return match.group(0)

        def pin(connection):
            if connection.group(1) not in args.clock_pin:
                return connection.group(0)
            moved.append(f"{name}/{connection.group(1)}: {connection.group(2).strip()} -> {source}")
            return f".{connection.group(1)}({source})"

        start = match.start(4) - match.start(0)
        whole = match.group(0)
        return whole[:start] + PIN.sub(pin, match.group(4)) + whole[start + len(match.group(4)):]

    text = INSTANCE.sub(rewire, text)
    print("\n".join(moved))
    if len(moved) != args.expect:
        print(f"FAIL {len(moved)} clock pins moved, {args.expect} expected")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(moved)} clock pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
