#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

HUNK = re.compile(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@")
SIZED_BINARY = re.compile(r"(\d+)'b([01]+)")
BIT_SELECT = re.compile(r"\[(\d+)\]")
PART_SELECT = re.compile(r"\[(\d+):(\d+)\]")
NAME = re.compile(r"[A-Za-z_]\w*(?:\[[^\]]*\])?")
DECIMAL = re.compile(r"(?<![\w'.$])\d+(?![\w'.])")
ARITHMETIC = re.compile(r"(?<![+\-*(])([+\-*<])(?![+\-*:=>)<])")
KEYWORDS = {"assign", "logic", "wire", "reg", "begin", "end", "if", "else", "case", "endcase", "always_ff",
            "always_comb", "posedge", "negedge", "or", "and", "not"}
BENCH_START = re.compile(r"^test \S+, seed", re.MULTILINE)
BENCH_PASS = re.compile(r"^BENCH PASS", re.MULTILINE)


class PatchError(Exception):
    pass


def added_lines(patch_path):
    """(file, line in the patched file, text) of every added line of a unified diff"""
    found = []
    path = None
    line = 0
    in_hunk = False
    with open(patch_path) as handle:
        for raw in handle:
            text = raw.rstrip("\n")
            if text.startswith("+++ "):
                name = text[4:].split("\t")[0].strip()
                path = name[2:] if name.startswith("b/") else name
                in_hunk = False
                continue
            if text.startswith("--- ") and not in_hunk:
                continue
            match = HUNK.match(text)
            if match:
                if path is None:
                    raise PatchError(f"{patch_path}: a hunk before any file header")
                line = int(match.group(1))
                in_hunk = True
                continue
            if not in_hunk:
                continue
            if text.startswith("+"):
                found.append((path, line, text[1:]))
                line += 1
            elif text.startswith(" ") or text == "":
                line += 1
            elif text.startswith("-") or text.startswith("\\"):
                pass
            else:
                in_hunk = False
    if not found:
        raise PatchError(f"{patch_path}: no added lines")
    return found


def split_comment(text):
    position = text.find("//")
    if position < 0:
        return text, ""
    return text[:position], text[position:]


def operand_span(code, position, step):
    """the operand of a binary operator at position, scanning left (step -1) or right (step 1)"""
    opening, closing = ("([{", ")]}") if step > 0 else (")]}", "([{")
    depth = 0
    index = position + step
    while 0 <= index < len(code):
        char = code[index]
        if char in opening:
            depth += 1
        elif char in closing:
            if depth == 0:
                break
            depth -= 1
        elif depth == 0 and char in "=?:;,|":
            if char == "=" and (code[index - 1:index + 1] in ("==", "!=") or code[index:index + 2] == "=="):
                index += step
                continue
            break
        index += step
    return index


def is_binary(code, position):
    before = code[:position].rstrip()
    return bool(before) and (before[-1].isalnum() or before[-1] in "_)]}")


def mutations(code):
    """(mutated code, change) for one line of code"""
    found = []
    assign = code.lstrip().startswith("assign ")
    right_start = code.find("=") + 1 if assign else 0

    # & and |, binary or reduction
    for match in re.finditer(r"(?<![&|])[&|](?![&|=])", code):
        position = match.start()
        other = "|" if match.group() == "&" else "&"
        kind = "" if is_binary(code, position) else " (reduction)"
        found.append((code[:position] + other + code[position + 1:], f"{match.group()} -> {other}{kind}"))

    # an OR term dropped
    for match in re.finditer(r"(?<![|])\|(?![|=])", code):
        position = match.start()
        if not is_binary(code, position):
            continue
        left = operand_span(code, position, -1) + 1
        right = operand_span(code, position, 1)
        left_term = code[left:position].strip()
        right_term = code[position + 1:right].strip()
        space = "" if code[left - 1] in "({" else " "
        found.append((code[:left] + space + right_term + code[right:], f"OR term {left_term} dropped"))
        found.append((code[:position].rstrip() + code[right:], f"OR term {right_term} dropped"))

    # ~ dropped, or added before an operand of & and |
    for match in re.finditer(r"~(?![&|^])", code):
        position = match.start()
        end = NAME.match(code, position + 1)
        operand = end.group() if end else code[position + 1:position + 12]
        found.append((code[:position] + code[position + 1:], f"~ dropped before {operand}"))
    if assign and re.search(r"[&|]", code[right_start:]):
        for match in NAME.finditer(code, right_start):
            name = match.group().split("[")[0]
            before = code[:match.start()].rstrip()[-1:]
            after = code[match.end():].lstrip()[:1]
            if name in KEYWORDS or before not in ("(", "&", "|", "{", ",") or after not in (")", "&", "|", "}", ",", ";"):
                continue
            found.append((code[:match.start()] + "~" + code[match.start():], f"~ added before {match.group()}"))

    # bit index and width, away from the target of a continuous assignment
    for match in BIT_SELECT.finditer(code):
        if assign and match.start() < right_start:
            continue
        index = int(match.group(1))
        new = index - 1 if index > 0 else index + 1
        found.append((code[:match.start()] + f"[{new}]" + code[match.end():], f"[{index}] -> [{new}]"))
    for match in PART_SELECT.finditer(code):
        if assign and match.start() < right_start:
            continue
        high, low = int(match.group(1)), int(match.group(2))
        if high <= low:
            continue
        found.append((code[:match.start()] + f"[{high - 1}:{low}]" + code[match.end():],
                      f"[{high}:{low}] -> [{high - 1}:{low}]"))

    # each bit of a sized binary constant flipped, reset values included
    for match in SIZED_BINARY.finditer(code):
        width, bits = match.group(1), match.group(2)
        for bit in range(len(bits)):
            flipped = bits[:bit] + ("1" if bits[bit] == "0" else "0") + bits[bit + 1:]
            found.append((code[:match.start()] + f"{width}'b{flipped}" + code[match.end():],
                          f"{width}'b{bits} -> {width}'b{flipped}"))
    return found


def arithmetic_mutations(code):
    """(mutated code, change) for the constants and operators of sizes and counts"""
    found = []
    selects = [match.span() for pattern in (BIT_SELECT, PART_SELECT) for match in pattern.finditer(code)]

    # each decimal constant one up and one down, away from the selects above
    for match in DECIMAL.finditer(code):
        if any(start <= match.start() < end for start, end in selects):
            continue
        value = int(match.group())
        for new in (value - 1, value + 1):
            if new >= 0:
                found.append((code[:match.start()] + str(new) + code[match.end():], f"{value} -> {new}"))

    # + and - swapped, * made a division and < inclusive; a division is never
    # made a product, which at these operands elaborates thousands of macros
    swaps = {"+": "-", "-": "+", "*": "/", "<": "<="}
    for match in ARITHMETIC.finditer(code):
        operator = match.group(1)
        if not is_binary(code, match.start()):
            continue
        found.append((code[:match.start()] + swaps[operator] + code[match.end():], f"{operator} -> {swaps[operator]}"))
    return found


def draw(patch_path, tree, arithmetic=False):
    drawn = []
    for path, line, text in added_lines(patch_path):
        if not path.endswith((".sv", ".v")):
            continue
        source = os.path.join(tree, path)
        with open(source) as handle:
            lines = handle.read().split("\n")
        if line > len(lines) or lines[line - 1] != text:
            raise PatchError(f"{path}:{line} of {tree} is not the patch's added line {text.strip()!r}")
        code, comment = split_comment(text)
        if not code.strip():
            continue
        for mutated, change in mutations(code) + (arithmetic_mutations(code) if arithmetic else []):
            drawn.append({"file": path, "line": line, "change": change, "text": mutated + comment})
    return drawn


def file_list(tree, bench, models, out_dir):
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(bench, "design.json")) as handle:
        bench_design = json.load(handle)
    paths = [os.path.abspath(path) for path in models]
    paths += [os.path.abspath(os.path.join(tree, path)) for path in design["files"]]
    paths += [os.path.abspath(os.path.join(bench, path)) for path in bench_design["bench"]["files"]]
    for path in paths:
        if not os.path.isfile(path):
            raise PatchError(f"file list names {path}, which does not exist")
    list_path = os.path.join(out_dir, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    return list_path, bench_design["bench"]["top"]


def simulate(simulator, list_path, top, run, log_path, timeout):
    """'pass', 'fail', 'no start' or 'timeout' for one bench run"""
    command = shlex.split(simulator) + [list_path, "--top", top] + shlex.split(run)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=os.path.dirname(log_path)).returncode
    except subprocess.TimeoutExpired:
        return "timeout"
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"\nthe simulator did not start: {error}\n")
        return "no start"
    with open(log_path) as log:
        text = log.read()
    # an $error lets the simulator go on to BENCH PASS, and then exit with 1
    if BENCH_PASS.search(text) and status == 0:
        return "pass"
    if not BENCH_START.search(text):
        return "no start"
    return "fail"


def run_name(run):
    return re.sub(r"[^a-z0-9_]+", "_", run).strip("_")


def judge(name, tree, bench, models, out, runs, simulator, timeout, mutant=None):
    """verdict and the run that decided it, for the tree or a mutant of it"""
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    source = tree
    if mutant is not None:
        source = os.path.join(work, "tree")
        shutil.copytree(os.path.join(tree, "rtl"), os.path.join(source, "rtl"))
        shutil.copy(os.path.join(tree, "design.json"), source)
        target = os.path.join(source, mutant["file"])
        with open(target) as handle:
            lines = handle.read().split("\n")
        lines[mutant["line"] - 1] = mutant["text"]
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
    list_path, top = file_list(source, bench, models, work)
    for run in runs:
        result = simulate(simulator, list_path, top, run, os.path.join(work, run_name(run) + ".log"), timeout)
        if result == "no start":
            return "stillborn", run
        if result != "pass":
            return "caught" if result == "fail" else "caught (timeout)", run
    return "survived", ""


def design_runs(tree, names):
    with open(os.path.join(tree, "design.json")) as handle:
        listed = json.load(handle)["bench"]["plusargs"]
    runs = []
    for name in names:
        if name.startswith("+"):
            runs.append(name)
            continue
        matches = [run for run in listed if f"+test={name}" in run.split()]
        if not matches:
            raise PatchError(f"no bench run +test={name} in design.json")
        runs.append(matches[0])
    return runs


def main():
    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="mutants of the added lines of an RTL patch, against bench runs")
    parser.add_argument("patch", help="unified diff whose added lines are mutated")
    parser.add_argument("runs", nargs="+", help="bench runs, by test name or as plusargs")
    parser.add_argument("--tree", default=here, help="patched tree with design.json")
    parser.add_argument("--bench", help="tree whose bench files are used, the patched tree by default")
    parser.add_argument("--model", action="append", default=[], help="file put first in the file list")
    parser.add_argument("--simulator", default=os.environ.get("SIM_FILES"),
                        help="command that runs a file list, options appended (default $SIM_FILES)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--count", type=int, default=0, help="mutants drawn at random, 0 for all")
    parser.add_argument("--arithmetic", action="store_true",
                        help="also mutate decimal constants and the operators + - * <")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    args = parser.parse_args()
    if not args.simulator:
        print("FAIL no simulator command: give --simulator or set SIM_FILES")
        return 2
    args.out = os.path.abspath(args.out)
    args.tree = os.path.abspath(args.tree)
    bench = os.path.abspath(args.bench or args.tree)
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    try:
        runs = design_runs(args.tree, args.runs)
        mutants = draw(args.patch, args.tree, args.arithmetic)
    except (PatchError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 2
    if args.count and args.count < len(mutants):
        chosen = sorted(random.Random(args.seed).sample(range(len(mutants)), args.count))
        mutants = [mutants[index] for index in chosen]
    for number, mutant in enumerate(mutants, 1):
        mutant["name"] = f"m{number:02d}"
    print(f"{len(mutants)} mutants of {args.patch}, runs: {', '.join(runs)}")

    # the unchanged tree must pass, or no verdict means anything
    try:
        verdict, run = judge("reference", args.tree, bench, args.model, args.out, runs, args.simulator, args.timeout)
    except (PatchError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    if verdict != "survived":
        print(f"FAIL the unchanged tree does not pass {run} ({verdict}), see {os.path.join(args.out, 'reference')}")
        return 2

    def one(mutant):
        return judge(mutant["name"], args.tree, bench, args.model, args.out, runs, args.simulator, args.timeout,
                     mutant)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, mutants))

    csv_path = os.path.join(args.out, "mutants.csv")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "line", "change", "verdict", "run"])
        for mutant, (verdict, run) in zip(mutants, results):
            mutant["verdict"] = verdict
            writer.writerow([mutant["name"], f"{mutant['file']}:{mutant['line']}", mutant["change"], verdict, run])
            print(f"{mutant['name']} {mutant['file']}:{mutant['line']} {mutant['change']}: {verdict}"
                  + (f" by {run}" if run else ""))

    caught = sum(mutant["verdict"].startswith("caught") for mutant in mutants)
    survived = [mutant for mutant in mutants if mutant["verdict"] == "survived"]
    stillborn = sum(mutant["verdict"] == "stillborn" for mutant in mutants)
    print(f"{len(mutants)} drawn, {caught} caught, {len(survived)} survived, {stillborn} stillborn; "
          f"{csv_path}, {time.time() - start:.0f} s")
    if stillborn == len(mutants):
        print("FAIL no mutant ran")
        return 1
    if survived:
        for mutant in survived:
            print(f"FAIL survived: {mutant['name']} {mutant['file']}:{mutant['line']} {mutant['change']}")
        return 1
    print("pass: every mutant that ran was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
