#!/usr/bin/env python3
import argparse
import re
import sys
import time

sys.path.insert(0, sys.path[0])
from netlist import Connectivity, NetlistError, fail, read_lef_pins, read_netlist

FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")


# Walks back from a clock pin through buffers and inverters to a gate cell, a port or other logic.
def clock_root(nets, bit):
    for _ in range(256):
        driver = nets.driver.get(bit)
        if driver is None:
            return "open", bit
        instance, pin = driver
        if instance == "PORT":
            return "port", pin
        master = nets.masters[instance]
        if GATE.match(master):
            return "gate", instance
        if BUFFER.match(master) and "A" in nets.pins[instance]:
            bit = nets.pins[instance]["A"]
            continue
        return "logic", f"{instance} ({master})"
    return "loop", bit


def scope(name):
    parts = re.split(r"(?<=[\]a-z0-9_])[./]", name)
    if len(parts) == 1:
        return "the level's own registers"
    return ".".join(parts[:min(2, len(parts) - 1)])


def count_level(path, lefs):
    modules = read_netlist(path)
    module = list(modules.values())[0]
    nets = Connectivity(module, lefs)
    gated = 0
    ungated = {}
    outside = {}
    tiles = {}
    for name, master in nets.masters.items():
        if FLOP.match(master):
            kind, root = clock_root(nets, nets.pins[name]["CLK"])
            if kind == "gate":
                gated += 1
            else:
                ungated[f"{kind} {root}"] = ungated.get(f"{kind} {root}", 0) + 1
                outside.setdefault(scope(name), 0)
                outside[scope(name)] += 1
        elif master == "rwb_tile":
            tiles[name] = {pin: clock_root(nets, nets.pins[name][pin]) for pin in ("clk_core", "clk_hit")}
    return module.name, gated, ungated, outside, tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist, with the tile as a black box")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--min-share", type=float, default=90.0)
    args = parser.parse_args()
    start = time.time()

    try:
        lefs = read_lef_pins(args.lef)
        levels = [count_level(args.tile, lefs)]
        if args.top:
            levels.append(count_level(args.top, lefs))
    except (OSError, NetlistError) as error:
        fail(f"clock gating: {error}")

    rows = []
    tile_name, tile_gated, tile_ungated, _, _ = levels[0]
    tile_flops = tile_gated + sum(tile_ungated.values())
    if tile_flops == 0:
        fail(f"clock gating: no flops in {args.tile}")
    rows.append((tile_name, tile_flops, tile_gated))
    by_port = {}
    for root, count in tile_ungated.items():
        kind, _, port = root.partition(" ")
        by_port[port if kind == "port" else root] = count

    if args.top:
        top_name, top_gated, top_ungated, _, tiles = levels[1]
        top_flops = top_gated + sum(top_ungated.values())
        if len(tiles) != 4:
            fail(f"clock gating: {len(tiles)} tile instances in {args.top}, expected 4")
        rows.append((top_name, top_flops, top_gated))

        # A tile clock pin behind a gate at the top gates that pin's ungated flops inside the tile as well.
        total_flops = top_flops + 4 * tile_flops
        total_gated = top_gated + 4 * tile_gated
        for instance, pins in sorted(tiles.items()):
            for pin, (kind, root) in pins.items():
                if kind == "gate":
                    total_gated += by_port.get(pin, 0)
                    print(f"{instance}/{pin} is gated at the top by {root}")
                elif kind != "port":
                    fail(f"clock gating: {instance}/{pin} is clocked from {kind} {root}")
        rows.append(("all, tile counted 4 times", total_flops, total_gated))

    print(f"{'level':<28} {'flops':>8} {'gated':>8} {'share':>8}")
    for name, flops, gated in rows:
        print(f"{name:<28} {flops:>8} {gated:>8} {100.0 * gated / flops:>7.2f}%")
    for level in levels:
        name, _, ungated, outside, _ = level
        for root, count in sorted(ungated.items(), key=lambda item: -item[1]):
            print(f"{name}: {count} flops clocked from {root}, not gated")
        for place, count in sorted(outside.items(), key=lambda item: -item[1])[:12]:
            print(f"{name}: ungated in {place}: {count}")

    failed = 0
    for name, flops, gated in rows:
        share = 100.0 * gated / flops
        if share < args.min_share:
            print(f"FAIL clock gating share of {name} is {share:.2f}%, below {args.min_share:.0f}%")
            failed += 1
    for level in levels:
        for root in level[2]:
            if not root.startswith("port ") and not root.startswith("gate "):
                print(f"FAIL {level[0]}: flops clocked from {root}")
                failed += 1
    if failed:
        sys.exit(1)
    print(f"PASS clock gating share at least {args.min_share:.0f}% ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
