#!/usr/bin/env python3
"""Wire length between drivers in the UPC engine layout."""

import argparse
import heapq
import sys
from collections import defaultdict

from layout_files import ReadError, pin_boxes, pin_location, read_def, read_lef

LIMIT_UM = 150.0


def progress(text):
    print(f"check_wire_length: {text}", flush=True)


def split_terminals(design, masters, net_name, net):
    """Return the driving terminals, the loads, and whether a load is a clock pin."""
    drivers = []
    loads = []
    clock = net["use"] == "CLOCK"
    for instance, pin in net["terminals"]:
        if instance == "PIN":
            port = design["pins"].get(pin)
            if port is None:
                raise ReadError(f"net {net_name} names an unknown port {pin}")
            outward = port["direction"] == "OUTPUT"
            (loads if outward else drivers).append((instance, pin))
            continue
        master = masters.get(design["components"][instance][0])
        if master is None:
            raise ReadError(f"no LEF for {design['components'][instance][0]}")
        direction = master["pins"].get(pin, {}).get("direction")
        if direction is None:
            raise ReadError(f"net {net_name}: {instance} has no pin {pin} in its LEF")
        (drivers if direction == "OUTPUT" else loads).append((instance, pin))
        clock = clock or (direction != "OUTPUT" and master["pins"][pin]["use"] == "CLOCK")
    return drivers, loads, clock


def estimated_length(root, points, limit):
    """Longest driver-to-load path over a rectilinear Steiner estimate grown from the driver.

    Each load in turn, nearest first, joins the closest point of the tree so far by an L-shaped wire.
    """
    far = max(abs(x - root[0]) + abs(y - root[1]) for x, y in points)
    if far > limit or len(points) > 2000:
        return far, "bound"

    # segments as (x1, y1, x2, y2, path length at the first end), the first end toward the driver
    segments = [(root[0], root[1], root[0], root[1], 0.0)]
    best = {index: (abs(x - root[0]) + abs(y - root[1]), segments[0]) for index, (x, y) in enumerate(points)}
    longest = 0.0
    while best:
        index = min(best, key=lambda key: best[key][0])
        _, (x1, y1, x2, y2, start) = best.pop(index)
        px, py = points[index]
        qx = min(max(px, min(x1, x2)), max(x1, x2))
        qy = min(max(py, min(y1, y2)), max(y1, y2))
        at_q = start + abs(qx - x1) + abs(qy - y1)
        at_corner = at_q + abs(py - qy)
        longest = max(longest, at_corner + abs(px - qx))
        added = [(qx, qy, qx, py, at_q), (qx, py, px, py, at_corner)]
        for other, (distance, segment) in best.items():
            ox, oy = points[other]
            for segment_new in added:
                sx1, sy1, sx2, sy2, _ = segment_new
                cx = min(max(ox, min(sx1, sx2)), max(sx1, sx2))
                cy = min(max(oy, min(sy1, sy2)), max(sy1, sy2))
                step = abs(ox - cx) + abs(oy - cy)
                if step < distance:
                    distance, segment = step, segment_new
            best[other] = (distance, segment)
    return longest, "tree"


def route_graph(design, masters, driver, loads, wires):
    """Points and steps of a net's routed wires, joined through the pin shapes of its terminals."""
    nodes = set()
    for _, x1, y1, x2, y2 in wires:
        nodes.add((round(x1, 4), round(y1, 4)))
        nodes.add((round(x2, 4), round(y2, 4)))

    # Split segments at every point that lies on them
    graph = defaultdict(dict)
    for layer, x1, y1, x2, y2 in wires:
        if layer is None:
            continue
        a = (round(x1, 4), round(y1, 4))
        b = (round(x2, 4), round(y2, 4))
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        on_segment = sorted(node for node in nodes
                            if low_x <= node[0] <= high_x and low_y <= node[1] <= high_y
                            and (node[0] == a[0] == b[0] or node[1] == a[1] == b[1] or node in (a, b)))
        for first, second in zip(on_segment, on_segment[1:]):
            step = abs(first[0] - second[0]) + abs(first[1] - second[1])
            graph[first][second] = min(step, graph[first].get(second, step))
            graph[second][first] = graph[first][second]

    # A route may pass through the metal of a pin: the router can enter a
    # pin at one end and leave it at the other (a scan flop's SE pin is 1 um
    # of M2 with M1 at both ends). Points on the shapes of one terminal of
    # the net are joined through it.
    for terminal in [driver, *loads]:
        boxes = pin_boxes(design, masters, *terminal)
        inside = sorted(node for node in nodes
                        if any(x1 - 0.05 <= node[0] <= x2 + 0.05 and y1 - 0.05 <= node[1] <= y2 + 0.05
                               for x1, y1, x2, y2 in boxes))
        if inside:
            for first, second in zip(inside, inside[1:]):
                step = abs(first[0] - second[0]) + abs(first[1] - second[1])
                graph[first][second] = min(step, graph[first].get(second, step))
                graph[second][first] = graph[first][second]
    return nodes, graph


def attach(design, masters, nodes, terminal):
    """Points of the route on a terminal's pin, or the nearest point and the gap to it."""
    boxes = pin_boxes(design, masters, *terminal)
    inside = [node for node in nodes
              if any(x1 - 0.05 <= node[0] <= x2 + 0.05 and y1 - 0.05 <= node[1] <= y2 + 0.05
                     for x1, y1, x2, y2 in boxes)]
    if inside:
        return inside, 0.0
    x, y = pin_location(design, masters, *terminal)
    nearest = min(nodes, key=lambda node: abs(node[0] - x) + abs(node[1] - y))
    return [nearest], abs(nearest[0] - x) + abs(nearest[1] - y)


def shortest_paths(graph, starts):
    """Path length from the driver to every point, and the point before each on its path."""
    reach = {node: 0.0 for node in starts}
    previous = {}
    heap = [(0.0, node) for node in starts]
    while heap:
        length, node = heapq.heappop(heap)
        if length > reach.get(node, float("inf")):
            continue
        for other, step in graph[node].items():
            if length + step < reach.get(other, float("inf")):
                reach[other] = length + step
                previous[other] = node
                heapq.heappush(heap, (length + step, other))
    return reach, previous


def load_ends(design, masters, net_name, nodes, reach, loads):
    """For each load, its nearest point on the route and the path length to the load."""
    ends = []
    for load in loads:
        points, gap = attach(design, masters, nodes, load)
        reached = [node for node in points if node in reach]
        if not reached:
            raise ReadError(f"net {net_name}: load {load[0]}/{load[1]} is not reached by its wires")
        end = min(reached, key=lambda node: reach[node])
        ends.append((load, end, reach[end] + gap))
    return ends


def routed_length(design, masters, net_name, driver, loads, wires):
    """Longest driver-to-load path along the routed wires."""
    nodes, graph = route_graph(design, masters, driver, loads, wires)
    starts, _ = attach(design, masters, nodes, driver)
    reach, _ = shortest_paths(graph, starts)
    return max(length for _, _, length in load_ends(design, masters, net_name, nodes, reach, loads))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    parser.add_argument("--report", help="file for every net over the limit")
    options = parser.parse_args()

    try:
        progress(f"reading {options.def_file}")
        masters = read_lef(options.lef)
        design = read_def(options.def_file, wiring=True)
        routed = any(net["wires"] for net in design["nets"].values())
        if routed:
            progress("routed: longest path from each driver to a load along its routed wires")
        else:
            progress("not routed: longest path from each driver to a load over an estimated Steiner "
                     "tree, each load joining the nearest point of the tree by an L-shaped wire")

        # Measure every signal and clock net
        lengths = []
        counts = defaultdict(int)
        for net_name, net in design["nets"].items():
            if net["use"] in ("POWER", "GROUND"):
                continue
            drivers, loads, clock = split_terminals(design, masters, net_name, net)
            use = "clock" if clock else "signal"
            if not loads:
                counts["unloaded"] += 1
                continue
            if len(drivers) != 1:
                raise ReadError(f"net {net_name} has {len(drivers)} drivers")
            counts[use] += 1
            if routed:
                if not net["wires"]:
                    raise ReadError(f"net {net_name} is not routed")
                length = routed_length(design, masters, net_name, drivers[0], loads, net["wires"])
                kind = "routed"
            else:
                root = pin_location(design, masters, *drivers[0])
                points = [pin_location(design, masters, *load) for load in loads]
                length, kind = estimated_length(root, points, options.limit)
            lengths.append((length, net_name, use, len(loads), kind))
    except ReadError as error:
        print(f"check_wire_length: FAIL {error}")
        return 2

    if not lengths:
        print("check_wire_length: FAIL no net measured")
        return 2
    progress("measured " + ", ".join(f"{count} {kind} nets" for kind, count in sorted(counts.items())))
    lengths.sort(reverse=True)
    over = [entry for entry in lengths if entry[0] > options.limit]
    for length, net_name, use, fanout, kind in lengths[:10]:
        note = " (distance to the farthest load, a lower bound)" if kind == "bound" else ""
        progress(f"{length:8.1f} um  {use:<6} fanout {fanout:<5} {net_name}{note}")
    if options.report:
        with open(options.report, "w") as report:
            report.write("length_um use fanout estimate net\n")
            for length, net_name, use, fanout, kind in over:
                report.write(f"{length:.1f} {use} {fanout} {kind} {net_name}\n")

    worst = lengths[0]
    if over:
        clocks = sum(1 for entry in over if entry[2] == "clock")
        print(f"check_wire_length: FAIL {len(over)} nets over {options.limit:.0f} um "
              f"({clocks} of them clock nets), longest {worst[0]:.1f} um on {worst[1]}")
        return 1
    print(f"check_wire_length: PASS {len(lengths)} nets within {options.limit:.0f} um, "
          f"longest {worst[0]:.1f} um on {worst[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
