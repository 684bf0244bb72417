#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="copy a chain table without one spare flop, so that its chain is a flop short")
    parser.add_argument("chains", help="chain table as scripts/scan_chains.tcl writes it")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.chains) as source:
        lines = source.read().splitlines()

    rows = [(index, line.split()) for index, line in enumerate(lines) if line and not line.startswith("#")]
    # a spare between two flops of its own clock, so that no crossing changes
    dropped = None
    for (_, before), (index, row), (_, after) in zip(rows, rows[1:], rows[2:]):
        if row[2] != "flop" or not row[3].split("/")[-1].startswith("spare_"):
            continue
        if before[0] == row[0] == after[0] and before[2] == after[2] == "flop" and before[4] == row[4] == after[4]:
            dropped = (index, row)
            break
    if dropped is None:
        sys.exit(f"no spare flop between two flops of its clock in {arguments.chains}")

    index, row = dropped
    chain, position = row[0], int(row[1])
    kept = []
    for number, line in enumerate(lines):
        fields = line.split()
        if number == index:
            continue
        if number > index and fields and not line.startswith("#") and fields[0] == chain:
            fields[1] = str(int(fields[1]) - 1)
            line = " ".join(fields)
        kept.append(line)
    with open(arguments.output, "w") as target:
        target.write("\n".join(kept) + "\n")
    print(f"chain {chain}: {row[3]} at position {position} dropped")


if __name__ == "__main__":
    main()
