#!/usr/bin/env python3
"""Port arcs of two Liberty views of one block, compared at one slew and load."""
import argparse
import bisect
import re
import sys

# the point at which every table is read: input or related-pin slew, and output load
SLEW_NS = 0.1
LOAD_PF = 0.02

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class Unread(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    """Liberty as nested groups: (name, args, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def group(name, args):
        nonlocal position
        attributes = {}
        children = []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            word = token
            position += 1
            if position >= len(stream):
                break
            if stream[position] == ":":
                value = stream[position + 1].strip('"')
                position += 2
                if position < len(stream) and stream[position] == ";":
                    position += 1
                attributes[word] = value
            elif stream[position] == "(":
                position += 1
                values = []
                while position < len(stream) and stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attributes.setdefault(word, values)
            else:
                raise Unread(f"unexpected token {stream[position]!r} after {word!r}")
        raise Unread(f"group {name} is not closed")

    if len(stream) < 3 or stream[0] != "library" or stream[1] != "(":
        raise Unread("no library group")
    position = 2
    while stream[position] != ")":
        position += 1
    position += 2
    library = group("library", [stream[2].strip('"')])
    if position != len(stream):
        raise Unread("text after the library group")
    return library


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (point - low) / (high - low)


def read_table(table, templates):
    name, args, attributes, _ = table
    template = templates.get(args[0] if args else "scalar")
    variables = dict(template["variables"]) if template else {}
    indices = dict(template["indices"]) if template else {}
    for key in ("index_1", "index_2"):
        if key in attributes:
            indices[key] = numbers(attributes[key])
    rows = [numbers([row]) for row in attributes.get("values", [])]
    if not rows:
        raise Unread(f"table {name} has no values")
    points = []
    for key in ("variable_1", "variable_2"):
        if key in variables:
            points.append(LOAD_PF if "capacitance" in variables[key] else SLEW_NS)
    if len(points) == 0:
        return rows[0][0]
    first = indices.get("index_1", [0.0])
    i0, i1, fraction1 = interpolate(first, points[0])
    if len(points) == 1:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i0] + (row[i1] - row[i0]) * fraction1
    second = indices.get("index_2", [0.0])
    j0, j1, fraction2 = interpolate(second, points[1])
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fraction2
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fraction2
    return low + (high - low) * fraction1


def arcs(path):
    try:
        with open(path) as source:
            library = parse(source.read())
    except OSError as error:
        raise Unread(f"cannot read {path}: {error}")
    templates = {}
    cells = []
    for child in library[3]:
        if child[0] == "lu_table_template":
            variables = {key: value for key, value in child[2].items() if key.startswith("variable_")}
            indices = {key: numbers(value) for key, value in child[2].items() if key.startswith("index_")}
            templates[child[1][0]] = {"variables": variables, "indices": indices}
        elif child[0] == "cell":
            cells.append(child)
    if len(cells) != 1:
        raise Unread(f"{path} holds {len(cells)} cells, not one")
    found = {}

    def visit_pin(pin, bus):
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            related = timing[2].get("related_pin", "")
            kind = timing[2].get("timing_type", "combinational")
            condition = timing[2].get("sdf_cond", "")
            for table in timing[3]:
                if table[0] not in TABLES:
                    continue
                key = (bus, pin[1][0], related, kind, condition, table[0])
                if key in found:
                    raise Unread(f"{path}: arc {key} appears twice")
                found[key] = read_table(table, templates)

    def visit(group, bus):
        for child in group[3]:
            if child[0] == "pin":
                visit_pin(child, bus)
            elif child[0] == "bus":
                visit(child, child[1][0])

    visit(cells[0], "")
    if not found:
        raise Unread(f"{path} has no timing arc")
    return found


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, help="name=BEFORE.lib,AFTER.lib")
    parser.add_argument("--out", required=True, help="table of the worst change per port and arc kind")
    arguments = parser.parse_args()
    lines = ["corner\tport\tarc\tarcs\tworst_before_ns\tworst_after_ns\tchange_ps"]
    summary = []
    status = 0
    try:
        for item in arguments.corner:
            corner, files = item.split("=", 1)
            before_path, after_path = files.split(",")
            before = arcs(before_path)
            after = arcs(after_path)
            missing = sorted(set(before) ^ set(after))
            if missing:
                print(f"FAIL {corner}: {len(missing)} arcs are in one view only, first {missing[0]}")
                status = 1
            groups = {}
            for key in sorted(set(before) & set(after)):
                _, pin, related, kind, condition, table = key
                group_key = (port_group(pin), f"{kind} {table}" + (" early" if condition else ""))
                change = (after[key] - before[key]) * 1000.0
                entry = groups.setdefault(group_key, [0, None])
                entry[0] += 1
                if entry[1] is None or abs(change) > abs(entry[1][2]):
                    entry[1] = (before[key], after[key], change)
            worst = max(abs(entry[1][2]) for entry in groups.values())
            for (port, arc), (count, (old, new, change)) in sorted(groups.items()):
                lines.append(f"{corner}\t{port}\t{arc}\t{count}\t{old:.4f}\t{new:.4f}\t{change:+.1f}")
            total = sum(entry[0] for entry in groups.values())
            summary.append(f"{corner}: {total} port arcs in both views, {len(missing)} in one only, "
                           f"largest change {worst:.1f} ps")
    except Unread as error:
        print(f"FAIL {error}")
        return 1
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    return status


if __name__ == "__main__":
    sys.exit(main())
