#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="copy of the RTL with the reset of one register removed")
parser.add_argument("--out", required=True)
parser.add_argument("--module", default="amap_clock_gen")
parser.add_argument("--register", default="toggle")
parser.add_argument("--rtl", nargs="+", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
target = f"{args.module}.sv"
found = False
for path in args.rtl:
    copy = os.path.join(args.out, os.path.basename(path))
    if os.path.basename(path) != target:
        shutil.copyfile(path, copy)
        continue
    with open(path) as handle:
        text = handle.read()

    # the register's only assignment of a constant, in its reset or clear branch, becomes a hold
    pattern = re.compile(r"^(\s*)%s\s*<=\s*(?:\d*'[bdh][0-9a-fA-F_]+|'0|\w+);" % re.escape(args.register),
                         re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{path}: {len(matches)} constant assignments to {args.register}, expected one")
    hold = f"{matches[0].group(1)}{args.register} <= {args.register};"
    text = text[:matches[0].start()] + hold + text[matches[0].end():]
    with open(copy, "w") as handle:
        handle.write(text)
    found = True
    print(f"reset of {args.register} removed from {copy}")
if not found:
    sys.exit(f"{target} is not among the RTL files")
