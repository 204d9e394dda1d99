#!/usr/bin/env python3
"""Figures for the UPC engine's integration notes."""

import argparse
import json
import os
import re
import sys

CLOCKS = ["clk", "pclk"]
LATENCY_CORNERS = ["SS", "TT", "FF"]
BUDGET_CORNER = "SS"
HOLD_CORNERS = ["FF", "SS"]


class MissingSection(Exception):
    pass


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise MissingSection(f"{what}: cannot read {path} ({error.strerror})")


def figure(figures, name):
    if name not in figures or figures[name] is None:
        raise MissingSection(f"report.json has no figure {name}")
    return figures[name]


def check(report, name):
    checks = report.get("checks", {})
    if name not in checks:
        raise MissingSection(f"report.json has no check {name}")
    entry = checks[name]
    if entry.get("status") != "pass":
        raise MissingSection(f"check {name} did not pass ({entry.get('status')})")
    return entry


def item_text(entry, name):
    for item in entry.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise MissingSection(f"no item {name} in its check")


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def ps(value_ns):
    return f"{value_ns * 1000:.1f} ps"


def run_section(report, folder):
    print("== run")
    print(f"folder: {os.path.abspath(folder)}")
    print(f"sign-off {report.get('version', '?')}, design {report.get('name', '?')}, verdict {report.get('verdict')}")
    layouts = sorted(path for path in report.get("inputs", {}) if path.endswith("final.def"))
    if not layouts:
        raise MissingSection("report.json names no final.def among its inputs")
    print(f"layout: {', '.join(layouts)}")
    if report.get("verdict") != "PASS":
        print(f"note: the run's verdict is {report.get('verdict')}, not PASS")


def clock_section(report):
    """Mean clock arrival at the registers, which the port budgets count from."""
    print("== clock latency (mean arrival at the registers, func)")
    figures = report.get("figures", {})
    for clock in CLOCKS:
        row = [f"{corner} {ps(figure(figures, f'clock_arrival_{clock}_func_{corner}_ns'))}"
               for corner in LATENCY_CORNERS]
        print(f"{clock}: " + ", ".join(row))
    clocks = check(report, "clocks")
    for corner in LATENCY_CORNERS:
        for clock in CLOCKS:
            print(f"port register skew {clock} {corner}: {item_text(clocks, f'port_skew/func/{corner}/{clock}')}")
    print(f"clock pin slew TT: {item_text(clocks, 'slew/func/TT')}")


def read_sta_table(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    rows = [line.split("\t") for line in read_text(path, f"timing {mode} {corner}").splitlines()]
    if not any(row[0] == "slack" for row in rows):
        raise MissingSection(f"{path} has no slack rows")
    return rows


def read_units(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tcl")
    match = re.search(r"set_cmd_units -time (\S+) -capacitance (\S+)", read_text(path, "timing script"))
    if match is None or match.groups() != ("ns", "fF"):
        raise MissingSection(f"{path} does not set the units to ns and fF")


def read_budgets(folder, corner):
    """Port delays, loads and drivers of the functional SDC as sign-off read it, by bus."""
    path = os.path.join(folder, "timing", "func", corner, "effective.sdc")
    text = read_text(path, f"effective SDC at {corner}")
    read_units(folder, "func", corner)
    buses = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*?)"
                         r"\[get_ports \{([^}]*)\}\]$", re.M)
    for kind, value, clock, options, ports in pattern.findall(text):
        sides = ["min"] if "-min" in options else ["max"] if "-max" in options else ["min", "max"]
        reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", options)
        for port in ports.split():
            entry = buses.setdefault(bus_of(port), {})
            for side in sides:
                entry.setdefault(f"{kind}_{side}", set()).add((clock, float(value)))
            if reference:
                entry.setdefault("reference", set()).add(reference.group(1))
    for command, key, value_pattern in (("set_load", "load", r"-pin_load (\S+)"),
                                        ("set_driving_cell", "driver", r"-lib_cell (\S+)")):
        for line in re.findall(rf"^{command} .*$", text, re.M):
            value = re.search(value_pattern, line)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if value is None or ports is None:
                raise MissingSection(f"{path}: unread line: {line[:100]}")
            for port in ports.group(1).split():
                buses.setdefault(bus_of(port), {}).setdefault(key, set()).add(value.group(1))

    # exceptions that name ports, with continued lines joined
    joined = text.replace("\\\n", " ")
    for line in re.findall(r"^(?:set_max_delay|set_false_path) .*$", joined, re.M):
        words = line.split()
        if words[0] == "set_max_delay":
            kind = f"max delay {ps(float(words[-1]))}"
        else:
            kind = "false path" + "".join(f" {word[1:]}" for word in words if word in ("-setup", "-hold"))
        for direction in ("from", "to"):
            part = re.search(rf"-{direction} (\[list .*?\]\]|\[get_ports [^]]*\])", line)
            if part is None:
                continue
            for port in re.findall(r"\[get_ports \{([^}]*)\}\]", part.group(1)):
                buses.setdefault(bus_of(port), {}).setdefault("exceptions", set()).add(f"{kind} {direction} the pin")
    for value, ports in re.findall(r"^set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]$", text, re.M):
        for port in ports.split():
            buses.setdefault(bus_of(port), {}).setdefault("exceptions", set()).add(f"held at {value}")
    if not buses:
        raise MissingSection(f"{path} sets no port delay")
    return buses


def budget_section(folder):
    print(f"== port budgets (func, as sign-off read the SDC at {BUDGET_CORNER}; delays from the mean clock arrival)")
    buses = read_budgets(folder, BUDGET_CORNER)
    rows = read_sta_table(folder, "func", BUDGET_CORNER)
    references = {row[1]: (row[2], float(row[3])) for row in rows if row[0] == "reference"}
    for clock in CLOCKS:
        if clock not in references:
            raise MissingSection(f"sta.tsv at {BUDGET_CORNER} names no reference register of {clock}")
        pin, latency = references[clock]
        print(f"reference of {clock}: {pin} at {ps(latency)}")

    def show(values):
        return "/".join(f"{ps(value)} on {clock}" for clock, value in sorted(values))

    for bus, entry in sorted(buses.items()):
        parts = []
        for kind in ("input", "output"):
            if f"{kind}_max" in entry or f"{kind}_min" in entry:
                parts.append(f"{kind} delay max {show(entry.get(f'{kind}_max', set())) or 'none'}, "
                             f"min {show(entry.get(f'{kind}_min', set())) or 'none'}")
        if "load" in entry:
            parts.append(f"load {'/'.join(f'{float(load):g}' for load in sorted(entry['load']))} fF")
        if "driver" in entry:
            parts.append(f"driver {'/'.join(sorted(entry['driver']))}")
        if "exceptions" in entry:
            parts.append(", ".join(sorted(entry["exceptions"])))
        print(f"{bus}: " + "; ".join(parts or ["no delay"]))

    # budgets must not depend on the corner
    other = read_budgets(folder, "FF")
    for bus, entry in buses.items():
        for key in ("input_max", "input_min", "output_max", "output_min", "load", "driver", "exceptions"):
            if entry.get(key) != other.get(bus, {}).get(key):
                print(f"note: {bus} {key} differs at FF: {sorted(other.get(bus, {}).get(key, []))}")


def boundary_section(folder):
    """Hold slack of the paths that cross the block's edge, by bus."""
    print("== hold at the ports (func)")
    for corner in HOLD_CORNERS:
        rows = read_sta_table(folder, "func", corner)
        ports = {row[1]: row[2] for row in rows if row[0] == "port"}
        if not ports:
            raise MissingSection(f"sta.tsv at {corner} lists no ports")
        worst = {}
        overall = None
        for row in rows:
            if row[0] != "slack" or row[1] != "min":
                continue
            slack, endpoint, startpoint = float(row[4]), row[5], row[6]
            overall = slack if overall is None else min(overall, slack)
            if endpoint in ports:
                key = ("output", bus_of(endpoint))
            elif startpoint in ports:
                key = ("input", bus_of(startpoint))
            else:
                continue
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, endpoint if key[0] == "output" else startpoint)
        if overall is None:
            raise MissingSection(f"sta.tsv at {corner} has no hold slack")
        print(f"{corner}: worst hold of the block {ps(overall)}, a floor for every path from an input")
        for (kind, bus), (slack, port) in sorted(worst.items()):
            exact = "" if kind == "output" else " (endpoints whose worst path starts there)"
            print(f"{corner} {kind} {bus}: {ps(slack)} at {port}{exact}")


def power_section(report, folder):
    print("== power")
    power = check(report, "power")
    print(f"total: {item_text(power, 'total')}")
    figures = report.get("figures", {})
    for name in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        print(f"{name}: {figure(figures, f'{name}_power_mw'):.2f} mW")
    print(f"workload: {figure(figures, 'workload_ns'):.1f} ns, {figure(figures, 'workload_energy_nj'):.1f} nJ")
    for note in power.get("notes", []):
        print(f"note: {note}")
    read_text(os.path.join(folder, "power", "power.log"), "power log")


def ir_section(report, folder):
    print("== static IR drop")
    ir = check(report, "ir")
    rails = sorted(item["name"].split("/", 1)[1] for item in ir.get("items", []) if item["name"].startswith("drop/"))
    if not rails:
        raise MissingSection("the ir check lists no rail")
    power_mw = figure(report.get("figures", {}), "power_mw")
    for rail in rails:
        log = read_text(os.path.join(folder, "ir", f"{rail}.log"), f"IR log of {rail}")
        values = {}
        for key in ("Supply voltage", "Worstcase IR drop", "Average IR drop", "Percentage drop", "Total power"):
            match = re.search(rf"^{key}\s*:\s*(\S+)", log, re.M)
            if match is None:
                raise MissingSection(f"IR log of {rail} has no line '{key}'")
            values[key] = float(match.group(1))
        print(f"{rail}: {item_text(ir, f'drop/{rail}')}; worst {values['Worstcase IR drop'] * 1000:.2f} mV, "
              f"average {values['Average IR drop'] * 1000:.2f} mV")
        if values["Supply voltage"] > 0:
            print(f"supply {values['Supply voltage']:.2f} V, average current {power_mw / values['Supply voltage']:.1f} mA "
                  f"at {power_mw:.1f} mW")
    for note in ir.get("notes", []):
        print(f"note: {note}")
    for rail in rails:
        grid = read_text(os.path.join(folder, "grid", f"{rail}.log"), f"grid log of {rail}")
        if "RESULT 0" not in grid:
            raise MissingSection(f"grid log of {rail} has no clean result")


def pin_section(path):
    print("== pins and abstract")
    summary = json.loads(read_text(path, "LEF summary"))
    if summary.get("verdict") != "PASS":
        raise MissingSection(f"{path}: the LEF check did not pass ({summary.get('verdict')})")
    for key in ("lef", "width_um", "height_um", "pins", "signal_pins", "edges", "buses", "supply_pins", "cover"):
        if key not in summary:
            raise MissingSection(f"{path} has no {key}")
    print(f"abstract: {summary['lef']}, {summary['width_um']:.3f} x {summary['height_um']:.3f} um, "
          f"{summary['pins']} pins ({summary['signal_pins']} signal)")
    for edge, entry in summary["edges"].items():
        if entry["pins"]:
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
            print(f"{edge}: {entry['pins']} pins on {layers}")
    for bus, item in sorted(summary["buses"].items(), key=lambda item: (item[1]["edges"], item[1]["from_um"])):
        axis = "x" if item["edges"][0] in ("north", "south") else "y"
        print(f"{bus}: {item['pins']} on {'/'.join(item['edges'])} {'/'.join(item['layers'])}, "
              f"{axis} {item['from_um']:.3f} to {item['to_um']:.3f} um")
    for name, pin in sorted(summary["supply_pins"].items()):
        print(f"{name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in pin["shapes"].items()))
        for layer, strap in pin.get("straps", {}).items():
            print(f"{name} straps on {layer}: {strap['count']}, "
                  f"{'/'.join(f'{width:g}' for width in strap['widths_um'])} um wide, "
                  f"pitch {'/'.join(f'{pitch:g}' for pitch in strap['pitches_um'])} um, first at {strap['first_um']:g} um")
    print("obstructions: " + ", ".join(f"{layer} {verdict}" for layer, verdict in summary["cover"].items())
          + f"; also {' '.join(layer for layer in summary['obstructed_layers'] if layer not in summary['cover'])}")
    print(f"pins under an obstruction of their own layer: {summary['pins_under_obstruction']}")


def scan_section(path):
    print("== scan chains")
    lines = read_text(path, "scan chain record").splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "region", "domain", "length"]:
        raise MissingSection(f"{path} has no chain table")
    domains = {}
    for line in lines[1:]:
        chain, region, domain, length = line.split()[:4]
        domains.setdefault(domain, []).append((int(chain), region, int(length)))
    for domain, chains in sorted(domains.items()):
        numbers = [chain for chain, _, _ in chains]
        lengths = [length for _, _, length in chains]
        print(f"{domain}: chains {min(numbers)} to {max(numbers)} ({len(chains)}), "
              f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


def braced_block(text, start):
    """Text from the brace at or after start to its matching brace."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise MissingSection("a Liberty group has no closing brace")


def interpolate(axis, point, what):
    """Index of the segment of axis that holds point, and the point's place in it."""
    if len(axis) < 2 or not axis[0] <= point <= axis[-1]:
        raise MissingSection(f"{what}: {point:g} lies outside its table ({axis[0]:g} to {axis[-1]:g})")
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            return index, (point - axis[index]) / (axis[index + 1] - axis[index])
    raise MissingSection(f"{what}: the table's index does not rise")


def table_value(slews, loads, values, slew, load, what):
    """A two-dimensional Liberty table read at one point, linear between its points, as a timer reads it
    (the model writer leaves out points that lie on a straight line)."""
    row, row_part = interpolate(slews, slew, what)
    column, column_part = interpolate(loads, load, what)
    def at(r):
        return values[r][column] + column_part * (values[r][column + 1] - values[r][column])
    return at(row) + row_part * (at(row + 1) - at(row))


ARC_SLEWS_PS = (10.0, 20.0)
ARC_LOAD_FF = 5.76


def arc_section(liberty_files):
    """Combinational arcs to in_ready in each corner's timing model, at the
    table points nearest the budgets' driver (10 and 20 ps of input slew) and
    the 4 fF load (5.76 fF)."""
    print("== arcs to in_ready")
    for entry in liberty_files:
        corner, _, path = entry.partition("=")
        if not path:
            raise MissingSection(f"--liberty {entry} is not CORNER=FILE")
        text = read_text(path, f"{corner} timing model")
        templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)", text):
            body = braced_block(text, match.end())
            indices = [[float(value) for value in found.split(",")]
                       for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
            templates[match.group(1)] = indices
        pin = re.search(r'pin\("in_ready"\)', text)
        if not pin:
            raise MissingSection(f"{path} has no pin in_ready")
        body = braced_block(text, pin.end())
        arcs = {}
        position = 0
        while True:
            timing = body.find("timing()", position)
            if timing < 0:
                break
            group = braced_block(body, timing)
            position = body.index(group, timing) + len(group)
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            if not related or not kind or kind.group(1) != "combinational":
                continue
            delays = []
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r"\((\w+)\)", group)
                if not found or found.group(1) not in templates:
                    raise MissingSection(f"{path}: arc from {related.group(1)} has no {table} table")
                slews, loads = templates[found.group(1)][:2]
                rows = re.findall(r'"([^"]*)"', braced_block(group, found.end()))
                values = [[float(value) for value in row.split(",")] for row in rows]
                if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
                    raise MissingSection(f"{path}: {table} of {related.group(1)} does not fit its template")
                for slew in ARC_SLEWS_PS:
                    delays.append(table_value(slews, loads, values, slew, ARC_LOAD_FF,
                                              f"{path}: {table} of {related.group(1)}"))
            arcs[related.group(1)] = (min(delays), max(delays))
        if not arcs:
            raise MissingSection(f"{path} has no combinational arc to in_ready")
        for name, (low, high) in sorted(arcs.items()):
            print(f"{corner} {name} -> in_ready: {low:.1f} to {high:.1f} ps")
        worst = max(arcs.items(), key=lambda item: item[1][1])
        print(f"{corner}: {len(arcs)} arcs, worst {worst[0]} {worst[1][1]:.1f} ps, "
              f"at {'/'.join(f'{slew:g}' for slew in ARC_SLEWS_PS)} ps of input slew and {ARC_LOAD_FF} fF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--lef-summary", required=True, help="summary written by check_lef.py")
    parser.add_argument("--scan-chains", help="scan chain record of the layout")
    parser.add_argument("--liberty", action="append", default=[],
                        help="CORNER=FILE, a timing model of the views (repeat for each corner)")
    args = parser.parse_args()

    try:
        report = json.loads(read_text(os.path.join(args.run, "report.json"), "sign-off report"))
        run_section(report, args.run)
        clock_section(report)
        budget_section(args.run)
        boundary_section(args.run)
        power_section(report, args.run)
        ir_section(report, args.run)
        pin_section(args.lef_summary)
        if args.scan_chains:
            scan_section(args.scan_chains)
        if args.liberty:
            arc_section(args.liberty)
    except (MissingSection, ValueError, KeyError, IndexError) as error:
        print(f"note_figures: FAIL {error}")
        return 1
    print("note_figures: all sections read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
