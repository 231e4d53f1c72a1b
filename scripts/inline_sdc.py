#!/usr/bin/env python3
import argparse
import os
import re
import sys

SOURCE = re.compile(r"^source \[file join (?:\$here|\[file dirname \[info script\]\]) ([^\]]+)\]\s*$")


def inline(path, output, depth=0):
    if depth > 8:
        sys.exit(f"{path}: sources nest too deep")
    folder = os.path.dirname(path)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("set here "):
                continue
            match = SOURCE.match(line)
            if match:
                inline(os.path.normpath(os.path.join(folder, *match.group(1).split())), output, depth + 1)
                continue
            if line.lstrip().startswith("source ") and not line.rstrip().endswith("/sdc.tcl"):
                sys.exit(f"{path}:{number}: a source line that can't be inlined: {line.strip()}")
            output.write(line)


parser = argparse.ArgumentParser()
parser.add_argument("sdc")
arguments = parser.parse_args()
inline(arguments.sdc, sys.stdout)
