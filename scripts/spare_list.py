#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_(?P<level>[a-z]+)_(?P<group>[gr]\d\d)_(?P<kind>[a-z]+)(?P<index>\d+)$")
TIE_NET = re.compile(r"^spare_[a-z]+_[gr]\d\d_lo\d+$")
FLOP_PINS = ("CLK", "RESET_B")
TIE_OUTPUTS = ("L_LO", "L_HI")
COLUMNS = ("instance", "cell", "x_um", "y_um", "orient", "group", "ties", "clock_net", "reset_net", "chain", "position")


class Refusal(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Refusal(f"cannot read {path}")
    return path


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.complete = False


# components of a DEF with their placement, and the pin connections of the
# instances that keep() accepts; routing is skipped
def read_def(path, keep=lambda name: True):
    design = Design()
    section = None
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    statement = []
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                try:
                    section = header(design, declared, words, line)
                except (IndexError, ValueError):
                    raise Refusal(f"{path}:{number}: unparsed line: {line.strip()}")
                continue

            if words[:2] == ["END", section]:
                if statement:
                    raise Refusal(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue
            if not statement and words[0] != "-":
                raise Refusal(f"{path}:{number}: unparsed line in {section}")

            # a net's routing can run for thousands of lines; only its head is kept
            if section == "NETS" and "+" in statement:
                ends = words[-1].endswith(";")
            else:
                statement.extend(words)
                ends = statement[-1].endswith(";")
            if not ends:
                continue
            counted[section] += 1
            if section == "COMPONENTS":
                component(design, statement, path, number)
            else:
                net(design, statement, keep, path, number)
            statement = []

    if not design.complete:
        raise Refusal(f"{path} ends before END DESIGN")
    if design.units is None or design.die is None or design.name is None:
        raise Refusal(f"{path} has no DESIGN, UNITS or DIEAREA")
    for section, count in counted.items():
        if section not in declared:
            raise Refusal(f"{path} has no {section} section")
        if declared[section] != count:
            raise Refusal(f"{path} declares {declared[section]} {section} and holds {count}")
    return design


# the header items that the list needs; returns the section that starts here
def header(design, declared, words, line):
    if words[0] == "DESIGN":
        design.name = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design.units = int(words[3])
    elif words[0] == "DIEAREA":
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
        design.die = (min(x for x, _ in points), min(y for _, y in points),
                      max(x for x, _ in points), max(y for _, y in points))
    elif words[0] in ("COMPONENTS", "NETS"):
        declared[words[0]] = int(words[1])
        return words[0]
    elif words[:2] == ["END", "DESIGN"]:
        design.complete = True
    return None


def component(design, words, path, number):
    if len(words) < 3:
        raise Refusal(f"{path}:{number}: unparsed component")
    name = plain(words[1])
    placement = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5].rstrip(";")
            except (IndexError, ValueError):
                raise Refusal(f"{path}:{number}: unparsed placement of {name}")
            placement = (x, y, orient)
    design.components[name] = (words[2], placement)


def net(design, words, keep, path, number):
    name = plain(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise Refusal(f"{path}:{number}: unparsed connection of net {name}")
        inst, pin = plain(words[index + 1]), plain(words[index + 2])
        if inst != "PIN" and keep(inst):
            design.pins.setdefault(inst, {})[pin] = name
        index = close + 1


# spare flop name to (chain, position), and the design the chains belong to
def read_chains(path):
    design = None
    places = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                found = re.match(r"# scan chains of (\S+),", line)
                if found:
                    design = found.group(1)
                continue
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 9 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Refusal(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position, kind, name = fields[:4]
            if kind != "flop" or not name.startswith("spare_"):
                continue
            if name in places:
                raise Refusal(f"{name} is in chain {places[name][0]} and in chain {chain}")
            places[name] = (int(chain), int(position))
    if design is None:
        raise Refusal(f"{path} names no design in its first lines")
    return design, places


def spare_rows(design, places, level, def_path):
    prefix = f"spare_{level}_"
    rows = []
    flops = 0
    chains = set()
    for name in sorted(design.components):
        if not name.startswith(prefix):
            continue
        found = SPARE_NAME.match(name)
        if not found:
            raise Refusal(f"{name} in {def_path} is no spare name of the form {prefix}<group>_<cell>")
        master, placement = design.components[name]
        if placement is None:
            raise Refusal(f"{name} is not placed in {def_path}")
        x, y, orient = placement
        pins = design.pins.get(name, {})
        ties = " ".join(f"{pin}={pins[pin]}" for pin in sorted(pins)
                        if TIE_NET.match(pins[pin]) and pin not in TIE_OUTPUTS) or "-"
        clock = reset = chain = position = "-"
        if found.group("kind") == "flop":
            for pin in FLOP_PINS:
                if pin not in pins:
                    raise Refusal(f"spare flop {name} has no net on {pin} in {def_path}")
            if name not in places:
                raise Refusal(f"spare flop {name} is in no chain")
            clock, reset = pins["CLK"], pins["RESET_B"]
            chain, position = places[name]
            flops += 1
            chains.add(chain)
        rows.append((name, master, f"{x / design.units:.3f}", f"{y / design.units:.3f}", orient,
                     found.group("group"), ties, clock, reset, str(chain), str(position)))
    if not rows:
        raise Refusal(f"no spare cells named {prefix}* in {def_path}")
    for name in sorted(places):
        if name not in design.components:
            raise Refusal(f"the chains hold spare flop {name}, which {def_path} lacks")
    return rows, flops, chains


# written beside the output and renamed, so that a failed run leaves no list
def write_list(arguments, rows):
    temporary = arguments.out + ".new"
    with open(temporary, "w") as output:
        output.write(f"# generated by scripts/spare_list.py from {arguments.def_file} "
                     f"(sha256 {sha256(arguments.def_file)}) and {arguments.chains} "
                     f"(sha256 {sha256(arguments.chains)})\n")
        output.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    os.replace(temporary, arguments.out)


def main():
    parser = argparse.ArgumentParser(description="hand-off list of a level's spare cells")
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        need(arguments.chains)
        design = read_def(arguments.def_file, keep=lambda name: name.startswith("spare_"))
        chains_design, places = read_chains(arguments.chains)
        if design.name != f"tfa_{arguments.level}":
            raise Refusal(f"{arguments.def_file} holds {design.name}, not tfa_{arguments.level}")
        if chains_design != design.name:
            raise Refusal(f"{arguments.chains} are the chains of {chains_design}, not of {design.name}")
        rows, flops, chains = spare_rows(design, places, arguments.level, arguments.def_file)
        write_list(arguments, rows)
    except (Refusal, OSError, UnicodeDecodeError) as refusal:
        print(f"FAIL {refusal}")
        return 1
    print(f"spares of {design.name}: {len(rows)} cells in {len({row[5] for row in rows})} groups, {flops} flops in "
          f"{len(chains)} chains, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
