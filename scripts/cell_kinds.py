#!/usr/bin/env python3
"""Cells of the UPC engine layout by kind."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_files import ReadError, read_lef, stream_def

SRAM = "fakeram7_256x256"
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
NUMBERED = re.compile(r"^([a-z_]+?)(\d+)$")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

KINDS = (
    ("logic", "synthesized logic"),
    ("registers", "registers (flops, latches, scan flops)"),
    ("clock", "clock tree buffers and clock gates"),
    ("enable", "clock gate enable buffers"),
    ("ports", "port buffers"),
    ("wire", "wire length repeaters"),
    ("slew", "slew and load repeaters"),
    ("placement", "timing-driven placement buffers"),
    ("setup", "setup repair buffers and rebuilt logic"),
    ("hold", "hold buffers"),
    ("taps", "taps and end caps"),
    ("srams", "SRAM macros"),
    ("unknown", "not classified"),
)

RULES = (
    ("synthesized logic", "exact", "name found in the synthesized netlist, not a register, clock gate or "
     "SRAM; cells that repair resized keep their names and stay here (table below)"),
    ("registers", "exact", "master DFF*, SDF* (scan), DHL* or DLL* (latches), whatever the name"),
    ("clock tree buffers and clock gates", "exact", "master ICG* (synthesized gates and the tree "
     "builder's clone_* copies), or name clkbuf_* (tree builder) or clock_* (trunk, spines, taps and "
     "SRAM buffers that the clock tree script places by hand); checked against the buffers that drive "
     "clock nets"),
    ("clock gate enable buffers", "exact", "name clkgate_enable<N>: the tree builder buffers the "
     "enable and test enable of a clock gate that it copies"),
    ("port buffers", "exact", "name input<N> or output<N> (buffer_ports)"),
    ("wire length repeaters", "not exact", "name max_length<N> or wire<N> (repair_design), or "
     "wire_cut<N> (the ECO's cuts of long routed nets); a branch that broke the length limit together "
     "with slew or load is named max_length, and wire<N> splits a long wire for any of the three limits"),
    ("slew and load repeaters", "exact", "name load_slew<N>, max_cap<N> or fanout<N> (repair_design) "
     "where the length limit held"),
    ("timing-driven placement buffers", "not exact", "name rebuffer<N> with N below the first port "
     "buffer's number: the layout tool numbers new cells from one counter that each stage continues, "
     "and only timing-driven global placement adds cells before buffer_ports; a later setup repair "
     "that keeps such a buffer leaves it here"),
    ("setup repair buffers and rebuilt logic", "not exact", "name rebuffer<N> from the first port "
     "buffer's number on, remap<N> (logic that setup repair rebuilt), split<N> or clone<N>; resized "
     "cells keep their names and are counted under their own kind"),
    ("hold buffers", "exact", "name hold<N> (repair_timing -hold, the hold rounds inside setup repair "
     "on global routes, and the repair on extracted wires)"),
    ("taps and end caps", "exact", "master TAPCELL*: names TAP_* are taps and PHY_EDGE_ROW_* end caps"),
    ("SRAM macros", "exact", f"master {SRAM}"),
    ("fillers", "exact", "master FILLER* or DECAP*, counted apart and left out of the totals"),
)


def progress(text):
    print(f"cell_kinds: {text}", flush=True)


def read_netlist(path):
    """Return {instance: master} of a flat structural Verilog netlist, read statement by statement."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    instances = {}
    modules = 0
    line = 1
    for index, statement in enumerate(statements):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if index == len(statements) - 1:
            if body != "endmodule":
                raise ReadError(f"line {start}: the netlist does not end with endmodule")
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        if body.startswith("module "):
            modules += 1
            continue
        if re.match(r"(input|output|inout|wire)\b", body) or body.startswith("assign "):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", body, re.S)
        if match is None:
            raise ReadError(f"line {start}: cannot read netlist statement: {body[:80]}")
        instances[match.group(2).lstrip("\\")] = match.group(1)
    if modules != 1:
        raise ReadError(f"the netlist holds {modules} modules, a flat netlist has one")
    if not instances:
        raise ReadError("no cell instance in the netlist")
    return instances


def base_name(master):
    return FLAVOR.sub("", master)


def function_name(master):
    return re.sub(r"x\d.*$", "", base_name(master))


def classify(name, master, synthesized, first_port):
    if master == SRAM:
        return "srams"
    if TAP.match(master):
        return "taps"
    if REGISTER.match(master):
        return "registers"
    if CLOCK_GATE.match(master) or name.startswith(("clkbuf_", "clock_")):
        return "clock"
    numbered = NUMBERED.match(name)
    if numbered and name not in synthesized:
        prefix, number = numbered.group(1), int(numbered.group(2))
        if prefix == "clkgate_enable":
            return "enable"
        if prefix in ("input", "output"):
            return "ports"
        if prefix in ("max_length", "wire", "wire_cut"):
            return "wire"
        if prefix in ("load_slew", "max_cap", "fanout"):
            return "slew"
        if prefix == "rebuffer":
            return "placement" if first_port is not None and number < first_port else "setup"
        if prefix in ("remap", "split", "clone"):
            return "setup"
        if prefix == "hold":
            return "hold"
    if name in synthesized:
        return "logic"
    return "unknown"


def synthesized_changes(design, synthesized):
    """Count the synthesized cells by what the flow did to their masters."""
    changes = Counter()
    for name, master in synthesized.items():
        placed = design["components"].get(name)
        if placed is None:
            changes["removed by the flow"] += 1
            continue
        now = placed[0]
        if now == master:
            changes["as synthesized"] += 1
        elif base_name(now) == base_name(master):
            changes["threshold voltage only"] += 1
        elif base_name(master).startswith("DFFHQN") and base_name(now).startswith("SDFH"):
            same = base_name(master)[len("DFFHQN"):] == base_name(now)[len("SDFH"):]
            changes["scan flop, same drive" if same else "scan flop, other drive"] += 1
        elif function_name(now) == function_name(master):
            changes["drive strength changed"] += 1
        else:
            changes["cell family changed"] += 1
    return changes


def endpoint_class(master, pin):
    if master == SRAM:
        if pin.startswith("addr_in"):
            return "SRAM address"
        if pin.startswith("wd_in"):
            return "SRAM write data"
        if pin.startswith(("we_in", "ce_in")):
            return "SRAM write and chip enable"
        return "SRAM other"
    if REGISTER.match(master):
        return {"D": "register D", "SI": "register scan in (SI)", "SE": "register scan enable (SE)"}.get(
            pin, "register other")
    if CLOCK_GATE.match(master):
        return "clock gate enable"
    return "logic gate input"


def hold_breakdown(design, masters, kinds):
    """Group the hold buffers by the endpoints that their chains reach through buffers alone."""
    components = design["components"]
    output_net = {}
    loads = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["terminals"]:
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port is None:
                    raise ReadError(f"net {net_name} names an unknown port {pin}")
                if port["direction"] == "OUTPUT":
                    loads[net_name].append((instance, pin))
                continue
            if instance not in components:
                raise ReadError(f"net {net_name} names an unknown instance {instance}")
            master = components[instance][0]
            direction = masters[master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise ReadError(f"net {net_name}: {instance} has no pin {pin} in its LEF")
            if direction == "OUTPUT":
                output_net[instance] = net_name
            else:
                loads[net_name].append((instance, pin))

    # Endpoint pins of each class in the whole design, clock pins aside
    design_pins = Counter()
    for net_name, terminals in loads.items():
        if design["nets"][net_name]["use"] == "CLOCK":
            continue
        for instance, pin in terminals:
            if instance == "PIN":
                design_pins["output port"] += 1
                continue
            master = components[instance][0]
            if not BUFFER.match(master):
                design_pins[endpoint_class(master, pin)] += 1

    buffers = defaultdict(list)
    reached = defaultdict(set)
    sram_banks = Counter()
    for name, kind in kinds.items():
        if kind != "hold":
            continue
        ends = set()
        nets = [output_net.get(name)]
        seen = set()
        while nets:
            net_name = nets.pop()
            if net_name is None or net_name in seen:
                continue
            seen.add(net_name)
            for instance, pin in loads.get(net_name, []):
                if instance == "PIN":
                    ends.add(("output port", instance, pin))
                    continue
                master = components[instance][0]
                if BUFFER.match(master) and kinds.get(instance) != "clock":
                    nets.append(output_net.get(instance))
                else:
                    ends.add((endpoint_class(master, pin), instance, pin))
        classes = {end[0] for end in ends}
        group = " + ".join(sorted(classes)) if classes else "no load"
        buffers[group].append(name)
        for end in ends:
            reached[end[0]].add(end[1:])
        if group.startswith("SRAM"):
            banks = {match.group(1) for match in (re.match(r"u_bank(\d+)\.", end[1]) for end in ends) if match}
            sram_banks[banks.pop() if len(banks) == 1 else "several"] += 1
    return buffers, reached, design_pins, sram_banks


def area_of(master, masters):
    width, height = masters[master]["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        progress("reading the LEF files")
        masters = read_lef(options.lef)
        progress(f"reading the synthesized netlist {options.netlist}")
        synthesized = read_netlist(options.netlist)
        progress(f"{len(synthesized)} cells in the synthesized netlist")
        progress(f"reading {options.def_file}")
        design = stream_def(options.def_file, skip=FILL)
        components = design["components"]
        if not components:
            raise ReadError("no placed cell in the DEF")
        if not design["nets"]:
            raise ReadError("no net in the DEF")
        progress(f"{len(components)} cells and {sum(design['skipped'].values())} fillers, "
                 f"{len(design['nets'])} nets")
        missing = sorted({master for master, *_rest in components.values() if master not in masters}
                         | {master for master in design["skipped"] if master not in masters})
        if missing:
            raise ReadError(f"no LEF for {', '.join(missing[:5])}")
        kept = sum(1 for name in synthesized if name in components)
        if kept == 0:
            raise ReadError("no cell of the synthesized netlist is in the layout")

        # Classify every cell
        port_numbers = [int(match.group(2)) for match in map(NUMBERED.match, components)
                        if match and match.group(1) in ("input", "output")]
        first_port = min(port_numbers) if port_numbers else None
        kinds = {name: classify(name, master, synthesized, first_port)
                 for name, (master, *_rest) in components.items()}
        counts = Counter(kinds.values())
        areas = Counter()
        for name, kind in kinds.items():
            areas[kind] += area_of(components[name][0], masters)
        progress("classified every cell")

        # Clock nets against the clock kind
        clock_nets = {name for name, net in design["nets"].items() if net["use"] == "CLOCK"}
        on_clock = Counter()
        clock_off_net = []
        for net_name in clock_nets:
            for instance, pin in design["nets"][net_name]["terminals"]:
                if instance == "PIN":
                    continue
                master = components[instance][0]
                if masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT" and kinds[instance] != "clock":
                    on_clock[kinds[instance]] += 1
        driving_clock = {instance for net_name in clock_nets for instance, pin in design["nets"][net_name]["terminals"]
                         if instance != "PIN"
                         and masters[components[instance][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT"}
        for name, kind in kinds.items():
            if kind == "clock" and BUFFER.match(components[name][0]) and name not in driving_clock:
                clock_off_net.append(name)

        progress("following the hold buffers to their endpoints")
        buffers, reached, design_pins, sram_banks = hold_breakdown(design, masters, kinds)
        changes = synthesized_changes(design, synthesized)
    except ReadError as error:
        print(f"cell_kinds: FAIL {error}")
        return 2

    lines = [f"Cells of {options.def_file} by kind", f"synthesized netlist {options.netlist}", ""]

    # Kinds
    total_cells = sum(counts.values())
    total_area = sum(areas.values())
    lines.append(f"{'kind':<42} {'cells':>8} {'area um2':>10} {'cells %':>8} {'area %':>7}")
    for kind, label in KINDS:
        if kind == "unknown" and not counts[kind]:
            continue
        lines.append(f"{label:<42} {counts[kind]:>8} {areas[kind]:>10.1f} "
                     f"{100 * counts[kind] / total_cells:>8.2f} {100 * areas[kind] / total_area:>7.2f}")
    lines.append(f"{'total (fillers left out)':<42} {total_cells:>8} {total_area:>10.1f} {100:>8.2f} {100:>7.2f}")
    standard = total_cells - counts["taps"] - counts["srams"]
    standard_area = total_area - areas["taps"] - areas["srams"]
    lines.append(f"{'  of them standard cells without taps':<42} {standard:>8} {standard_area:>10.1f}")
    fill_count = sum(design["skipped"].values())
    fill_area = sum(count * area_of(master, masters) for master, count in design["skipped"].items())
    lines.append(f"{'fillers (apart)':<42} {fill_count:>8} {fill_area:>10.1f}")
    taps = sum(1 for name, kind in kinds.items() if kind == "taps" and name.startswith("TAP_"))
    lines.append(f"taps {taps}, end caps {counts['taps'] - taps}")
    if first_port is not None:
        lines.append(f"first port buffer number {first_port}")
    else:
        lines.append("no port buffer found, so every rebuffer<N> counts as setup repair")
    if counts["unknown"]:
        examples = sorted(name for name, kind in kinds.items() if kind == "unknown")[:10]
        lines.append(f"not classified: {counts['unknown']} cells, for example {', '.join(examples)}")
    lines.append("")

    # Clock check
    if not clock_nets:
        lines.append("no net is marked USE CLOCK, so the clock kind was not checked against the clock nets")
    elif on_clock:
        lines.append("cells that drive a clock net outside the clock kind: "
                     + ", ".join(f"{count} {kind}" for kind, count in sorted(on_clock.items())))
    else:
        lines.append(f"every cell that drives one of the {len(clock_nets)} clock nets is in the clock kind")
    if clock_off_net:
        lines.append(f"clock kind buffers that drive no clock net: {len(clock_off_net)}, for example "
                     + ", ".join(sorted(clock_off_net)[:5]))
    lines.append("")

    # Synthesized cells
    lines.append(f"{'synthesized cells':<42} {'cells':>8}")
    for change in ("as synthesized", "threshold voltage only", "scan flop, same drive", "scan flop, other drive",
                   "drive strength changed", "cell family changed", "removed by the flow"):
        lines.append(f"{change:<42} {changes[change]:>8}")
    lines.append(f"{'total in the synthesized netlist':<42} {len(synthesized):>8}")
    lines.append("")

    # Hold buffers by what they drive
    hold_total = counts["hold"]
    lines.append(f"hold buffers by the endpoints that they reach through buffers and inverters")
    lines.append(f"{'endpoint':<44} {'buffers':>8} {'area um2':>9} {'share':>6} {'padded':>7} {'pins':>7} "
                 f"{'padded %':>8} {'per padded':>10}")
    groups = sorted(buffers, key=lambda group: -len(buffers[group]))
    groups += sorted(group for group in design_pins if group not in buffers)
    for group in groups:
        names = buffers.get(group, [])
        area = sum(area_of(components[name][0], masters) for name in names)
        padded = len(reached.get(group, ()))
        pins = design_pins.get(group, 0)
        share = 100 * len(names) / hold_total if hold_total else 0.0
        padded_share = f"{100 * padded / pins:8.1f}" if pins else f"{'-':>8}"
        per_padded = f"{len(names) / padded:10.2f}" if padded else f"{'-':>10}"
        single = group in design_pins
        padded_text = f"{padded:>7}" if single else f"{'-':>7}"
        pins_text = f"{pins:>7}" if single else f"{'-':>7}"
        lines.append(f"{group:<44} {len(names):>8} {area:>9.1f} {share:>5.1f}% {padded_text} {pins_text} "
                     f"{padded_share} {per_padded}")
    if any(" + " in group for group in buffers):
        lines.append("a group joined by + holds buffers whose chains reach endpoints of several classes")
    lines.append("padded counts the pins of a class that any hold buffer reaches, those of joined groups included")
    sram_buffers = sum(len(names) for group, names in buffers.items() if group.startswith("SRAM"))
    sram_pins = sum(count for group, count in design_pins.items() if group.startswith("SRAM"))
    register_groups = ("register D", "register scan in (SI)")
    register_buffers = sum(len(buffers.get(group, [])) for group in register_groups)
    register_pins = sum(design_pins.get(group, 0) for group in register_groups)
    if sram_pins and register_pins:
        lines.append(f"SRAM inputs: {sram_buffers} hold buffers on {sram_pins} pins ({sram_buffers / sram_pins:.3f} a pin); "
                     f"register D and SI: {register_buffers} on {register_pins} pins "
                     f"({register_buffers / register_pins:.3f} a pin)")
    if sram_banks:
        lines.append("hold buffers on SRAM inputs by bank: "
                     + ", ".join(f"bank {bank} {count}" for bank, count in sorted(sram_banks.items()) if count))
    lines.append("")

    # Rules
    lines.append("rules (first match wins, in the order of the kinds table)")
    for label, exactness, rule in RULES:
        lines.append(f"- {label} ({exactness}): {rule}")

    for line in lines:
        print(line)
    if options.report:
        try:
            with open(options.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"cell_kinds: FAIL cannot write {options.report}: {error}")
            return 2
        progress(f"tables written to {options.report}")
    print(f"cell_kinds: done, {total_cells} cells in {len(KINDS) - (0 if counts['unknown'] else 1)} kinds, "
          f"{counts['hold']} hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
