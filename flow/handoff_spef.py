import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = 0
    capacitances = 0
    unit = False
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            head = words[0]

            # HEADER
            if head == "*C_UNIT":
                if words[1:] != ["1", "PF"]:
                    sys.exit(f"FAIL {args.source}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
                unit = True

            # NETS
            if head == "*D_NET":
                words[2] = scale(words[2], args.factor)
                line = " ".join(words) + "\n"
                nets += 1
            elif head.startswith("*") and head[1:].isalpha():
                section = head
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    sys.exit(f"FAIL {args.source}: unread capacitance line: {line.strip()}")
                words[-1] = scale(words[-1], args.factor)
                line = " ".join(words) + "\n"
                capacitances += 1
            target.write(line)

    if not unit or nets == 0 or capacitances == 0:
        sys.exit(f"FAIL {args.source}: {nets} nets and {capacitances} capacitances read, unit line found: {unit}")
    print(f"SPEF {args.corner}: {nets} nets, {capacitances} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
