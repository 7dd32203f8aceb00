#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  Power by group, unit and clock gate
# ==========================================================================
"""Print reStructuredText tables of one sign-off power run: power by
group, by unit, the macros in three parts, and clock gating by unit.

Reads the run's report.json, power/instances.tsv, activity/activity.tcl and
layout/final.v. Logic cells are given to the unit of the registers that
they feed, nearest first; cells that feed no register data pin (scan
enable buffers, ties, output buffers) are counted as "other".
"""

import argparse
import collections
import json
import re
import sys

FIXED_MW = {"fakeram7_128x64": 2.0, "fakeram_256x128": 4.5}
CLOCK_PIN_PJ = {"fakeram7_128x64": 1.345, "fakeram_256x128": 1.345}
GROUPS = ["internal", "switching", "leakage", "clock", "sequential",
          "combinational", "macro"]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def read_netlist(path):
    text = open(path).read()
    instances = {}
    loads = collections.defaultdict(list)
    drivers = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in cell.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {p.group(1): p.group(2).lstrip("\\") for p in pin.finditer(body)}
        instances[name] = (master, pins)
        for pin_name, net in pins.items():
            if pin_name in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin_name.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))
    return instances, loads, drivers


def unit_of(name):
    name = name.lstrip("\\")
    first = re.split(r"\.", name)[0]
    match = re.match(r"g_lane\[(\d+)\]", first)
    if match:
        return "lane"
    match = re.match(r"g_bank\[(\d+)\]", first)
    if match:
        return "bank read"
    if re.match(r"u_bank_\d+$", first):
        return "table SRAM"
    if re.match(r"u_codebook_\d+$", first):
        return "codebook SRAM"
    if re.match(r"u_distance_\d+$", first):
        return "distance units"
    if re.match(r"u_slice_\d+$", first):
        return "slices"
    if first.startswith("u_") and "." in name:
        return first[2:].replace("_", " ")
    if "." not in name and re.match(r"[a-z]", name) and not re.match(r"(clk|hold|_|TAP|FILLER|PHY|input|output)", name):
        return "top registers"
    return None


def kind_of(name, master):
    if master.startswith(("fakeram", "pqs_slice")):
        return "macro"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    if name.startswith(("clkbuf", "clkload")) or name.endswith("_clock_leaf"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold"
    if master.startswith(("FILLER", "TAP", "DECAP")):
        return "fill"
    return "logic"


def assign_logic(instances, loads, drivers, kinds):
    """Units of logic cells, by a search back from register data pins."""
    owner = {}
    frontier = collections.deque()
    for name, (master, pins) in instances.items():
        if kinds[name] not in ("flop", "macro", "clock gate"):
            continue
        unit = unit_of(name)
        if kinds[name] == "clock gate":
            unit = None
        if unit is None:
            continue
        for pin_name, net in pins.items():
            if pin_name in ("D",) or (kinds[name] == "macro" and pin_name.endswith("_in") or pin_name.startswith(("addr_in", "wd_in"))):
                frontier.append((net, unit))
    while frontier:
        net, unit = frontier.popleft()
        driver = drivers.get(net)
        if driver is None or driver in owner or kinds.get(driver) != "logic":
            continue
        owner[driver] = unit
        for pin_name, input_net in instances[driver][1].items():
            if input_net != net:
                frontier.append((input_net, unit))
    return owner


def gate_sinks(instances, loads, net, depth=0):
    sinks = []
    for name, pin_name in loads.get(net, []):
        master = instances[name][0]
        if master.startswith("BUF") and depth < 8:
            sinks += gate_sinks(instances, loads, instances[name][1]["Y"], depth + 1)
        else:
            sinks.append(name)
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    instances, loads, drivers = read_netlist(f"{args.run}/layout/final.v")
    clock_rate = max(activity.get("core_clk", 0), 1.0)

    power = {}
    for index, line in enumerate(open(f"{args.run}/power/instances.tsv")):
        if index == 0:
            continue
        name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        power[name] = (master, float(internal), float(switching), float(leakage), float(total))
    missing = [name for name in power if name not in instances and not power[name][0].startswith(("FILLER", "TAP", "DECAP"))]
    if missing:
        sys.exit(f"power_breakdown: FAIL {len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    kinds = {name: kind_of(name, power[name][0]) for name in power}
    owner = assign_logic(instances, loads, drivers, kinds)

    print(f"Groups, in mW, as sign-off reports them{args.title}:")
    print()
    print("==================  ========")
    print("Group               mW")
    print("==================  ========")
    print(f"{'total':18s}  {figures['power_mw']:8.2f}")
    for group in GROUPS:
        print(f"{group:18s}  {figures[group + '_power_mw']:8.2f}")
    print("==================  ========")
    print()

    fixed = 0.0
    clock_pins = 0.0
    macro_rest = 0.0
    blocks = 0.0
    for name, (master, internal, switching, leakage, total) in power.items():
        if master in FIXED_MW:
            fixed += FIXED_MW[master]
            pin_mw = CLOCK_PIN_PJ[master] * activity.get(f"{name}.clk", 0.0) * 1e-9
            clock_pins += pin_mw
            macro_rest += total * 1e3 - pin_mw
        elif master.startswith("pqs_slice"):
            blocks += 1
    print("Macros in three parts, in mW:")
    print()
    print("==============================  ========")
    print("Part                            mW")
    print("==============================  ========")
    if blocks:
        slice_mw = figures["macro_power_mw"] - fixed - clock_pins - macro_rest
        print(f"{'slices, their own runs':30s}  {slice_mw:8.2f}")
    print(f"{'fixed per macro':30s}  {fixed:8.2f}")
    print(f"{'macro clock pins':30s}  {clock_pins:8.2f}")
    print(f"{'macro leakage and other pins':30s}  {macro_rest:8.2f}")
    print("==============================  ========")
    print()

    units = collections.defaultdict(lambda: collections.Counter())
    for name, (master, internal, switching, leakage, total) in power.items():
        kind = kinds[name]
        if kind == "fill":
            continue
        if kind in ("clock tree", "hold"):
            unit = kind
        elif kind == "logic":
            unit = owner.get(name, "other")
        elif kind == "clock gate":
            sinks = gate_sinks(instances, loads, instances[name][1].get("GCLK", ""))
            sink_units = collections.Counter(unit_of(sink) for sink in sinks)
            unit = sink_units.most_common(1)[0][0] if sink_units else "other"
            unit = unit or "other"
        else:
            unit = unit_of(name) or "other"
        units[unit]["cells"] += 1
        units[unit][kind] += total * 1e3
        units[unit]["total"] += total * 1e3
    print("Power by unit, in mW, without the fixed macro power:")
    print()
    print("====================  ======  ========  ========  ========  ========  ========  ========")
    print("Unit                  Cells   Flops     Gates     Logic     Tree      Macros    Total")
    print("====================  ======  ========  ========  ========  ========  ========  ========")
    for unit, counts in sorted(units.items(), key=lambda item: -item[1]["total"]):
        tree = counts["clock tree"] + counts["hold"]
        print(f"{unit:20s}  {counts['cells']:6d}  {counts['flop']:8.3f}  {counts['clock gate']:8.3f}  "
              f"{counts['logic']:8.3f}  {tree:8.3f}  {counts['macro']:8.3f}  {counts['total']:8.3f}")
    print("====================  ======  ========  ========  ========  ========  ========  ========")
    print()

    gating = collections.defaultdict(lambda: {"gated": 0, "free": 0, "gates": 0, "rates": []})
    for name, (master, pins) in instances.items():
        if kinds.get(name) == "flop":
            rate = activity.get(f"{name}.CLK")
            if rate is None:
                sys.exit(f"power_breakdown: FAIL no activity on {name}.CLK")
            unit = unit_of(name) or "other"
            free = any(rate > 0.99 * activity.get(port, 0.0) > 0 for port in ("core_clk", "fabric_clk"))
            gating[unit]["free" if free else "gated"] += 1
        elif kinds.get(name) == "clock gate":
            sinks = gate_sinks(instances, loads, pins.get("GCLK", ""))
            sink_units = collections.Counter(unit_of(sink) or "other" for sink in sinks)
            unit = sink_units.most_common(1)[0][0] if sink_units else "other"
            rate = activity.get(f"{name}.GCLK")
            source = activity.get(f"{name}.CLK")
            if rate is None or not source:
                sys.exit(f"power_breakdown: FAIL no activity on {name}.GCLK or {name}.CLK")
            gating[unit]["gates"] += 1
            gating[unit]["rates"].append(rate / source)
    print("Clock gating by unit over the workload window. A gate's enable rate is")
    print("the share of cycles in which its gated clock pulses:")
    print()
    print("====================  ======  ======  ======  ======================")
    print("Unit                  Gated   Free    Gates   Enable rate (min/mean/max)")
    print("====================  ======  ======  ======  ======================")
    for unit, entry in sorted(gating.items()):
        rates = entry["rates"]
        spread = f"{min(rates):.2f} / {sum(rates) / len(rates):.2f} / {max(rates):.2f}" if rates else "\\-"
        print(f"{unit:20s}  {entry['gated']:6d}  {entry['free']:6d}  {entry['gates']:6d}  {spread}")
    print("====================  ======  ======  ======  ======================")


if __name__ == "__main__":
    main()
