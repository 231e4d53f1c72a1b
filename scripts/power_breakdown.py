#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.001
GOAL_OFFSET_MW = 50.0
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "period_ns",
           "workload_ns"]

# enable that decides each macro clock pin's access cycles
PORT_ENABLES = {
    ("fakeregfile_128x64", "rclk"): "ren_in",
    ("fakeregfile_128x64", "wclk"): "wen_in",
    ("fakeram7_64x21", "clk"): "ce_in",
}
KINDS = [
    ("histogram", re.compile(r"u_histogram\.g_macro\[(\d+)\]\.")),
    ("store", re.compile(r"u_detector\.u_store\.g_column\[(\d+)\]\.")),
    ("bank", re.compile(r"u_window_writer\.g_bank\[(\d+)\]\.")),
]
PHYSICAL = re.compile(r"(FILLER|FILLERxp5|DECAP|TAPCELL)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CLASSES = ["clock tree", "registers", "combinational", "macros", "fill, tap and decap"]
SIGNOFF_CLASS = {"clock tree": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational": "combinational_power_mw"}


class InputError(Exception):
    pass


# liberty

def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " \n", text)
    tokens = []
    line = 1
    covered = 0
    for match in re.finditer(r'\s+|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        if match.start() != covered:
            raise InputError(f"{path}:{line}: unparsed text (an unclosed string?)")
        covered = match.end()
        word = match.group(0)
        if not word.isspace():
            tokens.append((word, line))
        line += word.count("\n")
    if covered != len(text):
        raise InputError(f"{path}:{line}: unparsed text (an unclosed string?)")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: file ends inside a group")
        word, line = tokens[position]
        if expected is not None and word != expected:
            raise InputError(f"{path}:{line}: unparsed line, '{expected}' expected, '{word}' found")
        position += 1
        return word

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def statements(closing):
        body = []
        while peek() != closing:
            if peek() is None:
                raise InputError(f"{path}: file ends inside a group")
            name = take()
            line = tokens[position - 1][1]
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise InputError(f"{path}:{line}: unparsed line at '{name}'")
            if peek() == ":":
                take()
                value = []
                while peek() != ";":
                    if peek() in (None, "{", "}", "(", ")"):
                        raise InputError(f"{path}:{line}: unparsed attribute {name}")
                    value.append(take())
                take(";")
                body.append(("attr", name, " ".join(value).strip('"'), line))
            elif peek() == "(":
                take()
                args = []
                while peek() != ")":
                    word = take()
                    if word in ("{", "}", "(", ":", ";"):
                        raise InputError(f"{path}:{line}: unparsed arguments of {name}")
                    if word != ",":
                        args.append(word.strip('"'))
                take(")")
                if peek() == "{":
                    take()
                    body.append(("group", name, args, statements("}"), line))
                    take("}")
                else:
                    if peek() == ";":
                        take()
                    body.append(("complex", name, args, line))
            else:
                raise InputError(f"{path}:{line}: unparsed line at '{name}'")
        return body

    top = statements(None)
    libraries = [entry for entry in top if entry[0] == "group" and entry[1] == "library"]
    if len(libraries) != 1 or len(top) != 1:
        raise InputError(f"{path}: one library group expected")
    return libraries[0]


def attributes(body):
    return {entry[1]: entry[2] for entry in body if entry[0] == "attr"}


def groups(body, name):
    return [entry for entry in body if entry[0] == "group" and entry[1] == name]


def complex_values(body, name):
    return [entry[2] for entry in body if entry[0] == "complex" and entry[1] == name]


def unit(text, base, path):
    match = re.fullmatch(r"(1|10|100)(m|u|n|p|f)?" + base, text.strip('"'))
    if not match:
        raise InputError(f"{path}: unit '{text}' not understood")
    scale = {None: 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]
    return float(match.group(1)) * scale


def constant_table(group, path, what):
    tables = complex_values(group[3], "values")
    if len(tables) != 1:
        raise InputError(f"{path}:{group[4]}: {what} has no single values table")
    try:
        numbers = [float(number) for row in tables[0] for number in row.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{path}:{group[4]}: {what} has a value that is not a number")
    if not numbers or max(numbers) != min(numbers):
        raise InputError(f"{path}:{group[4]}: {what} varies with slew or load; only constant tables are taken")
    return numbers[0]


def when_weight(when, pins_of_cell, path):
    if when is None:
        return None
    text = when.replace(" ", "")
    match = re.fullmatch(r"\(?(!)?\(?(\w+)\)?\)?", text)
    if not match or match.group(2) not in pins_of_cell:
        raise InputError(f"{path}: when condition '{when}' not understood")
    return (match.group(2), match.group(1) is not None)


def read_macro_liberty(path):
    library = parse_liberty(path)
    top = attributes(library[3])
    volt = unit(top.get("voltage_unit", ""), "V", path)
    caps = complex_values(library[3], "capacitive_load_unit")
    if len(caps) != 1 or len(caps[0]) != 2:
        raise InputError(f"{path}: no capacitive_load_unit")
    farads = {"f": 1.0, "mf": 1e-3, "uf": 1e-6, "nf": 1e-9, "pf": 1e-12, "ff": 1e-15}
    if caps[0][1].lower() not in farads:
        raise InputError(f"{path}: capacitive_load_unit '{caps[0][1]}' not understood")
    farad = float(caps[0][0]) * farads[caps[0][1].lower()]
    energy = farad * volt * volt
    types = {}
    for group in groups(library[3], "type"):
        values = attributes(group[3])
        if not re.fullmatch(r"\d+", values.get("bit_to", "")) or not re.fullmatch(r"\d+", values.get("bit_from", "")):
            raise InputError(f"{path}:{group[4]}: type {group[2][0]} has no bit_from and bit_to")
        low, high = int(values["bit_to"]), int(values["bit_from"])
        types[group[2][0]] = range(min(low, high), max(low, high) + 1)
    cells = {}
    for cell in groups(library[3], "cell"):
        pins = {}
        for group in groups(cell[3], "pin") + groups(cell[3], "bus"):
            values = attributes(group[3])
            if group[1] == "bus":
                if values.get("bus_type") not in types:
                    raise InputError(f"{path}:{group[4]}: bus {group[2][0]} has no known bus_type")
                bits = [f"{group[2][0]}[{bit}]" for bit in types[values["bus_type"]]]
            else:
                bits = list(group[2])
            for name in group[2]:
                pins[name] = {"direction": values.get("direction"), "clock": values.get("clock") == "true",
                              "bus": group[1] == "bus", "bits": bits if group[1] == "bus" else [name],
                              "power": [], "line": group[4]}
            for power in groups(group[3], "internal_power"):
                if attributes(power[3]).get("related_pin") is not None:
                    raise InputError(f"{path}:{power[4]}: internal power with a related pin is not taken")
                energies = {}
                for edge in ("rise_power", "fall_power"):
                    found = groups(power[3], edge)
                    if len(found) != 1:
                        raise InputError(f"{path}:{power[4]}: internal power without one {edge}")
                    energies[edge] = constant_table(found[0], path, f"{group[2][0]} {edge}") * energy
                for name in group[2]:
                    pins[name]["power"].append({"when": attributes(power[3]).get("when"), **energies})
        for name, pin in pins.items():
            if pin["direction"] not in ("input", "output", "inout"):
                raise InputError(f"{path}:{pin['line']}: pin {name} has no direction")
            conditions = [when_weight(p["when"], pins, path) for p in pin["power"]]
            if len(pin["power"]) > 1 and None in conditions:
                raise InputError(f"{path}:{pin['line']}: pin {name} has several unconditional internal powers")
            for entry, condition in zip(pin["power"], conditions):
                entry["condition"] = condition
        cells[cell[2][0]] = {"pins": pins}
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


# sign-off folder

def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}")
            if not all(math.isfinite(value) for value in values) or \
                    abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": values[0], "switching": values[1],
                         "leakage": values[2], "total": values[3]})
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    trailer = []
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            text = line.strip()
            if not text:
                continue
            match = ACTIVITY_LINE.match(text)
            if match and not trailer:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {text[:120]}")
                activity[match.group(1).replace("\\", "")] = (rate, duty)
                continue
            if len(trailer) < len(ACTIVITY_TRAILER) and text == ACTIVITY_TRAILER[len(trailer)]:
                trailer.append(text)
                continue
            raise InputError(f"{path}:{number}: unparsed line: {text[:120]}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figures(path):
    report = json.load(open(path))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: figures missing: {', '.join(missing)}")
    return report.get("name", "?"), figures


def read_clock_nets(path):
    instances = {}
    inside = False
    head = None
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                head = [text]
            elif head is not None and not (text.startswith("+ ROUTED") or text.startswith("NEW")
                                           or text.startswith("+ FIXED") or text.startswith("+ COVER")):
                head.append(text)
            else:
                if head is not None:
                    store_net(head, instances)
                head = None
                continue
            if head is not None and text.endswith(";"):
                store_net(head, instances)
                head = None
    if not inside:
        raise InputError(f"{path}: no NETS section")
    return instances


def store_net(head, instances):
    text = " ".join(head)
    if "+ USE CLOCK" not in text:
        return
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
        instances.setdefault(instance.replace("\\", ""), set()).add(pin)


def goal_offset(config_path):
    """the X of a workload goal 'power_mw - X' in the configuration or its includes, else GOAL_OFFSET_MW"""
    path = config_path
    while path:
        with open(path, "rb") as config:
            data = tomllib.load(config)
        for goal in data.get("goal", []):
            if goal.get("figure") == "workload_power_mw":
                match = re.fullmatch(r"power_mw\s*-\s*([0-9.]+)", goal.get("value", ""))
                if not match:
                    raise InputError(f"{path}: workload goal '{goal.get('value')}' is not power_mw - MW")
                return float(match.group(1))
        path = data.get("include")
    return GOAL_OFFSET_MW


def read_allowance(config_path, pairs):
    allowance = {}
    if config_path:
        chain = []
        path = config_path
        while path:
            if not os.path.isfile(path):
                raise InputError(f"{path}: missing")
            with open(path, "rb") as config:
                data = tomllib.load(config)
            chain.append(data)
            path = data.get("include")
        for data in reversed(chain):
            allowance.update(data.get("power", {}).get("macro_mw", {}))
        if not allowance:
            raise InputError(f"{config_path}: no [power] macro_mw, nor in its includes")
    for pair in pairs:
        match = re.fullmatch(r"(\w+)=([0-9.]+)", pair)
        if not match:
            raise InputError(f"allowance '{pair}' is not CELL=MW")
        allowance[match.group(1)] = float(match.group(2))
    if not config_path and not pairs:
        raise InputError("no allowance given: --config or --allowance")
    return allowance


# breakdown

def kind_of(instance):
    for kind, pattern in KINDS:
        match = pattern.match(instance)
        if match:
            index = int(match.group(1))
            if kind == "histogram":
                return kind, f"set {index >> 2} track {index >> 1 & 1} bit {index & 1}", index >> 2
            return kind, f"{'column' if kind == 'store' else 'bank'} {index}", None
    raise InputError(f"macro instance {instance} is of no known kind")


def pin_power(instance, cell, pins, activity):
    result = {"clock": 0.0, "scalar": 0.0, "bus": 0.0, "clock_pins": []}
    for name, pin in pins.items():
        if not pin["power"]:
            continue
        for bit in pin["bits"]:
            key = f"{instance}.{bit}"
            if key not in activity:
                raise InputError(f"no activity for macro pin {key}")
            rate = activity[key][0]
            power = 0.0
            for entry in pin["power"]:
                weight = 1.0
                if entry["condition"]:
                    condition_key = f"{instance}.{entry['condition'][0]}"
                    if condition_key not in activity:
                        raise InputError(f"no activity for macro pin {condition_key}")
                    duty = activity[condition_key][1]
                    weight = 1.0 - duty if entry["condition"][1] else duty
                power += rate / 2.0 * (entry["rise_power"] + entry["fall_power"]) * weight
            if pin["clock"]:
                result["clock"] += power
                result["clock_pins"].append({"pin": bit, "rate": rate, "duty": activity[key][1], "power": power,
                                             "edge_energy": pin["power"][0]["rise_power"] + pin["power"][0]["fall_power"]})
            elif pin["bus"]:
                result["bus"] += power
            else:
                result["scalar"] += power
    return result


def breakdown(folder, allowance, layout_path=None, libraries=None):
    paths = {
        "instances": os.path.join(folder, "power", "instances.tsv"),
        "activity": os.path.join(folder, "activity", "activity.tcl"),
        "report": os.path.join(folder, "report.json"),
        "layout": layout_path or os.path.join(folder, "layout", "final.def"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
    libraries = libraries or sorted(glob.glob(os.path.join(folder, "power", "*.lib")))
    if not libraries:
        raise InputError(f"{folder}/power: no macro Liberty files")
    macros = {}
    for path in libraries:
        macros.update(read_macro_liberty(path))

    name, figures = read_figures(paths["report"])
    rows = read_instances(paths["instances"])
    activity = read_activity(paths["activity"])
    clock_nets = read_clock_nets(paths["layout"])
    frequency = 1e9 / figures["period_ns"]

    # allowance and the sums that sign-off reports
    counts = {}
    for row in rows:
        if row["cell"] in macros:
            counts[row["cell"]] = counts.get(row["cell"], 0) + 1
        elif not STANDARD_CELL.match(row["cell"]):
            raise InputError(f"{paths['instances']}: {row['instance']} is a {row['cell']}, which is neither a "
                             "kit cell nor in the macro views")
    unknown = sorted(set(allowance) - set(macros))
    if unknown:
        raise InputError(f"allowance names cells without a macro view: {', '.join(unknown)}")
    allowance_mw = sum(allowance[cell] * counts.get(cell, 0) for cell in allowance)
    sums = {key: sum(row[key] for row in rows) * 1e3 for key in ("internal", "switching", "leakage", "total")}
    checks = [("power_mw", sums["total"] + allowance_mw), ("internal_power_mw", sums["internal"]),
              ("switching_power_mw", sums["switching"]), ("leakage_power_mw", sums["leakage"])]
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise InputError(f"{paths['instances']}: instances give {figure} {value:.4f} mW with "
                             f"{allowance_mw:.2f} mW allowance, report.json {figures[figure]:.4f} mW "
                             f"(tolerance {TOLERANCE_MW} mW)")

    # classes
    classes = {name: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
               for name in CLASSES}
    macro_rows = []
    gates = []
    for row in rows:
        cell = row["cell"]
        if cell in macros:
            group = "macros"
            macro_rows.append(row)
        elif PHYSICAL.match(cell):
            group = "fill, tap and decap"
        elif CLOCK_GATE.match(cell) or OUTPUT_PINS & clock_nets.get(row["instance"], set()):
            group = "clock tree"
            if CLOCK_GATE.match(cell):
                gates.append(row)
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational"
        entry = classes[group]
        entry["cells"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            entry[key] += row[key] * 1e3

    # macros by pin
    macro_list = []
    for row in macro_rows:
        kind, place, set_index = kind_of(row["instance"])
        pins = pin_power(row["instance"], row["cell"], macros[row["cell"]]["pins"], activity)
        internal = row["internal"] * 1e3
        entry = {"instance": row["instance"], "cell": row["cell"], "kind": kind, "place": place, "set": set_index,
                 "total": row["total"] * 1e3, "internal": internal, "switching": row["switching"] * 1e3,
                 "leakage": row["leakage"] * 1e3, "clock": pins["clock"] * 1e3, "scalar": pins["scalar"] * 1e3,
                 "bus": pins["bus"] * 1e3, "allowance": allowance.get(row["cell"], 0.0), "ports": []}
        entry["remainder"] = internal - entry["clock"] - entry["scalar"]
        for clock in pins["clock_pins"]:
            enable = PORT_ENABLES.get((row["cell"], clock["pin"]))
            if enable is None:
                raise InputError(f"no enable is known for clock pin {clock['pin']} of {row['cell']}")
            key = f"{row['instance']}.{enable}"
            if key not in activity:
                raise InputError(f"no activity for macro pin {key}")
            running = clock["rate"] / (2.0 * frequency)
            access = min(activity[key][1], running)
            gated = access * frequency * clock["edge_energy"] * 1e3
            entry["ports"].append({"pin": clock["pin"], "enable": enable, "enable_duty": activity[key][1],
                                   "rate": clock["rate"], "running": running, "access": access,
                                   "now": clock["power"] * 1e3, "gated": gated,
                                   "edge_energy_pj": clock["edge_energy"] * 1e12})
        macro_list.append(entry)
    saving = sum(port["now"] - port["gated"] for entry in macro_list for port in entry["ports"])

    return {"folder": folder, "name": name, "figures": figures, "allowance": allowance, "counts": counts,
            "allowance_mw": allowance_mw, "workload_mw": figures["power_mw"] - allowance_mw, "sums": sums,
            "saving_mw": saving, "estimate_mw": figures["power_mw"] - allowance_mw - saving,
            "classes": classes, "macros": macro_list, "gates": gates, "frequency": frequency,
            "libraries": libraries, "layout": paths["layout"], "activity_pins": len(activity)}


# report

def table(header, rows, align=None):
    align = align or ["l"] + ["r"] * (len(header) - 1)
    lines = ["| " + " | ".join(header) + " |",
             "|" + "|".join("---:" if side == "r" else ":---" for side in align) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def groups_of(result):
    order = []
    for entry in result["macros"]:
        label = entry["kind"] if entry["set"] is None else f"{entry['kind']} set {entry['set']}"
        if label not in order:
            order.append(label)
    return {label: [e for e in result["macros"]
                     if (e["kind"] if e["set"] is None else f"{e['kind']} set {e['set']}") == label]
            for label in sorted(order)}


def report(result):
    figures = result["figures"]
    out = [f"# Power breakdown of {result['name']}", ""]
    out.append(f"Sign-off folder {result['folder']}, workload of {figures['workload_ns']:.0f} ns at "
               f"{result['frequency'] / 1e6:.0f} MHz, {result['activity_pins']} annotated pins. "
               f"Macro views: {', '.join(result['libraries'])}. Clock nets: {result['layout']}.")
    out += ["", "## Sign-off figures", ""]
    rows = [["power_mw", mw(figures["power_mw"])]]
    for cell, value in sorted(result["allowance"].items()):
        count = result["counts"].get(cell, 0)
        rows.append([f"allowance {cell} ({count} x {value:.2f} mW)", mw(count * value)])
    rows.append(["workload power (power_mw less allowance)", mw(result["workload_mw"])])
    offset = result["goal_offset"]
    rows.append([f"goal figure power_mw - {offset:.1f}", mw(figures["power_mw"] - offset)])
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"):
        rows.append([f"{name}_power_mw", mw(figures[f"{name}_power_mw"])])
    rows.append(["macro power less allowance", mw(figures["macro_power_mw"] - result["allowance_mw"])])
    out.append(table(["figure", "mW"], rows))
    out += ["", f"The instances sum to {mw(result['sums']['total'], 4)} mW, and with the allowance to "
            f"{mw(result['sums']['total'] + result['allowance_mw'], 4)} mW against power_mw "
            f"{mw(figures['power_mw'], 4)} mW (tolerance {TOLERANCE_MW} mW, also on internal, switching and "
            f"leakage)."]

    out += ["", "## Cells by class", ""]
    rows = []
    for name in CLASSES:
        entry = result["classes"][name]
        if name in SIGNOFF_CLASS:
            signoff = figures[SIGNOFF_CLASS[name]]
        elif name == "macros":
            signoff = figures["macro_power_mw"] - result["allowance_mw"]
        else:
            signoff = None
        rows.append([name, entry["cells"], mw(entry["internal"]), mw(entry["switching"]), mw(entry["leakage"]),
                     mw(entry["total"]), "" if signoff is None else mw(signoff),
                     "" if signoff is None else f"{round(entry['total'] - signoff, 4) + 0.0:+.4f}"])
    total = {key: sum(result["classes"][name][key] for name in CLASSES)
             for key in ("cells", "internal", "switching", "leakage", "total")}
    rows.append(["all", total["cells"], mw(total["internal"]), mw(total["switching"]), mw(total["leakage"]),
                 mw(total["total"]), mw(result["workload_mw"]),
                 f"{round(total['total'] - result['workload_mw'], 4) + 0.0:+.4f}"])
    out.append(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "sign-off mW",
                      "difference mW"], rows))
    gate_mean = sum(row["total"] for row in result["gates"]) * 1e3 / max(len(result["gates"]), 1)
    out += ["", "The clock tree is every clock gate (ICG master) and every cell whose output drives a net that the "
            "routed DEF marks USE CLOCK. Registers are the flip-flop and latch masters (DFF, SDF, DHL, DLL). "
            "Sign-off's macro figure is shown less the allowance. "
            f"The {len(result['gates'])} clock gates draw {mw(gate_mean * len(result['gates']), 4)} mW "
            f"({gate_mean * 1e3:.2f} uW each on average)."]

    out += ["", "## Macros", ""]
    rows = []
    for entry in result["macros"]:
        rows.append([entry["instance"], entry["place"], mw(entry["total"]), mw(entry["internal"]),
                     mw(entry["switching"], 4), mw(entry["leakage"], 4), mw(entry["clock"]), mw(entry["scalar"], 4),
                     f"{entry['remainder'] * 1e3:+.3f}", mw(entry["bus"], 4)])
    out.append(table(["instance", "place", "total mW", "internal mW", "switching mW", "leakage mW",
                      "clock pins mW", "enable pins mW", "remainder uW", "address and data pins mW"], rows))
    bus = sum(e["bus"] for e in result["macros"])
    remainder = max(abs(e["remainder"]) for e in result["macros"])
    out += ["", "Each pin's power is its toggle rate times its Liberty energy per edge (the mean of rise and fall), "
            "weighted by the duty of a `when` condition. Clock pins and the single-bit enable pins (read, write and "
            "chip enables) account for each instance's internal power to within "
            f"{remainder * 1e6:.1f} nW, the largest remainder. The address and data pins are Liberty bus pins, and the "
            f"internal power holds none of their energy ({mw(bus)} mW over all macros by the same rule), so "
            "they are shown beside it and enter no total. Switching power is that of the nets that the macro's "
            "outputs drive.", ""]
    rows = []
    all_entries = []
    for label, entries in groups_of(result).items():
        all_entries += entries
        rows.append(kind_row(label, entries))
    rows.append(kind_row("all macros", all_entries))
    out.append(table(["kind", "macros", "total mW", "clock pins mW", "enable pins mW", "switching mW",
                      "leakage mW", "remainder uW", "address and data pins mW", "allowance mW"], rows))

    out += ["", "## Clock pins", ""]
    rows = []
    for entry in result["macros"]:
        for port in entry["ports"]:
            rows.append([f"{entry['instance']}.{port['pin']}", f"{port['rate']:.4g}", f"{port['running']:.4f}",
                         f"{port['edge_energy_pj']:.3f}", mw(port["now"])])
    out.append(table(["pin", "toggles per s", "fraction of full rate", "rise + fall pJ", "mW"], rows))
    out += ["", f"A clock pin at full rate toggles {2 * result['frequency']:.4g} times a second and draws "
            f"{result['frequency'] / 1e6:.0f} MHz x (rise + fall energy). By kind:", "", store_explanation(result)]

    out += ["", "## Estimate with a clock gate on each macro clock pin", ""]
    rows = []
    for entry in result["macros"]:
        for port in entry["ports"]:
            rows.append([f"{entry['instance']}.{port['pin']}", port["enable"], f"{port['enable_duty']:.4f}",
                         f"{port['running']:.4f}", f"{port['access']:.4f}", mw(port["now"]), mw(port["gated"]),
                         mw(port["now"] - port["gated"])])
    out.append(table(["clock pin", "enable", "enable duty", "clock running", "access fraction", "now mW",
                      "gated mW", "saving mW"], rows))
    out += [""]
    rows = []
    for label, entries in groups_of(result).items():
        now = sum(port["now"] for e in entries for port in e["ports"])
        gated = sum(port["gated"] for e in entries for port in e["ports"])
        rows.append([label, len(entries), mw(now), mw(gated), mw(now - gated)])
    out.append(table(["kind", "macros", "clock pins now mW", "clock pins gated mW", "saving mW"], rows))
    pins = sum(len(e["ports"]) for e in result["macros"])
    out += ["", table(["figure", "mW"], [
        ["workload power now", mw(result["workload_mw"])],
        ["saving on the macro clock pins", mw(result["saving_mw"])],
        ["estimated workload power with gated macro clocks", mw(result["estimate_mw"])],
        [f"a clock gate on each of the {pins} macro clock pins, at this folder's mean clock-gate power "
         "(left out above)", mw(pins * gate_mean, 4)],
    ])]
    out += ["", "The access fraction is the share of core cycles in which a port's enable is high and its clock "
            "runs. Only the two shares are known, not their overlap, so the smaller one is taken, which is the "
            "most that the gated clock can run. A gated pin draws the access fraction x "
            f"{result['frequency'] / 1e6:.0f} MHz x (rise + fall energy). Other pins, the nets and the cells "
            "outside the macros are taken as they are now, as is the tree that feeds the new gates."]
    return "\n".join(out) + "\n"


def kind_row(label, entries):
    return [label, len(entries), mw(sum(e["total"] for e in entries)), mw(sum(e["clock"] for e in entries)),
            mw(sum(e["scalar"] for e in entries), 4), mw(sum(e["switching"] for e in entries), 4),
            mw(sum(e["leakage"] for e in entries)), f"{sum(e['remainder'] for e in entries) * 1e3:+.3f}",
            mw(sum(e["bus"] for e in entries), 4), mw(sum(e["allowance"] for e in entries), 2)]


def store_explanation(result):
    lines = []
    for label, entries in groups_of(result).items():
        ports = [port for e in entries for port in e["ports"]]
        running = sum(port["running"] for port in ports) / len(ports)
        count = len(ports) // len(entries)
        lines.append(f"- {label}: {sum(e['total'] for e in entries) / len(entries):.2f} mW each, of which "
                     f"{sum(e['clock'] for e in entries) / len(entries):.2f} mW on {count} clock "
                     f"pin{'s' if count > 1 else ''} toggling at {100 * running:.1f}% of the full rate and "
                     f"{sum(e['leakage'] for e in entries) / len(entries):.2f} mW leakage")
    energies = {round(port["edge_energy_pj"], 6) for e in result["macros"] for port in e["ports"]}
    if len(energies) == 1:
        lines.append("")
        lines.append(f"Every macro clock pin costs {energies.pop():.3f} pJ a cycle (rise and fall), so the kinds "
                     "differ only in how often their clock pins toggle.")
    return "\n".join(lines)


def compare(before, after):
    out = [f"# Power before and after: {before['name']} and {after['name']}", ""]
    out.append(f"Before: {before['folder']}. After: {after['folder']}. Workload power is power_mw less each "
               f"folder's own allowance. The goal figure is power_mw less each folder's goal offset, "
               f"{before['goal_offset']:.1f} and {after['goal_offset']:.1f} mW, which is the workload power only where "
               "the allowance equals it. The clock, sequential and "
               "combinational rows are sign-off's own figures, and the macro rows are summed from its instances.")
    out.append("")
    rows = []

    def add(label, first, second):
        rows.append([label, mw(first), mw(second), f"{second - first:+.3f}"])

    add("power_mw", before["figures"]["power_mw"], after["figures"]["power_mw"])
    add("allowance", before["allowance_mw"], after["allowance_mw"])
    add("goal figure", before["figures"]["power_mw"] - before["goal_offset"],
        after["figures"]["power_mw"] - after["goal_offset"])
    add("workload power", before["workload_mw"], after["workload_mw"])
    add("clock (sign-off)", before["figures"]["clock_power_mw"], after["figures"]["clock_power_mw"])
    add("sequential (sign-off)", before["figures"]["sequential_power_mw"], after["figures"]["sequential_power_mw"])
    add("combinational (sign-off)", before["figures"]["combinational_power_mw"],
        after["figures"]["combinational_power_mw"])
    first, second = groups_of(before), groups_of(after)
    for label in sorted(set(first) | set(second)):
        one, two = first.get(label, []), second.get(label, [])
        add(f"macros, {label}", sum(e["total"] for e in one), sum(e["total"] for e in two))
        add(f"macros, {label}, clock pins", sum(e["clock"] for e in one), sum(e["clock"] for e in two))
    add("macros, all", sum(e["total"] for e in before["macros"]), sum(e["total"] for e in after["macros"]))
    add("leakage (within the above)", before["figures"]["leakage_power_mw"], after["figures"]["leakage_power_mw"])
    add("estimate with gated macro clocks", before["estimate_mw"], after["estimate_mw"])
    out.append(table(["figure", "before mW", "after mW", "change mW"], rows))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    single = sub.add_parser("report")
    single.add_argument("--folder", required=True)
    single.add_argument("--config")
    single.add_argument("--allowance", action="append", default=[])
    single.add_argument("--def", dest="layout")
    single.add_argument("--lib", action="append", default=[])
    single.add_argument("--out", required=True)
    pair = sub.add_parser("compare")
    for side in ("before", "after"):
        pair.add_argument(f"--{side}", required=True)
        pair.add_argument(f"--{side}-config")
        pair.add_argument(f"--{side}-allowance", action="append", default=[])
    pair.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "report":
            result = breakdown(args.folder, read_allowance(args.config, args.allowance), args.layout,
                               args.lib or None)
            result["goal_offset"] = goal_offset(args.config)
            text = report(result)
        else:
            results = [breakdown(getattr(args, side), read_allowance(getattr(args, f"{side}_config"),
                                                                     getattr(args, f"{side}_allowance")))
                       for side in ("before", "after")]
            for side, result in zip(("before", "after"), results):
                result["goal_offset"] = goal_offset(getattr(args, f"{side}_config"))
            text = compare(*results)
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
