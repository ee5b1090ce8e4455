#!/usr/bin/env python3
import os
import re
import sys


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def number(name, default):
    text = setting(name, str(default))
    try:
        return float(text)
    except ValueError:
        sys.exit(f"{name} is not a number: {text}")


FLOW_HOME = os.environ.get("FLOW_HOME", "")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
BUILD = setting("BUILD", "build")

PART_DEF = setting("TARGETS_PART_DEF", f"{BUILD}/rach_part/6_final.def")
TOP_DEF = setting("TARGETS_TOP_DEF", f"{BUILD}/rach_top/6_final.def")
PART_LEF = setting("TARGETS_PART_LEF", f"{BUILD}/rach_part/rach_part.lef")
KIT_LEFS = setting("TARGETS_KIT_LEFS", " ".join(
    [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")]
    + [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    + [os.path.join(LEF_DIR, "fakeram_256x128.lef")])).split()
IR_REPORT = setting("TARGETS_IR_REPORT", f"{BUILD}/ir_flat/ir_flat.rpt")
PARTITIONS = setting("TARGETS_PARTITIONS", "u_part_sw u_part_se u_part_nw u_part_ne").split()

# Cells that the flow inserts for hold: its repair names them hold*, and the kit's delay cells are HB*
HOLD_NAMES = setting("TARGETS_HOLD_NAMES", r"hold[0-9]+$|hold_port")
HOLD_MASTERS = setting("TARGETS_HOLD_MASTERS", r"HB[0-9]+xp[0-9]+_ASAP7")

# Limits
HOLD_SHARE = number("TARGETS_HOLD_SHARE", 7.0)
SLVT_SHARE = number("TARGETS_SLVT_SHARE", 32.0)
CHANNEL = number("TARGETS_CHANNEL", 12.0)
UTILIZATION = number("TARGETS_UTILIZATION", 62.0)
UTILIZATION_BAND = number("TARGETS_UTILIZATION_BAND", 1.0)
PART_TOP_LAYER = int(number("TARGETS_PART_TOP_LAYER", 5))
TOP_TOP_LAYER = int(number("TARGETS_TOP_TOP_LAYER", 7))
SUPPLY_LAYERS = (8, 9)
PART_IR = number("TARGETS_PART_IR", 1.0)
TOP_IR = number("TARGETS_TOP_IR", 2.0)
BLOCK_IR = number("TARGETS_BLOCK_IR", 3.0)

failures = 0
passes = 0


def report_item(ok, item, figure):
    global failures, passes
    if ok:
        passes += 1
    else:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<26} {figure}")


def finish():
    print(f"target check: {passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


# An item whose code throws fails with the message, so an unreadable file never passes.
def run_item(item, body):
    try:
        body()
    except Exception as error:  # noqa: BLE001
        report_item(False, item, f"cannot be checked: {error}")


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# LEF
def read_lefs(files):
    masters = {}
    vias = {}
    sites = {}
    for file_name in files:
        with open(file_name) as lef:
            macro = via = site = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None}
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == via:
                        via = None
                    elif words[1] == site:
                        site = None
                elif macro and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif via and words[0] == "LAYER":
                    level = metal_level(words[1])
                    if level is not None:
                        vias[via].add(level)
    return masters, vias, sites


# DEF
def def_sections(file_name):
    """Header values, and the raw text of each section that the checks read."""
    wanted = ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES")
    sections = {name: [] for name in wanted}
    header = {"rows": [], "die": None, "units": None}
    current = None
    with open(file_name) as text:
        for line in text:
            stripped = line.strip()
            if current:
                if stripped.startswith("END ") and stripped.split()[1] == current:
                    current = None
                else:
                    sections[current].append(line)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in wanted:
                current = words[0]
            elif words[0] == "UNITS":
                header["units"] = float(words[3])
            elif words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                xs, ys = points[0::2], points[1::2]
                header["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                header["rows"].append(words)
    if header["units"] is None:
        raise ValueError(f"{file_name} has no UNITS line")
    return header, {name: "".join(lines) for name, lines in sections.items()}


def statements(section):
    """The '- name ... ;' statements of a section, each as a list of words."""
    for chunk in section.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            yield words[1:]


def read_components(section):
    components = []
    for words in statements(section):
        name, master = words[0], words[1]
        place = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
        components.append((name, master, place, orient))
    return components


def read_def_vias(section, vias):
    for words in statements(section):
        levels = set()
        if "LAYERS" in words:
            index = words.index("LAYERS")
            levels = {metal_level(layer) for layer in (words[index + 1], words[index + 3])}
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                levels.add(metal_level(words[index + 1]))
        levels.discard(None)
        vias[words[0]] = levels


WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def wiring_levels(words, vias):
    """Metal levels of a net's wires and vias, and whether it has any."""
    levels = set()
    index = 0
    while index < len(words):
        word = words[index]
        if word in WIRE_STARTS or word in ("POLYGON",) or (word == "RECT" and index > 0 and words[index - 1] == "+"):
            level = metal_level(words[index + 1]) if index + 1 < len(words) else None
            if level is not None:
                levels.add(level)
            index += 2
            continue
        if word in vias:
            levels.update(vias[word])
        index += 1
    return levels


def net_use(words):
    if "USE" in words:
        return words[words.index("USE") + 1]
    return "SIGNAL"


# LEVEL
class Level:
    def __init__(self, name, def_file, masters, kit_vias, sites):
        self.name = name
        header, sections = def_sections(def_file)
        if header.get("design") != name:
            raise ValueError(f"{def_file} holds design {header.get('design')}, not {name}")
        self.units = header["units"]
        self.die = header["die"]
        self.rows = header["rows"]
        self.components = read_components(sections["COMPONENTS"])
        self.vias = dict(kit_vias)
        read_def_vias(sections["VIAS"], self.vias)
        self.nets = sections["NETS"]
        self.special = sections["SPECIALNETS"]
        self.blockages = sections["BLOCKAGES"]
        unknown = sorted({master for _, master, _, _ in self.components if master not in masters})
        if unknown:
            raise ValueError(f"{def_file}: no LEF for {', '.join(unknown[:4])}")
        self.masters = masters
        self.sites = sites

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def cells(self):
        """Standard cells that carry logic: taps, fill and decaps aside."""
        for name, master, _, _ in self.components:
            if self.masters[master]["class"] == "CORE":
                yield name, master

    def core(self):
        if not self.rows:
            raise ValueError(f"{self.name} has no rows")
        boxes = []
        for words in self.rows:
            site, x, y = words[2], float(words[3]), float(words[4])
            if site not in self.sites:
                raise ValueError(f"no LEF for site {site}")
            count_x = int(words[words.index("DO") + 1])
            width, height = self.sites[site]
            boxes.append((x / self.units, y / self.units, x / self.units + count_x * width, y / self.units + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def is_hold_cell(name, master):
    return re.match(HOLD_NAMES, name) is not None or re.match(HOLD_MASTERS, master) is not None


def cell_mix(level):
    area = hold_area = 0.0
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    holds = 0
    for name, master in level.cells():
        cell_area = level.area(master)
        area += cell_area
        if is_hold_cell(name, master):
            holds += 1
            hold_area += cell_area
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        counts[match.group(1) if match else "other"] += 1
    return {"area": area, "hold_area": hold_area, "holds": holds, "counts": counts}


def main():
    missing = [file_name for file_name in [PART_DEF, TOP_DEF, PART_LEF] + KIT_LEFS
               if not os.path.isfile(file_name)]
    if not FLOW_HOME and not os.environ.get("TARGETS_KIT_LEFS"):
        missing.append("FLOW_HOME (not set)")
    if missing:
        report_item(False, "inputs", f"missing: {', '.join(missing)}")
        finish()
    masters, kit_vias, sites = read_lefs(KIT_LEFS + [PART_LEF])
    levels = {}
    for name, def_file in (("rach_part", PART_DEF), ("rach_top", TOP_DEF)):
        try:
            levels[name] = Level(name, def_file, masters, kit_vias, sites)
        except (OSError, ValueError, IndexError) as error:
            report_item(False, "inputs", f"cannot read {def_file}: {error}")
            finish()
    part, top = levels["rach_part"], levels["rach_top"]
    placed = [name for name, master, _, _ in top.components if master == "rach_part"]
    if sorted(placed) != sorted(PARTITIONS):
        report_item(False, "inputs", f"{TOP_DEF} holds partitions {placed}, not {PARTITIONS}")
        finish()
    report_item(True, "inputs", f"{PART_DEF} ({len(part.components)} instances), "
                f"{TOP_DEF} ({len(top.components)} instances), {PART_LEF}")

    mixes = {name: cell_mix(level) for name, level in levels.items()}
    copies = len(PARTITIONS)
    block = {
        "area": copies * mixes["rach_part"]["area"] + mixes["rach_top"]["area"],
        "hold_area": copies * mixes["rach_part"]["hold_area"] + mixes["rach_top"]["hold_area"],
        "holds": copies * mixes["rach_part"]["holds"] + mixes["rach_top"]["holds"],
        "counts": {vt: copies * mixes["rach_part"]["counts"][vt] + mixes["rach_top"]["counts"][vt]
                   for vt in ("R", "L", "SL", "other")},
    }

    # HOLD BUFFERS
    def hold_buffers():
        figures = []
        ok = True
        for label, mix in (("partition", mixes["rach_part"]), ("top", mixes["rach_top"]), ("block", block)):
            share = 100.0 * mix["hold_area"] / mix["area"] if mix["area"] else float("inf")
            ok = ok and share < HOLD_SHARE
            figures.append(f"{label} {share:.2f}% ({mix['holds']} cells, {mix['hold_area']:.1f} of {mix['area']:.1f} um2)")
        report_item(ok, "hold buffers", f"{'; '.join(figures)} (under {HOLD_SHARE:g}%)")
    run_item("hold buffers", hold_buffers)

    # SLVT SHARE
    def slvt_share():
        figures = []
        ok = True
        for label, mix in (("partition", mixes["rach_part"]), ("top", mixes["rach_top"]), ("block", block)):
            counts = mix["counts"]
            total = sum(counts.values())
            share = 100.0 * counts["SL"] / total if total else float("inf")
            ok = ok and share <= SLVT_SHARE and counts["other"] == 0
            figures.append(f"{label} {share:.1f}% of {total}")
            if counts["other"]:
                figures.append(f"{label} has {counts['other']} cells of no known Vt")
        report_item(ok, "slvt share", f"{'; '.join(figures)} (at most {SLVT_SHARE:g}%)")
    run_item("slvt share", slvt_share)

    # LAYER USE
    def layer_use(level, top_layer):
        problems = []
        signal_levels = {}
        wired = 0
        for words in statements(level.nets):
            levels_used = wiring_levels(words, level.vias)
            if not levels_used:
                continue
            wired += 1
            if net_use(words) in ("POWER", "GROUND"):
                continue
            for metal in levels_used:
                signal_levels.setdefault(metal, []).append(words[0])
        supply_levels = {}
        for words in statements(level.special):
            levels_used = wiring_levels(words, level.vias)
            for metal in levels_used:
                supply_levels.setdefault(metal, set()).add(words[0])
            if net_use(words) not in ("POWER", "GROUND") and levels_used & set(SUPPLY_LAYERS):
                problems.append(f"special net {words[0]} ({net_use(words)}) on a supply layer")
        if wired == 0:
            problems.append("no signal wiring in the DEF (not routed)")
        for metal in sorted(metal for metal in signal_levels if metal > top_layer):
            names = signal_levels[metal]
            problems.append(f"{len(names)} signal nets on M{metal} ({names[0]})")
        limit = top_layer if level.name == "rach_part" else max(SUPPLY_LAYERS)
        problems.extend(f"supply on M{metal}" for metal in sorted(supply_levels) if metal > limit)
        used = "/".join(f"M{metal}" for metal in sorted(signal_levels)) or "none"
        supply = "/".join(f"M{metal}" for metal in sorted(supply_levels)) or "none"
        figure = f"{wired} wired nets, signals on {used} (up to M{top_layer}), supply on {supply}"
        if level.name == "rach_top":
            figure += f", M{SUPPLY_LAYERS[0]}-M{SUPPLY_LAYERS[1]} supply only"
        if problems:
            figure += "; " + "; ".join(problems)
        report_item(not problems, f"layers {level.name}", figure)
    run_item("layers rach_part", lambda: layer_use(part, PART_TOP_LAYER))
    run_item("layers rach_top", lambda: layer_use(top, TOP_TOP_LAYER))

    # CHANNELS
    def channels():
        width, height = masters["rach_part"]["size"]
        boxes = {}
        for name, master, place, orient in top.components:
            if master != "rach_part":
                continue
            if place is None:
                raise ValueError(f"{name} is not placed")
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            x, y = place[0] / top.units, place[1] / top.units
            boxes[name] = (x, y, x + across, y + up)
        sw, se, nw, ne = (boxes[name] for name in PARTITIONS)
        die = [value / top.units for value in top.die]
        gaps = {
            "west pair": nw[1] - sw[3],
            "east pair": ne[1] - se[3],
            "west margin": min(sw[0], nw[0]) - die[0],
            "east margin": die[2] - max(se[2], ne[2]),
            "south margin": min(sw[1], se[1]) - die[1],
        }
        # The notch is the hard placement blockage over the die's north-east corner
        notch = None
        for words in statements(top.blockages):
            if words[0] == "PLACEMENT" and "RECT" in words and "SOFT" not in words:
                index = words.index("RECT")
                x0, y0, x1, y1 = (float(words[index + offset]) / top.units for offset in (2, 3, 6, 7))
                if abs(x1 - die[2]) < 0.001 and abs(y1 - die[3]) < 0.001:
                    notch = (x0, y0, x1, y1)
        if notch is None:
            raise ValueError(f"no placement blockage covers the north-east corner of {TOP_DEF}")
        gaps["under notch"] = notch[1] - ne[3]
        ok = all(0.0 <= gap <= CHANNEL for gap in gaps.values())
        spine = min(se[0], ne[0]) - max(sw[2], nw[2])
        figure = ", ".join(f"{name} {gap:.2f}" for name, gap in gaps.items())
        report_item(ok, "channels", f"{figure} um (0 to {CHANNEL:g}); spine {spine:.2f} um, not a plain channel")
    run_item("channels", channels)

    # PARTITION UTILIZATION
    # The target holds for the routed partition, so a DEF without signal wiring cannot pass.
    def utilization():
        core = part.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = macros = 0.0
        for name, master, place, orient in part.components:
            kind = masters[master]["class"]
            if kind.startswith("CORE") and kind != "CORE SPACER":
                cells += part.area(master)
            elif kind == "BLOCK":
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = place[0] / part.units, place[1] / part.units
                overlap_x = max(0.0, min(x + width, core[2]) - max(x, core[0]))
                overlap_y = max(0.0, min(y + height, core[3]) - max(y, core[1]))
                macros += overlap_x * overlap_y
        share = 100.0 * (cells + macros) / core_area
        routed = any(wiring_levels(words, part.vias) for words in statements(part.nets)
                     if net_use(words) not in ("POWER", "GROUND"))
        report_item(routed and abs(share - UTILIZATION) <= UTILIZATION_BAND, "partition utilization",
                    f"{share:.1f}% of {PART_DEF}{'' if routed else ' (not routed)'} (cells and taps {cells:.0f} um2, "
                    f"SRAMs {macros:.0f} um2, core {core_area:.0f} um2; {UTILIZATION:g} +-{UTILIZATION_BAND:g})")
    run_item("partition utilization", utilization)

    # IR DROP SPLIT
    # The figures are those of the project's flat IR check (scripts/ir_flat.tcl): per rail, the worst drop of
    # the assembled block, the top grid's share and the partition grid's share.
    def ir_split():
        if not os.path.isfile(IR_REPORT):
            report_item(False, "ir split", f"flat IR check not run ({IR_REPORT} missing)")
            return
        figures = {}
        summary = False
        with open(IR_REPORT) as text:
            for line in text:
                match = re.match(r"(?:PASS|FAIL)  (VDD|VSS) (block|top share|partition share) +([0-9.]+)% ", line)
                if match:
                    figures[(match.group(1), match.group(2))] = float(match.group(3))
                summary = summary or re.match(r"ir flat: \d+ passed, \d+ failed", line) is not None
        wanted = [(rail, share) for rail in ("VDD", "VSS") for share in ("block", "top share", "partition share")]
        missing = [f"{rail} {share}" for rail, share in wanted if (rail, share) not in figures]
        if missing or not summary:
            report_item(False, "ir split", f"flat IR check {IR_REPORT} lacks "
                        f"{', '.join(missing) if missing else 'its summary line'}")
            return

        def worst(share):
            rail = max(("VDD", "VSS"), key=lambda name: figures[(name, share)])
            return figures[(rail, share)], rail
        part_drop, part_rail = worst("partition share")
        top_drop, top_rail = worst("top share")
        block_drop, block_rail = worst("block")
        ok = part_drop <= PART_IR and top_drop <= TOP_IR and block_drop <= BLOCK_IR
        report_item(ok, "ir split", f"flat IR check {IR_REPORT}: partition {part_drop:.2f}% {part_rail} "
                    f"(at most {PART_IR:g}), top {top_drop:.2f}% {top_rail} (at most {TOP_IR:g}), "
                    f"block {block_drop:.2f}% {block_rail} (at most {BLOCK_IR:g})")
    run_item("ir split", ir_split)

    finish()


if __name__ == "__main__":
    main()
