#!/usr/bin/env python3
"""Floorplan and scan check of the placed UPC engine."""

import argparse
import re
import sys
from collections import defaultdict

SRAM = "fakeram7_256x256"
SIDE_PORTS = ("clk", "rst_n", "pclk", "presetn")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ROW_NORTH_OF_MIDDLE_UM = 5.4
UTILIZATION = 0.56
ASPECT = 6.0

# Outline at the RTL freeze, as integration holds it
FROZEN_DIE_UM = (765.666, 129.600)

failures = []


def report(name, ok, detail):
    print(f"check_floorplan: {name:<28} {'ok  ' if ok else 'FAIL'} {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set),
              "rows": [], "wired_layers": set()}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient, status)
        elif entry.strip():
            raise ValueError(f"unplaced or unread component: {entry.strip()[:80]}")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.group(1)] = (layer.group(1) if layer else None,
                                         int(place.group(1)) / units if place else None,
                                         int(place.group(2)) / units if place else None)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"- (\S+)", entry)
            if name:
                for layer in re.findall(r"(?:\+ ROUTED|NEW) (M\d|Pad)", entry):
                    design["special_layers"][name.group(1)].add(layer)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        # Terminals come before the first property; a routed net's points follow it.
        terminals = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", terminals)
        design["wired_layers"].update(re.findall(r"(?:\+ ROUTED|NEW) (M\d|Pad)", entry))
    return design


def read_setting(path, variable):
    match = re.search(rf"^set {variable} (\S+)", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path} sets no {variable}")
    return match.group(1)


def netlist_area(path, masters):
    cells = 0.0
    macros = 0.0
    for master, _ in re.findall(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\(", open(path).read(), re.M):
        if master not in masters:
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def box(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/upc.limits.toml")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pins", default="flow/frozen_pins.txt", help="pin table of the frozen outline")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    print(f"check_floorplan: read {len(components)} components, {len(design['nets'])} nets", flush=True)

    # Settings of the flow
    die_setting = (float(read_setting(f"{args.flow}/floorplan.tcl", "die_width")),
                   float(read_setting(f"{args.flow}/floorplan.tcl", "die_height")))
    keepout = float(read_setting(f"{args.flow}/floorplan.tcl", "keepout"))
    channel = float(read_setting(f"{args.flow}/floorplan.tcl", "channel_width"))
    limits = open(args.limits).read()
    top_layer = re.search(r'^top_layer = "(\S+)"', limits, re.M).group(1)
    top_supply = re.search(r'^top_supply_layer = "(\S+)"', limits, re.M).group(1)
    report("settings", all(abs(a - b) < 0.0005 for a, b in zip(die_setting, FROZEN_DIE_UM)),
           f"die {die_setting[0]:.3f} x {die_setting[1]:.3f} um against {FROZEN_DIE_UM[0]:.3f} x "
           f"{FROZEN_DIE_UM[1]:.3f} um at the RTL freeze, keep-out {keepout} um, channel {channel} um")
    layers = re.search(r"set_routing_layers -signal M(\d)-M(\d)", open(f"{args.flow}/place.tcl").read())
    report("routing layers", layers is not None and f"M{layers.group(2)}" == top_layer,
           f"signal M{layers.group(1)}-M{layers.group(2)} against top layer {top_layer}" if layers else "no set_routing_layers")

    # Outline
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    report("die", die[:2] == [0.0, 0.0] and all(abs(a - b) < 0.0005 for a, b in zip(die_size, FROZEN_DIE_UM)),
           f"{die_size[0]:.3f} x {die_size[1]:.3f} um ({die_size[0] * die_size[1]:.0f} um2), "
           f"{FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f} um at the RTL freeze")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    cell_area, macro_area = netlist_area(args.netlist, masters)
    first_utilization = (cell_area + macro_area) / (core_width * core_height)
    report("outline", abs(core_width / core_height - ASPECT) < 0.3 and abs(first_utilization - UTILIZATION) < 0.01,
           f"core {core_width:.2f} x {core_height:.2f} um ({core_width / core_height:.2f}:1), "
           f"synthesized cells and macros at {100 * first_utilization:.1f}%")
    # Fillers (class CORE SPACER) only close the rows of a routed layout.
    placed_area = sum((box(c, masters)[2] - box(c, masters)[0]) * (box(c, masters)[3] - box(c, masters)[1])
                      for c in components.values() if masters[c[0]]["class"] != "CORE SPACER")
    report("placed utilization", placed_area / (core_width * core_height) < 0.75,
           f"{100 * placed_area / (core_width * core_height):.1f}% of the core with taps, repair and scan")

    # Macro row
    srams = {}
    for name, component in components.items():
        if component[0] == SRAM:
            bank = re.search(r"bank\D*(\d+)", name)
            half = re.search(r"_(lo|hi)(w|gh)?\b", name)
            if not bank or not half:
                raise ValueError(f"can't tell the bank and half of {name}")
            srams[(int(bank.group(1)), half.group(1))] = component
    report("macro count", len(srams) == 16, f"{len(srams)} SRAMs")
    orient_ok = all(c[3] == ("FN" if half == "lo" else "N") and c[4] in ("FIXED", "FIRM")
                    for (bank, half), c in srams.items())
    report("macro orientation", orient_ok, "low halves MY (FN) with pins east, high halves R0 (N) with pins west, fixed")
    rows = {round(c[2], 3) for c in srams.values()}
    sram_height = masters[SRAM]["size"][1]
    planned = core[1] + (core_height - sram_height) / 2 + ROW_NORTH_OF_MIDDLE_UM
    row_y = min(rows)
    report("macro row", len(rows) == 1 and abs(row_y - planned) < 0.6,
           f"one row at y {row_y:.3f} um, planned {ROW_NORTH_OF_MIDDLE_UM} um north of the middle at {planned:.3f} um")
    boxes = {key: box(c, masters) for key, c in srams.items()}
    gaps = [boxes[(bank, "hi")][0] - boxes[(bank, "lo")][2] for bank in range(8)]
    report("bank channels", all(abs(g - channel) < 0.01 for g in gaps),
           "channels " + " ".join(f"{g:.2f}" for g in gaps) + " um")
    joints = [boxes[(b + 1, "lo")][0] - boxes[(b, "hi")][2] for b in (0, 1, 2, 4, 5, 6)]
    center = (boxes[(3, "hi")][2], boxes[(4, "lo")][0])
    report("bank order", all(abs(j) < 0.01 for j in joints) and center[1] > center[0],
           f"banks back to back, 0 to 3 west and 4 to 7 east of a {center[1] - center[0]:.2f} um center column")

    # Keep-outs
    intruders = []
    for name, component in components.items():
        if component[0] == SRAM or masters[component[0]]["class"].startswith("CORE WELLTAP"):
            continue
        cell = box(component, masters)
        for sram in boxes.values():
            halo = (sram[0] - keepout, sram[1] - keepout, sram[2] + keepout, sram[3] + keepout)
            if overlaps(cell, halo):
                intruders.append(name)
                break
    report("keep-outs", not intruders, f"{len(intruders)} cells within {keepout} um of a macro"
           + (f", such as {intruders[0]}" if intruders else ""))

    # Pins
    misplaced = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        base = name.split("[")[0]
        if x is None or layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            misplaced.append(name)
        elif base.startswith("in_"):
            if not (abs(y - die[3]) < 0.5 and center[0] <= x <= center[1]):
                misplaced.append(name)
        elif base.startswith("out_"):
            if not (abs(y - die[1]) < 0.5 and center[0] <= x <= center[1]):
                misplaced.append(name)
        elif base in SIDE_PORTS or base.startswith("apb_") or base.startswith("scan_"):
            if not (abs(x - die[0]) < 0.5 and not (row_y <= y <= row_y + sram_height)):
                misplaced.append(name)
        else:
            misplaced.append(name)
    frozen = {}
    for line in open(args.pins):
        if line.strip() and not line.startswith("#"):
            name, layer, x1, y1, x2, y2 = line.split()
            frozen[name] = (layer, (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    moved = [name for name, (layer, x, y) in design["pins"].items() if name not in ("VDD", "VSS") and
             (name not in frozen or frozen[name][0] != layer or x is None
              or abs(frozen[name][1] - x) > 0.0005 or abs(frozen[name][2] - y) > 0.0005)]
    moved += [name for name in frozen if name not in design["pins"]]
    report("frozen pins", bool(frozen) and not moved,
           f"{len(frozen)} pins in {args.pins}, {len(moved)} elsewhere or missing"
           + (f", such as {moved[0]}" if moved else ""))
    report("pin sides", not misplaced, f"{len(design['pins'])} pins, {len(misplaced)} off their side"
           + (f", such as {misplaced[0]}" if misplaced else ""))

    # Power grid layers
    supply_layers = design["special_layers"]["VDD"] | design["special_layers"]["VSS"]
    signal_top = max((LAYER_ORDER.index(l) for l in design["wired_layers"]), default=0)
    report("grid layers", {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= supply_layers
           and design["pins"].get("VDD", (None,))[0] == top_supply
           and signal_top <= LAYER_ORDER.index(top_layer),
           f"supply on {' '.join(sorted(supply_layers))}, supply pins on {design['pins'].get('VDD', ('none',))[0]}")

    # Connectivity for the chains
    drivers = {}
    loads = defaultdict(list)
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin in design["pins"] and not pin.startswith(("scan_out", "out_", "apb_rdata", "apb_ready",
                                                                 "apb_slverr", "in_ready")):
                    drivers[net] = ("PIN", pin)
                continue
            master = components[instance][0]
            if pin in masters[master]["outputs"]:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def root(instance, pin):
        for _ in range(200):
            net = net_of.get((instance, pin))
            if net is None or net not in drivers:
                return None
            instance, out = drivers[net]
            if instance == "PIN":
                return out
            master = components[instance][0]
            pin = "CLK" if master.startswith("ICG") else "A"
        return None

    # Follow a net through buffers and inverters to the scan inputs and the scan output
    def reach(net, port):
        found = []
        ended = False
        pending = [net]
        while pending:
            net = pending.pop()
            for instance, pin in design["nets"][net]:
                if instance == "PIN":
                    ended = ended or pin == port
                elif pin == "SI":
                    found.append(instance)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", components[instance][0]):
                    out = net_of.get((instance, "Y"))
                    if out is not None:
                        pending.append(out)
        return found, ended

    # Chains
    scan_flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    spans = {f"bank{b}": (boxes[(b, "lo")][0], boxes[(b, "hi")][2]) for b in range(8)}
    prefixes = {}
    for name, component in components.items():
        if component[0] == SRAM:
            bank = re.search(r"bank\D*(\d+)", name).group(1)
            prefixes[f"bank{bank}"] = re.match(r"^(.*\.)[^.]*_(lo|hi)(w|gh)?\.", name).group(1)

    def region_of(flop):
        for region, prefix in prefixes.items():
            if flop.startswith(prefix):
                return region
        return "center"
    seen = set()
    chain_faults = []
    region_strays = []
    for chain in range(32):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            following, ended = reach(net, f"scan_out[{chain}]")
            if ended or len(following) != 1:
                break
            members.append(following[0])
            net = net_of.get((following[0], "QN"))
        domains = {root(flop, "CLK") for flop in members}
        expected = "pclk" if chain == 31 else "clk"
        region = "pclk" if chain == 31 else ("center" if chain >= 16 else f"bank{chain // 2}")
        if not ended or not members or domains != {expected} or seen & set(members):
            chain_faults.append(f"{chain} ({len(members)} flops, {'ends' if ended else 'open'}, "
                                f"{' '.join(sorted(str(d) for d in domains))})")
        seen |= set(members)
        if region != "pclk":
            owners = {region_of(flop) for flop in members}
            if owners != {region}:
                region_strays.append(f"{chain} (holds flops of {' '.join(sorted(owners))})")
        if region.startswith("bank"):
            low, high = spans[region]
            strays = [f for f in members if not (low - 5 <= components[f][1] <= high + 5)]
            if len(strays) > 0.05 * max(1, len(members)):
                region_strays.append(f"{chain} ({len(strays)} of {len(members)} placed outside {region})")
    report("scan chains", not chain_faults and seen == scan_flops,
           f"32 chains hold {len(seen)} of {len(scan_flops)} scan flops"
           + (f", faults in chains {', '.join(chain_faults[:4])}" if chain_faults else ""))
    report("scan regions", not region_strays,
           "each chain holds the flops of its own region, bank chains within their bank"
           if not region_strays else ", ".join(region_strays[:4]))
    enables = {root(flop, "SE") for flop in scan_flops}
    report("scan enable", enables == {"scan_en"}, f"SE pins reach {' '.join(sorted(str(e) for e in enables))}")

    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_floorplan: FAIL (could not run: {error})")
        sys.exit(1)
