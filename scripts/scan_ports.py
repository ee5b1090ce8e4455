#!/usr/bin/env python3
import re
import sys
import time

# CELL KINDS
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_")
SCAN_MUX = re.compile(r"^AO22x\w*_ASAP7_")
NO_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FAILED = set()


class Violation(Exception):
    pass


# NETLIST
MODULE = re.compile(r"\s*module\s+(\w+)\s*\((\s*\w+\s*,)*\s*\w+\s*\)\s*$")
WIRE = re.compile(r"\s*wire\s+(\[\d+:\d+\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$")
EMPTY_CELL = re.compile(r"\s*\w+\s+\w+\s*\(\s*\)\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\S)")


class Netlist:
    def __init__(self, path, modules):
        try:
            text = open(path).read()
        except OSError as error:
            raise Violation(f"cannot read {path}: {error.strerror}")
        self.modules, self.name = modules, None
        self.ports, self.masters, self.pins, self.nets = {}, {}, {}, {}
        for statement in re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S).split(";"):
            words = statement.split(None, 1)
            if not words or words[0] == "endmodule":
                continue
            if words[0] == "module" and not self.name and MODULE.match(statement):
                self.name = MODULE.match(statement).group(1)
            elif words[0] in ("input", "output", "inout"):
                declaration = words[1].replace(",", " ").split()
                bus = re.fullmatch(r"\[(\d+):(\d+)\]", declaration[0])
                for port in declaration[1 if bus else 0:]:
                    for bit in range(int(bus.group(2)), int(bus.group(1)) + 1) if bus else [None]:
                        self.ports[port if bit is None else f"{port}[{bit}]"] = words[0]
            elif words[0] == "wire" or words[0] == "module" or NO_LOGIC.match(words[0]):
                if not (WIRE if words[0] == "wire" else EMPTY_CELL).match(statement):
                    raise Violation(f"cannot parse the statement {statement.strip()[:100]!r} in {path}")
            else:
                self.read_instance(statement, path)
        if not self.name or not self.masters:
            raise Violation(f"{path} holds no module with instances")

    def read_instance(self, statement, path):
        match = INSTANCE.match(statement)
        if not match or CONNECTION.sub("", match.group(3)).strip(" \t\n,"):
            raise Violation(f"cannot parse the statement {statement.strip()[:100]!r} in {path}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            tokens = NET_TOKEN.findall(expression)
            if any(other not in "{}," for _, _, other in tokens):
                raise Violation(f"cannot parse the connection {expression.strip()!r} of {name}")
            nets = [escaped or plain for escaped, plain, _ in tokens if escaped or plain]
            if len(nets) == 1 and "{" not in expression:
                pins[pin] = nets[0]
                continue
            # A bus takes its nets from the highest bit down
            bits = {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}
            if master in self.modules and not all(bit in self.modules[master].ports for bit in bits):
                raise Violation(f"{name}/{pin} connects {len(nets)} nets to a port of another width")
            pins.update(bits)
        self.masters[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))

    def driver(self, net):
        drivers = []
        for instance, pin in self.nets.get(net, []):
            module = self.modules.get(self.masters[instance])
            if module.ports.get(pin) == "output" if module else pin in CELL_OUTPUTS or pin.startswith("rd_out"):
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise Violation(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    # The buffers and inverters behind a net, the net where they end, and its driver (none at an input port)
    def trace_back(self, net):
        repeaters = []
        while self.ports.get(net) != "input":
            instance, pin = self.driver(net)
            if not (REPEATER.match(self.masters[instance]) and pin == "Y"):
                return repeaters, net, (instance, pin)
            if instance in repeaters:
                raise Violation(f"{instance} is in a loop of buffers")
            repeaters.append(instance)
            net = self.pins[instance].get("A")
        return repeaters, net, None


# SCAN ENABLE
# A scan enable must equal scan_en, through buffers and an even number of inverters, so that it is low in
# functional mode.
def check_enable(netlist, instance, pin):
    if pin not in netlist.pins[instance]:
        raise Violation(f"{instance}/{pin} is not connected")
    repeaters, net, source = netlist.trace_back(netlist.pins[instance][pin])
    if source:
        master = netlist.masters[source[0]]
        raise Violation(f"{instance}/{pin} is driven by {source[0]}/{source[1]} ({master}), not from scan_en")
    if net != "scan_en":
        raise Violation(f"{instance}/{pin} is not driven from scan_en")
    if sum(bool(INVERTER.match(netlist.masters[repeater])) for repeater in repeaters) % 2:
        raise Violation(f"{instance}/{pin} is the complement of scan_en")


# SCAN INPUT CONES
def check_scan_in(netlist, port, counts):
    stack = [(port, None)]
    seen = set()
    ends = 0
    while stack:
        net, source = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            raise Violation(f"{port} reaches the output port {net}")
        for instance, pin in netlist.nets.get(net, []):
            if (instance, pin) == source:
                continue
            master = netlist.masters[instance]
            if REPEATER.match(master) and pin == "A":
                counts["buffers"] += 1
                if "Y" in netlist.pins[instance]:
                    stack.append((netlist.pins[instance]["Y"], (instance, "Y")))
                continue
            if SCAN_FLOP.match(master) and pin == "SI":
                check_enable(netlist, instance, "SE")
                counts["flops"] += 1
            elif SCAN_MUX.match(master) and pin == "A2":
                check_enable(netlist, instance, "A1")
                counts["muxes"] += 1
            elif master in netlist.modules and pin.startswith("scan_in["):
                if master in FAILED:
                    raise Violation(f"{port} reaches {instance}/{pin}, and {master} fails")
                check_enable(netlist, instance, "scan_en")
                counts["partition pins"] += 1
            else:
                raise Violation(f"{port} reaches {instance}/{pin} ({master}), which is no scan input")
            ends += 1
    if ends == 0:
        raise Violation(f"{port} reaches no scan input")


# SCAN OUTPUT DRIVERS
def check_scan_out(netlist, port, counts):
    repeaters, net, source = netlist.trace_back(port)
    counts["buffers"] += len(repeaters)
    if source is None:
        raise Violation(f"{port} is driven by the input port {net}")
    instance, pin = source
    master = netlist.masters[instance]
    if FLOP.match(master) and pin in ("Q", "QN"):
        counts["flops"] += 1
    elif master in netlist.modules and pin.startswith("scan_out["):
        if master in FAILED:
            raise Violation(f"{port} is driven by {instance}/{pin}, and {master} fails")
        counts["partition pins"] += 1
    else:
        raise Violation(f"{port} is driven by {instance}/{pin} ({master}), which is no flop output")


# LEVELS
# The top's functional constraints take the setup checks off its scan ports on the strength of this check.
# With scan_en low every scan flop and scan multiplexer ignores its scan input, so no scan_in value reaches a
# register's next state or a functional output, and a scan_out port carries register state that functional
# mode does not use. The partition is checked first, since the top's cones end at its pins.
def check_level(netlist):
    ports = {}
    for direction, prefix in (("input", "scan_in"), ("output", "scan_out")):
        ports[prefix] = [port for port in netlist.ports if port.startswith(prefix)]
        if not ports[prefix] or any(netlist.ports[port] != direction for port in ports[prefix]):
            raise Violation(f"no {prefix} ports, or one of another direction")
    loads = dict.fromkeys(("flops", "muxes", "partition pins", "buffers"), 0)
    for port in ports["scan_in"]:
        check_scan_in(netlist, port, loads)
    drivers = dict.fromkeys(("flops", "partition pins", "buffers"), 0)
    for port in ports["scan_out"]:
        check_scan_out(netlist, port, drivers)
    return (f"{len(ports['scan_in'])} scan_in cones end at {loads['flops']} SI, {loads['muxes']} scan multiplexer "
            f"A2 and {loads['partition pins']} partition scan_in pins, each enabled by scan_en, through "
            f"{loads['buffers']} buffers and inverters; {len(ports['scan_out'])} scan_out ports driven by "
            f"{drivers['flops']} flop outputs and {drivers['partition pins']} partition scan_out pins through "
            f"{drivers['buffers']} buffers and inverters")


def main(argv):
    if len(argv) != 3:
        print("usage: scan_ports.py PARTITION_NETLIST TOP_NETLIST")
        return 2
    modules = {}
    for path in argv[1:]:
        started = time.time()
        level = path
        try:
            netlist = Netlist(path, modules)
            level = netlist.name
            modules[level] = netlist
            print(f"{level}: {check_level(netlist)}; PASS ({time.time() - started:.0f} s)")
        except Violation as violation:
            print(f"{level}: FAIL, {violation}")
            FAILED.add(level)
            if level == path:
                break
    return 1 if FAILED else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
