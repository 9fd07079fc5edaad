import argparse
import re
import sys


# Each TopMetal2 supply strap of the final DEF gives two feed points, 2 um inside its ends.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--inset", type=float, default=2.0, help="distance of a feed point from a strap end (um)")
    args = parser.parse_args()

    units = None
    net = None
    straps = {"VDD": [], "VSS": []}
    stripe = re.compile(r"TopMetal2 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    with open(args.def_file) as handle:
        in_special = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                found = stripe.search(line)
                if found and net in straps:
                    x1, y1, x2, y2 = (int(value) for value in found.groups())
                    if y1 != y2:
                        print(f"FAIL {net} strap at x {x1} is not horizontal", file=sys.stderr)
                        sys.exit(1)
                    straps[net].append((min(x1, x2) / units, max(x1, x2) / units, y1 / units))
    if units is None or not straps["VDD"] or not straps["VSS"]:
        print("FAIL no units or no TopMetal2 straps of VDD and VSS in the DEF", file=sys.stderr)
        sys.exit(1)

    west = {round(start, 2) for start, end, y in straps["VDD"] + straps["VSS"]}
    east = {round(end, 2) for start, end, y in straps["VDD"] + straps["VSS"]}
    if len(west) != 1 or len(east) != 1:
        print("FAIL the straps do not share their ends", file=sys.stderr)
        sys.exit(1)

    lines = ['include = "signoff/linnet_rwb.toml"', "",
             "# FEED AT THE EAST AND WEST EDGES",
             "# Each TopMetal2 strap of the block is fed at its two ends only, 2 um inside the ends of its pin shape at",
             f"# x = {west.pop():.2f} and {east.pop():,.2f} um, in place of the whole length of the pin that the sign-off feeds by default.",
             "# Written by scripts/edge_sources.py from the top's final DEF.",
             "[power.sources]"]
    for name in ("VDD", "VSS"):
        lines.append(f"{name} = [")
        for start, end, y in sorted(straps[name], key=lambda strap: strap[2]):
            lines.append(f'  ["TopMetal2", {start + args.inset:.2f}, {y:.2f}], '
                         f'["TopMetal2", {end - args.inset:.2f}, {y:.2f}],')
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
