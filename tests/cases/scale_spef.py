#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF file with every capacitance scaled")
    parser.add_argument("factor", type=float)
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()
    section = ""
    scaled = 0
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    words[2] = f"{float(words[2]) * arguments.factor:g}"
                    line = " ".join(words) + "\n"
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * arguments.factor:g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        raise SystemExit(f"no capacitance found in {arguments.spef}")
    print(f"{scaled} capacitances scaled by {arguments.factor:g}")


if __name__ == "__main__":
    main()
