#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
import time

BENCH_PASS = re.compile(r"^BENCH PASS", re.MULTILINE)


class TraceError(Exception):
    pass


def design_runs(design, names):
    listed = design["bench"]["plusargs"]
    if not names:
        return listed
    runs = []
    for name in names:
        matches = [run for run in listed if f"+test={name}" in run.split()]
        if not matches:
            raise TraceError(f"no bench run +test={name} in the design file")
        runs.append(matches[0])
    return runs


def run_name(run):
    return re.sub(r"[^a-z0-9_]+", "_", run).strip("_")


def file_list(design, bench, models, monitor, extra, path):
    paths = [os.path.abspath(name) for name in models + design["files"] + bench["bench"]["files"] + [monitor] + extra]
    for name in paths:
        if not os.path.isfile(name):
            raise TraceError(f"file list names {name}, which does not exist")
    with open(path, "w") as handle:
        handle.write("\n".join(paths) + "\n")


def simulate(simulator, list_path, tops, run, work, timeout):
    """None if the run passed and wrote its trace, else what went wrong"""
    log_path = os.path.join(work, "sim.log")
    command = shlex.split(simulator) + [list_path] + [word for top in tops for word in ("--top", top)]
    command += shlex.split(run) + ["+trace=trace.txt"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=work).returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    except OSError as error:
        return f"the simulator did not start: {error}"
    with open(log_path) as log:
        text = log.read()
    if status != 0 or not BENCH_PASS.search(text):
        return f"the bench did not pass (exit {status}), see {log_path}"
    if not os.path.getsize(os.path.join(work, "trace.txt")):
        return f"no trace written, see {log_path}"
    return None


def header(path):
    """the trace's width and store columns, from its lines that begin with #"""
    found = {"width": None, "store columns": 0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("# width "):
                found["width"] = line.split()[2]
            elif line.startswith("# store column "):
                found["store columns"] += 1
    return found


def cycles(path):
    """(cycle, sorted lines) in file order; lines of one cycle come in no fixed order"""
    with open(path) as handle:
        lines = (line for line in handle if not line.startswith("#"))
        for cycle, group in itertools.groupby(lines, key=lambda line: int(line.split(" ", 1)[0])):
            yield cycle, sorted(line.rstrip("\n") for line in group)


class SpareColumn:
    """Takes a store column that only the reference has out of its trace.
    Every write to it must carry zero data; its reads are dropped, since its
    read data is held at all ones in the reference's runs."""

    def __init__(self, column):
        self.column = column
        self.writes = 0
        self.fault = None

    def strip(self, trace):
        for cycle, lines in trace:
            kept = []
            for line in lines:
                fields = line.split(" ")
                if fields[1:3] != ["store", str(self.column)]:
                    kept.append(line)
                elif fields[3] == "write":
                    self.writes += 1
                    if self.fault is None and set(fields[5]) != {"0"}:
                        self.fault = (f"the reference's store column {self.column} written with non-zero data "
                                      f"at cycle {cycle}\n  reference: {line}")
            if self.fault:
                return
            yield cycle, kept


def compare(reference, revised, spare=None):
    """None if the traces are equal, else the first cycle that differs"""
    count = 0
    left_cycles = cycles(reference)
    if spare is not None:
        left_cycles = spare.strip(left_cycles)
    for left, right in itertools.zip_longest(left_cycles, cycles(revised)):
        if spare is not None and spare.fault:
            return spare.fault, count
        if left is None or right is None:
            present = left or right
            side = "reference" if left else "revised"
            return f"only the {side} trace has cycle {present[0]} onward", count
        if left != right:
            only_left = [line for line in left[1] if line not in right[1]]
            only_right = [line for line in right[1] if line not in left[1]]
            if left[0] != right[0]:
                only_left, only_right = left[1][:1], right[1][:1]
            if not only_left and not only_right:
                only_left = [f"{len(left[1])} lines"]
                only_right = [f"{len(right[1])} lines"]
            text = "\n".join([f"  reference: {line}" for line in only_left[:4]]
                             + [f"  revised:   {line}" for line in only_right[:4]])
            return f"first difference at cycle {min(left[0], right[0])}\n{text}", count
        count += len(left[1])
    if spare is not None and spare.fault:
        return spare.fault, count
    return None, count


def main():
    parser = argparse.ArgumentParser(description="per-cycle traces of two RTL versions under the same bench runs")
    parser.add_argument("--reference", required=True, help="design file of the reference RTL")
    parser.add_argument("--revised", required=True, help="design file of the revised RTL")
    parser.add_argument("--monitor", required=True, help="trace module, bound into the design's top")
    parser.add_argument("--model", action="append", default=[], help="file put first in each file list")
    parser.add_argument("--reference-file", action="append", default=[],
                        help="file put last in the reference's file list, such as a parameter override")
    parser.add_argument("--reference-top", action="append", default=[], help="another top for the reference's runs")
    parser.add_argument("--revised-bench", action="store_true",
                        help="the reference runs the revised design file's bench files and top")
    parser.add_argument("--width", help="state-metric width that both traces must give")
    parser.add_argument("--spare-column", type=int,
                        help="store column that only the reference has; its writes must all carry zero data")
    parser.add_argument("--simulator", default=os.environ.get("SIM_FILES"),
                        help="command that runs a file list, options appended (default $SIM_FILES)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--keep", action="store_true", help="keep traces that are equal")
    parser.add_argument("runs", nargs="*", help="bench runs by test name, all of the revised design's by default")
    args = parser.parse_args()
    if not args.simulator:
        print("FAIL no simulator command: give --simulator or set SIM_FILES")
        return 2
    start = time.time()
    out = os.path.abspath(args.out)

    try:
        designs = {}
        for side, path in (("reference", args.reference), ("revised", args.revised)):
            with open(path) as handle:
                designs[side] = json.load(handle)
        benches = {"reference": designs["revised" if args.revised_bench else "reference"], "revised": designs["revised"]}
        runs = design_runs(designs["revised"], args.runs)
        for run in runs:
            if run not in benches["reference"]["bench"]["plusargs"]:
                raise TraceError(f"the reference design file has no run {run}")
        extra = {"reference": args.reference_file, "revised": []}
        for side, design in designs.items():
            os.makedirs(os.path.join(out, side), exist_ok=True)
            file_list(design, benches[side], args.model, args.monitor, extra[side], os.path.join(out, side, "files.f"))
    except (TraceError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 2

    def one(job):
        side, run = job
        work = os.path.join(out, side, run_name(run))
        os.makedirs(work, exist_ok=True)
        for name in ("trace.txt", "sim.log"):
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))
        tops = [benches[side]["bench"]["top"]] + (args.reference_top if side == "reference" else [])
        if side == "reference" and args.spare_column is not None:
            run += f" +spare_column={args.spare_column}"
        return simulate(args.simulator, os.path.join(out, side, "files.f"), tops, run, work, args.timeout)

    jobs = [(side, run) for run in runs for side in ("reference", "revised")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        problems = dict(zip(jobs, pool.map(one, jobs)))

    failed = 0
    spare_writes = 0
    for run in runs:
        broken = [f"{side}: {problems[(side, run)]}" for side in ("reference", "revised") if problems[(side, run)]]
        traces = [os.path.join(out, side, run_name(run), "trace.txt") for side in ("reference", "revised")]
        written = [os.path.isfile(trace) and os.path.getsize(trace) > 0 for trace in traces]

        # the width and column count that each run elaborated
        settings = {}
        for side, trace, present in zip(("reference", "revised"), traces, written):
            if not present:
                continue
            settings[side] = header(trace)
            width = settings[side]["width"]
            if width is None:
                broken.append(f"{side}: the trace gives no width")
            elif args.width and width != args.width:
                broken.append(f"{side}: trace at width {width}, not {args.width}")
            if not settings[side]["store columns"]:
                broken.append(f"{side}: no store column traced")
        if len(settings) == 2 and settings["reference"]["width"] != settings["revised"]["width"]:
            broken.append("the two traces give different widths")
        if args.spare_column is not None and "reference" in settings:
            if settings["reference"]["store columns"] <= args.spare_column:
                broken.append(f"reference: no store column {args.spare_column}")
        shape = "; ".join(f"{side} at width {settings[side]['width']}, "
                          f"{settings[side]['store columns']} store columns" for side in settings)

        spare = SpareColumn(args.spare_column) if args.spare_column is not None else None
        if broken:
            print(f"FAIL {run}: " + "; ".join(broken))
            failed += 1
            # a failed run's traces are still compared, up to where one of them ends
            if all(written):
                difference, count = compare(*traces, spare)
                print(f"  {difference or 'no difference'}")
            continue
        difference, count = compare(*traces, spare)
        if difference:
            print(f"FAIL {run}: {difference}")
            failed += 1
            continue
        extra = ""
        if spare is not None:
            spare_writes += spare.writes
            extra = f", {spare.writes} writes of store column {args.spare_column} with zero data"
        print(f"same {run}: {count} lines{extra} ({shape})")
        if not args.keep:
            for trace in traces:
                os.remove(trace)

    unchecked = args.spare_column is not None and not failed and not spare_writes
    if unchecked:
        print(f"FAIL no run wrote the reference's store column {args.spare_column}, so its data went unchecked")
    print(f"{len(runs) - failed} passed, {failed} failed ({time.time() - start:.0f} s)")
    return 1 if failed or unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
