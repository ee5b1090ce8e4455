#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import time
import tomllib
from collections import defaultdict

# UNITS
# Registers and macros are named by their RTL path, so a unit is a list of name patterns, tried in order.
# The carry-save stages are the pair reductions (stage 2) and the sum of the partial squares (stage 5). The
# final add is the magnitude (stage 3), whose registers are the copies of its thirds in the square units.
PART_UNITS = [
    ("staging", r"u_staging\."),
    ("sequence signs", r"u_signs\.|g_engine\[\d+\]\.lane_negate_"),
    ("engine tap adders", r"g_engine\[\d+\]\.u_engine\.u_(real|imag)_tree\."),
    ("engine carry-save stages", r"g_engine\[\d+\]\.u_engine\.u_((real|imag)_pair|square_pair)\."),
    ("engine final add", r"g_engine\[\d+\]\.u_engine\.u_(real|imag)_square\.(square|upper|lower|outer)_(high|middle|low)\["),
    ("engine squarers", r"g_engine\[\d+\]\.u_engine\.u_(real|imag)_square\."),
    ("engine energy", r"g_engine\[\d+\]\.(u_engine\.energy\[|g_sometimes_live\.)"),
    ("neighbour add", r"u_neighbor_add\."),
    ("writer", r"u_writer\."),
    ("memories", r"g_memory\[\d+\]\.|memory_(enable|write)\[|read_(word|done)\["),
    ("search control", r"u_control\."),
]

# The window queues inside the CFAR hold the descriptors of searched windows for the result assembly, so
# they stay with the CFAR. The queues are those of the descriptor and result ports.
TOP_UNITS = [
    ("stream slices", r"u_slice\d\."),
    ("resets", r"u_reset_sync\.|u_arm_reset_sync\.|u_reset_pipe\."),
    ("search control", r"u_search_scheduler\."),
    ("chain pipes", r"u_chain_pipe\."),
    ("energy store", r"u_cfar\.u_store\."),
    ("noise mean", r"u_cfar\.u_noise\."),
    ("peak logic", r"u_cfar\.u_(scan|interp)\."),
    ("CFAR", r"u_cfar\."),
    ("queues", r"u_desc_queue\.|u_result_queue\."),
    ("register bridge and file", r"u_reg_bridge\.|u_regfile\."),
]

CLOCK_TREE = "clock tree"
PHYSICAL = "fill and taps"
BLOCK_PINS = "partition ties and scan links"
KINDS = ["clock tree", "register clock pins", "register data", "combinational", "SRAM"]
TOLERANCE_MW = 1e-6


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# LIBRARY
def read_lef(path, cells):
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and cells[name]["class"] is None:
                cells[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "input", "clock": False}
            elif pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                if words[1] in ("POWER", "GROUND"):
                    del cells[name]["pins"][pin]
                    pin = None
                elif words[1] == "CLOCK":
                    cells[name]["pins"][pin]["clock"] = True
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None

    # Bus pins are connected by their base name in the netlist
    for cell in cells.values():
        for pin, spec in list(cell["pins"].items()):
            if "[" in pin:
                cell["pins"].setdefault(pin.split("[")[0], spec)


def read_sequential(paths):
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if "clock_gating_integrated_cell" in chunk:
                kinds[name] = "clock gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk):
                kinds[name] = "register"
    if not kinds:
        fail(f"no register or clock gate cells in {' '.join(paths)}")
    return kinds


def read_block_ports(path):
    # Port directions of a hardened block, from the header of its own netlist
    name = None
    pins = {}
    with open(path) as netlist:
        for line in netlist:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module" and name is None:
                name = words[1].split("(")[0]
            elif words[0] in ("input", "output", "inout"):
                for word in words[1:]:
                    if not word.startswith("["):
                        pins[word] = {"direction": words[0], "clock": False}
            elif pins:
                break
    if not name or not pins:
        fail(f"no module header in {path}")
    return name, {"class": "BLOCK", "pins": pins, "block": True}


# NETLIST
NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\S)")
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def net_names(expression):
    nets = []
    for escaped, plain, _, other in NET_TOKEN.findall(expression):
        if escaped or plain:
            nets.append(escaped or plain)
        elif other and other not in "{},":
            fail(f"unparsed connection {expression.strip()!r}")
    return nets


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("endmodule", "wire"):
            continue
        keyword = words[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module")
            continue
        if keyword in ("input", "output", "inout"):
            declaration = words[1].replace(",", " ").split()
            bus = re.match(r"\[(\d+):(\d+)\]", declaration[0])
            for name in declaration[1 if bus else 0:]:
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed netlist statement {statement.strip()[:120]!r}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        connections = [(pin, net_names(expression)) for pin, expression in PIN_CONNECTION.findall(body)]
        if body.strip() and not connections:
            fail(f"unparsed connections of {name}")
        if name in instances:
            fail(f"instance {name} appears twice in {path}")
        instances[name] = (master, connections)
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


# COMMAND'S FILES
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path} line {number}: not a number")
    if not rows:
        fail(f"{path} has no rows")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: unparsed activity")
            try:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except ValueError:
                fail(f"{path} line {number}: not a number")
    if not rates:
        fail(f"{path} has no activity")
    return rates


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not figures:
        fail(f"{path} has no figures")
    return figures


def clock_names(figures, path):
    clocks = sorted(key[len("period_"):-len("_ns")] for key in figures
                    if key.startswith("period_") and key.endswith("_ns") and key != "period_ns")
    if not clocks:
        fail(f"{path} names no clock period")
    return clocks


# DESIGN
class Design:
    def __init__(self, instances, ports, cells, sequential):
        self.instances = instances
        self.ports = ports
        self.kind = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"unknown cell type {master} of {name}")
            self.kind[name] = self.classify(master, cell, sequential)
            for pin, nets in connections:
                spec = cell["pins"].get(pin)
                if spec is None:
                    fail(f"{name}: {master} has no pin {pin}")
                for net in nets:
                    if spec["direction"] == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.sinks[net].append((name, pin, spec["clock"]))
                        self.inputs[name].append((pin, net, spec["clock"]))

    @staticmethod
    def classify(master, cell, sequential):
        if cell.get("block"):
            return "block"
        if cell["class"] == "BLOCK":
            return "macro"
        if master in sequential:
            return sequential[master]
        if not cell["pins"]:
            return "physical"
        return "combinational"

    def trace_clocks(self, clocks):
        # Every cell that a clock passes through belongs to the clock network, and each register takes the
        # clock port that it comes from and the last clock gate on the way.
        self.clock_cells = set()
        self.register_clock = {}
        frontier = []
        for clock in clocks:
            if self.ports.get(clock) != "input":
                fail(f"clock {clock} is no input port of the netlist")
            frontier.append((clock, clock, None))
        seen = set()
        while frontier:
            net, clock, gate = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _, is_clock in self.sinks.get(net, []):
                kind = self.kind[name]
                if kind == "register" and is_clock:
                    self.register_clock[name] = (clock, gate)
                elif kind == "clock gate" and is_clock:
                    self.clock_cells.add(name)
                    frontier += [(out, clock, name) for out in self.outputs[name]]
                elif kind == "combinational":
                    self.clock_cells.add(name)
                    frontier += [(out, clock, gate) for out in self.outputs[name]]
        for name, kind in self.kind.items():
            if kind == "register" and name not in self.register_clock:
                fail(f"register {name} takes no clock of {', '.join(clocks)}")
            if kind == "clock gate" and name not in self.clock_cells:
                fail(f"clock gate {name} takes no clock of {', '.join(clocks)}")

    def is_logic(self, name):
        return self.kind[name] == "combinational" and name not in self.clock_cells


def unit_of(name, rules):
    for unit, pattern in rules:
        if pattern.match(name):
            return unit
    return None


# ATTRIBUTION
def attribute(design, rules):
    # A combinational cell is split over the units of the pins that its outputs drive, walking forward
    # through combinational cells, every driven pin with an equal share. A cell that reaches only ports,
    # partitions or clock gates takes the units of its drivers instead, walking backward. Repair and hold
    # buffers so go with the cells that they drive.
    named = {}
    for name, kind in design.kind.items():
        if kind in ("register", "macro"):
            unit = unit_of(name, rules)
            if unit is None:
                fail(f"{kind} {name} matches no unit")
            named[name] = unit

    forward = {}
    backward = {}

    def spread(shares):
        total = defaultdict(float)
        for share in shares:
            for unit, part in share.items():
                total[unit] += part / len(shares)
        return dict(total)

    def forward_of(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in forward:
                stack.pop()
                continue
            sinks = [(sink, is_clock) for net in design.outputs[name] for sink, _, is_clock in design.sinks.get(net, [])]
            pending = [sink for sink, _ in sinks if design.is_logic(sink) and sink not in forward]
            if pending:
                stack += pending
                continue
            shares = []
            for sink, is_clock in sinks:
                if sink in named and not is_clock:
                    shares.append({named[sink]: 1.0})
                elif design.is_logic(sink) and forward[sink]:
                    shares.append(forward[sink])
            forward[name] = spread(shares)
            stack.pop()
        return forward[start]

    def backward_of(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in backward:
                stack.pop()
                continue
            drivers = [design.driver[net][0] for _, net, _ in design.inputs[name] if net in design.driver]
            pending = [driver for driver in drivers
                       if design.is_logic(driver) and not forward_of(driver) and driver not in backward]
            if pending:
                stack += pending
                continue
            shares = []
            for driver in drivers:
                if driver in named:
                    shares.append({named[driver]: 1.0})
                elif design.is_logic(driver):
                    share = forward_of(driver) or backward[driver]
                    if share:
                        shares.append(share)
            backward[name] = spread(shares)
            stack.pop()
        return backward[start]

    shares = {}
    walks = defaultdict(int)
    for name, kind in design.kind.items():
        if name in design.clock_cells:
            shares[name] = {CLOCK_TREE: 1.0}
            walks["clock network"] += 1
        elif name in named:
            shares[name] = {named[name]: 1.0}
            walks["named registers and macros"] += 1
        elif kind == "physical":
            shares[name] = {PHYSICAL: 1.0}
            walks["fill and taps"] += 1
        elif kind == "block":
            shares[name] = None
            walks["partitions"] += 1
        elif kind == "combinational":
            share = forward_of(name)
            if share:
                walks["forward to registers and macros"] += 1
            else:
                share = backward_of(name)
                walks["backward to registers" if share else "ports and partitions only"] += 1
            shares[name] = share or None
        else:
            fail(f"{kind} {name} has no unit")
    return shares, walks


# REGISTER CLOCK PINS
def clock_pin_estimate(design, rows, rates):
    # A register whose output never toggles spends its internal power on its clock pin alone. Per master,
    # such registers give the internal energy per clock-pin toggle, and every register of the master takes
    # that energy times its own clock-pin toggle rate as its clock-pin part, at most its internal power.
    # A master without such a register takes the least energy per clock toggle among its registers, which
    # bounds its clock-pin part from above.
    registers = {}
    idle = defaultdict(lambda: [0.0, 0.0, 0])
    least = {}
    for name, kind in design.kind.items():
        if kind != "register":
            continue
        master = design.instances[name][0]
        outputs = [pin for pin, _ in design.instances[name][1] if pin in ("Q", "QN")]
        clocks = [pin for pin, _, is_clock in design.inputs[name] if is_clock]
        if not outputs or len(clocks) != 1:
            fail(f"register {name} has no output pin or not one clock pin")
        clock_rate = rates.get(f"{name}.{clocks[0]}")
        output_rates = [rates.get(f"{name}.{pin}") for pin in outputs]
        if clock_rate is None or None in output_rates:
            fail(f"no activity for the clock or output pin of register {name}")
        registers[name] = (master, clock_rate, max(output_rates))
        internal = rows[name][1]
        if clock_rate > 0.0:
            least[master] = min(least.get(master, internal / clock_rate), internal / clock_rate)
            if max(output_rates) == 0.0:
                entry = idle[master]
                entry[0] += internal
                entry[1] += clock_rate
                entry[2] += 1
    energy = {master: (internal / toggles, count, "idle") for master, (internal, toggles, count) in idle.items()}
    for master, value in least.items():
        energy.setdefault(master, (value, 0, "least"))
    split = {}
    for name, (master, clock_rate, _) in registers.items():
        per_toggle = energy.get(master, (0.0, 0, "none"))[0]
        split[name] = min(rows[name][1], per_toggle * clock_rate)
    return split, registers, energy


# REGISTER LOADS
def register_bits(design):
    # The netlist names every register bit by its RTL variable, any unpacked indices and the bit index
    bits = {}
    for name, kind in design.kind.items():
        if kind == "register":
            base = name.split("$")[0]
            match = re.match(r"(.*?)((?:\[\d+\])*)$", base)
            bits[name] = (match.group(1), tuple(int(index) for index in re.findall(r"\d+", match.group(2))))
    return bits


def write_dumpvars(design, scope, clocks, out):
    variables = sorted({path for path, _ in register_bits(design).values()})
    with open(out, "w") as dump:
        for clock in clocks:
            dump.write(f"$dumpvars(0, {scope}.{clock});\n")
        for path in variables:
            dump.write(f"$dumpvars(0, {scope}.{path});\n")
    return len(variables)


def vcd_header(vcd, path):
    names = {}
    stack = []
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                low = int(bounds.group(2) or bounds.group(1))
            names[".".join(stack + [words[4]])] = (words[3], int(words[2]), low)
        elif words[0] == "$enddefinitions":
            return names
    fail(f"{path} has no complete header")


def read_vcd(path, wanted, clocks):
    # A variable changes in a time step when its value after the step differs from its value before it, in
    # one of the bits that wanted names. Clocks count their rising edges.
    with open(path) as vcd:
        names = vcd_header(vcd, path)
        for full in list(wanted) + list(clocks.values()):
            if full not in names:
                fail(f"{path} has no variable {full}")
        codes = defaultdict(list)
        for full in wanted:
            codes[names[full][0]].append(full)
        clock_codes = {names[full][0]: clock for clock, full in clocks.items()}
        widths = {full: names[full][1] for full in wanted}
        value = {}
        before = {}
        stepped = set()
        changes = defaultdict(int)
        bit_changes = defaultdict(int)
        steps = defaultdict(list)
        rises = defaultdict(int)
        time_now = 0

        def settle():
            for code in stepped:
                old, new = before[code], value[code]
                if old is None or old == new:
                    continue
                for full in codes[code]:
                    mask = wanted[full]
                    if "x" in old or "z" in old or "x" in new or "z" in new:
                        width = widths[full]
                        differ = sum(1 for bit in range(width)
                                     if mask >> bit & 1 and old[width - 1 - bit] != new[width - 1 - bit])
                    else:
                        differ = ((int(old, 2) ^ int(new, 2)) & mask).bit_count()
                    if differ:
                        changes[full] += 1
                        bit_changes[full] += differ
                        steps[full].append(time_now)
            stepped.clear()

        for line in vcd:
            first = line[:1]
            if first == "#":
                settle()
                time_now = int(line[1:])
                continue
            if first in "01xzXZ":
                bits, code = first.lower(), line[1:].strip()
            elif first in "bB":
                bits, code = line[1:].split()
                bits = bits.lower()
            elif first in "rRsS":
                fail(f"{path}: unexpected value {line.strip()}")
            else:
                continue
            if code in clock_codes:
                if bits == "1" and value.get(code) == "0":
                    rises[clock_codes[code]] += 1
                value[code] = bits
                continue
            if code not in codes:
                continue
            width = widths[codes[code][0]]
            if len(bits) < width:
                bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
            if code not in stepped:
                before[code] = value.get(code)
                stepped.add(code)
            value[code] = bits
        settle()
    return changes, bit_changes, steps, rises, time_now


def measure_loads(design, vcd, scope, clocks):
    bits = register_bits(design)
    with open(vcd) as handle:
        names = vcd_header(handle, vcd)
    element = {}
    wanted = defaultdict(int)
    for name, (path, indices) in bits.items():
        full = f"{scope}.{path}"
        # The variable as dumped: the whole vector, or an element of an unpacked array
        for depth in range(len(indices), -1, -1):
            candidate = full + "".join(f"[{index}]" for index in indices[:depth])
            if candidate in names:
                break
        else:
            fail(f"register {name} is not in {vcd}")
        rest = indices[depth:]
        if len(rest) > 1:
            fail(f"register {name} leaves {len(rest)} indices under {candidate}")
        bit = rest[0] - names[candidate][2] if rest else 0
        if not 0 <= bit < names[candidate][1]:
            fail(f"register {name} is bit {bit} of the {names[candidate][1]}-bit {candidate}")
        element[name] = candidate
        wanted[candidate] |= 1 << bit
    clock_paths = {clock: f"{scope}.{clock}" for clock in clocks}
    changes, bit_changes, steps, rises, end = read_vcd(vcd, dict(wanted), clock_paths)
    for clock in clocks:
        if rises[clock] == 0:
            fail(f"clock {clock} never rises in {vcd}")
    return element, changes, bit_changes, steps, rises, end


# OUTPUT
def table_line(label, values, width=14, digits=3):
    return f"{label:<30}" + "".join(
        f"{value:>{width}.{digits}f}" if isinstance(value, float) else f"{value:>{width}}" for value in values)


def report(args, design, started):
    rules = [(unit, re.compile(pattern)) for unit, pattern in (PART_UNITS if args.level == "rach_part" else TOP_UNITS)]
    rows = read_instances(args.instances)
    rates = read_activity(args.activity)
    figures = read_figures(args.report)
    clocks = clock_names(figures, args.report)
    with open(args.limits, "rb") as handle:
        macro_limits = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # EVERY INSTANCE ONCE
    missing = [name for name in design.instances if name not in rows]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, for example {missing[0]}")
    extra = [name for name in rows if name not in design.instances]
    if extra:
        fail(f"{len(extra)} power rows name no instance of the netlist, for example {extra[0]}")
    for name, (master, _) in design.instances.items():
        if rows[name][0] != master:
            fail(f"{name} is {master} in the netlist and {rows[name][0]} in the power table")

    design.trace_clocks(clocks)
    shares, walks = attribute(design, rules)
    clock_part, registers, energy = clock_pin_estimate(design, rows, rates)

    # POWER BY UNIT AND KIND
    table = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(float)
    flops = defaultdict(int)
    groups = defaultdict(float)
    blocks = []
    unplaced = []
    for name, kind in design.kind.items():
        master, internal, switching, leak, total = rows[name]
        share = shares[name]
        if kind == "block":
            blocks.append((name, master, total))
            continue
        if share is None:
            share = {BLOCK_PINS: 1.0}
            unplaced.append((name, master, total))
        if name in design.clock_cells:
            parts = {"clock tree": total}
            groups["clock"] += total
        elif kind == "register":
            parts = {"register clock pins": clock_part[name], "register data": total - clock_part[name]}
            flops[next(iter(share))] += 1
            groups["sequential"] += total
        elif kind == "macro":
            parts = {"SRAM": total}
            groups["macro"] += total
        else:
            parts = {"combinational": total}
            groups["combinational"] += total
        for unit, fraction in share.items():
            for part, value in parts.items():
                table[unit][part] += value * fraction
            leakage[unit] += leak * fraction

    order = [unit for unit, _ in rules] + [unit for unit in (BLOCK_PINS, CLOCK_TREE, PHYSICAL) if unit in table]
    level_total = sum(sum(parts.values()) for parts in table.values())
    print(f"POWER BY UNIT AND KIND: {args.level}")
    print()
    print(f"Power table   {args.instances} ({len(rows)} rows)")
    print(f"Activity      {args.activity} ({len(rates)} pins)")
    print(f"Netlist       {args.netlist} ({len(design.instances)} instances, every one in the power table)")
    print(f"Figures       {args.report}")
    print("Each value is the command's own power of an instance (typical corner, activity of its gate-level run")
    print("of the bench case workload), grouped by unit and kind here. Power in mW.")
    print()
    header = table_line("unit", ["flops", "clock tree", "reg clock pin", "reg data", "combinational", "SRAM", "total", "share %"])
    print(header)
    print("-" * len(header))
    sums = defaultdict(float)
    for unit in order:
        values = [table[unit][kind] * 1e3 for kind in KINDS]
        for kind, value in zip(KINDS, values):
            sums[kind] += value
        print(table_line(unit, [flops[unit]] + values + [sum(values), 100 * sum(values) / (level_total * 1e3)]))
    print("-" * len(header))
    print(table_line("level, power table", [sum(flops.values())] + [sums[kind] for kind in KINDS]
                     + [level_total * 1e3, 100.0]))
    print(table_line("of which leakage", [""] * 6 + [sum(leakage.values()) * 1e3]))
    print()

    print("Attribution of instances: registers and macros by name, the clock network by tracing the clocks.")
    print("A logic cell is split over the units of the register and macro pins that its outputs drive, walking")
    print("forward through logic, each driven pin with an equal share. One that drives only ports, partitions")
    print("or clock gates takes the units of its drivers. Repair and hold buffers so go with what they drive.")
    for walk in ("named registers and macros", "clock network", "forward to registers and macros",
                 "backward to registers", "ports and partitions only", "fill and taps", "partitions"):
        if walks.get(walk):
            print(f"  {walk:<36}{walks[walk]:>9}")
    stems = defaultdict(int)
    for name in design.clock_cells:
        stem = re.match(r"[A-Za-z_.]*[A-Za-z.]", name)
        stems[(stem.group(0) if stem else name, design.instances[name][0])] += 1
    print("  clock network by name and cell: " + ", ".join(
        f"{count} {stem}* {re.sub(r'_ASAP7_75t_', ' ', master)}" for (stem, master), count in sorted(stems.items())))
    if unplaced:
        power = sum(total for _, _, total in unplaced) * 1e3
        masters = defaultdict(int)
        for _, master, _ in unplaced:
            masters[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        print(f"  {len(unplaced)} cells connect only ports and partition pins ({power:.4f} mW), listed as")
        print(f"  '{BLOCK_PINS}': " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print()

    # CHECK AGAINST THE COMMAND'S FIGURES
    macros = defaultdict(int)
    for name, kind in design.kind.items():
        if kind == "macro":
            macros[design.instances[name][0]] += 1
    limit_mw = 0.0
    for master, count in macros.items():
        if master not in macro_limits:
            fail(f"{args.limits} gives no macro power for {master}")
        limit_mw += count * float(macro_limits[master])
    block_mw = 0.0
    block_note = []
    if blocks:
        block_power = {}
        for item in args.block_report:
            master, _, path = item.partition("=")
            block_power[master] = float(read_figures(path)["power_mw"])
        for name, master, total in blocks:
            if master not in block_power:
                fail(f"no --block-report for {master} ({name})")
            if total != 0.0:
                fail(f"partition {name} has {total * 1e3:.3f} mW in the power table, the grouping expects its own run")
            block_mw += block_power[master]
        block_note = [f"{len(blocks)} partitions ({', '.join(name for name, _, _ in blocks)}) are rows of cell "
                      f"{blocks[0][1]} with zero power in the table;",
                      f"the command adds each with its own run's power_mw, {block_mw / len(blocks):.3f} mW."]

    checks = [
        ("clock_power_mw", groups["clock"] * 1e3, "clock network"),
        ("sequential_power_mw", groups["sequential"] * 1e3, "registers, clock pins and data"),
        ("combinational_power_mw", groups["combinational"] * 1e3, "logic, fill and taps"),
        ("macro_power_mw", groups["macro"] * 1e3 + limit_mw + block_mw,
         f"SRAM {groups['macro'] * 1e3:.3f} + limit {limit_mw:.3f}" + (f" + partitions {block_mw:.3f}" if blocks else "")),
        ("leakage_power_mw", sum(rows[name][3] for name in design.instances) * 1e3, "leakage column"),
        ("power_mw", level_total * 1e3 + limit_mw + block_mw, "table + limit" + (" + partitions" if blocks else "")),
    ]
    print("Check against the command's figures (mW):")
    print(table_line("figure", ["command", "grouped", "difference"]) + "   from")
    mismatches = 0
    for key, grouped, source in checks:
        if key not in figures:
            fail(f"{args.report} has no figure {key}")
        difference = grouped - float(figures[key])
        if abs(difference) > TOLERANCE_MW + 1e-9 * abs(grouped):
            mismatches += 1
        print(table_line(key, [float(figures[key]), grouped, difference], digits=6) + f"   {source}")
    print(f"The macro figure adds {', '.join(f'{count} x {float(macro_limits[m]):.1f} mW for {m}' for m, count in macros.items())}"
          " (power.macro_mw of the limits) to the SRAM's Liberty power above.")
    for line in block_note:
        print(line)
    print()

    print("Register clock pins: per master, the registers whose output never toggles in the command's activity")
    print("spend their internal power on the clock pin alone. Their internal energy per clock-pin toggle,")
    print("times each register's own clock-pin toggle rate, is its clock-pin part, at most its internal power.")
    print("The rest of its internal power, its switching and its leakage are register data.")
    print(table_line("master", ["registers", "idle", "fJ/toggle"]) + "   basis")
    counts = defaultdict(int)
    for master, _, _ in registers.values():
        counts[master] += 1
    for master in sorted(counts):
        per_toggle, idle_count, basis = energy[master]
        note = "idle registers" if basis == "idle" else "least of its registers, an upper bound"
        print(table_line(master, [counts[master], idle_count, per_toggle * 1e15]) + f"   {note}")
    print()

    # REGISTER LOADS
    element, changes, bit_changes, steps, rises, end = measure_loads(design, args.vcd, args.scope, clocks)
    periods = {clock: float(figures[f"period_{clock}_ns"]) * 1e-9 for clock in clocks}
    element_clock = {}
    element_unit = {}
    element_flops = defaultdict(int)
    command = defaultdict(float)
    for name, full in element.items():
        clock = design.register_clock[name][0]
        if element_clock.setdefault(full, clock) != clock:
            fail(f"{full} holds bits of two clocks")
        element_unit[full] = next(iter(shares[name]))
        element_flops[full] += 1
        command[element_unit[full]] += registers[name][2] * periods[clock]
    loads = defaultdict(lambda: defaultdict(float))
    any_step = defaultdict(set)
    unit_clocks = defaultdict(set)
    for full, unit in element_unit.items():
        cycles = rises[element_clock[full]]
        flops_here = element_flops[full]
        entry = loads[unit]
        entry["registers"] += 1
        entry["flops"] += flops_here
        entry["changes"] += changes[full]
        entry["cycles"] += cycles
        entry["flop changes"] += flops_here * changes[full]
        entry["flop cycles"] += flops_here * cycles
        entry["bits"] += bit_changes[full]
        entry["command"] = command[unit]
        any_step[unit].update(steps[full])
        unit_clocks[unit].add(element_clock[full])

    print("Register loads on the workload run: RTL simulation of the bench with a waveform dump of every")
    print(f"register of {args.scope} ({args.vcd}, {end / 1000:.2f} ns, "
          + ", ".join(f"{rises[clock]} cycles of {clock}" for clock in clocks) + ").")
    print("A register is one RTL variable or one element of an unpacked array. It loads in a cycle in which")
    print("any of its bits changes, counted over every cycle of its clock in the run.")
    print("  per register  share of cycles in which a register loads, on average over the unit's registers")
    print("  per flop      the same, each register weighted by its flops")
    print("  any           share of cycles in which at least one register of the unit loads")
    print("  bits          share of cycles in which a flop changes, from the dump")
    print("  command       the same from the Q toggle rates of the command's gate-level activity")
    header = table_line("unit", ["registers", "flops", "per reg %", "per flop %", "any %", "bits %", "command %"])
    print(header)
    print("-" * len(header))
    totals = defaultdict(float)
    for unit in [unit for unit, _ in rules]:
        entry = loads.get(unit)
        if not entry:
            print(table_line(unit, [0, 0] + ["-"] * 5))
            continue
        single = len(unit_clocks[unit]) == 1
        values = [int(entry["registers"]), int(entry["flops"]), 100.0 * entry["changes"] / entry["cycles"],
                  100.0 * entry["flop changes"] / entry["flop cycles"],
                  100.0 * len(any_step[unit]) / rises[next(iter(unit_clocks[unit]))] if single else "two clocks",
                  100.0 * entry["bits"] / entry["flop cycles"], 100.0 * entry["command"] / entry["flops"]]
        print(table_line(unit, values, digits=2))
        for key, value in entry.items():
            totals[key] += value
    print("-" * len(header))
    print(table_line("level", [int(totals["registers"]), int(totals["flops"]),
                               100.0 * totals["changes"] / totals["cycles"],
                               100.0 * totals["flop changes"] / totals["flop cycles"], "",
                               100.0 * totals["bits"] / totals["flop cycles"],
                               100.0 * totals["command"] / totals["flops"]], digits=2))
    other_clocks = sorted(set().union(*unit_clocks.values()) - {"clk"})
    if other_clocks:
        print(f"Registers of {', '.join(other_clocks)} count the cycles of that clock.")
    print()
    print(f"power units: {args.level} grouped {len(rows)} instances in {time.time() - started:.1f} s")
    if mismatches:
        fail(f"{mismatches} figures of the command differ from the grouped power")


def main():
    parser = argparse.ArgumentParser(description="Power of one level by unit and by kind")
    parser.add_argument("--level", required=True, choices=["rach_part", "rach_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--report", required=True, help="the command's report.json")
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--block-report", action="append", default=[], metavar="CELL=REPORT")
    parser.add_argument("--limits")
    parser.add_argument("--vcd")
    parser.add_argument("--scope", required=True, help="hierarchical path of the level in the bench")
    parser.add_argument("--write-dumpvars", metavar="FILE")
    args = parser.parse_args()
    started = time.time()

    try:
        cells = {}
        for path in args.lef:
            read_lef(path, cells)
        for path in args.block_netlist:
            name, cell = read_block_ports(path)
            cells[name] = cell
        sequential = read_sequential(args.liberty)
        instances, ports = read_netlist(args.netlist)
        design = Design(instances, ports, cells, sequential)
        if args.write_dumpvars:
            figures = read_figures(args.report)
            count = write_dumpvars(design, args.scope, clock_names(figures, args.report), args.write_dumpvars)
            print(f"power units: {count} register variables of {args.scope} to dump, in {args.write_dumpvars}")
            return 0
        for option in ("instances", "activity", "limits", "vcd"):
            if not getattr(args, option):
                fail(f"--{option} is needed")
        report(args, design, started)
    except Failure as failure:
        print(f"power units: FAIL, {failure}")
        return 1
    except OSError as error:
        print(f"power units: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
