#!/usr/bin/env python3
"""Threshold voltage mix of the placed UPC engine."""

import argparse
import re
import sys
from collections import Counter, deque

from layout_files import PHYSICAL_ONLY, ReadError, read_def, read_lef

SLVT_LIMIT_PCT = 28.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLOP = re.compile(r"^(DFF|SDF)")
SRAM = "fakeram7_256x256"


def progress(text):
    print(f"check_vt: {text}", flush=True)


def flavor_of(master, masters):
    match = FLAVOR.search(master)
    if match:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
    if masters.get(master, {}).get("class", "").startswith("BLOCK"):
        return "macro"
    raise ReadError(f"cell {master} has no threshold flavor in its name")


def sram_registers(design, masters):
    """Flops whose outputs reach an SRAM input pin through logic alone, and the gates between."""
    driver = {}
    inputs = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["terminals"]:
            if instance == "PIN":
                continue
            master = masters[design["components"][instance][0]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net_name] = instance
            else:
                inputs.setdefault(instance, []).append((pin, net_name))

    queue = deque()
    for instance, (master, *_rest) in design["components"].items():
        if master != SRAM:
            continue
        for pin, net_name in inputs.get(instance, []):
            if pin != "clk":
                queue.append(net_name)
    if not queue:
        raise ReadError(f"no {SRAM} input pins found")

    registers = set()
    gates = set()
    seen = set(queue)
    while queue:
        source = driver.get(queue.popleft())
        if source is None:
            continue
        master = design["components"][source][0]
        if FLOP.match(master):
            registers.add(source)
            continue
        if master == SRAM or source in gates:
            continue
        gates.add(source)
        for _, net_name in inputs.get(source, []):
            if net_name not in seen:
                seen.add(net_name)
                queue.append(net_name)
    return registers, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    options = parser.parse_args()

    try:
        progress(f"reading {options.def_file}")
        masters = read_lef(options.lef)
        design = read_def(options.def_file)

        # Count placed cells by flavor
        counts = Counter()
        areas = Counter()
        register_counts = Counter()
        left_out = Counter()
        for master, *_rest in design["components"].values():
            if PHYSICAL_ONLY.match(master):
                left_out["fill, tap and decap"] += 1
                continue
            flavor = flavor_of(master, masters)
            if flavor == "macro":
                left_out["macros"] += 1
                continue
            counts[flavor] += 1
            if FLOP.match(master):
                register_counts[flavor] += 1
            width, height = masters[master]["size"] if master in masters else (0.0, 0.0)
            areas[flavor] += width * height

        # Find the bank command and write registers
        registers, gates = sram_registers(design, masters)
        if not registers:
            raise ReadError("no register drives an SRAM input")
    except ReadError as error:
        print(f"check_vt: FAIL {error}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print("check_vt: FAIL no standard cells counted")
        return 2
    total_area = sum(areas.values())
    progress(f"counted {total} standard cells; left out: "
             + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    for flavor in ("RVT", "LVT", "SLVT"):
        progress(f"{flavor:<5} {counts[flavor]:>7} cells {100 * counts[flavor] / total:6.2f} %   "
                 f"{areas[flavor]:9.1f} um2 {100 * areas[flavor] / total_area:6.2f} % of area")
    registers_total = sum(register_counts.values())
    if registers_total:
        progress(f"registers {registers_total}: " + ", ".join(
            f"{flavor} {register_counts[flavor]} ({100 * register_counts[flavor] / registers_total:.2f} %)"
            for flavor in ("RVT", "LVT", "SLVT")))
    slvt_pct = 100 * counts["SLVT"] / total

    groups = Counter(re.sub(r"\d+", "*", re.sub(r"\\?\[\d+\\?\].*|\$.*", "", name)) for name in registers)
    progress(f"{len(registers)} registers drive SRAM inputs: "
             + ", ".join(f"{name} ({count})" for name, count in sorted(groups.items())))
    slvt_registers = sorted(name for name in registers
                            if flavor_of(design["components"][name][0], masters) == "SLVT")
    slvt_gates = [name for name in gates if flavor_of(design["components"][name][0], masters) == "SLVT"]
    progress(f"{len(gates)} gates between them and the SRAMs, {len(slvt_gates)} of them SLVT")
    for name in slvt_registers[:20]:
        progress(f"SLVT register at an SRAM input: {name} {design['components'][name][0]}")

    failed = []
    if slvt_pct > options.limit:
        failed.append(f"SLVT {slvt_pct:.2f} % of cells is above {options.limit:.0f} %")
    if slvt_registers:
        failed.append(f"{len(slvt_registers)} SLVT registers at SRAM inputs")
    if failed:
        print(f"check_vt: FAIL {'; '.join(failed)}")
        return 1
    print(f"check_vt: PASS SLVT {slvt_pct:.2f} % of {total} cells (limit {options.limit:.0f} %), "
          f"no SLVT among {len(registers)} SRAM input registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
