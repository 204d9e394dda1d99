#!/usr/bin/env python3
"""Worst timing paths of a sign-off run and where they run in the layout."""

import argparse
import math
import re
import sys
from pathlib import Path

from layout_files import ReadError, pin_location, read_lef, stream_def

SRAM = "fakeram7_256x256"
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Mode, corner, check side and report file; mode shift lists its worst endpoint alone
SETS = (
    ("func", "SS", "max", "setup.rpt"),
    ("func", "FF", "min", "hold.rpt"),
    ("shift", "SS", "max", "setup.rpt"),
    ("shift", "FF", "min", "hold.rpt"),
)

# Record types of the slack table that are read or passed over
TABLE_RECORDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "slack", "width", "worst"}

ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)*-?\d+(?:\.\d+)?)\s+(.*)$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
TEXT_ROWS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\)|"
                       r"input external delay|output external delay|clock uncertainty|"
                       r"clock reconvergence pessimism|library (setup|hold) time|data (arrival|required) time|"
                       r"max_delay|min_delay|time borrowed from endpoint|slack \((MET|VIOLATED)\)|"
                       r"[\^v] (input|output) external delay)$")


def progress(text):
    print(f"worst_paths: {text}", flush=True)


def read_slack_table(path, side):
    """Return the endpoints of one check side, worst first, as (slack ns, endpoint, startpoint, is port, role).

    The worst slack of the side is returned with them.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not lines:
        raise ReadError(f"{path} is empty")
    if lines[-1] != "end":
        raise ReadError(f"{path} does not end with its end record, so it was cut short")
    endpoints = []
    worst = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in TABLE_RECORDS:
            raise ReadError(f"{path} line {number}: cannot read record {fields[0][:40]}")
        if fields[0] == "worst" and len(fields) >= 3 and fields[1] == side:
            worst = parse_number(fields[2], path, number)
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != side:
            continue
        if len(fields) != 7 or fields[3] not in ("0", "1"):
            raise ReadError(f"{path} line {number}: cannot read slack record")
        endpoints.append((parse_number(fields[4], path, number), fields[5], fields[6], fields[3] == "1", fields[2]))
    if not endpoints:
        raise ReadError(f"{path} holds no {side} slack")
    if worst is None:
        raise ReadError(f"{path} holds no worst {side} slack")
    endpoints.sort(key=lambda entry: entry[0])
    return endpoints, worst


def parse_number(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path} line {number}: {text[:40]} is not a number")


def read_paths(path):
    """Return the paths of a timing report with their data path rows."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not any(line.strip() for line in lines):
        raise ReadError(f"{path} is empty")
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if current is None:
            if text.startswith("Startpoint: "):
                current = {"start": text.split()[1], "end": None, "group": None, "rows": [], "slack": None,
                           "line": number}
                paths.append(current)
            elif text and not text.startswith(("[WARNING", "[INFO")):
                raise ReadError(f"{path} line {number}: cannot read line outside a path: {text[:60]}")
            continue
        if text.startswith("Endpoint: "):
            current["end"] = text.split()[1]
        elif text.startswith("Path Group: "):
            current["group"] = text[len("Path Group: "):]
        elif text.startswith("Path Type: "):
            current["type"] = text[len("Path Type: "):]
        elif not text or text.startswith("(") or set(text) == {"-"} or text.startswith("Fanout"):
            continue
        else:
            row = ROW.match(line)
            description = row.group(2).strip() if row else text
            if description == "data arrival time" and "arrival_row" not in current:
                current["arrival_row"] = len(current["rows"])
            pin = PIN_ROW.match(description)
            if pin:
                current["rows"].append(pin.groups())
            elif not TEXT_ROWS.match(description):
                raise ReadError(f"{path} line {number}: cannot read path row: {text[:60]}")
            slack = re.match(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", text)
            if slack:
                current["slack"] = float(slack.group(1))
                if current["end"] is None or current["group"] is None or "arrival_row" not in current:
                    raise ReadError(f"{path} line {current['line']}: path without its endpoint, group or arrival")
                current = None
    if current is not None:
        raise ReadError(f"{path} line {current['line']}: the last path has no slack, so the report was cut short")
    if not paths:
        raise ReadError(f"{path} holds no path")
    return paths


def data_points(path):
    """Pins of the data path: the startpoint's output, each cell's output and the endpoint's pin."""
    rows = path["rows"][:path["arrival_row"]]
    start = path["start"]
    first = None
    for index, (name, _) in enumerate(rows):
        instance = name.rsplit("/", 1)[0] if "/" in name else name
        if instance == start:
            first = index
            break
    if first is None:
        raise ReadError(f"the rows of the path from {start} do not name its startpoint")
    points = []
    for name, _ in rows[first:]:
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
        else:
            instance, pin = "PIN", name
        if points and points[-1][0] == instance and instance != "PIN":
            points[-1] = (instance, pin)
        else:
            points.append((instance, pin))
    return points


class Floorplan:
    """Regions of the core from the SRAM row: bank channels, the center column and the strips."""

    def __init__(self, design, masters):
        banks = {}
        for name, (master, x, y, orient) in design["components"].items():
            if master != SRAM:
                continue
            bank = re.match(r"u_bank(\d+)\.", name)
            if bank is None:
                raise ReadError(f"SRAM {name} names no bank")
            width, height = masters[master]["size"]
            banks.setdefault(int(bank.group(1)), []).append((x, y, x + width, y + height))
        if not banks or any(len(boxes) != 2 for boxes in banks.values()):
            raise ReadError("the layout does not hold two SRAMs in every bank")
        self.boxes = banks
        self.row_bottom = min(box[1] for boxes in banks.values() for box in boxes)
        self.row_top = max(box[3] for boxes in banks.values() for box in boxes)
        self.spans = {}
        self.channels = {}
        for bank, boxes in banks.items():
            west, east = sorted(boxes)
            self.spans[bank] = (west[0], east[2])
            self.channels[bank] = (west[2], east[0])
        ordered = sorted(self.spans.values())
        gaps = [(right[0] - left[1], left[1], right[0]) for left, right in zip(ordered, ordered[1:])]
        widest = max(gaps) if gaps else (0.0, 0.0, 0.0)
        self.center = (widest[1], widest[2]) if widest[0] > 1.0 else None

    def region(self, x, y):
        height = "north" if y > self.row_top else "south" if y < self.row_bottom else None
        if self.center and self.center[0] <= x <= self.center[1]:
            return "center column" + (f", {height}" if height else "")
        for bank, (left, right) in self.spans.items():
            if left <= x <= right:
                in_channel = self.channels[bank][0] <= x <= self.channels[bank][1]
                if height:
                    return f"{height} end of bank channel {bank}" if in_channel else f"{height} strip, bank {bank}"
                return f"bank channel {bank}" if in_channel else f"SRAM of bank {bank}"
        west = min(left for left, _ in self.spans.values())
        return "west end" if x < west else "east end"


def path_class(start, end, end_pin, start_port, end_port):
    def unit(name, port):
        return "port" if port else name.split(".")[0]

    if end_pin in ("SI", "SE") or (start_port and start.startswith("scan_")) or (end_port and end.startswith("scan_")):
        return "scan shift"
    if start_port or end_port:
        return "port"
    if ".u_sram_" in start and re.match(r"u_bank\d+\.read_data\[", end):
        return "SRAM read to bank register"
    if re.match(r"u_bank\d+\.write_data\[", end):
        return "sum to bank write register"
    if end.startswith("u_drain.drain_word["):
        return "drain chain"
    if end.startswith("u_fwd.read_word["):
        return "accumulate chain"
    if start.startswith("u_issue.") and (end.startswith("u_issue.") or end.startswith("u_fwd.select_")):
        return "forwarding compare"
    return f"other ({unit(start, start_port)} to {unit(end, end_port)})"


def locate(design, masters, instance, pin):
    if instance != "PIN" and instance not in design["components"]:
        raise ReadError(f"{instance} is not in the layout")
    return pin_location(design, masters, instance, pin)


def describe(entry, paths, design, masters, floorplan):
    slack, end_pin_name, start_pin_name, end_port, role = entry
    end, end_pin = end_pin_name.rsplit("/", 1) if not end_port else (end_pin_name, None)
    start_port = "/" not in start_pin_name
    start = start_pin_name if start_port else start_pin_name.rsplit("/", 1)[0]
    start_location = locate(design, masters, "PIN" if start_port else start,
                            start_pin_name if start_port else start_pin_name.rsplit("/", 1)[1])
    end_location = locate(design, masters, "PIN" if end_port else end, end_pin_name if end_port else end_pin)
    result = {
        "slack": slack * 1000.0,
        "class": path_class(start, end, end_pin, start_port, end_port),
        "start": start_pin_name,
        "end": end_pin_name,
        "start_at": start_location,
        "end_at": end_location,
        "start_region": floorplan.region(*start_location),
        "end_region": floorplan.region(*end_location),
        "hop": None,
    }

    # Longest hop, if the report holds this path
    for path in paths:
        if path["start"] == start and path["end"] == end and abs(path["slack"] - slack) < 0.00015:
            points = data_points(path)
            locations = [locate(design, masters, instance, pin) for instance, pin in points]
            hops = [(math.dist(a, b), index) for index, (a, b) in enumerate(zip(locations, locations[1:]))]
            if hops:
                length, index = max(hops)
                result["hop"] = (length, points[index][0], points[index + 1][0],
                                 floorplan.region(*locations[index]), floorplan.region(*locations[index + 1]))
            result["cells"] = len(points)
            break
    return result


def format_point(location):
    return f"({location[0]:.1f}, {location[1]:.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--report")
    options = parser.parse_args()

    timing = Path(options.timing)
    lines = [f"Worst paths of {timing}", f"layout {options.def_file}", ""]
    try:
        progress("reading the LEF files")
        masters = read_lef(options.lef)
        progress(f"reading {options.def_file}")
        design = stream_def(options.def_file, nets=False, skip=FILL)
        if not design["components"]:
            raise ReadError("no placed cell in the DEF")
        floorplan = Floorplan(design, masters)
        center = f"{floorplan.center[0]:.1f} to {floorplan.center[1]:.1f} um" if floorplan.center else "none"
        lines.append(f"macro row y {floorplan.row_bottom:.1f} to {floorplan.row_top:.1f} um, center column x {center}")
        lines.append("bank channels x: " + ", ".join(
            f"{bank} {left:.1f}-{right:.1f}" for bank, (left, right) in sorted(floorplan.channels.items())))
        lines.append("")

        for mode, corner, side, report_name in SETS:
            folder = timing / mode / corner
            count = options.count if mode == "func" else 1
            check = "setup" if side == "max" else "hold"
            progress(f"reading {folder}")
            endpoints, worst = read_slack_table(folder / "sta.tsv", side)
            paths = read_paths(folder / report_name)
            groups = {}
            for path in paths:
                groups[path["group"]] = groups.get(path["group"], 0) + 1
            if abs(endpoints[0][0] - worst) > 0.000001:
                raise ReadError(f"{folder / 'sta.tsv'}: worst {side} slack {worst} is not its lowest endpoint slack")

            lines.append(f"{check} at {corner}, mode {mode}: worst {worst * 1000:+.1f} ps, {len(endpoints)} endpoints "
                         f"in sta.tsv, {count} listed")
            lines.append(f"{report_name} holds {len(paths)} paths: "
                         + ", ".join(f"{group} {number}" for group, number in groups.items())
                         + ", with the cells that give the hop")
            lines.append(f"{'#':>2} {'slack ps':>9}  {'class':<30} startpoint to endpoint (one worst path per endpoint)")
            for rank, entry in enumerate(endpoints[:count], 1):
                found = describe(entry, paths, design, masters, floorplan)
                lines.append(f"{rank:>2} {found['slack']:>+9.1f}  {found['class']:<30} {found['start']} to {found['end']}")
                lines.append(f"{'':<14}start {format_point(found['start_at'])} {found['start_region']}, "
                             f"end {format_point(found['end_at'])} {found['end_region']}")
                if found["hop"]:
                    length, source, target, source_region, target_region = found["hop"]
                    lines.append(f"{'':<14}longest hop {length:.1f} um from {source} ({source_region}) "
                                 f"to {target} ({target_region}), {found['cells']} pins on the path")
                else:
                    lines.append(f"{'':<14}path not in {report_name}, so no hop")
            lines.append("")
    except ReadError as error:
        print(f"worst_paths: FAIL {error}")
        return 2

    for line in lines:
        print(line)
    if options.report:
        try:
            with open(options.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"worst_paths: FAIL cannot write {options.report}: {error}")
            return 2
        progress(f"tables written to {options.report}")
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
