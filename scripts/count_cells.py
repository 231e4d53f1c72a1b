#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

VTS = ["R", "L", "SL"]
GROUPS = ["flop", "latch", "clock gate", "clock buffer", "hold buffer", "buffer", "inverter", "tie", "logic"]


class LefLibrary:
    def __init__(self, paths):
        self.cells = {}
        self.sites = {}
        for path in paths:
            current = None
            site = None
            pin = None
            for line in gate_netlist.read_text(path).splitlines():
                words = [word for word in line.split() if word != ";"]
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"class": "", "area": 0.0, "pins": {}}
                    self.cells[words[1]] = current
                    site = None
                elif words[0] == "SITE" and current is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    self.sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and not current["class"]:
                    current["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    current["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] in self.cells:
                    current = None
        if not self.cells:
            raise gate_netlist.NetlistError("no cells in the LEF files given")

    def cell(self, master):
        if master not in self.cells:
            raise gate_netlist.NetlistError(f"no LEF view of {master}")
        return self.cells[master]

    def pins(self, master):
        return self.cell(master)["pins"]


# clock network: buffers, inverters and gates reached from the clock port, and
# the nearest enable gate above each flop (None for the divider or no gate)
def clock_network(design, loads, clock_port, divider):
    clock_cells = set()
    flop_gates = {}
    pending = [(design.resolve(clock_port), None)]
    while pending:
        net, gate = pending.pop()
        for name, pin in loads.get(net, []):
            if name is None or name in clock_cells:
                continue
            master, pins = design.instances[name]
            base, _ = gate_netlist.split_vt(master)
            if re.match(r"(SDF|DFF)", base) and pin == "CLK":
                flop_gates[name] = gate
                continue
            if re.match(r"(BUF|HB|INV|CKINV)", base) and pin == "A":
                output = pins.get("Y")
                below = gate
            elif base.startswith("ICG") and pin == "CLK":
                output = pins.get("GCLK")
                below = gate if fnmatch.fnmatchcase(name, divider) else name
            else:
                continue
            clock_cells.add(name)
            if output is not None:
                pending.append((design.resolve(output), below))
    return clock_cells, flop_gates


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def classify(design, library, clock_port, divider):
    _, loads = gate_netlist.connectivity(design, library)
    clock_cells, flop_gates = clock_network(design, loads, clock_port, divider)

    groups = {}
    for name, (master, _) in design.instances.items():
        kind = library.cell(master)["class"]
        base, vt = gate_netlist.split_vt(master)
        if kind.startswith("BLOCK"):
            group = "macro"
        elif kind in ("CORE WELLTAP", "CORE SPACER"):
            group = "physical"
        elif vt is None:
            raise gate_netlist.NetlistError(f"{name}: cell {master} has no threshold voltage in its name")
        elif re.match(r"(SDF|DFF)", base):
            group = "flop"
        elif re.match(r"(DLL|DHL)", base):
            group = "latch"
        elif base.startswith("ICG"):
            group = "clock gate"
        elif name in clock_cells:
            group = "clock buffer"
        elif base.startswith("HB") or (base.startswith("BUF") and name.startswith("hold")):
            group = "hold buffer"
        elif base.startswith("BUF"):
            group = "buffer"
        elif re.match(r"(INV|CKINV)", base):
            group = "inverter"
        elif kind.startswith("CORE TIE"):
            group = "tie"
        else:
            group = "logic"
        groups[name] = (group, vt)
    return groups, flop_gates


def core_area(design, library):
    if not design.rows:
        raise gate_netlist.NetlistError(f"{design.path} has no rows")
    low_x = low_y = None
    high_x = high_y = None
    for site, x, y, across, up, step_x, step_y in design.rows:
        if site not in library.sites:
            raise gate_netlist.NetlistError(f"no LEF view of site {site}")
        site_width, site_height = library.sites[site]
        width = step_x * (across - 1) + round(site_width * design.units)
        height = step_y * (up - 1) + round(site_height * design.units)
        low_x = x if low_x is None else min(low_x, x)
        low_y = y if low_y is None else min(low_y, y)
        high_x = x + width if high_x is None else max(high_x, x + width)
        high_y = y + height if high_y is None else max(high_y, y + height)
    return (high_x - low_x) * (high_y - low_y) / design.units ** 2


def main():
    parser = argparse.ArgumentParser(description="cells by threshold voltage and type, SLVT share and utilization")
    parser.add_argument("--design", required=True, help="netlist (.v) or layout (.def)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", help="layout (.def) whose rows give the core, if --design is a netlist")
    parser.add_argument("--synth-netlist", help="synthesis netlist, for the starting utilization")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--divider", default="u_clock_gen.*", help="the clock divider's gate, which gates no flop itself")
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    parser.add_argument("--start-target", type=float, default=48.0)
    parser.add_argument("--start-tolerance", type=float, default=0.5)
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        library = LefLibrary(args.lef)
        design = gate_netlist.read_design(args.design)
        groups, flop_gates = classify(design, library, args.clock, args.divider)
        core = None
        if args.core or isinstance(design, gate_netlist.DefDesign):
            core_design = design if isinstance(design, gate_netlist.DefDesign) else gate_netlist.DefDesign(args.core)
            core = core_area(core_design, library)
    except (gate_netlist.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # counts and areas by group and threshold voltage
    counts = {group: {vt: 0 for vt in VTS} for group in GROUPS}
    areas = {group: 0.0 for group in GROUPS + ["macro", "physical"]}
    others = {"macro": 0, "physical": 0}
    for name, (group, vt) in groups.items():
        areas[group] += library.cell(design.instances[name][0])["area"]
        if group in others:
            others[group] += 1
        else:
            counts[group][vt] += 1
    total = {vt: sum(counts[group][vt] for group in GROUPS) for vt in VTS}
    cells = sum(total.values())
    if cells == 0:
        print(f"FAIL no standard cells in {args.design}")
        return 1

    say(f"{design.name} from {args.design}")
    say(f"{'group':<14}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'all':>8}{'area um2':>11}")
    for group in GROUPS:
        row = counts[group]
        say(f"{group:<14}{row['R']:>8}{row['L']:>8}{row['SL']:>8}{sum(row.values()):>8}{areas[group]:>11.1f}")
    cell_area = sum(areas[group] for group in GROUPS)
    say(f"{'all cells':<14}{total['R']:>8}{total['L']:>8}{total['SL']:>8}{cells:>8}{cell_area:>11.1f}")
    say(f"{'share':<14}" + "".join(f"{100.0 * total[vt] / cells:>7.1f}%" for vt in VTS))
    say(f"not counted: {others['macro']} macros ({areas['macro']:.1f} um2), "
        f"{others['physical']} taps, fill and decap cells ({areas['physical']:.1f} um2)")

    # clock gates, and flops behind an enable gate or not, by unit
    units = {}
    unreached = []
    for name, (group, _) in groups.items():
        if group not in ("flop", "clock gate"):
            continue
        row = units.setdefault(unit_of(name), {"gates": 0, "gated": 0, "ungated": 0})
        if group == "clock gate":
            row["gates"] += 1
        elif name not in flop_gates:
            unreached.append(name)
        else:
            row["ungated" if flop_gates[name] is None else "gated"] += 1
    say()
    say(f"{'unit':<24}{'gates':>7}{'gated':>8}{'ungated':>9}{'gated %':>9}")
    for unit in sorted(units, key=lambda unit: (unit == "(top)", unit)):
        row = units[unit]
        flops = row["gated"] + row["ungated"]
        share = f"{100.0 * row['gated'] / flops:.1f}" if flops else "-"
        say(f"{unit:<24}{row['gates']:>7}{row['gated']:>8}{row['ungated']:>9}{share:>9}")
    gates = sum(row["gates"] for row in units.values())
    gated = sum(row["gated"] for row in units.values())
    flops = gated + sum(row["ungated"] for row in units.values())
    say(f"{'all':<24}{gates:>7}{gated:>8}{flops - gated:>9}"
        + (f"{100.0 * gated / flops:>9.1f}" if flops else f"{'-':>9}"))
    say(f"gated share of all flops {100.0 * gated / flops:.1f} %" if flops else "no flops")
    say(f"the divider ({args.divider}) counts as a gate, and a flop behind it alone as ungated")
    say()

    # gates that clock macros alone, and spare cells by place
    _, loads = gate_netlist.connectivity(design, library)
    macro_gates = {}
    for name, (group, _) in groups.items():
        if group != "clock gate":
            continue
        master, pins = design.instances[name]
        sinks = loads.get(design.resolve(pins["GCLK"]), []) if "GCLK" in pins else []
        if sinks and all(inst is not None and groups[inst][0] == "macro" for inst, _ in sinks):
            macro_gates[name] = master
    masters = {}
    for master in macro_gates.values():
        masters[master] = masters.get(master, 0) + 1
    say(f"gates on macro clock pins: {len(macro_gates)}"
        + "".join(f", {count} {master}" for master, count in sorted(masters.items())))
    places = {}
    for name, (group, _) in groups.items():
        match = re.match(r"spare_(lockup|.+?)(_axi)?(_flop\w*|_\d\w*)?$", name)
        if not match:
            continue
        kind = {"flop": "axi flops" if match.group(2) else "flops", "latch": "latches", "tie": "ties"}.get(group, "gates")
        row = places.setdefault(match.group(1), {"gates": 0, "flops": 0, "axi flops": 0, "latches": 0, "ties": 0})
        row[kind] += 1
    if places:
        say(f"{'spares':<24}{'gates':>7}{'flops':>7}{'axi flops':>11}{'latches':>9}{'ties':>6}")
        for place in sorted(places, key=lambda place: (place == "lockup", place)):
            row = places[place]
            say(f"{place:<24}{row['gates']:>7}{row['flops']:>7}{row['axi flops']:>11}{row['latches']:>9}{row['ties']:>6}")
    if unreached:
        failures.append(f"no path from {args.clock} through buffers, inverters and clock gates to "
                        f"{len(unreached)} flops, such as {sorted(unreached)[0]}")
    say()

    slvt = 100.0 * total["SL"] / cells
    if slvt > args.slvt_limit:
        failures.append(f"SLVT share {slvt:.1f} % is above the limit of {args.slvt_limit:g} %")
    else:
        say(f"pass: SLVT share {slvt:.1f} % within the limit of {args.slvt_limit:g} %")

    # utilization on the core, now and at the start with the scan flops swapped in
    if core is not None:
        say(f"core {core:.1f} um2, utilization {100.0 * (cell_area + areas['macro']) / core:.2f} % "
            f"with the cells counted above and the macros")
    if args.synth_netlist:
        if core is None:
            failures.append("the starting utilization needs the core, from --core or a layout")
        else:
            try:
                synthesized = gate_netlist.Netlist(args.synth_netlist)
                start_area = 0.0
                for master, _ in synthesized.instances.values():
                    scan_twin = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)
                    start_area += library.cell(scan_twin)["area"]
            except (gate_netlist.NetlistError, OSError) as error:
                print(f"FAIL {error}")
                return 1
            start = 100.0 * start_area / core
            text = (f"starting utilization {start:.2f} % ({start_area:.1f} um2 with scan flops and macros), "
                    f"target {args.start_target:g} %")
            if abs(start - args.start_target) > args.start_tolerance:
                failures.append(f"{text}, more than {args.start_tolerance:g} points off")
            else:
                say(f"pass: {text}")

    for failure in failures:
        say(f"FAIL {failure}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
