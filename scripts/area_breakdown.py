#!/usr/bin/env python3
import argparse
import re
import sys

sys.path.insert(0, sys.path[0])
from netlist import Connectivity, NetlistError, bits_of, fail, read_lef_pins, read_netlist

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
MACRO = re.compile(r"RM_|rwb_tile$")

SHARED = "shared by several units"
OUTPUTS = "output ports only"
UNREACHED = "drives no register or port"


def read_cell_report(path):
    areas = {}
    counts = {}
    total = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+([0-9]+)\s+([0-9.]+)\s+(\S+)$", line)
            if not match:
                continue
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name == "cells":
                total = (count, area)
                continue
            counts[name] = count
            areas[name] = area / count
    if total is None or not counts:
        fail(f"{path} has no cell table")
    return counts, areas, total


def unit_of(name):
    parts = re.split(r"(?<=[\]a-zA-Z0-9_])\.", name)
    return parts[0] if len(parts) > 1 else "the level's own logic"


# Kept modules are counted whole under the instance that holds them.
def module_cells(modules, master):
    cells = []
    for inner, name, _ in modules[master].instances:
        if inner in modules:
            cells += module_cells(modules, inner)
        else:
            cells.append(inner)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell report of the same synthesis run")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        pins = read_lef_pins(args.lef)
    except (NetlistError, OSError) as error:
        fail(f"area breakdown: {error}")
    if args.top not in modules:
        fail(f"area breakdown: {args.netlist} has no module {args.top}")
    counts, areas, total = read_cell_report(args.cells)

    for name, module in modules.items():
        pins[name] = {}
        for port in module.ports:
            for bit in bits_of(port, module.width[port]):
                pins[name][bit] = module.direction[port]
            pins[name][port] = module.direction[port]
    top = modules[args.top]
    try:
        nets = Connectivity(top, pins)
    except NetlistError as error:
        fail(f"area breakdown: {error}")

    # SINKS
    # Every register, macro and kept module is a sink of the unit it belongs to, and so is each output port. Each
    # combinational cell belongs to the units whose sinks it reaches backwards.
    owners = {}
    sinks = []
    for name, master in nets.masters.items():
        if SEQUENTIAL.match(master) or MACRO.match(master) or master in modules:
            sinks.append((unit_of(name), [net for pin, net in nets.pins[name].items()
                                          if pins[master].get(pin, pins[master].get(re.sub(r"\[\d+\]$", "", pin)))
                                          == "input"]))
    for port in top.ports:
        if top.direction[port] == "output":
            sinks.append((OUTPUTS, [nets.net(bit) for bit in bits_of(port, top.width[port])]))

    for unit, start in sinks:
        stack = list(start)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = nets.driver.get(bit)
            if driver is None or driver[0] == "PORT":
                continue
            instance = driver[0]
            master = nets.masters[instance]
            if SEQUENTIAL.match(master) or MACRO.match(master) or master in modules:
                continue
            owners.setdefault(instance, set()).add(unit)
            for pin, net in nets.pins[instance].items():
                if pins[master].get(pin) == "input" and not net.startswith("1'b"):
                    stack.append(net)

    # COUNT
    rows = {}

    def add(unit, master, number=1):
        row = rows.setdefault(unit, {"cells": 0, "flops": 0, "gates": 0, "buffers": 0, "area": 0.0})
        if master not in areas:
            fail(f"area breakdown: {master} is not in {args.cells}")
        row["cells"] += number
        row["area"] += number * areas[master]
        if FLOP.match(master):
            row["flops"] += number
        if GATE.match(master):
            row["gates"] += number
        if BUFFER.match(master):
            row["buffers"] += number

    seen = {}
    for name, master in nets.masters.items():
        if master in modules:
            inner = module_cells(modules, master)
            for cell in inner:
                if cell not in pins:
                    fail(f"area breakdown: no LEF for {cell} (inside {name})")
                add(f"macro {cell}" if MACRO.match(cell) else unit_of(name), cell)
                seen[cell] = seen.get(cell, 0) + 1
            continue
        seen[master] = seen.get(master, 0) + 1
        if MACRO.match(master):
            add(f"macro {master}", master)
        elif SEQUENTIAL.match(master):
            add(unit_of(name), master)
        else:
            units = owners.get(name, set())
            if not units:
                add(UNREACHED, master)
            elif len(units) == 1:
                add(next(iter(units)), master)
            else:
                add(SHARED, master)

    # The netlist must hold exactly the cells of the report, or the figures belong to another run.
    if seen != counts:
        differ = sorted(set(seen) | set(counts), key=lambda master: master)
        for master in differ:
            if seen.get(master, 0) != counts.get(master, 0):
                print(f"  {master}: netlist {seen.get(master, 0)}, report {counts.get(master, 0)}")
        fail(f"area breakdown: {args.netlist} and {args.cells} differ in their cells")
    cells = sum(row["cells"] for row in rows.values())
    area = sum(row["area"] for row in rows.values())
    if cells != total[0] or abs(area - total[1]) > 0.01 * max(1.0, total[1]) / 100:
        fail(f"area breakdown: {cells} cells and {area:.1f} um2 counted, the report gives {total[0]} and {total[1]}")

    # TABLE
    order = sorted(rows, key=lambda unit: (unit in (SHARED, OUTPUTS, UNREACHED), unit.startswith("macro"), unit))
    width = max(len(unit) for unit in order + ["all"])
    print(f"{'unit'.ljust(width)} {'cells':>8} {'flops':>7} {'gates':>6} {'buffers':>8} {'area um2':>12}")
    for unit in order:
        row = rows[unit]
        print(f"{unit.ljust(width)} {row['cells']:>8} {row['flops']:>7} {row['gates']:>6} {row['buffers']:>8} "
              f"{row['area']:>12.1f}")
    print(f"{'all'.ljust(width)} {cells:>8} {sum(row['flops'] for row in rows.values()):>7} "
          f"{sum(row['gates'] for row in rows.values()):>6} {sum(row['buffers'] for row in rows.values()):>8} "
          f"{area:>12.1f}")


if __name__ == "__main__":
    main()
