#!/usr/bin/env python3
"""Cut points of the long routed nets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from check_wire_length import (LIMIT_UM, attach, load_ends, route_graph,  # noqa: E402
                               shortest_paths, split_terminals)
from layout_files import ReadError, read_def, read_lef  # noqa: E402


def progress(text):
    print(f"long_net_cuts: {text}", file=sys.stderr, flush=True)


def blocked_areas(path, design, masters, keepout=1.0):
    """Boxes where the buffer of a cut has no legal site: the macros with their keepout, and the regions,
    which take only their members, each with its name."""
    boxes = []
    regions = []
    for master, x, y, orient in design["components"].values():
        if masters.get(master, {}).get("class", "").startswith("BLOCK"):
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x - keepout, y - keepout, x + width + keepout, y + height + keepout))
    units = design["units"]
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("REGIONS"):
                inside = True
            elif line.startswith("END REGIONS") or line.startswith("COMPONENTS"):
                break
            elif inside:
                name = re.match(r"\s*- (\S+)", line)
                for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    regions.append((int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units,
                                    name.group(1) if name else None))
    return boxes, regions


def cut_point(design, masters, blocked, net_name, driver, loads, wires, regions=()):
    """The point of the routed path to the farthest load nearest its middle where a buffer can stand,
    and the loads beyond it. Points in the regions are taken only where the path has no other, and the
    region is then returned, which the buffer must join."""
    nodes, graph = route_graph(design, masters, driver, loads, wires)
    starts, _ = attach(design, masters, nodes, driver)
    reach, previous = shortest_paths(graph, starts)
    ends = load_ends(design, masters, net_name, nodes, reach, loads)
    _, far_end, length = max(ends, key=lambda entry: entry[2])

    # Sample the path in half-micron steps and keep the free point nearest the middle
    half = reach[far_end] / 2.0
    best = None
    child = far_end
    parent = previous.get(child)
    while parent is not None:
        step = reach[child] - reach[parent]
        samples = max(1, int(step / 0.5))
        for index in range(samples + 1):
            share = index / samples
            x = parent[0] + share * (child[0] - parent[0])
            y = parent[1] + share * (child[1] - parent[1])
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in blocked):
                continue
            region = next((name for x1, y1, x2, y2, name in regions if x1 <= x <= x2 and y1 <= y <= y2), None)
            distance = abs(reach[parent] + share * step - half) + (1e6 if region else 0.0)
            if best is None or distance < best[0]:
                best = (distance, x, y, child if share > 0 else parent, region)
        child, parent = parent, previous.get(parent)
    if best is None:
        return length, None
    _, x, y, after, region = best

    # Loads whose path runs through the point
    beyond = []
    for load, end, _ in ends:
        node = end
        while node is not None and node != after:
            node = previous.get(node)
        if node == after:
            beyond.append(load)
    return length, (x, y, beyond, best[0] % 1e6, region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    options = parser.parse_args()

    try:
        progress(f"reading {options.def_file}")
        masters = read_lef(options.lef)
        design = read_def(options.def_file, wiring=True)
        blocked, regions = blocked_areas(options.def_file, design, masters)
        progress(f"{len(blocked)} macro boxes where no cut can stand, {len(regions)} region boxes for their members")
        cuts = 0
        for net_name, net in design["nets"].items():
            if net["use"] != "SIGNAL" or not net["wires"]:
                continue
            drivers, loads, clock = split_terminals(design, masters, net_name, net)
            if clock or len(drivers) != 1 or not loads:
                continue
            if sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in net["wires"]) <= options.limit:
                continue
            length, cut = cut_point(design, masters, blocked, net_name, drivers[0], loads, net["wires"], regions)
            if length <= options.limit:
                continue
            if cut is None:
                progress(f"{net_name} ({length:.1f} um) left whole, its route runs only over macros")
                continue
            x, y, beyond, off, region = cut
            if drivers[0][0] == "PIN" or any(instance == "PIN" for instance, _ in beyond):
                progress(f"{net_name} ({length:.1f} um) left whole, a port is beyond its middle")
                continue
            if off > 0.5:
                progress(f"{net_name} ({length:.1f} um) cut {off:.1f} um from the middle of its path, "
                         "the nearest free site")
            if region:
                progress(f"{net_name} ({length:.1f} um) cut inside region {region}, whose members alone may stand there")
            print(f"{net_name} {length:.1f} {x:.3f} {y:.3f} " + " ".join(f"{i}/{p}" for i, p in beyond)
                  + (f" region={region}" if region else ""))
            cuts += 1
        progress(f"{cuts} nets to cut")
    except ReadError as error:
        print(f"long_net_cuts: FAIL {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
