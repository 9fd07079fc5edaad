#!/usr/bin/env python3
import argparse
import sys

HEADER = ("level", "region", "corner", "sinks", "min (ns)", "max (ns)", "skew (ns)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("rows", nargs="+", help="row files of scripts/clock_latency.tcl, LEVEL.CORNER.rows")
    args = parser.parse_args()

    table = []
    sources = []
    for path in args.rows:
        level = path.rsplit("/", 1)[-1].split(".")[0]
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        except OSError as error:
            print(f"FAIL clock latency table: {error}")
            sys.exit(1)
        if not lines:
            print(f"FAIL clock latency table: {path} is empty")
            sys.exit(1)
        for region, corner, sinks, low, high, skew, parasitics, database in lines:
            table.append((level, region, corner, sinks, low, high, skew))
            source = f"{level} from {database}, {parasitics}"
            if source not in sources:
                sources.append(source)

    widths = [max(len(HEADER[column]), *(len(row[column]) for row in table)) for column in range(len(HEADER))]
    rule = " ".join("=" * width for width in widths)
    lines = ["clk_core latency and skew", "=========================", ""]
    lines.append("Clock arrival at every clk_core sink, late and rising, with the constraints' 5% derate. "
                 "A tile row of the top adds the tile's own arrivals, taken from the tile's database at the "
                 "same corner, to the arrival at that instance's clock pin.")
    lines.append("")
    for source in sources:
        lines.append(f"- {source}")
    lines.append("")
    start = len(lines)
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(HEADER, widths)).rstrip(), rule]
    for row in table:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, "", "Limits: insertion delay at most 5.1 ns, skew at most 0.5 ns within a tile and 0.8 ns "
              "across the block.", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[start:-3]))


if __name__ == "__main__":
    main()
