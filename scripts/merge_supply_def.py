#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTS = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")


def fail(message):
    sys.exit(f"merge_supply_def: {message}")


# LEF
def read_cell_sizes(files):
    sizes = {}
    for file_name in files:
        macro = None
        with open(file_name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF
class Def:
    def __init__(self, file_name):
        self.file_name = file_name
        self.header = []
        self.sections = {}
        current = None
        lines = []
        with open(file_name) as text:
            for line in text:
                words = line.split()
                if current:
                    if words[:2] == ["END", current]:
                        self.sections[current] = "".join(lines)
                        current = None
                    else:
                        lines.append(line)
                    continue
                if not words:
                    continue
                if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "PINS", "NETS", "BLOCKAGES",
                                "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                    current = words[0]
                    lines = []
                elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    self.header.append(line.rstrip("\n"))
        self.units = None
        self.die = None
        for line in self.header:
            words = line.split()
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
        if self.units is None or self.die is None:
            fail(f"{file_name} has no UNITS or DIEAREA line")
        for needed in ("COMPONENTS", "SPECIALNETS"):
            if needed not in self.sections:
                fail(f"{file_name} has no {needed} section")

    def statements(self, section):
        for chunk in self.sections.get(section, "").split(";"):
            words = chunk.split()
            if words and words[0] == "-":
                yield words[1:]


def read_vias(layout):
    """Via name to (definition words, metal and cut layers, rectangles or None for a via rule)."""
    vias = {}
    for words in layout.statements("VIAS"):
        name, body = words[0], words[1:]
        layers = set()
        rects = []
        index = 0
        while index < len(body):
            if body[index] == "LAYERS":
                layers.update(body[index + 1:index + 4])
                index += 4
            elif body[index] == "RECT":
                layer = body[index + 1]
                x1, y1, x2, y2 = (int(body[index + offset]) for offset in (3, 4, 7, 8))
                layers.add(layer)
                rects.append((layer, x1, y1, x2, y2))
                index += 10
            else:
                index += 1
        if "VIARULE" in body:
            rects = None
        vias[name] = (body, layers, rects)
    return vias


# TRANSFORM
class Placement:
    """Puts a partition's coordinates at one instance's place and orientation."""

    def __init__(self, die, x, y, orient):
        if orient not in ORIENTS:
            fail(f"orientation {orient} is not handled")
        self.die = die
        self.x = x
        self.y = y
        self.sign = ORIENTS[orient]

    def x_of(self, px):
        return self.x + (px - self.die[0] if self.sign[0] > 0 else self.die[2] - px)

    def y_of(self, py):
        return self.y + (py - self.die[1] if self.sign[1] > 0 else self.die[3] - py)

    def point(self, px, py):
        return self.x_of(px), self.y_of(py)

    def box(self, x1, y1, x2, y2):
        ax, ay = self.point(x1, y1)
        bx, by = self.point(x2, y2)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def orient(self, cell_orient):
        if cell_orient not in ORIENTS:
            fail(f"cell orientation {cell_orient} is not handled")
        cx, cy = ORIENTS[cell_orient]
        sx, sy = self.sign
        combined = (cx * sx, cy * sy)
        return next(name for name, sign in ORIENTS.items() if sign == combined)


def mirrored_rects(rects, sign):
    sx, sy = sign
    result = []
    for layer, x1, y1, x2, y2 in rects:
        ax, bx = sorted((x1 * sx, x2 * sx))
        ay, by = sorted((y1 * sy, y2 * sy))
        result.append((layer, ax, ay, bx, by))
    return result


def via_text(name, body):
    return f"    - {name} {' '.join(body)} ;"


def rect_via_text(name, rects):
    shapes = " ".join(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects)
    return f"    - {name} {shapes} ;"


# COMPONENTS
def components(layout):
    for words in layout.statements("COMPONENTS"):
        name, master = words[0], words[1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                yield name, master, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            fail(f"{layout.file_name}: component {name} is not placed")


# SPECIAL WIRING
def wiring_elements(words):
    """Splits a special net's statement into its wires and vias, each a list of words, and its rectangles."""
    elements = []
    rects = []
    index = 0
    current = None
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following in WIRE_STARTS:
            current = []
            elements.append(current)
            index += 2
        elif word == "NEW" and current is not None:
            current = []
            elements.append(current)
            index += 1
        elif word == "+" and following in ("RECT", "POLYGON"):
            current = None
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            rects.append(words[index + 1:end])
            index = end
        elif word == "+" and following not in ("SHAPE", "MASK", "STYLE"):
            current = None
            index += 1
        else:
            if current is not None:
                current.append(word)
            index += 1
    return elements, rects


def element_points(element):
    """Indices of the x words of the element's points."""
    indices = []
    for index, word in enumerate(element):
        if word == "(" and index + 2 < len(element):
            indices.append(index + 1)
    return indices


# A '*' repeats the previous point's coordinate, which each axis maps on its own, so it stays.
def transform_element(element, place, via_names):
    result = list(element)
    for index in element_points(element):
        if result[index] != "*":
            result[index] = str(place.x_of(int(result[index])))
        if result[index + 1] != "*":
            result[index + 1] = str(place.y_of(int(result[index + 1])))
    for index, word in enumerate(result):
        if word in via_names:
            result[index] = via_names[word]
    return result


def element_via(element, vias):
    for word in element:
        if word in vias:
            return word
    return None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", default="rach_part")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--leave-out", default=r"FILLER")
    # Fault planting for the check's own test: INSTANCE:CUT[,CUT] removes the top's vias on those cut
    # layers inside the instance's outline.
    parser.add_argument("--drop-vias", default="")
    args = parser.parse_args()

    sizes = read_cell_sizes(args.lef)
    top = Def(args.top)
    part = Def(args.part)
    if top.units != part.units:
        fail(f"{args.top} has {top.units} units a micron and {args.part} {part.units}")
    nets = args.nets.split()
    leave_out = re.compile(args.leave_out)

    top_vias = read_vias(top)
    part_vias = read_vias(part)

    # PARTITION INSTANCES
    placements = {}
    top_cells = []
    for name, master, x, y, orient in components(top):
        if master == args.master:
            placements[name] = Placement(part.die, x, y, orient)
        elif not leave_out.match(master):
            top_cells.append((name, master, x, y, orient))
    if not placements:
        fail(f"{args.top} places no {args.master}")

    drop_box = None
    drop_cuts = set()
    if args.drop_vias:
        instance, _, cuts = args.drop_vias.partition(":")
        if instance not in placements or not cuts:
            fail(f"--drop-vias {args.drop_vias}: no instance {instance} of {args.master}, or no cut layers")
        x0, y0, x1, y1 = part.die
        drop_box = placements[instance].box(x0, y0, x1, y1)
        drop_cuts = set(cuts.split(","))

    # VIAS
    # The partition's vias take the master's name as a prefix, and a mirrored copy gets its own definition
    # where the via is not symmetric.
    via_lines = [via_text(name, body) for name, (body, _, _) in top_vias.items()]
    via_names = {}
    for instance, place in placements.items():
        names = {}
        for name, (body, _, rects) in part_vias.items():
            new_name = f"{args.master}_{name}"
            if rects is None and place.sign != (1, 1) and any(key in body for key in ("ORIGIN", "OFFSET", "PATTERN")):
                fail(f"{args.part}: via {name} has an offset or a pattern, which is not mirrored here")
            if rects is not None and sorted(mirrored_rects(rects, place.sign)) != sorted(rects):
                suffix = {(-1, 1): "my", (1, -1): "mx", (-1, -1): "r180"}[place.sign]
                names[name] = f"{new_name}_{suffix}"
            else:
                names[name] = new_name
        via_names[instance] = names
    written = set()
    for instance, place in placements.items():
        for name, new_name in via_names[instance].items():
            if new_name in written:
                continue
            written.add(new_name)
            body, _, rects = part_vias[name]
            if new_name.endswith(("_my", "_mx", "_r180")):
                via_lines.append(rect_via_text(new_name, mirrored_rects(rects, place.sign)))
            else:
                via_lines.append(via_text(new_name, body))

    # COMPONENTS
    component_lines = [f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in top_cells]
    part_cells = [cell for cell in components(part) if not leave_out.match(cell[1])]
    missing = sorted({master for _, master, _, _, _ in part_cells if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:4])}")
    for instance, place in placements.items():
        for name, master, x, y, orient in part_cells:
            width, height = sizes[master]
            x2 = x + round(width * part.units)
            y2 = y + round(height * part.units)
            nx, ny, _, _ = place.box(x, y, x2, y2)
            component_lines.append(f"    - {instance}/{name} {master} + PLACED ( {nx} {ny} ) {place.orient(orient)} ;")

    # SUPPLY NETS
    top_wiring = {words[0]: wiring_elements(words) for words in top.statements("SPECIALNETS")}
    part_wiring = {words[0]: wiring_elements(words) for words in part.statements("SPECIALNETS")}
    net_lines = []
    dropped = 0
    for net in nets:
        if net not in top_wiring or net not in part_wiring:
            fail(f"special net {net} is missing from {args.top if net not in top_wiring else args.part}")
        elements = []
        rect_shapes = []
        top_elements, top_rects = top_wiring[net]
        for element in top_elements:
            via = element_via(element, top_vias)
            if drop_box and via and top_vias[via][1] & drop_cuts:
                points = element_points(element)
                x, y = int(element[points[-1]]), int(element[points[-1] + 1])
                if inside(drop_box, x, y):
                    dropped += 1
                    continue
            elements.append(element)
        rect_shapes.extend(top_rects)
        part_elements, part_rects = part_wiring[net]
        for instance, place in placements.items():
            for element in part_elements:
                elements.append(transform_element(element, place, via_names[instance]))
            for shape in part_rects:
                if shape[0] != "RECT":
                    fail(f"{args.part}: a {shape[0]} in special net {net} is not handled")
                layer = shape[1]
                x1, y1, x2, y2 = (int(shape[offset]) for offset in (3, 4, 7, 8))
                nx1, ny1, nx2, ny2 = place.box(x1, y1, x2, y2)
                rect_shapes.append(["RECT", layer, "(", str(nx1), str(ny1), ")", "(", str(nx2), str(ny2), ")"])
        use = "GROUND" if net in ("VSS", "GND") else "POWER"
        lines = [f"    - {net} ( * {net} ) + USE {use}"]
        for index, element in enumerate(elements):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {' '.join(element)}")
        for shape in rect_shapes:
            lines.append(f"      + {' '.join(shape)}")
        lines[-1] += " ;"
        net_lines.extend(lines)
    if drop_box and dropped == 0:
        fail(f"--drop-vias {args.drop_vias} matched no via")

    # OUTPUT
    with open(args.out, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write(f"VIAS {len(via_lines)} ;\n" + "\n".join(via_lines) + "\nEND VIAS\n")
        # Each copy's outline, as a region of its instance's name
        out.write(f"REGIONS {len(placements)} ;\n")
        for instance, place in placements.items():
            x1, y1, x2, y2 = place.box(*part.die)
            out.write(f"    - {instance} ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
        out.write("END REGIONS\n")
        out.write(f"COMPONENTS {len(component_lines)} ;\n" + "\n".join(component_lines) + "\nEND COMPONENTS\n")
        out.write(f"SPECIALNETS {len(nets)} ;\n" + "\n".join(net_lines) + "\nEND SPECIALNETS\nEND DESIGN\n")
    print(f"merged {len(top_cells)} top cells and {len(placements)} copies of {len(part_cells)} cells of "
          f"{args.master} ({', '.join(sorted(placements))}) into {args.out}"
          + (f"; left out {dropped} top vias on {','.join(sorted(drop_cuts))} over {args.drop_vias.split(':')[0]}"
             if drop_box else ""))


if __name__ == "__main__":
    main()
