#!/usr/bin/env python3
# Routing rule markers by rule, layer and place

import argparse
import collections
import re
import sys

import klayout.db as kdb

MARKER = re.compile(r"violation type: (?P<rule>.+)\n\tsrcs:(?P<sources>.*)\n(?:\t.*\n)*?"
                    r"\tbbox = \((?P<x1>-?[\d.]+), (?P<y1>-?[\d.]+)\) - \((?P<x2>-?[\d.]+), (?P<y2>-?[\d.]+)\)"
                    r" on Layer (?P<layer>\S+)\n")
POWER_NETS = {"VDD", "VSS"}


class Marker:
    def __init__(self, match, dbu):
        self.rule = match["rule"].strip()
        self.layer = match["layer"]
        self.sources = match["sources"].split()
        self.box = tuple(round(float(match[key]) * dbu) for key in ("x1", "y1", "x2", "y2"))
        self.nets = [source[4:] for source in self.sources if source.startswith("net:")]
        self.place = ""
        self.kind = ""
        self.verdict = ""

    def key(self):
        return (self.rule, self.layer, self.box)


def read_report(path, dbu):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"drc_markers: FAIL {path}: {error.strerror}")
    markers = [Marker(match, dbu) for match in MARKER.finditer(text)]
    if text.count("violation type:") != len(markers):
        sys.exit(f"drc_markers: FAIL {path}: {text.count('violation type:')} markers, {len(markers)} understood")
    return markers


# LEF: vias, layer rules and cell pins
def read_lef(paths, dbu):
    vias, layers, cells = {}, {}, {}
    for path in paths:
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "VIA":
                name, shapes, layer = words[1], [], None
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].split()
                    if item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"]:
                        shapes.append((layer, [round(float(value) * dbu) for value in item[1:5]]))
                    index += 1
                vias[name] = shapes
            elif len(words) == 2 and words[0] == "LAYER":
                name, body = words[1], []
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    body.append(lines[index])
                    index += 1
                layers[name] = layer_rules(" ".join(body), dbu)
            elif len(words) == 2 and words[0] == "MACRO":
                name, pins, pin, layer, size = words[1], collections.defaultdict(list), None, None, (0, 0)
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].split()
                    if item[:1] == ["SIZE"]:
                        size = (round(float(item[1]) * dbu), round(float(item[3]) * dbu))
                    elif item[:1] == ["PIN"]:
                        pin = item[1]
                    elif item[:1] == ["OBS"]:
                        pin = None
                    elif item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"] and pin:
                        pins[pin].append((layer, [round(float(value) * dbu) for value in item[1:5]]))
                    index += 1
                cells[name] = (size, pins)
            index += 1
    return vias, layers, cells


def layer_rules(body, dbu):
    rules = {}
    width = re.search(r"(?:^|;)\s*WIDTH ([\d.]+) ;", body)
    if width:
        rules["width"] = float(width.group(1)) * dbu
    spacing = re.search(r"(?:^|;)\s*SPACING ([\d.]+) ;", body)
    if spacing:
        rules["spacing"] = float(spacing.group(1)) * dbu
    keepout = re.search(r"EOLKEEPOUT ([\d.]+) EXTENSION ([\d.]+) ([\d.]+) ([\d.]+)( CORNERONLY)?", body)
    if keepout:
        rules["keepout"] = [float(value) * dbu for value in keepout.groups()[:4]] + [bool(keepout.group(5))]
    corner = re.search(r"CORNERSPACING CONVEXCORNER.*?SPACING ([\d.]+)", body)
    if corner:
        rules["corner"] = float(corner.group(1)) * dbu
    return rules


# DEF: die, macros, net kinds, and the shapes of the nets asked for
def read_def(path, wanted, vias, cells):
    die, macros, clocks = None, [], set()
    shapes = collections.defaultdict(list)
    connections = collections.defaultdict(list)
    placements = {}
    needed = set()
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (values[0], values[1], values[2], values[3])
                elif text.startswith("COMPONENTS"):
                    section = "components"
                elif text.startswith("VIAS"):
                    section = "vias"
                elif text.startswith("SPECIALNETS"):
                    section = "special"
                elif text.startswith("NETS"):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                if match:
                    name, master, x, y, orient = match.groups()
                    placements[name] = (master, int(x), int(y), orient)
                    if master.startswith("fakeram"):
                        size = cells[master][0]
                        box = (int(x), int(y), int(x) + size[0], int(y) + size[1])
                        if orient in ("E", "W", "FE", "FW"):
                            box = (int(x), int(y), int(x) + size[1], int(y) + size[0])
                        macros.append(box)
            elif section == "vias":
                generated_via(whole, vias)
            elif section in ("nets", "special"):
                name = whole.split()[1]
                if section == "nets" and "+ USE CLOCK" in whole:
                    clocks.add(name)
                if name in wanted:
                    route_shapes(whole, section == "special", vias, shapes[name])
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", whole.split("+")[0]):
                        if inst != "PIN":
                            connections[name].append((inst, pin))
                            needed.add(inst)

    # Cell pins of the nets asked for
    for name, pins in connections.items():
        for inst, pin in pins:
            if inst not in placements:
                continue
            master, x, y, orient = placements[inst]
            size, cell_pins = cells.get(master, ((0, 0), {}))
            for layer, rect in cell_pins.get(pin, []):
                shapes[name].append((layer, place_rect(rect, size, x, y, orient)))
    return die, macros, clocks, shapes


def place_rect(rect, size, x, y, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "E":
            corners.append((height - py, px))
        elif orient == "W":
            corners.append((py, width - px))
        elif orient == "FE":
            corners.append((py, px))
        else:
            corners.append((height - py, width - px))
    (ax, ay), (bx, by) = corners
    return [x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)]


def generated_via(whole, vias):
    name = whole.split()[1]
    rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) (\S+) (\S+) .*CUTSPACING (\d+) (\d+) .*"
                     r"ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", whole)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
        cut_x, cut_y, space_x, space_y, bx, by, tx, ty, rows, columns = map(
            int, (cut_x, cut_y, space_x, space_y, bx, by, tx, ty, rows, columns))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        vias[name] = [(bottom, [-width // 2 - bx, -height // 2 - by, width // 2 + bx, height // 2 + by]),
                      (top, [-width // 2 - tx, -height // 2 - ty, width // 2 + tx, height // 2 + ty])]
        return
    vias[name] = [(layer, [int(value) for value in values])
                  for layer, *values in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", whole)]


def route_shapes(whole, special, vias, out):
    words = whole.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER"):
        index += 1
    layer, last, width = None, None, 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = words[index + 1], None
            index += 2
            width = LAYER_WIDTH.get(layer, 0)
            if special and index < len(words) and words[index].isdigit():
                width = int(words[index])
                index += 1
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            end = index + 3
            extension = None
            if words[end] != ")":
                extension = int(words[end])
                end += 1
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                reach = width // 2 if extension is None and not special else (extension or 0)
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if y1 == y2:
                    out.append((layer, [x1 - reach, y1 - width // 2, x2 + reach, y2 + width // 2]))
                else:
                    out.append((layer, [x1 - width // 2, y1 - reach, x2 + width // 2, y2 + reach]))
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT" and last is not None:
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            out.append((layer, [last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2]))
            index += 7
            continue
        if word in vias and last is not None:
            for via_layer, rect in vias[word]:
                out.append((via_layer, [last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]]))
        index += 1


LAYER_WIDTH = {}


# Place of a marker
def place_of(marker, die, macros):
    x = (marker.box[0] + marker.box[2]) / 2
    y = (marker.box[1] + marker.box[3]) / 2
    for box in macros:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "over macros"
    row_low = min(box[1] for box in macros)
    row_high = max(box[3] for box in macros)
    edges = sorted(macros)
    gaps = [(edges[i + 1][0] - edges[i][2], edges[i][2], edges[i + 1][0]) for i in range(len(edges) - 1)]
    widest = max(gaps)
    if widest[1] <= x <= widest[2]:
        return "center column"
    if y > row_high:
        return "north strip"
    if y < row_low:
        return "south strip"
    if x < edges[0][0] or x > max(box[2] for box in macros):
        return "die edge"
    return "bank channels"


def kind_of(marker, clocks):
    if any(net in POWER_NETS for net in marker.nets):
        return "power"
    if any(net in clocks for net in marker.nets):
        return "clock"
    if marker.nets:
        return "signal"
    return "cell"


# Judgement on merged metal
def region_of(shapes, layer, window):
    region = kdb.Region()
    for shape_layer, rect in shapes:
        if shape_layer == layer and rect[0] <= window[2] and rect[2] >= window[0] \
                and rect[1] <= window[3] and rect[3] >= window[1]:
            region.insert(kdb.Box(*rect))
    return region.merged()


def grown(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def judge(marker, shapes, rules):
    window = grown(marker.box, 400)
    if len(marker.sources) != len(marker.nets):
        return "open"
    rule = rules.get(marker.layer, {})
    if len(set(marker.nets)) == 1:
        metal = region_of(shapes[marker.nets[0]], marker.layer, window)
        if marker.rule == "Min Width":
            errors = metal.width_check(round(rule.get("width", 0)), False, kdb.Metrics.Projection)
            near = kdb.Region(kdb.Box(*grown(marker.box, 2)))
            return "real" if errors.polygons().interacting(near).count() else "artifact"
        x1, y1, x2, y2 = marker.box
        if x1 == x2 or y1 == y2:
            probe = kdb.Region(kdb.Box(x1 - (x1 == x2), y1 - (y1 == y2), x2 + (x1 == x2), y2 + (y1 == y2)))
            if (probe - metal.sized(1)).is_empty():
                return "artifact"
        elif (kdb.Region(kdb.Box(x1, y1, x2, y2)) - metal).is_empty():
            return "artifact"

        # A gap beside one polygon of the net is a notch, and only a notch narrower than the
        # spacing counts
        touching = metal.interacting(kdb.Region(kdb.Box(*grown(marker.box, 1))))
        if touching.count() == 1:
            notches = touching.notch_check(round(rule.get("spacing", 0)), False, kdb.Metrics.Projection)
            near = grown(marker.box, 2)
            return "real" if any(touches(pair, near) for pair in notches.each()) else "artifact"
        return "open"
    first = region_of(shapes[marker.nets[0]], marker.layer, window)
    second = region_of(shapes[marker.nets[1]], marker.layer, window)
    near = grown(marker.box, 2)
    if spacing_faults(first, second, rule, near):
        return "real"
    if marker.rule == "Corner Spacing":
        return "real" if corner_faults(first, second, rule, near) else "artifact"
    if marker.rule == "Lef58EolKeepOut":
        found = keepout_faults(first, second, rule, near) or keepout_faults(second, first, rule, near)
        return "real" if found else "artifact"
    return "open"


def touches(edge_pair, box):
    bound = edge_pair.bbox()
    return bound.left <= box[2] and bound.right >= box[0] and bound.bottom <= box[3] and bound.top >= box[1]


def spacing_faults(first, second, rule, near):
    pairs = first.separation_check(second, round(rule.get("spacing", 0)), False, kdb.Metrics.Projection)
    return any(touches(pair, near) for pair in pairs.each())


def corner_faults(first, second, rule, near):
    # Only corner against corner, where the shapes do not overlap in either direction
    value = rule.get("corner", 0)
    for one in first.each():
        for other in second.each():
            a, b = one.bbox(), other.bbox()
            dx = max(b.left - a.right, a.left - b.right)
            dy = max(b.bottom - a.top, a.bottom - b.top)
            if dx > 0 and dy > 0 and (dx * dx + dy * dy) ** 0.5 < value:
                corner = (min(a.right, b.right), min(a.top, b.top), max(a.left, b.left), max(a.bottom, b.bottom))
                box = (min(corner[0], corner[2]), min(corner[1], corner[3]), max(corner[0], corner[2]),
                       max(corner[1], corner[3]))
                if box[0] <= near[2] and box[2] >= near[0] and box[1] <= near[3] and box[3] >= near[1]:
                    return True
    return False


def keepout_faults(owner, other, rule, near):
    # Convex corners of the other metal strictly inside the keep-out of a line end of the owner
    if "keepout" not in rule:
        return False
    eol_width, backward, side, forward, corner_only = rule["keepout"]
    corners = [point for polygon in other.each() for point in polygon.each_point_hull()]
    for polygon in owner.each():
        points = list(polygon.each_point_hull())
        for index in range(len(points)):
            start, end = points[index], points[(index + 1) % len(points)]
            length = abs(end.x - start.x) + abs(end.y - start.y)
            if length >= eol_width:
                continue
            before = points[index - 1]
            after = points[(index + 2) % len(points)]
            if start.x == end.x:
                outward = 1 if (before.x < start.x and after.x < end.x) else -1 if (before.x > start.x and after.x > end.x) else 0
                if not outward:
                    continue
                low, high = min(start.y, end.y), max(start.y, end.y)
                inside = [c for c in corners if low - side < c.y < high + side
                          and -backward < (c.x - start.x) * outward < forward]
            else:
                outward = 1 if (before.y < start.y and after.y < end.y) else -1 if (before.y > start.y and after.y > end.y) else 0
                if not outward:
                    continue
                low, high = min(start.x, end.x), max(start.x, end.x)
                inside = [c for c in corners if low - side < c.x < high + side
                          and -backward < (c.y - start.y) * outward < forward]
            for c in inside:
                if near[0] - 50 <= c.x <= near[2] + 50 and near[1] - 50 <= c.y <= near[3] + 50:
                    return True
    return False


# Tables
def table(title, counts, out):
    print(f"\n{title}", file=out)
    for key, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:6d}  {key}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Counts routing rule markers by rule, layer, place and net kind.")
    parser.add_argument("report", nargs="+", help="marker reports of drt::check_drc")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that was checked")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--router", nargs="*", default=[], help="the router's own reports of the same layout")
    parser.add_argument("--judge", action="store_true", help="judge each marker again on merged metal")
    parser.add_argument("--list", help="file for one line per marker")
    args = parser.parse_args()

    dbu = 1000
    markers = []
    for path in args.report:
        found = read_report(path, dbu)
        print(f"drc_markers: {path}: {len(found)} markers")
        markers += found
    known = set()
    for path in args.router:
        found = read_report(path, dbu)
        print(f"drc_markers: router report {path}: {len(found)} markers")
        known |= {marker.key() for marker in found}

    vias, rules, cells = read_lef(args.lef, dbu)
    for layer, rule in rules.items():
        if "width" in rule:
            LAYER_WIDTH[layer] = round(rule["width"])
    wanted = {net for marker in markers for net in marker.nets} if args.judge else set()
    print(f"drc_markers: reading {args.def_file} for places, net kinds and {len(wanted)} nets")
    die, macros, clocks, shapes = read_def(args.def_file, wanted, vias, cells)
    if not macros:
        sys.exit("drc_markers: FAIL no macros in the layout, places cannot be told")

    for marker in markers:
        marker.place = place_of(marker, die, macros)
        marker.kind = kind_of(marker, clocks)
        marker.objects = "one net" if len(set(marker.sources)) == 1 else "two objects"
        if args.judge:
            marker.verdict = judge(marker, shapes, rules)

    out = sys.stdout
    print(f"\ndrc_markers: {len(markers)} markers", file=out)
    table("by rule and layer", collections.Counter(f"{m.rule:24s} {m.layer}" for m in markers), out)
    table("by place", collections.Counter(m.place for m in markers), out)
    table("by net kind", collections.Counter(m.kind for m in markers), out)
    table("by objects", collections.Counter(f"{m.rule:24s} {m.objects}" for m in markers), out)
    if args.judge:
        table("on merged metal", collections.Counter(f"{m.rule:24s} {m.objects:12s} {m.verdict}" for m in markers), out)
    if args.list:
        with open(args.list, "w") as stream:
            for m in markers:
                print(f"{m.rule}\t{m.layer}\t{' '.join(f'{v / dbu:.3f}' for v in m.box)}\t{m.place}\t{m.kind}\t"
                      f"{m.objects}\t{m.verdict}\t{' '.join(m.sources)}", file=stream)

    # Markers that the router did not report, less those shown not to exist on merged metal
    new = [m for m in markers if m.key() not in known]
    open_markers = [m for m in new if m.verdict != "artifact"]
    if open_markers:
        print(f"drc_markers: FAIL {len(open_markers)} markers that the router did not report"
              f"{' and merged metal does not clear' if args.judge else ''}")
        return 1
    print(f"drc_markers: PASS {len(markers)} markers, {len(new) - len(open_markers)} of them cleared on merged metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
