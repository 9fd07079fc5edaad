#!/usr/bin/env python3
import argparse
import re
import sys

sys.path.insert(0, sys.path[0])
from netlist import Connectivity, NetlistError, bits_of, fail, read_lef_pins, read_netlist

FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")

TILE_CHAINS = ["clk_core", "clk_core", "clk_core", "clk_hit"]
TOP_CHAINS = ["clk_core", "clk_core", "clk_core", "clk_hit", "clk_link", "clk_bx", "clk_cfg"] + 4 * TILE_CHAINS
RESETS = ["rst_core_n", "rst_hit_n", "rst_link_n", "rst_bx_n", "rst_cfg_n"]
PATTERN = 128


# Clock port behind a pin, through buffers, inverters and gate cells.
def clock_port(nets, bit):
    for _ in range(256):
        driver = nets.driver.get(bit)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PORT":
            return pin
        master = nets.masters[instance]
        if GATE.match(master):
            bit = nets.pins[instance]["CLK"]
        elif BUFFER.match(master) and "A" in nets.pins[instance]:
            bit = nets.pins[instance]["A"]
        else:
            return None
    return None


def flops_by_clock(nets):
    counts = {}
    plain = []
    for name, master in nets.masters.items():
        if FLOP.match(master):
            port = clock_port(nets, nets.pins[name]["CLK"])
            counts[port] = counts.get(port, 0) + 1
            if not SCAN_FLOP.match(master):
                plain.append(name)
    return counts, plain


def stub_tile(pins):
    widths = {}
    for pin, direction in pins.items():
        name, _, index = pin.partition("[")
        top = int(index.rstrip("]")) if index else -1
        widths[name] = (direction, max(top, widths.get(name, (direction, -1))[1]))
    ports = []
    for name, (direction, top) in sorted(widths.items()):
        vector = f" [{top}:0]" if top >= 0 else ""
        kind = "output reg" if name == "scan_out" else direction
        ports.append(f"{kind}{vector} {name}")
    lines = ["// Stand-in for the tile's netlist: one flop a chain on the chain's own clock pin.",
             f"module rwb_tile ({', '.join(ports)});"]
    for chain, clock in enumerate(TILE_CHAINS):
        lines.append(f"  always @(posedge {clock}) scan_out[{chain}] <= scan_in[{chain}];")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="tile netlist to link into the top, else a one-flop stand-in")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lefs = read_lef_pins(args.lef)
        module = list(read_netlist(args.netlist).values())[0]
        nets = Connectivity(module, lefs)
        counts, plain = flops_by_clock(nets)
        tile_counts = {}
        tile_plain = []
        if args.tile_netlist:
            tile = read_netlist(args.tile_netlist)["rwb_tile"]
            tile_counts, tile_plain = flops_by_clock(Connectivity(tile, lefs))
    except (OSError, NetlistError, KeyError) as error:
        fail(f"scan shift: cannot read the netlist: {error}")

    if plain or tile_plain:
        fail(f"scan shift: flops left without scan: {' '.join((plain + tile_plain)[:20])}")
    if None in counts or None in tile_counts:
        fail("scan shift: flops whose clock does not come from a clock port")

    level = module.name
    chains = TILE_CHAINS if level == "rwb_tile" else TOP_CHAINS
    width = module.width.get("scan_in")
    if width is None or width[0] - width[1] + 1 != len(chains):
        fail(f"scan shift: {level} has scan_in {width}, expected {len(chains)} chains")
    clocks = []
    for clock in chains:
        if clock not in clocks:
            clocks.append(clock)

    # Chain lengths are found from the data, up to the flop count of the chain's clock, which bounds any chain
    # that shifts on that clock alone.
    own = {clock: counts.get(clock, 0) for clock in clocks}
    bounds = {}
    for clock in clocks:
        bounds[clock] = own[clock] + 4 * tile_counts.get(clock, 0) + 16
    own_chains = 4 if level == "rwb_tile" else 7

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        span = module.width[port]
        vector = f" [{span[0]}:{span[1]}]" if span else ""
        kind = "wire" if direction == "output" else "logic"
        lines.append(f"  {kind}{vector} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines.append("")

    # Every input but the clocks, resets and scan controls is held at 0.
    lines.append("  initial begin")
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        if port in RESETS or port in ("scan_en", "test_mode"):
            lines.append(f"    {port} = '1;")
        else:
            lines.append(f"    {port} = '0;")
    lines.append("  end")
    lines.append("")

    chain_count = len(chains)
    longest = max(bounds.values()) + PATTERN
    lines += [
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int OWN_CHAINS = {own_chains};",
        f"  localparam int STEPS = {longest};",
        f"  localparam int PATTERN = {PATTERN};",
        "  bit sent [CHAINS][STEPS];",
        "  logic seen [CHAINS][STEPS];",
        "  int length [CHAINS];",
        "  int failures = 0;",
        "",
        "  task automatic pulse(input int domain);",
        "    case (domain)",
    ]
    for index, clock in enumerate(clocks):
        lines.append(f"      {index}: begin {clock} = 1'b1; #4; {clock} = 1'b0; #4; end")
    lines += ["    endcase", "  endtask", ""]

    domain_of = ", ".join(str(clocks.index(clock)) for clock in chains)
    steps_of = ", ".join(str(bounds[clock] + PATTERN) for clock in clocks)
    lines += [
        f"  int domain_of [CHAINS] = '{{{domain_of}}};",
        f"  int steps_of [{len(clocks)}] = '{{{steps_of}}};",
        f"  string clock_name [{len(clocks)}] = '{{{', '.join(chr(34) + c + chr(34) for c in clocks)}}};",
        "",
        "  task automatic shift(input int domain);",
        "    bit [31:0] lfsr [CHAINS];",
        "    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);",
        "    for (int step = 0; step < steps_of[domain]; step++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (domain_of[chain] == domain) begin",
        "          lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c11db7 : 32'h0);",
        "          sent[chain][step] = lfsr[chain][0];",
        "          scan_in[chain] = lfsr[chain][0];",
        "        end",
        "      end",
        "      #2;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (domain_of[chain] == domain) seen[chain][step] = scan_out[chain];",
        "      end",
        "      pulse(domain);",
        "    end",
        "  endtask",
        "",
        "  // The delay after which what comes out of a chain matches what went into a scan input, at every step.",
        "  function automatic int delay_of(input int chain, input int source, input bit inverted);",
        "    int steps = steps_of[domain_of[chain]];",
        "    for (int delay = 0; delay <= steps - PATTERN; delay++) begin",
        "      bit match = 1'b1;",
        "      for (int step = delay; step < steps && match; step++) begin",
        "        if (seen[chain][step] !== (sent[source][step - delay] ^ inverted)) match = 1'b0;",
        "      end",
        "      if (match) return delay;",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
        "  task automatic judge(input int chain);",
        "    string clock = clock_name[domain_of[chain]];",
        "    int unknown = 0;",
        "    int found = delay_of(chain, chain, 1'b0);",
        "    length[chain] = found;",
        "    for (int step = 0; step < steps_of[domain_of[chain]]; step++) if ($isunknown(seen[chain][step])) unknown++;",
        "    if (found > 0) begin",
        "      $display(\"chain %0d on %s: %0d flops\", chain, clock, found);",
        "      return;",
        "    end",
        "    failures++;",
        "    if (found == 0) begin",
        "      $display(\"FAIL chain %0d on %s is empty: scan_out follows scan_in directly\", chain, clock);",
        "      return;",
        "    end",
        "    found = delay_of(chain, chain, 1'b1);",
        "    if (found >= 0) begin",
        "      $display(\"FAIL chain %0d on %s is inverted: scan_out gives scan_in inverted after %0d flops\", chain,",
        "               clock, found);",
        "      return;",
        "    end",
        "    for (int source = 0; source < CHAINS; source++) begin",
        "      if (source == chain || domain_of[source] != domain_of[chain]) continue;",
        "      for (int inverted = 0; inverted < 2; inverted++) begin",
        "        found = delay_of(chain, source, inverted[0]);",
        "        if (found >= 0) begin",
        "          $display(\"FAIL chain %0d on %s is mis-ordered: scan_out[%0d] gives scan_in[%0d]%s after %0d flops\",",
        "                   chain, clock, chain, source, inverted ? \" inverted\" : \"\", found);",
        "          return;",
        "        end",
        "      end",
        "    end",
        "    $display(\"FAIL chain %0d on %s is broken: scan_out never follows a scan input within %0d steps (%0d unknown)\",",
        "             chain, clock, steps_of[domain_of[chain]] - PATTERN, unknown);",
        "  endtask",
        "",
        "  initial begin",
        "    int own;",
        "    scan_in = '0;",
        "    #1;",
        f"    for (int domain = 0; domain < {len(clocks)}; domain++) begin",
        "      shift(domain);",
        "      for (int chain = 0; chain < CHAINS; chain++) if (domain_of[chain] == domain) judge(chain);",
        "    end",
    ]

    # Each scan flop of the level sits on exactly one of the level's chains.
    total = sum(counts.values())
    lines += [
        "    own = 0;",
        "    for (int chain = 0; chain < OWN_CHAINS; chain++) own += length[chain];",
        f"    if (failures == 0 && own != {total}) begin",
        f"      $display(\"FAIL the level's own chains hold %0d flops, the netlist has {total} scan flops\", own);",
        "      failures++;",
        "    end",
    ]
    if args.tile_netlist:
        tile_total = sum(tile_counts.values())
        lines += [
            "    for (int tile = 0; tile < 4; tile++) begin",
            "      int flops;",
            "      flops = 0;",
            "      for (int chain = 0; chain < 4; chain++) flops += length[OWN_CHAINS + 4 * tile + chain];",
            f"      if (failures == 0 && flops != {tile_total}) begin",
            f"        $display(\"FAIL tile %0d chains hold %0d flops, its netlist has {tile_total}\", tile, flops);",
            "        failures++;",
            "      end",
            "    end",
        ]
    lines += [
        "    if (failures == 0) $display(\"PASS scan shift of %0d chains\", CHAINS);",
        "    else $fatal(1, \"FAIL scan shift: %0d chains or counts wrong\", failures);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    if level != "rwb_tile" and not args.tile_netlist:
        lines += ["", stub_tile(lefs["rwb_tile"])]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for clock in clocks:
        print(f"{level}: {own[clock]} scan flops on {clock}")


if __name__ == "__main__":
    main()
