#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("ACS arrays", re.compile(r"^u_detector\.u_(forward|backward)_acs\.")),
    ("LLR max trees", re.compile(r"^u_detector\.u_llr\.(quarter_max|group_max|llr[01])\b")),
    ("histogram saturating increment words", re.compile(r"^u_histogram\.s3_word\b")),
    ("overflow flags", re.compile(r"^u_axi_regs\.overflow\b")),
    ("gate enables", re.compile(r"\.u_icg/(ENA|SE)$")),
    ("other", re.compile(r"")),
]

GROUP_LINE = re.compile(r"^(max|min)_delay/(setup|hold) group (\S+)$")
ENDPOINT_LINE = re.compile(r"^(\S+) \(([^()]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
HEADER_LINES = [
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
]


class ReportError(Exception):
    pass


def read_report(path, check):
    slacks = {}
    path_group = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip() or any(header.match(line) for header in HEADER_LINES):
                continue
            group_match = GROUP_LINE.match(line)
            if group_match:
                if group_match.group(2) != check:
                    raise ReportError(f"{where}: a {group_match.group(2)} group in the {check} report")
                path_group = group_match.group(3)
                if path_group in slacks:
                    raise ReportError(f"{where}: path group {path_group} is listed twice")
                slacks[path_group] = {}
                continue
            endpoint_match = ENDPOINT_LINE.match(line)
            if not endpoint_match:
                raise ReportError(f"{where}: line not understood: {line!r}")
            if path_group is None:
                raise ReportError(f"{where}: endpoint before any path group")
            pin = endpoint_match.group(1).replace("\\", "")
            slack = float(endpoint_match.group(5))
            if (slack < 0) != (endpoint_match.group(6) == "VIOLATED"):
                raise ReportError(f"{where}: slack {slack} marked {endpoint_match.group(6)}")
            ends = slacks[path_group]
            ends[pin] = min(slack, ends.get(pin, slack))
    if not slacks:
        raise ReportError(f"{path}: no path group")
    return slacks


def worst_by_endpoint(slacks, path_groups, path):
    missing = [name for name in path_groups if name not in slacks]
    if missing:
        raise ReportError(f"{path}: no path group {', '.join(missing)} (found {', '.join(sorted(slacks))})")
    worst = {}
    for name in path_groups:
        for pin, slack in slacks[name].items():
            worst[pin] = min(slack, worst.get(pin, slack))
    return worst


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.search(pin):
            return name
    raise ReportError(f"no group for {pin}")


def summary(worst):
    table = {name: [0, 0, None] for name, _ in GROUPS}
    for pin, slack in worst.items():
        row = table[group_of(pin)]
        row[0] += 1
        row[1] += slack < 0
        row[2] = slack if row[2] is None else min(row[2], slack)
    return table


def slack_text(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="setup and hold endpoints by logic group")
    parser.add_argument("--setup", required=True, help="report_checks -path_delay max -format end")
    parser.add_argument("--hold", help="report_checks -path_delay min -format end")
    parser.add_argument("--path-groups", default="core_clk,axi_clk,axi_clk_out",
                        help="path groups counted, comma-separated")
    arguments = parser.parse_args()
    path_groups = arguments.path_groups.split(",")

    try:
        setup = summary(worst_by_endpoint(read_report(arguments.setup, "setup"), path_groups, arguments.setup))
        hold = None
        if arguments.hold:
            hold = summary(worst_by_endpoint(read_report(arguments.hold, "hold"), path_groups, arguments.hold))
    except (OSError, ReportError) as error:
        print(f"endpoint_groups: {error}", file=sys.stderr)
        return 1

    header = ["group", "endpoints", "setup fails", "worst setup (ps)"]
    if hold:
        header += ["hold fails", "worst hold (ps)"]
    print(f"path groups: {', '.join(path_groups)}")
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    totals = [0, 0, 0]
    for name, _ in GROUPS:
        count, failing, worst = setup[name]
        cells = [name, str(count), str(failing), slack_text(worst)]
        totals[0] += count
        totals[1] += failing
        if hold:
            cells += [str(hold[name][1]), slack_text(hold[name][2])]
            totals[2] += hold[name][1]
        print("| " + " | ".join(cells) + " |")
    cells = ["all", str(totals[0]), str(totals[1]), slack_text(min((row[2] for row in setup.values() if row[2] is not None), default=None))]
    if hold:
        cells += [str(totals[2]), slack_text(min((row[2] for row in hold.values() if row[2] is not None), default=None))]
    print("| " + " | ".join(cells) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
