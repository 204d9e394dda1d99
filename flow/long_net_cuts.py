#!/usr/bin/env python3
"""Cut points of the long routed nets."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from check_wire_length import (LIMIT_UM, attach, load_ends, route_graph,  # noqa: E402
                               shortest_paths, split_terminals)
from layout_files import ReadError, read_def, read_lef  # noqa: E402


def progress(text):
    print(f"long_net_cuts: {text}", file=sys.stderr, flush=True)


def cut_point(design, masters, net_name, driver, loads, wires):
    """The middle of the routed path to the farthest load, and the loads beyond it."""
    nodes, graph = route_graph(design, masters, driver, loads, wires)
    starts, _ = attach(design, masters, nodes, driver)
    reach, previous = shortest_paths(graph, starts)
    ends = load_ends(design, masters, net_name, nodes, reach, loads)
    _, far_end, length = max(ends, key=lambda entry: entry[2])

    # Walk back from the far end to the step that holds the middle
    half = reach[far_end] / 2.0
    child = far_end
    parent = previous.get(child)
    while parent is not None and reach[parent] > half:
        child, parent = parent, previous.get(parent)
    if parent is None:
        raise ReadError(f"net {net_name}: no step of the route holds its middle")
    share = (half - reach[parent]) / (reach[child] - reach[parent])
    x = parent[0] + share * (child[0] - parent[0])
    y = parent[1] + share * (child[1] - parent[1])

    # Loads whose path runs through the far side of that step
    beyond = []
    for load, end, _ in ends:
        node = end
        while node is not None and node != child:
            node = previous.get(node)
        if node == child:
            beyond.append(load)
    return length, x, y, beyond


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
        cuts = 0
        for net_name, net in design["nets"].items():
            if net["use"] != "SIGNAL" or not net["wires"]:
                continue
            drivers, loads, clock = split_terminals(design, masters, net_name, net)
            if clock or len(drivers) != 1 or not loads:
                continue
            if sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in net["wires"]) <= options.limit:
                continue
            length, x, y, beyond = cut_point(design, masters, net_name, drivers[0], loads, net["wires"])
            if length <= options.limit:
                continue
            if drivers[0][0] == "PIN" or any(instance == "PIN" for instance, _ in beyond):
                progress(f"{net_name} ({length:.1f} um) left whole, a port is beyond its middle")
                continue
            print(f"{net_name} {length:.1f} {x:.3f} {y:.3f} " + " ".join(f"{i}/{p}" for i, p in beyond))
            cuts += 1
        progress(f"{cuts} nets to cut")
    except ReadError as error:
        print(f"long_net_cuts: FAIL {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
