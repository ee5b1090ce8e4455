#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

MACRO = "fakeram_256x128"
MOUTH_BAND = 6.48
RATIO_LOW = 0.8
RATIO_HIGH = 1.4

PANEL_WIDTH = 700
MARGIN = 20
TITLE_HEIGHT = 30
LEGEND_HEIGHT = 60

MARKER = re.compile(
    r"violation type: (?P<kind>[^\n]+)\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:-?\d+\s*\n"
    r"\s*bbox = \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) - \((?P<x2>[\d.]+), (?P<y2>[\d.]+)\) on Layer [^\n]*\n?")


def fail(message):
    sys.exit(f"congestion map: {message}")


def read_markers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    markers = []
    position = 0
    for match in MARKER.finditer(text):
        if text[position:match.start()].strip():
            fail(f"{path}: unparsed text at offset {position}")
        position = match.end()
        capacity = int(match["capacity"])
        if capacity == 0:
            fail(f"{path}: marker with zero capacity at offset {match.start()}")
        box = tuple(float(match[key]) for key in ("x1", "y1", "x2", "y2"))
        markers.append((box, int(match["usage"]) / capacity))
    if text[position:].strip():
        fail(f"{path}: unparsed text at offset {position}")
    return markers


def read_macro(lef_path):
    """Size of the SRAM and the edge that its signal pins lie on when unturned."""
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{lef_path}: no SIZE")
    width, height = float(size[1]), float(size[2])
    edges = set()
    for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        if "USE SIGNAL" not in pin[2]:
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin[2]):
            if float(rect[1]) == 0.0:
                edges.add("west")
            elif float(rect[2]) == width:
                edges.add("east")
            else:
                edges.add("other")
    if len(edges) != 1 or edges == {"other"}:
        fail(f"{lef_path}: signal pins are not on one side edge")
    return width, height, edges.pop()


def read_layout(def_path, macro):
    """Die box and the SRAM boxes with their pin edges, from the head of a DEF."""
    width, height, pin_edge = macro
    die = None
    units = None
    srams = []
    try:
        with open(def_path) as layout:
            for line in layout:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers[:4])
                elif f" {MACRO} " in line:
                    place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not place:
                        fail(f"{def_path}: unplaced SRAM: {line.strip()}")
                    x, y, orientation = float(place[1]) / units, float(place[2]) / units, place[3]
                    if orientation not in ("N", "FN", "S", "FS"):
                        fail(f"{def_path}: SRAM turned {orientation}")
                    mirrored = orientation in ("FN", "S")
                    edge = pin_edge if not mirrored else {"west": "east", "east": "west"}[pin_edge]
                    srams.append((x, y, x + width, y + height, edge))
                elif line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    if die is None or not srams:
        fail(f"{def_path}: no die area or no {MACRO}")
    srams.sort()
    mouths = []
    for left, right in zip(srams, srams[1:]):
        if left[4] == "east" and right[4] == "west":
            mouths.append((left[2], min(left[1], right[1]), right[0], max(left[3], right[3]) + MOUTH_BAND))
    return die, srams, mouths


def ratio_colour(ratio):
    """Yellow at the low end of the scale through orange to dark red at the high end."""
    stops = [(0.0, (255, 240, 120)), (0.5, (245, 140, 30)), (1.0, (140, 0, 20))]
    share = min(max((ratio - RATIO_LOW) / (RATIO_HIGH - RATIO_LOW), 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
            return f"#{red:02x}{green:02x}{blue:02x}"
    return "#8c0014"


def main():
    parser = argparse.ArgumentParser(
        description="Draw the global-route congestion markers of partition layouts side by side.")
    parser.add_argument("--panel", nargs=2, action="append", required=True, metavar=("FOLDER", "TITLE"),
                        help="layout folder with 6_final.def and reports/, and the panel's title")
    parser.add_argument("--report", default="route_congestion.rpt", help="congestion report in reports/")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef",
                                                      f"{MACRO}.lef"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macro = read_macro(args.lef)
    panels = []
    for folder, title in args.panel:
        die, srams, mouths = read_layout(os.path.join(folder, "6_final.def"), macro)
        markers = read_markers(os.path.join(folder, "reports", args.report))
        panels.append((title, die, srams, mouths, markers))

    # One scale for every panel, so the outlines compare
    die_width = max(panel[1][2] - panel[1][0] for panel in panels)
    die_height = max(panel[1][3] - panel[1][1] for panel in panels)
    scale = PANEL_WIDTH / die_width
    panel_height = round(die_height * scale)
    image_width = len(panels) * (PANEL_WIDTH + MARGIN) + MARGIN
    image_height = TITLE_HEIGHT + panel_height + LEGEND_HEIGHT + MARGIN

    draw = ["font 'DejaVu-Sans'", "stroke-antialias 0"]
    for index, (title, die, srams, mouths, markers) in enumerate(panels):
        left = MARGIN + index * (PANEL_WIDTH + MARGIN)
        top = TITLE_HEIGHT

        def point(x, y):
            return left + (x - die[0]) * scale, top + panel_height - (y - die[1]) * scale

        def rectangle(box):
            x1, y1 = point(box[0], box[3])
            x2, y2 = point(box[2], box[1])
            return f"rectangle {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}"

        # Die, SRAMs and their pin edges
        draw += ["stroke '#000000'", "stroke-width 1", "fill '#ffffff'", rectangle(die)]
        draw += ["stroke '#606060'", "fill '#c8c8c8'"] + [rectangle(sram) for sram in srams]
        draw += ["stroke '#1f4fbf'", "stroke-width 2"]
        for sram in srams:
            x = sram[0] if sram[4] == "west" else sram[2]
            x1, y1 = point(x, sram[1])
            x2, y2 = point(x, sram[3])
            draw.append(f"line {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}")

        # Markers, the worst drawn last
        draw += ["stroke none"]
        for box, ratio in sorted(markers, key=lambda marker: marker[1]):
            draw += [f"fill '{ratio_colour(ratio)}'", rectangle(box)]

        # Channels and the band above them
        draw += ["stroke '#1f4fbf'", "stroke-width 1", "stroke-dasharray 4,3", "fill none"]
        draw += [rectangle(mouth) for mouth in mouths]
        draw += ["stroke-dasharray none"]

        worst = max((ratio for _, ratio in markers), default=0.0)
        widths = " and ".join(sorted({f"{mouth[2] - mouth[0]:.1f}" for mouth in mouths}))
        line = (f"{title}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, channels {widths} um, "
                f"{len(markers)} markers, worst {worst:.2f}")
        draw += ["stroke none", "fill '#000000'", "font-size 12", f"text {left},{TITLE_HEIGHT - 10} '{line}'"]

    # Colour scale
    bar_left = MARGIN
    bar_top = TITLE_HEIGHT + panel_height + 14
    bar_width = 300
    steps = 60
    for step in range(steps):
        ratio = RATIO_LOW + (RATIO_HIGH - RATIO_LOW) * (step + 0.5) / steps
        x1 = bar_left + bar_width * step / steps
        x2 = bar_left + bar_width * (step + 1) / steps
        draw += [f"fill '{ratio_colour(ratio)}'", f"rectangle {x1:.1f},{bar_top} {x2:.1f},{bar_top + 12}"]
    draw += ["fill '#000000'", "font-size 11"]
    for tick in (0.8, 1.0, 1.2, 1.4):
        x = bar_left + bar_width * (tick - RATIO_LOW) / (RATIO_HIGH - RATIO_LOW)
        draw.append(f"text {x - 8:.1f},{bar_top + 26} '{tick:.1f}'")
    draw.append(f"text {bar_left + bar_width + 16},{bar_top + 11} "
                f"'usage over capacity of each congestion marker in {args.report}'")
    draw.append(f"text {bar_left + bar_width + 16},{bar_top + 27} "
                f"'dashed: channels and the {MOUTH_BAND} um band above the SRAM row; blue: SRAM pin edges'")

    # The drawing goes in on standard input, because the ImageMagick policy refuses @file arguments
    draw = [f"viewbox 0 0 {image_width} {image_height}", "fill '#ffffff'",
            f"rectangle 0,0 {image_width},{image_height}"] + draw
    partial = args.output + ".part.png"
    result = subprocess.run(["convert", "mvg:-", "+dither", "-colors", "64", "-define", "png:compression-level=9",
                             partial], input="\n".join(draw) + "\n", capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(partial):
        if os.path.exists(partial):
            os.unlink(partial)
        fail(f"convert exited {result.returncode}: {result.stderr.strip()}")
    os.replace(partial, args.output)
    print(f"congestion map: {args.output}, {image_width} x {image_height} px, "
          + ", ".join(f"{panel[0]} {len(panel[4])} markers" for panel in panels))


if __name__ == "__main__":
    main()
