#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Committed files whose state at collection decides what the views are
GENERATORS = [
    "flow/handoff.mk",
    "scripts/handoff_manifest.py",
    "scripts/plain_sdc.tcl",
    "flow/common/corner_spef.tcl",
    "flow/common/mean_arrival.tcl",
    "flow/common/setup.tcl",
    "flow/rach_part/setup.tcl",
    "flow/rach_top/setup.tcl",
    "flow/rach_top/block_views.tcl",
    "flow/rach_top/htree.tcl",
    "constraints/rach_part_func.sdc",
    "constraints/rach_part_shift.sdc",
    "constraints/rach_top_func.sdc",
    "constraints/rach_top_shift.sdc",
]


def git(*words):
    result = subprocess.run(["git", *words], cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp_time(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def read_text(path, limit=None):
    with open(path, errors="replace") as handle:
        return handle.read(limit) if limit else handle.read()


# EXPECTED FILES
# (name, view, corner or mode, made by); {part} and {top} stand for the two runs.
def expected_files():
    rows = [
        ("rach_part.gds", "partition GDS", "every corner", "copy of rach_part/6_final.gds, {part}"),
        ("rach_top.gds", "block GDS, partitions and SRAM cells in it", "every corner",
         "copy of rach_top/6_final.gds, {top}, merged with the partition GDS"),
        ("rach_part.lef", "partition abstract", "every corner", "copy of rach_part/rach_part.lef, {part}"),
    ]
    rows += [(f"rach_part_{corner}.lib", "partition timing view", corner.upper(),
              f"copy of rach_part/rach_part_{corner}.lib, {{part}}") for corner in CORNERS]
    rows += [(f"rach_part_{mode}_{corner}.sdc", "partition constraints with its port budgets", f"{mode}, {corner.upper()}",
              f"plain_sdc.tcl from constraints/rach_part_{mode}.sdc, mean arrival of {{part}}")
             for mode in MODES for corner in CORNERS]
    rows += [
        ("rach_top.lef", "block abstract with the notch", "every corner",
         "block_views.tcl on rach_top/6_final.odb, {top}"),
    ]
    rows += [(f"rach_top_{corner}.lib", "block timing view", corner.upper(),
              "block_views.tcl on rach_top/6_final.odb, {top}, partitions as their views of {part}")
             for corner in CORNERS]
    rows += [
        ("rach_part.v", "partition netlist", "every corner", "copy of rach_part/6_final.v, {part}"),
        ("rach_top.v", "block top-level netlist", "every corner", "copy of rach_top/6_final.v, {top}"),
        ("rach_top_hier.v", "block netlist with the partition module", "every corner",
         "rach_part/6_final.v and rach_top/6_final.v in one file, {part} and {top}"),
    ]
    rows += [(f"rach_{level}_{corner}.spef", f"{'partition' if level == 'part' else 'block top-level'} parasitics",
              f"{corner.upper()} (the kit's one extraction model)",
              f"corner_spef.tcl on rach_{level}/6_final.odb, {{{level}}}")
             for level in ("part", "top") for corner in CORNERS]
    rows += [(f"rach_top_{mode}_{corner}.sdc", "block constraints", f"{mode}, {corner.upper()}",
              f"plain_sdc.tcl from constraints/rach_top_{mode}.sdc, mean arrival of {{top}}")
             for mode in MODES for corner in CORNERS]
    rows += [("htree.tcl", "H-tree script", "every corner", "flow/rach_top/htree.tcl as committed")]
    return rows


# CONTENT CHECKS
def check_sdc(path):
    problems = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", code):
            problems.append(f"{os.path.basename(path)} line {number} still needs the sign-off SDC procedures: {line.strip()}")
    return problems


def lef_rectangles(text):
    shapes = []
    section = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            section = words[1] if words[0] == "PIN" else "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((section, layer, *map(float, words[1:5])))
        elif words[0] == "POLYGON":
            raise ValueError(f"a polygon, which this check does not read: {line.strip()}")
    return shapes


# The notch is what the obstructions leave free at the bounding box's north-east corner.
def check_block_lef(path, notes):
    text = read_text(path)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    if not re.search(r"^MACRO rach_top\s*$", text, re.M) or not size:
        return [f"{os.path.basename(path)} holds no MACRO rach_top with a SIZE"]
    width, height = map(float, size.groups())
    try:
        shapes = lef_rectangles(text)
    except ValueError as error:
        return [f"{os.path.basename(path)}: {error}"]
    obstructions = [shape for shape in shapes if shape[0] == "OBS"]
    if not obstructions:
        return [f"{os.path.basename(path)} has no obstructions"]
    tolerance = 0.001
    notch_west = max(shape[4] for shape in obstructions if shape[5] >= height - tolerance)
    notch_south = max(shape[5] for shape in obstructions if shape[4] >= width - tolerance)
    if notch_west >= width - tolerance or notch_south >= height - tolerance:
        return [f"{os.path.basename(path)}: the obstructions cover the north-east corner, no notch is shown"]
    problems = []
    for section, layer, x1, y1, x2, y2 in shapes:
        if x2 > notch_west + tolerance and y2 > notch_south + tolerance:
            problems.append(f"{os.path.basename(path)}: {section} shape on {layer} reaches into the notch")
    layers = {shape[1] for shape in obstructions}
    metals = sorted((layer for layer in layers if re.fullmatch(r"M\d+", layer)), key=lambda name: int(name[1:]))
    others = sorted(layers - set(metals))
    notes.append(f"``rach_top.lef``: SIZE {width:.3f} x {height:.3f} um (the bounding box). Obstructions on "
                 f"{metals[0]} to {metals[-1]} and on {', '.join(others)} cover the L shape only and leave the "
                 f"notch of {width - notch_west:.3f} x {height - notch_south:.3f} um from "
                 f"({notch_west:.3f}, {notch_south:.3f}) free. There is no OVERLAP outline, because the kit's "
                 f"technology LEF defines no OVERLAP layer.")
    return problems


def liberty_corner(path):
    text = read_text(path, 4000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    library = re.search(r"library\s*\(\s*\"?(\w+)", text)
    if not (voltage and temperature and library):
        return None, None
    return library.group(1), f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"


def check_netlists(directory):
    problems = []
    modules = {}
    for name in ("rach_part.v", "rach_top.v", "rach_top_hier.v"):
        path = os.path.join(directory, name)
        if os.path.exists(path):
            modules[name] = re.findall(r"^module\s+(\w+)", read_text(path), re.M)
    if modules.get("rach_part.v") != ["rach_part"]:
        problems.append(f"rach_part.v defines {modules.get('rach_part.v')}, not rach_part alone")
    if modules.get("rach_top.v") != ["rach_top"]:
        problems.append(f"rach_top.v defines {modules.get('rach_top.v')}, not rach_top alone")
    if sorted(modules.get("rach_top_hier.v", [])) != ["rach_part", "rach_top"]:
        problems.append(f"rach_top_hier.v defines {modules.get('rach_top_hier.v')}, not rach_part and rach_top once each")
    hierarchy = os.path.join(directory, "rach_top_hier.v")
    if os.path.exists(hierarchy):
        instances = re.findall(r"^\s*rach_part\s+\\?(\S+)\s*\(", read_text(hierarchy), re.M)
        if len(instances) != 4:
            problems.append(f"rach_top_hier.v instantiates rach_part {len(instances)} times, not 4")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off folder and writes its manifest.")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the hand-off sessions (arrivals, logs)")
    parser.add_argument("--part", required=True, help="the partition's final folder")
    parser.add_argument("--top", required=True, help="the top's final folder")
    parser.add_argument("--part-run", default="", help="run that made the partition's layout")
    parser.add_argument("--top-run", default="", help="run that made the top's layout")
    parser.add_argument("--release", action="store_true",
                        help="a hand-off to integration: both runs named, and the tree as committed")
    options = parser.parse_args()

    runs = {"part": options.part_run or "run not named", "top": options.top_run or "run not named"}
    problems = []
    notes = []

    # FILES
    rows = expected_files()
    names = {row[0] for row in rows}
    for name in sorted(set(os.listdir(options.dir)) - names - {"MANIFEST.rst"}):
        problems.append(f"{name} is no hand-off view")
    for name, *_ in rows:
        path = os.path.join(options.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing or empty")

    # CONTENTS
    present = lambda name: os.path.isfile(os.path.join(options.dir, name))
    for name, *_ in rows:
        if name.endswith(".sdc") and present(name):
            problems += check_sdc(os.path.join(options.dir, name))
        if name.endswith(".spef") and present(name):
            design = re.search(r'^\*DESIGN\s+"(\w+)"', read_text(os.path.join(options.dir, name), 2000), re.M)
            if not design or design.group(1) != name.split("_")[0] + "_" + name.split("_")[1]:
                problems.append(f"{name} is not the parasitics of {name.split('_')[0]}_{name.split('_')[1]}")
    if present("rach_top.lef"):
        problems += check_block_lef(os.path.join(options.dir, "rach_top.lef"), notes)
    problems += check_netlists(options.dir)
    pvt = {}
    for name, *_ in rows:
        if name.endswith(".lib") and present(name):
            library, corner = liberty_corner(os.path.join(options.dir, name))
            if library != name[:-4]:
                problems.append(f"{name} holds library {library}")
            pvt[name] = corner

    # LEVELS
    # The top must have been built on these partition views, and its GDS merged with this partition GDS.
    part_final = os.path.join(options.part, "6_final.odb")
    top_final = os.path.join(options.top, "6_final.odb")
    for label, later, earlier in (
            ("the top's final database", top_final, os.path.join(options.part, "rach_part.lef")),
            ("the top's final database", top_final, os.path.join(options.part, "rach_part_ss.lib")),
            ("the top's GDS", os.path.join(options.top, "6_final.gds"), os.path.join(options.part, "6_final.gds"))):
        if os.path.exists(later) and os.path.exists(earlier) and os.path.getmtime(later) < os.path.getmtime(earlier):
            problems.append(f"{label} is older than {earlier}: the top was not built on this partition")

    # COMMIT
    try:
        describe = git("describe", "--always", "--dirty")
        commit = git("rev-parse", "HEAD")
        changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
        generators = git("status", "--porcelain", "--untracked-files=all", "--", *GENERATORS).splitlines()
    except (RuntimeError, FileNotFoundError) as error:
        problems.append(f"no commit to record: {error}")
    else:
        if options.release and changed:
            files = ", ".join(line[3:] for line in changed[:4]) + (", ..." if len(changed) > 4 else "")
            problems.append(f"tracked files differ from commit {describe.removesuffix('-dirty')}: {files}")
        if options.release and generators:
            problems.append(f"generators differ from the commit: {', '.join(line[3:] for line in generators)}")
    if options.release:
        for level, run in (("partition", options.part_run), ("top", options.top_run)):
            if not run:
                problems.append(f"no run named for the {level}'s layout")

    # A refused folder keeps no manifest of an earlier call
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        if os.path.exists(os.path.join(options.dir, "MANIFEST.rst")):
            os.remove(os.path.join(options.dir, "MANIFEST.rst"))
        print(f"hand-off manifest not written: {len(problems)} problems")
        return 1

    arrivals = {}
    for level in ("part", "top"):
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(options.work, f"rach_{level}_{mode}_{corner}.arrivals")
                if os.path.exists(path):
                    figures = [line.split() for line in read_text(path).splitlines() if line.strip()]
                    arrivals[(level, mode, corner)] = ", ".join(
                        f"{clock} {midway} ps (early {early}, late {late})" for clock, _, midway, early, late, _ in figures)

    # MANIFEST
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    tree = "clean" if not changed else f"dirty ({len(changed)} tracked files differ from the commit)"
    lines = [
        "Pinfish-RACH hand-off views",
        "===========================",
        "",
        f"Collected at commit ``{describe}`` (``{commit}``) on {now}. The working tree was {tree}.",
    ]
    if generators:
        listed = ", ".join(f"``{line[3:]}`` ({'not committed' if line.startswith('??') else 'changed'})"
                           for line in generators)
        lines.append(f"Generators that differ from the commit: {listed}.")
    lines += [
        "",
        "Layouts",
        "-------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Run",
        "     - Final database",
        "     - Written",
        "     - Stamp",
    ]
    for level, folder, final in (("rach_part", options.part, part_final), ("rach_top", options.top, top_final)):
        stamp_file = os.path.join(folder, "6_final.sha")
        stamp = read_text(stamp_file).split()[0][:16] if os.path.exists(stamp_file) else "none"
        lines += [f"   * - ``{level}``", f"     - {runs[level.split('_')[1]]}", f"     - ``{final}``",
                  f"     - {stamp_time(final)}", f"     - ``{stamp}``"]
    for name, folder in (("rach_part.gds", options.part), ("rach_top.gds", options.top)):
        log = os.path.join(folder, "6_final_gds.log")
        merges = re.findall(r"top (\w+), (\d+) instances, (\d+) partitions, (\d+) cells",
                            read_text(log) if os.path.exists(log) else "")
        if merges:
            top, instances, partitions, cells = merges[-1]
            held = f"{partitions} partitions and " if int(partitions) else ""
            notes.append(f"``{name}`` (from the merge's log): top cell ``{top}`` with {int(instances):,} instances of "
                         f"{held}{cells} cells.")
        else:
            notes.append(f"``{name}``: the merge's log gives no summary.")
    notes.append("The SRAM cells in both GDS files are empty, since the kit has no layout of ``fakeram_256x128``.")
    lines += [""] + [f"- {note}" for note in notes]
    for level in ("part", "top"):
        figures = "; ".join(f"{mode} {corner.upper()}: {arrivals[(level, mode, corner)]}"
                            for mode in MODES for corner in CORNERS if (level, mode, corner) in arrivals)
        lines.append(f"- Mean clock arrival of ``rach_{level}`` that the plain constraints take: {figures}.")
    lines += [
        "",
        "Files",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bytes",
        "     - View",
        "     - Corner or mode",
        "     - Made by",
        "     - SHA-256 (first 16)",
    ]
    for name, view, corner, maker in rows:
        path = os.path.join(options.dir, name)
        if name in pvt and pvt[name]:
            corner = f"{corner}, {pvt[name]}"
        lines += [f"   * - ``{name}``", f"     - {os.path.getsize(path):,}", f"     - {view}", f"     - {corner}",
                  f"     - {maker.format(**runs)}", f"     - ``{digest(path)[:16]}``"]
    with open(os.path.join(options.dir, "MANIFEST.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"hand-off manifest: {len(rows)} files in {options.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
