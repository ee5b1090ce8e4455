#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units
from power_units import Failure, fail

# UNITS
# The units of the power grouping, so that both tables read alike. At the top the combined add and the
# peak scan are split out of their units, since they are timed apart. Clock gates outside a unit end
# paths of their own, and every register that no rule names is counted as other and listed.
OTHER = "other"
SRAMS = "SRAM macros"
PARTITIONS = "partitions"
PORTS = "ports"
PARTITION_PINS = "partition pins"


def unit_rules(level):
    if level == "rach_part":
        rules = list(power_units.PART_UNITS)
    else:
        rules = []
        for unit, pattern in power_units.TOP_UNITS:
            if unit == "chain pipes":
                rules.append(("combined add", r"u_chain_pipe\.sum_"))
            if unit == "peak logic":
                rules += [("peak scan", r"u_cfar\.u_scan\."), ("peak interpolation", r"u_cfar\.u_interp\.")]
                continue
            rules.append((unit, pattern))
    rules += [("clock gates", r"u_\w+_gate\."), (OTHER, r"")]
    return [(unit, re.compile(pattern)) for unit, pattern in rules]


def scope_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(level)"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SESSION FILES
def read_table(path, header):
    rows = []
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: unexpected header {first}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields")
            rows.append(fields)
    return rows


def read_summary(path):
    figures = {}
    with open(path) as table:
        for line in table:
            key, _, value = line.rstrip("\n").partition("\t")
            figures[key] = value
    for key in ("level", "database", "constraints", "clocks", "clock_ports", "clk_period_ps", "setup_corner",
                "power_corner", "power_activity", "power_duty", "worst_slack_ps", "failing_endpoints",
                "timer_tns_ps", "instances"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_masters(path):
    cells = {}
    sequential = {}
    for master, kind, pins in read_table(path, ["master", "kind", "pins"]):
        spec = {}
        for pin in pins.split():
            name, direction, clock = pin.rsplit(":", 2)
            spec[name] = {"direction": direction, "clock": clock == "1"}
            if "[" in name:
                spec.setdefault(name.split("[")[0], spec[name])
        cells[master] = {"class": "BLOCK" if kind in ("macro", "block") else "CORE", "pins": spec,
                         "block": kind == "block"}
        if kind in ("register", "clock gate"):
            sequential[master] = kind
    return cells, sequential


# The session's netlist drives some output ports through assignments, which the power grouping's reader does
# not take. Ports are no units, so each assignment to a port is dropped before the netlist is read.
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    assign = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=[^;]*;", re.M)
    targets = [target.lstrip("\\") for target in assign.findall(text)]
    with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
        copy.write(assign.sub("", text))
        copy.flush()
        instances, ports = power_units.read_netlist(copy.name)
    inner = [target for target in targets if target not in ports]
    if inner:
        fail(f"{path} assigns {len(inner)} nets that are no ports, for example {inner[0]}")
    return instances, ports


def read_power(path):
    with open(path) as handle:
        rows = json.load(handle)
    power = {}
    for row in rows:
        power[unescape(row["name"])] = row["total"]
    if not power:
        fail(f"{path} has no instances")
    return power


# PATH KINDS
# A path starts at an input (in), a register or clock gate (reg), an SRAM output (mem) or a partition output
# (part), and ends at a register (reg), a clock gate enable (gate), an SRAM input (mem), a partition input
# (part) or an output (out).
START_KIND = {"register": "reg", "clock gate": "reg", "macro": "mem", "block": "part"}
END_KIND = {"register": "reg", "clock gate": "gate", "macro": "mem", "block": "part"}


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def end_unit(start, start_kind, stop, stop_kind, unit_of):
    if stop_kind in ("reg", "gate", "mem"):
        return unit_of(stop)
    if start_kind in ("reg", "mem"):
        return unit_of(start)
    return PARTITION_PINS if "part" in (start_kind, stop_kind) else PORTS


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Failing setup endpoints of one database by unit and kind")
    parser.add_argument("session", help="folder that the layout session wrote")
    parser.add_argument("--stage", default="", help="name of the stage in the title")
    args = parser.parse_args()
    folder = args.session

    try:
        figures = read_summary(os.path.join(folder, "summary.tsv"))
        level = figures["level"]
        if level not in ("rach_part", "rach_top"):
            fail(f"unknown level {level}")
        rules = unit_rules(level)
        cells, sequential = read_masters(os.path.join(folder, "masters.tsv"))
        instances, ports = read_netlist(os.path.join(folder, "netlist.v"))
        areas = {unescape(name): (master, float(area))
                 for name, master, area in read_table(os.path.join(folder, "cells.tsv"),
                                                      ["instance", "master", "area_um2"])}
        power = read_power(os.path.join(folder, "power.json"))
        endpoints = read_table(os.path.join(folder, "endpoints.tsv"),
                               ["slack_ps", "startpoint", "endpoint", "start_clock", "end_clock", "depth"])

        # EVERY INSTANCE ONCE
        for label, table in (("area", areas), ("power", power)):
            missing = [name for name in instances if name not in table]
            if missing:
                fail(f"{len(missing)} netlist instances have no {label} row, for example {missing[0]}")
        extra = [name for name in areas if name not in instances]
        if extra:
            fail(f"{len(extra)} database instances are not in the netlist, for example {extra[0]}")
        for name, (master, _) in instances.items():
            if areas[name][0] != master:
                fail(f"{name} is {master} in the netlist and {areas[name][0]} in the database")
        if len(instances) != int(figures["instances"]):
            fail(f"the netlist holds {len(instances)} instances and the database {figures['instances']}")

        design = power_units.Design(instances, ports, cells, sequential)
        design.trace_clocks(figures["clock_ports"].split(","))
        shares, walks = power_units.attribute(design, rules)

        # A path's end or start takes the unit of its register, macro or clock gate by name, and a
        # combinational pin the unit that holds most of its cell. Named cells that no rule takes are listed
        # by the scope of their name.
        named_kinds = ("register", "macro", "clock gate")
        others = defaultdict(lambda: {"instances": 0, "endpoints": 0, "names": []})
        for name, kind in design.kind.items():
            if kind in named_kinds and power_units.unit_of(name, rules) == OTHER:
                entry = others[scope_of(name)]
                entry["instances"] += 1
                if len(entry["names"]) < 3:
                    entry["names"].append(name)

        def unit_of(name):
            if design.kind[name] in named_kinds:
                return power_units.unit_of(name, rules)
            share = shares.get(name)
            return max(share, key=share.get) if share else power_units.BLOCK_PINS

        # AREA AND POWER BY UNIT
        area = defaultdict(float)
        watts = defaultdict(float)
        for name, kind in design.kind.items():
            share = shares[name]
            if kind == "macro":
                share = {SRAMS: 1.0}
            elif kind == "block":
                share = {PARTITIONS: 1.0}
            elif share is None:
                share = {power_units.BLOCK_PINS: 1.0}
            for unit, fraction in share.items():
                area[unit] += areas[name][1] * fraction
                watts[unit] += power[name] * fraction

        # ENDPOINTS BY UNIT AND KIND
        rows = {}
        paths = []
        for slack, start, stop, start_clock, end_clock, depth in endpoints:
            slack = float(slack)
            if slack >= 0.0:
                fail(f"endpoint {stop} is listed as failing with {slack} ps")
            start_inst = instance_of(start)
            stop_inst = instance_of(stop)
            for inst in (start_inst, stop_inst):
                if inst is not None and inst not in design.kind:
                    fail(f"path pin of {inst}, which the netlist lacks")
            start_kind = START_KIND.get(design.kind[start_inst], "pin") if start_inst else "in"
            stop_kind = END_KIND.get(design.kind[stop_inst], "pin") if stop_inst else "out"
            kind = f"{start_kind}-{stop_kind}"
            unit = end_unit(start_inst, start_kind, stop_inst, stop_kind, unit_of)
            if start_kind in ("reg", "mem"):
                source = unit_of(start_inst)
            else:
                source = PARTITION_PINS if start_kind == "part" else PORTS
            row = rows.setdefault((unit, kind, source), {"worst": slack, "count": 0, "tns": 0.0,
                                                         "depth": int(depth), "path": (start, stop, start_clock,
                                                                                       end_clock)})
            row["count"] += 1
            row["tns"] += slack
            if slack < row["worst"]:
                row.update(worst=slack, depth=int(depth), path=(start, stop, start_clock, end_clock))
            paths.append((slack, kind, int(depth), start, stop))
            for inst in {start_inst, stop_inst} - {None}:
                if design.kind[inst] in named_kinds and unit_of(inst) == OTHER:
                    others[scope_of(inst)]["endpoints"] += 1
        if not endpoints and float(figures["worst_slack_ps"]) < 0.0:
            fail("the worst slack is negative but no failing endpoint was written")
        if len(endpoints) != int(figures["failing_endpoints"]):
            fail(f"{len(endpoints)} endpoint rows against {figures['failing_endpoints']} found by the session")
        total = sum(slack for slack, *_ in paths)
        if abs(total - float(figures["timer_tns_ps"])) > 0.01 * len(paths) + 0.01:
            fail(f"the endpoints add up to {total:.3f} ps and the timer's total negative slack is "
                 f"{figures['timer_tns_ps']} ps")

        report(args, figures, rows, paths, area, watts, others, walks, rules)
    except Failure as failure:
        print(f"timing units: FAIL, {failure}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"timing units: FAIL, {error}")
        return 1
    return 0


def report(args, figures, rows, paths, area, watts, others, walks, rules):
    level = figures["level"]
    stage = args.stage or os.path.basename(figures["database"]).rsplit(".", 1)[0]
    failing = len(paths)
    tns = sum(slack for slack, *_ in paths)
    wns = min((slack for slack, *_ in paths), default=0.0)
    print(f"TIMING BY UNIT AND KIND: {level} at {stage}")
    print()
    print(f"Database     {figures['database']} ({figures['instances']} instances)")
    print(f"Constraints  {figures['constraints']}, clk {float(figures['clk_period_ps']):.0f} ps, "
          f"{figures['clocks']} clocks, parasitics estimated from placement")
    print(f"Setup        {figures['setup_corner']} corner, one worst path for each failing endpoint")
    print("Area         cell outlines; a combinational cell is shared over the units that it drives, or that")
    print("             drive it where it drives only ports, as in the power grouping")
    print(f"Power        {figures['power_corner']} corner, every pin off the clock network at "
          f"{figures['power_activity']} toggles a clk cycle and duty {figures['power_duty']},")
    print("             clocks at their rate; this ranks the units and is no workload figure")
    print()
    print(f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} failing endpoints "
          f"(worst slack of the level {float(figures['worst_slack_ps']):.1f} ps, "
          f"the timer's TNS {float(figures['timer_tns_ps']):.1f} ps)")
    print()

    # UNIT AND KIND ROWS
    # Each unit's area and power stand on its first row; a unit without failing endpoints gets one row.
    unit_order = [unit for unit, _ in rules]
    extra_units = [SRAMS, PARTITIONS, power_units.BLOCK_PINS, power_units.CLOCK_TREE, power_units.PHYSICAL,
                   PORTS, PARTITION_PINS]
    units = [unit for unit in dict.fromkeys(unit_order + extra_units)
             if unit in area or any(key[0] == unit for key in rows)]
    worst_of = {unit: min((row["worst"] for key, row in rows.items() if key[0] == unit), default=None)
                for unit in units}
    units.sort(key=lambda unit: (worst_of[unit] is None, worst_of[unit] or 0.0, unit_order.index(unit)
                                 if unit in unit_order else len(unit_order)))
    header = f"{'unit':<30} {'kind':<9} {'from':<30} {'worst ps':>9} {'failing':>8} {'TNS ps':>10} " \
             f"{'depth':>5} {'area um2':>10} {'power mW':>9}"
    print(header)
    print("-" * len(header))
    for unit in units:
        keys = sorted((key for key in rows if key[0] == unit), key=lambda key: rows[key]["worst"])
        unit_area = f"{area[unit]:10.1f}" if unit in area else f"{'-':>10}"
        unit_power = f"{1e3 * watts[unit]:9.3f}" if unit in watts and unit != PARTITIONS else f"{'-':>9}"
        if not keys:
            print(f"{unit:<30} {'-':<9} {'-':<30} {'-':>9} {0:>8} {'-':>10} {'-':>5} {unit_area} {unit_power}")
            continue
        for index, key in enumerate(keys):
            row = rows[key]
            shown_area, shown_power = (unit_area, unit_power) if index == 0 else (f"{'':>10}", f"{'':>9}")
            line = f"{unit if index == 0 else '':<30} {key[1]:<9} {key[2]:<30} {row['worst']:9.1f} " \
                   f"{row['count']:8d} {row['tns']:10.1f} {row['depth']:5d} {shown_area} {shown_power}"
            print(line.rstrip())
    print("-" * len(header))
    cell_units = [unit for unit in area if unit not in (SRAMS, PARTITIONS, power_units.PHYSICAL)]
    print(f"{'standard cells':<30} {'':<9} {'':<30} {wns:9.1f} {failing:8d} {tns:10.1f} {'':>5} "
          f"{sum(area[unit] for unit in cell_units):10.1f} {1e3 * sum(watts[unit] for unit in cell_units):9.3f}")
    print()
    print("Kinds run from the start to the end: in and out are the level's ports, reg a register or clock gate,")
    print("mem an SRAM (mem-reg is a read from its clock, reg-mem a path into its pins), gate a clock gate enable")
    print("and part a partition pin. A row's unit is that of its end, or of its start where the end is a port or")
    print("partition, and from is the unit that its paths start in. Depth counts the cells on the row's worst")
    print("path between the launching and the capturing instance.")
    print()

    # WORST PATHS
    print("Worst five endpoints")
    for slack, kind, depth, start, stop in paths[:5]:
        print(f"  {slack:8.1f} ps  {kind:<9} depth {depth:3d}  {start} -> {stop}")
    if not paths:
        print("  none")
    print()
    print("Worst path of each row")
    for key in sorted(rows, key=lambda key: rows[key]["worst"]):
        start, stop, start_clock, end_clock = rows[key]["path"]
        clocks = start_clock if start_clock == end_clock else f"{start_clock} to {end_clock}"
        print(f"  {key[0]}, {key[1]} from {key[2]}: {rows[key]['worst']:.1f} ps  {start} -> {stop} ({clocks})")
    print()

    # NAMES WITHOUT A UNIT
    print("Registers and macros that no unit names (counted as other)")
    for scope, entry in sorted(others.items()):
        print(f"  {scope}: {entry['instances']} instances, on {entry['endpoints']} failing paths "
              f"({', '.join(entry['names'])}{', ...' if entry['instances'] > len(entry['names']) else ''})")
    if not others:
        print("  none")
    print()
    print("Attribution: " + ", ".join(f"{count} {walk}" for walk, count in sorted(walks.items())))


if __name__ == "__main__":
    sys.exit(main())
