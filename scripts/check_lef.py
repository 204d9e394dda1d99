#!/usr/bin/env python3
"""LEF abstract check of the UPC engine."""

import argparse
import fnmatch
import json
import re
import sys

EDGE_RULES = [
    ("in_*", "north"),
    ("out_*", "south"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("pclk", "west"),
    ("presetn", "west"),
    ("apb_*", "west"),
    ("scan_*", "west"),
]
COVER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTOUT_MARGIN_UM = 0.5
EDGES = ["north", "south", "east", "west"]


class LefError(Exception):
    pass


def progress(text):
    print(f"check_lef: {text}", flush=True)


def read_abstract(path):
    """Read the one macro of an abstract: size, origin, pins with their shapes, and obstructions."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")

    units = None
    macro = None
    pin = None
    layer = None
    state = "top"
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()
        key = words[0]
        where = f"{path}:{number}"

        # Library level
        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                state = "units"
            elif key == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: a second MACRO ({words[1]}); an abstract holds one")
                macro = {"name": words[1], "class": "", "size": None, "origin": (0.0, 0.0),
                         "pins": {}, "obstructions": []}
                state = "macro"
            elif key == "END" and words[1:2] == ["LIBRARY"]:
                state = "done"
            else:
                raise LefError(f"{where}: unread statement: {text}")
        elif state == "units":
            if key == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif key == "END" and words[1:2] == ["UNITS"]:
                state = "top"
            else:
                raise LefError(f"{where}: unread statement in UNITS: {text}")

        # Macro level
        elif state == "macro":
            if key in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif key == "OBS":
                layer = None
                state = "obs"
            elif key == "END" and words[1:2] == [macro["name"]]:
                state = "top"
            else:
                raise LefError(f"{where}: unread statement in MACRO: {text}")

        # Pin and its ports
        elif state == "pin":
            if key.startswith("ANTENNA") or key in ("SHAPE", "PROPERTY", "TAPERRULE"):
                continue
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                layer = None
                state = "port"
            elif key == "END" and words[1:2] == [pin["name"]]:
                state = "macro"
            else:
                raise LefError(f"{where}: unread statement in PIN {pin['name']}: {text}")
        elif state in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise LefError(f"{where}: unread RECT: {text}")
                rect = (layer, *(float(value) for value in values))
                if state == "port":
                    pin["shapes"].append(rect)
                else:
                    macro["obstructions"].append(rect)
            elif key == "CLASS" and state == "port":
                continue
            elif key == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
            else:
                # polygons and vias would need geometry that this check does not have
                raise LefError(f"{where}: unread statement in {state.upper()}: {text}")
        else:
            raise LefError(f"{where}: text after END LIBRARY: {text}")

    if state != "done":
        raise LefError(f"{path}: ends inside {state} (no END LIBRARY)")
    if units is None:
        raise LefError(f"{path}: no DATABASE MICRONS in UNITS")
    if macro is None or macro["size"] is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return to_database_units(macro, units)


def to_database_units(macro, units):
    """Move every shape to whole database units, with the block's lower left corner at 0 0."""
    origin_x, origin_y = macro["origin"]

    def convert(shape):
        layer, x1, y1, x2, y2 = shape
        x1, x2 = sorted((x1 + origin_x, x2 + origin_x))
        y1, y2 = sorted((y1 + origin_y, y2 + origin_y))
        return (layer, *(round(value * units) for value in (x1, y1, x2, y2)))

    macro["units"] = units
    macro["box"] = (round(macro["size"][0] * units), round(macro["size"][1] * units))
    macro["obstructions"] = [convert(shape) for shape in macro["obstructions"]]
    for pin in macro["pins"].values():
        pin["shapes"] = [convert(shape) for shape in pin["shapes"]]
    return macro


def edges_of(shape, box):
    _, x1, y1, x2, y2 = shape
    width, height = box
    touched = set()
    if y2 >= height:
        touched.add("north")
    if y1 <= 0:
        touched.add("south")
    if x2 >= width:
        touched.add("east")
    if x1 <= 0:
        touched.add("west")
    return touched


def required_edge(name):
    for pattern, edge in EDGE_RULES:
        if fnmatch.fnmatchcase(name, pattern):
            return pattern, edge
    return None, None


def uncovered(rects, box):
    """Parts of the box that no rectangle covers, as (x1, x2, y1, y2) strips."""
    width, height = box
    clipped = [(max(x1, 0), max(y1, 0), min(x2, width), min(y2, height)) for x1, y1, x2, y2 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({0, width, *(rect[0] for rect in clipped), *(rect[2] for rect in clipped)})
    by_start = sorted(clipped)
    active = []
    next_rect = 0
    gaps = []
    for left, right in zip(xs, xs[1:]):
        # keep the rectangles that span this strip
        while next_rect < len(by_start) and by_start[next_rect][0] <= left:
            active.append(by_start[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        spans = sorted((rect[1], rect[3]) for rect in active if rect[2] >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                gaps.append((left, right, reach, low))
            reach = max(reach, high)
        if reach < height:
            gaps.append((left, right, reach, height))
    return gaps


def check_cover(macro, layers, margin):
    """Judge the obstruction of each layer: whole, whole but for pin cut-outs, or open."""
    box = macro["box"]
    grow = round(margin * macro["units"])
    verdicts = {}
    for layer in layers:
        blocked = [shape[1:] for shape in macro["obstructions"] if shape[0] == layer]
        gaps = uncovered(blocked, box)
        if not gaps:
            verdicts[layer] = ("whole", [])
            continue
        cutouts = [(x1 - grow, y1 - grow, x2 + grow, y2 + grow)
                   for pin in macro["pins"].values() for shape_layer, x1, y1, x2, y2 in pin["shapes"]
                   if shape_layer == layer]
        open_parts = uncovered(blocked + cutouts, box)
        verdicts[layer] = ("open", open_parts) if open_parts else ("cut-outs", gaps)
    return verdicts


def straps_of(pin, box, units):
    """Shapes of a supply pin that run from edge to edge, by layer: count, widths, pitches and first place."""
    straps = {}
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if y1 <= 0 and y2 >= box[1]:
            low, high = x1, x2
        elif x1 <= 0 and x2 >= box[0]:
            low, high = y1, y2
        else:
            continue
        straps.setdefault(layer, []).append((low, high))
    result = {}
    for layer, spans in straps.items():
        spans.sort()
        result[layer] = {
            "count": len(spans),
            "widths_um": sorted({(high - low) / units for low, high in spans}),
            "pitches_um": sorted({(b[0] - a[0]) / units for a, b in zip(spans, spans[1:])}),
            "first_um": spans[0][0] / units,
        }
    return result


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def summarize(macro, path):
    """Sizes, pins by edge, layer and bus, and obstructed layers, in microns."""
    units = macro["units"]
    box = macro["box"]
    summary = {
        "lef": path,
        "macro": macro["name"],
        "class": macro["class"],
        "width_um": box[0] / units,
        "height_um": box[1] / units,
        "pins": len(macro["pins"]),
        "signal_pins": 0,
        "supply_pins": {},
        "edges": {edge: {"pins": 0, "layers": {}} for edge in EDGES + ["inside", "corner"]},
        "buses": {},
        "groups": {},
        "obstructed_layers": sorted({shape[0] for shape in macro["obstructions"]}),
        "pins_under_obstruction": 0,
    }

    blocked = {}
    for layer, x1, y1, x2, y2 in macro["obstructions"]:
        blocked.setdefault(layer, []).append((x1, y1, x2, y2))

    for name, pin in sorted(macro["pins"].items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})

        # note a pin whose own layer is obstructed over it
        if any(any(bx1 <= x1 and by1 <= y1 and bx2 >= x2 and by2 >= y2 for bx1, by1, bx2, by2 in blocked.get(layer, []))
               for layer, x1, y1, x2, y2 in pin["shapes"]):
            summary["pins_under_obstruction"] += 1

        if pin["use"] in ("POWER", "GROUND"):
            summary["supply_pins"][name] = {
                "use": pin["use"],
                "shapes": {layer: sum(1 for shape in pin["shapes"] if shape[0] == layer) for layer in layers},
                "straps": straps_of(pin, box, units),
            }
            continue
        summary["signal_pins"] += 1

        # place each signal pin on its edge
        touched = set()
        for shape in pin["shapes"]:
            touched |= edges_of(shape, box)
        edge = touched.pop() if len(touched) == 1 else ("inside" if not touched else "corner")
        pin["edge"] = edge
        pin["layers"] = layers
        xs = [(shape[1] + shape[3]) / 2 / units for shape in pin["shapes"]]
        ys = [(shape[2] + shape[4]) / 2 / units for shape in pin["shapes"]]
        along = xs if edge in ("north", "south") else ys
        place = sum(along) / len(along) if along else 0.0

        entry = summary["edges"][edge]
        entry["pins"] += 1
        for layer in layers:
            entry["layers"][layer] = entry["layers"].get(layer, 0) + 1

        for key, table in ((bus_of(name), summary["buses"]), (required_edge(name)[0] or "other", summary["groups"])):
            item = table.setdefault(key, {"pins": 0, "edges": [], "layers": [], "from_um": place, "to_um": place})
            item["pins"] += 1
            item["edges"] = sorted(set(item["edges"]) | {edge})
            item["layers"] = sorted(set(item["layers"]) | set(layers))
            item["from_um"] = min(item["from_um"], place)
            item["to_um"] = max(item["to_um"], place)
    return summary


def pin_table(macro):
    """Signal pin shapes, one line each, in a fixed order."""
    lines = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            units = macro["units"]
            lines.append(f"{name} {layer} {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--summary", help="JSON file for the summary")
    parser.add_argument("--cover-layers", nargs="+", default=COVER_LAYERS)
    parser.add_argument("--cutout-margin", type=float, default=CUTOUT_MARGIN_UM,
                        help="how far in microns a cut-out may reach beyond its pin")
    parser.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="size in microns that the abstract must have")
    parser.add_argument("--pins", help="pin table that the signal pins must match")
    parser.add_argument("--write-pins", help="write the signal pins as a table to this file")
    parser.add_argument("--pins-note", default="", help="line that names the layout in the written table")
    args = parser.parse_args()

    try:
        macro = read_abstract(args.lef)
    except (LefError, ValueError, IndexError) as error:
        progress(f"FAIL {error}")
        return 1
    summary = summarize(macro, args.lef)
    failures = []

    # Size and pins
    progress(f"{summary['macro']} ({summary['class']}) {summary['width_um']:.3f} x {summary['height_um']:.3f} um, "
             f"{summary['pins']} pins: {summary['signal_pins']} signal, {len(summary['supply_pins'])} supply")
    for edge in EDGES + ["inside", "corner"]:
        entry = summary["edges"][edge]
        if entry["pins"]:
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
            progress(f"{edge} edge: {entry['pins']} pins on {layers}")
    for name, item in sorted(summary["buses"].items(), key=lambda item: (item[1]["edges"], item[1]["from_um"])):
        axis = "x" if item["edges"][0] in ("north", "south") else "y"
        progress(f"  {name:<12} {item['pins']:>4} on {'/'.join(item['edges'])} {'/'.join(item['layers'])}, "
                 f"{axis} {item['from_um']:.3f} to {item['to_um']:.3f} um")
    for name, pin in summary["supply_pins"].items():
        shapes = ", ".join(f"{count} on {layer}" for layer, count in pin["shapes"].items())
        progress(f"supply {name} ({pin['use']}): {shapes}")
        for layer, strap in pin["straps"].items():
            progress(f"  {strap['count']} straps on {layer} from edge to edge, "
                     f"{'/'.join(f'{width:g}' for width in strap['widths_um'])} um wide, "
                     f"pitch {'/'.join(f'{pitch:g}' for pitch in strap['pitches_um'])} um, first at {strap['first_um']:g} um")

    # Edge of every signal pin
    misplaced = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        pattern, edge = required_edge(name)
        if edge is None:
            misplaced.append(f"{name} has no edge rule")
        elif pin["edge"] != edge:
            misplaced.append(f"{name} ({pattern}) is on {pin['edge']}, not {edge}")
    if misplaced:
        failures.append(f"{len(misplaced)} pins off their edge: " + "; ".join(misplaced[:8])
                        + (f" and {len(misplaced) - 8} more" if len(misplaced) > 8 else ""))
    else:
        rules = ", ".join(f"{pattern} {edge}" for pattern, edge in EDGE_RULES)
        progress(f"every signal pin is on its edge ({rules})")

    # Size and pins against the frozen outline
    table = pin_table(macro)
    if args.size:
        width, height = summary["width_um"], summary["height_um"]
        if abs(width - args.size[0]) > 0.0005 or abs(height - args.size[1]) > 0.0005:
            failures.append(f"size {width:.3f} x {height:.3f} um, not {args.size[0]:.3f} x {args.size[1]:.3f} um")
        else:
            progress(f"size is {args.size[0]:.3f} x {args.size[1]:.3f} um as required")
    if args.pins:
        try:
            wanted = [line.rstrip("\n") for line in open(args.pins) if line.strip() and not line.startswith("#")]
        except OSError as error:
            wanted = None
            failures.append(f"cannot read the pin table: {error}")
        if wanted is not None:
            missing = sorted(set(wanted) - set(table))
            extra = sorted(set(table) - set(wanted))
            if not wanted or missing or extra:
                failures.append(f"pin shapes differ from {args.pins}: {len(missing)} missing, {len(extra)} new"
                                + "".join(f"; missing {line}" for line in missing[:3])
                                + "".join(f"; new {line}" for line in extra[:3]))
            else:
                progress(f"all {len(table)} signal pin shapes match {args.pins}")
    if args.write_pins:
        with open(args.write_pins, "w") as output:
            output.write("# Signal pin shapes of an abstract, written by scripts/check_lef.py --write-pins\n")
            if args.pins_note:
                output.write(f"# {args.pins_note}\n")
            output.write("# pin layer x1 y1 x2 y2 (um)\n")
            output.write("\n".join(table) + "\n")
        progress(f"{len(table)} signal pin shapes written to {args.write_pins}")

    # Obstructions
    progress(f"obstructed layers: {' '.join(summary['obstructed_layers']) or 'none'}")
    verdicts = check_cover(macro, args.cover_layers, args.cutout_margin)
    summary["cover"] = {}
    for layer, (verdict, parts) in verdicts.items():
        summary["cover"][layer] = verdict
        if verdict == "whole":
            progress(f"{layer} obstructed over the whole block")
        elif verdict == "cut-outs":
            progress(f"{layer} obstructed over the whole block but for {len(parts)} strips around pins")
        else:
            units = macro["units"]
            spots = "; ".join(f"x {x1 / units:.3f}-{x2 / units:.3f} y {y1 / units:.3f}-{y2 / units:.3f}"
                              for x1, x2, y1, y2 in parts[:3])
            failures.append(f"{layer} is open over {len(parts)} strips away from pins ({spots})")
    progress(f"{summary['pins_under_obstruction']} pins lie under an obstruction of their own layer")

    summary["verdict"] = "FAIL" if failures else "PASS"
    if args.summary:
        with open(args.summary, "w") as output:
            json.dump(summary, output, indent=1)
            output.write("\n")
        progress(f"summary in {args.summary}")

    for failure in failures:
        progress(f"FAIL {failure}")
    progress("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
