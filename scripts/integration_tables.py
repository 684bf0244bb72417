#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

LEVELS = ("slice", "top")
CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
WORKLOADS = ("func", "shift")
WORKLOAD_NAMES = {"func": "functional", "shift": "shift"}
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
PHASES = ("scan_clk_s0", "scan_clk_s1", "scan_clk_s2", "scan_clk_s3", "scan_clk_top")

# port groups in table order: label, patterns
PORT_GROUPS = {
    "top": [
        (f"``desc{port}_*``", [f"desc{port}_*"]) for port in range(4)
    ] + [
        ("``exp_*``", ["exp_*"]),
        ("clocks (``clk``, ``ahb_hclk``, ``scan_clk_*``)", ["clk", "ahb_hclk", "scan_clk_*"]),
        ("resets (``rst_n``, ``ahb_hresetn``)", ["rst_n", "ahb_hresetn"]),
        ("AHB (``ahb_*``)", ["ahb_*"]),
        ("test (``test_mode``, ``scan_en``)", ["test_mode", "scan_en"]),
        ("``scan_in``", ["scan_in*"]),
        ("``scan_out``", ["scan_out*"]),
    ],
    "slice": [
        ("``seg_*``", ["seg_*"]),
        ("``clk``", ["clk"]),
        ("``rst_n``", ["rst_n"]),
        ("test (``test_mode``, ``scan_en``)", ["test_mode", "scan_en"]),
        ("``evt_*``", ["evt_*"]),
        ("``cfg_*``", ["cfg_*"]),
        ("``init_done``", ["init_done"]),
        ("``scan_in``", ["scan_in*"]),
        ("``scan_out``", ["scan_out*"]),
    ],
}


class InputError(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def table(title, header, rows, widths=None):
    if not rows:
        raise InputError(f"table '{title}' has no rows")
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError(f"table '{title}' has a row of {len(row)} cells for {len(header)} columns")
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


# layout data from scripts/integration_layout.tcl

def read_layout(path):
    layout = {"pins": [], "grid": {}, "macros": []}
    with open(need(path)) as source:
        for number_, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "design":
                    layout["design"] = fields[1]
                elif kind in ("die", "core"):
                    layout[kind] = tuple(float(value) for value in fields[1:5])
                elif kind == "pin":
                    name, direction, use, layer = fields[1:5]
                    box = tuple(float(value) for value in fields[5:9])
                    layout["pins"].append((name, direction, use, layer, box))
                elif kind == "grid":
                    layout["grid"][(fields[1], fields[2])] = float(fields[3])
                elif kind == "macro":
                    layout["macros"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number_}: cannot parse '{line.strip()}'")
    for key in ("design", "die", "core"):
        if key not in layout:
            raise InputError(f"{path}: no {key} line")
    return layout


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def along(box, edge):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


def group_of(level, name):
    base = name.split("[")[0]
    for label, patterns in PORT_GROUPS[level]:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label
    raise InputError(f"pin {name} of the {level} is in no port group")


# the LEF view's obstructions per layer, as a share of the block

def read_obstructions(path, die):
    shares = {}
    layer = None
    inside = False
    area = (die[2] - die[0]) * (die[3] - die[1])
    with open(need(path)) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
                shares.setdefault(layer, 0.0)
            elif inside and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shares[layer] = min(1.0, shares[layer] + (x1 - x0) * (y1 - y0) / area)
    return shares


# sign-off reports

def read_report(path, checks):
    with open(need(path)) as source:
        report = json.load(source)
    for check in checks:
        if check not in report.get("checks", {}):
            raise InputError(f"{path}: no {check} check")
        if report["checks"][check].get("status") != "pass":
            raise InputError(f"{path}: the {check} check did not pass")
    return report


def check_made_from(report, path, key, def_file, def_hash):
    made_from = report.get("inputs", {}).get(key)
    if made_from is None:
        raise InputError(f"{path}: no input {key}")
    if made_from != def_hash:
        raise InputError(f"{path} was made from another {key} than {def_file}")


DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$")
POWER = re.compile(r"^([0-9.]+) mW on the run (.+), mode (\w+), corner (\S+)$")


def drops(report, path):
    found = {}
    for item in report["checks"]["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise InputError(f"{path}: cannot parse '{item['text']}'")
        percent, limit, millivolts, where, x, y = match.groups()
        found[item["name"][5:]] = (float(percent), float(limit), float(millivolts), where, float(x), float(y))
    for net in ("VDD", "VSS"):
        if net not in found:
            raise InputError(f"{path}: no drop of {net}")
    return found


def power_item(report, path):
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            match = POWER.match(item["text"])
            if not match:
                raise InputError(f"{path}: cannot parse '{item['text']}'")
            return match.group(2), match.group(3), match.group(4)
    raise InputError(f"{path}: no total power")


def supply_volts(path):
    with open(need(path)) as source:
        for line in source:
            if line.startswith("Supply voltage"):
                return float(line.split(":")[1].split()[0])
    raise InputError(f"{path}: no supply voltage")


def region_of(level, layout, x, y):
    macros = layout["macros"]
    for name, master, (x0, y0, x1, y1) in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
    if level == "slice":
        srams = [box for name, master, box in macros]
        column = max(box[2] for box in srams)
        middle = (layout["die"][1] + layout["die"][3]) / 2
        half = "north" if y > middle else "south"
        return f"{'SRAM pin channels' if x <= column else 'logic column'}, {half} half"
    slices = [box for name, master, box in macros if name in SLICES]
    if len(slices) != 4:
        raise InputError("the top's layout does not hold four slices")
    if y < min(box[1] for box in slices):
        return "south band"
    if y > max(box[3] for box in slices):
        return "north band"
    if x < min(box[0] for box in slices):
        return "west column"
    if x > max(box[2] for box in slices):
        return "east column"
    return "channel between slices"


# chain definitions

def read_chains(path):
    chains = {}
    with open(need(path)) as source:
        for number_, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 9:
                raise InputError(f"{path}:{number_}: cannot parse '{line.strip()}'")
            chain, position, kind, name, clock, rise, domain, reset, inverted = words
            chains.setdefault(int(chain), []).append((int(position), kind, name, clock, rise, inverted))
    if len(chains) != 16:
        raise InputError(f"{path}: {len(chains)} chains, not 16")
    return chains


# insertion data from scripts/integration_insertion.tcl

def read_insertion(paths):
    found = {}
    for path in paths:
        with open(need(path)) as source:
            for number_, line in enumerate(source, 1):
                if line.startswith("#"):
                    continue
                words = line.rstrip("\n").split("\t")
                try:
                    clock, group, corner, count = words[0], words[1], words[2], int(words[3])
                    low, mean, high = (float(value) for value in words[4:7])
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number_}: cannot parse '{line.strip()}'")
                found[(clock, group, corner)] = (count, low, mean, high)
    return found


def main():
    parser = argparse.ArgumentParser(description="write the integration tables from the final databases and sign-off")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", default="")
    for level in LEVELS:
        parser.add_argument(f"--layout-{level}", required=True)
        parser.add_argument(f"--lef-{level}", required=True)
        parser.add_argument(f"--def-{level}", required=True)
        parser.add_argument(f"--chains-{level}", required=True)
        parser.add_argument(f"--insertion-{level}", nargs="+", required=True)
        for workload in WORKLOADS:
            parser.add_argument(f"--signoff-{level}-{workload}", required=True)
    arguments = vars(parser.parse_args())

    try:
        write_tables(arguments)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    return 0


def write_tables(arguments):
    source = f"the build of commit {arguments['commit']}"
    if arguments["run"]:
        source += f" (run record {arguments['run']})"
    label = arguments["run"] or f"commit {arguments['commit']}"
    stamp = f".. generated by scripts/integration_tables.py from {source}; do not edit\n\n"

    layouts = {level: read_layout(arguments[f"layout_{level}"]) for level in LEVELS}
    for level, design in (("slice", "tfa_slice"), ("top", "tfa_top")):
        if layouts[level]["design"] != design:
            raise InputError(f"the {level} layout holds {layouts[level]['design']}, not {design}")

    reports = {}
    for level in LEVELS:
        def_file = arguments[f"def_{level}"]
        def_hash = sha256(def_file)
        for workload in WORKLOADS:
            path = f"{arguments[f'signoff_{level}_{workload}']}/report.json"
            report = read_report(path, ("power", "ir"))
            check_made_from(report, path, f"build/pnr/{level}/final.def", def_file, def_hash)
            if power_item(report, path)[1] != workload:
                raise InputError(f"{path}: the power run is not in mode {workload}")
            reports[(level, workload)] = (path, report)

    outputs = {
        "outline.rst": outline_tables(layouts, label),
        "pins.rst": pin_tables(layouts, label),
        "supply.rst": supply_tables(layouts, label),
        "layers.rst": layer_tables(layouts, reports, arguments, label),
        "insertion.rst": insertion_tables(arguments, label),
        "power.rst": power_tables(layouts, reports, arguments, label),
        "chains.rst": chain_tables(arguments, label),
    }
    os.makedirs(arguments["out"], exist_ok=True)
    for name, text in outputs.items():
        with open(os.path.join(arguments["out"], name), "w") as target:
            target.write(stamp + text)
    print(f"wrote {len(outputs)} tables to {arguments['out']} from {source}")


def outline_tables(layouts, label):
    rows = []
    for level, name in (("slice", "``tfa_slice``"), ("top", "``tfa_top``")):
        for part in ("die", "core"):
            x0, y0, x1, y1 = layouts[level][part]
            rows.append([name, part, f"({number(x0, 2)}, {number(y0, 2)})", f"({number(x1, 2)}, {number(y1, 2)})",
                         number(x1 - x0, 2), number(y1 - y0, 2), f"{(x1 - x0) * (y1 - y0) / 1e6:.3f}"])
    text = table(f"Outline ({label})", ["Level", "Outline", "Lower left (um)", "Upper right (um)", "Width (um)",
                                        "Height (um)", "Area (mm2)"], rows)
    rows = []
    for name, master, (x0, y0, x1, y1) in sorted(layouts["top"]["macros"], key=lambda macro: macro[2][0]):
        rows.append([f"``{name}``", f"``{master}``", f"({number(x0, 2)}, {number(y0, 2)})",
                     f"({number(x1, 2)}, {number(y1, 2)})"])
    text += "\n" + table(f"Blocks placed in the top ({label})", ["Instance", "Cell", "Lower left (um)",
                                                                  "Upper right (um)"], rows)
    return text


def pin_tables(layouts, label):
    text = ""
    for level in LEVELS:
        layout = layouts[level]
        groups = {}
        for name, direction, use, layer, box in layout["pins"]:
            if use in ("POWER", "GROUND"):
                continue
            key = (group_of(level, name), edge_of(box, layout["die"]))
            entry = groups.setdefault(key, {"names": set(), "layers": set(), "positions": []})
            entry["names"].add(name)
            entry["layers"].add(layer)
            entry["positions"].append(along(box, key[1]))
        order = [label_ for label_, patterns in PORT_GROUPS[level]]
        rows = []
        for (group, edge), entry in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            axis = "x" if edge in ("north", "south") else "y"
            rows.append([group, edge, len(entry["names"]), ", ".join(sorted(entry["layers"], key=ROUTING_LAYERS.index)),
                         f"{axis} {number(min(entry['positions']), 2)} to {number(max(entry['positions']), 2)}"])
        text += table(f"Signal pins of ``{layout['design']}`` ({label})",
                      ["Port group", "Edge", "Pins", "Layers", "Pin centres (um)"], rows, [34, 8, 6, 16, 26])
        text += "\n"
    return text


def supply_tables(layouts, label):
    top = layouts["top"]
    rows = []
    for name, direction, use, layer, (x0, y0, x1, y1) in sorted(
            (pin for pin in top["pins"] if pin[2] in ("POWER", "GROUND")), key=lambda pin: (pin[0], pin[4][0])):
        rows.append([f"``{name}``", layer, number((x0 + x1) / 2, 3), number(x1 - x0, 2),
                     f"{number(y0, 2)} to {number(y1, 2)}"])
    text = table(f"Supply pins of ``tfa_top`` ({label})",
                 ["Net", "Layer", "Centre x (um)", "Width (um)", "y (um)"], rows)

    slice_ = layouts["slice"]
    stripes = {}
    for name, direction, use, layer, (x0, y0, x1, y1) in slice_["pins"]:
        if use not in ("POWER", "GROUND"):
            continue
        entry = stripes.setdefault((name, layer), {"shapes": 0, "spans": set()})
        entry["shapes"] += 1
        if y1 - y0 >= (slice_["die"][3] - slice_["die"][1]) * 0.99:
            entry["spans"].add((x0, x1))
    rows = []
    for (name, layer), entry in sorted(stripes.items()):
        spans = sorted(entry["spans"])
        if not spans:
            raise InputError(f"no full-height supply stripe of {name} in the slice")
        widths = sorted({round(x1 - x0, 3) for x0, x1 in spans})
        pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(spans, spans[1:])})
        rows.append([f"``{name}``", layer, entry["shapes"], len(spans), " / ".join(number(w, 2) for w in widths),
                     " / ".join(number(p, 2) for p in pitches) or "-",
                     f"{number(spans[0][0], 2)} to {number(spans[-1][1], 2)}"])
    text += "\n" + table(f"Supply pins of ``tfa_slice`` ({label})",
                         ["Net", "Layer", "Pin shapes", "Full-height stripes", "Width (um)", "Pitch (um)",
                          "x span (um)"], rows)
    return text


def layer_tables(layouts, reports, arguments, label):
    text = ""
    for level in LEVELS:
        layout = layouts[level]
        die = layout["die"]
        area = (die[2] - die[0]) * (die[3] - die[1])
        obstructions = read_obstructions(arguments[f"lef_{level}"], die)
        path, report = reports[(level, "func")]
        figures = report["figures"]
        rows = []
        for layer in ROUTING_LAYERS:
            key = f"wire_length_{layer}_um"
            if key not in figures:
                raise InputError(f"{path}: no figure {key}")
            signal = figures[key]
            grid = sum(value for (net, grid_layer), value in layout["grid"].items() if grid_layer == layer)
            pins = sum(1 for pin in layout["pins"] if pin[3] == layer)
            blocked = obstructions.get(layer, 0.0)
            if blocked >= 0.999:
                open_ = "no, obstructed over the whole block"
            elif grid > 0:
                open_ = f"no, the block's supply wiring covers {100 * grid / area:.1f}% and the LEF does not obstruct it"
            elif signal > 0:
                open_ = "no, the block's signal wiring is not obstructed in the LEF"
            else:
                open_ = "yes" if pins == 0 else "yes, between the pins"
            rows.append([layer, number(signal / 1000, 1), f"{100 * grid / area:.1f}", pins, f"{100 * blocked:.0f}", open_])
        text += table(f"Layers of ``{layout['design']}`` ({label})",
                      ["Layer", "Signal wire (mm)", "Supply wiring (% of area)", "Pin shapes",
                       "LEF obstruction (% of area)", "Open to the chip"], rows, [12, 12, 14, 10, 14, 38])
        text += "\n"
    return text


def spread(found, clocks, corner):
    values = [found[key] for key in found if key[0] in clocks and key[2] == corner]
    return min(value[1] for value in values), max(value[3] for value in values)


def insertion_tables(arguments, label):
    found_top = read_insertion(arguments["insertion_top"])
    found_slice = read_insertion(arguments["insertion_slice"])
    order = [("clk", "top")] + [("clk", slice_) for slice_ in SLICES] + [("ahb_hclk", "top")]
    for clock, slice_ in zip(PHASES, SLICES):
        order += [(clock, slice_), (clock, "top")]
    order.append(("scan_clk_top", "top"))
    rows = []
    for clock, group in order:
        cells = []
        count = None
        for corner in CORNERS:
            key = (clock, group, corner)
            if key not in found_top:
                raise InputError(f"no insertion of {clock} at the {group} registers at the {corner} corner")
            count, low, mean, high = found_top[key]
            cells.append(f"{low:.3f} / {mean:.3f} / {high:.3f}")
        where = "top's own" if group == "top" else f"``{group}``"
        rows.append([f"``{clock}``", where, count] + cells)
    header = ["Clock pin", "Registers", "Count"] + [f"{CORNER_NAMES[corner]} (ns)" for corner in CORNERS]
    text = table(f"Insertion delay from the top's clock pins, min / mean / max ({label})", header, rows,
                 [14, 14, 8, 21, 21, 21])

    rows = []
    for corner in CORNERS:
        key = ("clk", "slice", corner)
        if key not in found_slice:
            raise InputError(f"no insertion of the slice's clk at the {corner} corner")
        count, low, mean, high = found_slice[key]
        rows.append([CORNER_NAMES[corner], count, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}"])
    text += "\n" + table(f"Insertion delay from the slice's ``clk`` pin, slice alone ({label})",
                         ["Corner", "Registers", "Min (ns)", "Mean (ns)", "Max (ns)"], rows)

    rows = []
    for corner in CORNERS:
        low, high = spread(found_top, PHASES, corner)
        core = found_top[("clk", "top", corner)][2]
        offsets = [found_top[("clk", slice_, corner)][2] - core for slice_ in SLICES]
        rows.append([CORNER_NAMES[corner], f"{low:.3f} to {high:.3f}", f"{high - low:.3f}", f"{core:.3f}",
                     f"{min(offsets):+.3f} to {max(offsets):+.3f}"])
    text += "\n" + table(f"Matching of the clock trees at the top ({label})",
                         ["Corner", "Five shift phases (ns)", "Phase spread (ns, limit 0.8)",
                          "Top core mean on clk (ns)", "Slice mean less top core mean (ns, limit 0.25)"], rows)
    return text


def power_tables(layouts, reports, arguments, label):
    rows = []
    currents = []
    for level in LEVELS:
        for workload in WORKLOADS:
            path, report = reports[(level, workload)]
            power = report["figures"].get("power_mw")
            if power is None:
                raise InputError(f"{path}: no figure power_mw")
            run, mode, corner = power_item(report, path)
            folder = os.path.dirname(path)
            volts = {net: supply_volts(os.path.join(folder, "ir", f"{net}.log")) for net in ("VDD", "VSS")}
            for net, (percent, limit, millivolts, where, x, y) in sorted(drops(report, path).items()):
                region = region_of(level, layouts[level], x, y)
                rows.append([f"``{layouts[level]['design']}``", WORKLOAD_NAMES[workload], f"{power:.1f}", net,
                             f"{percent:.3f} ({millivolts:.2f} mV)", f"{1.25 * percent:.3f}", f"{limit:g}",
                             f"``{where}`` at ({number(x, 1)}, {number(y, 1)}), {region}"])
            supply = volts["VDD"]
            amps = power / supply
            taps = sum(1 for pin in layouts[level]["pins"] if pin[0] == "VDD")
            per_tap = f"{amps / taps:.2f} ({1.25 * amps / taps:.2f})" if level == "top" else "-"
            currents.append([f"``{layouts[level]['design']}``", WORKLOAD_NAMES[workload], f"{power:.1f}",
                             f"{supply:.2f}", f"{amps:.1f} ({1.25 * amps:.1f})",
                             taps if level == "top" else f"{taps} shapes", per_tap])
    added = []
    for workload in WORKLOADS:
        worst, limits = {}, {}
        for level in LEVELS:
            path, report = reports[(level, workload)]
            found = drops(report, path).values()
            worst[level] = max(value[0] for value in found)
            limits[level] = max(value[1] for value in found)
        total = worst["slice"] + worst["top"]
        added.append([WORKLOAD_NAMES[workload], f"{worst['top']:.3f}", f"{worst['slice']:.3f}", f"{total:.3f}",
                      f"{1.25 * total:.3f}", f"{1.25 * (limits['slice'] + limits['top']):.1f}"])
    text = table(f"Power and static drop, sign-off at the typical corner ({label})",
                 ["Level", "Workload", "Power (mW)", "Rail", "Worst drop (%)", "At 1.25 x power (%)",
                  "Limit (%)", "Worst point and region"], rows, [10, 9, 8, 6, 14, 9, 7, 37])
    text += "\n" + table(f"Supply current at the block's pins, at the workload's power and at 1.25 times it ({label})",
                         ["Level", "Workload", "Power (mW)", "Supply (V)", "Current per rail (mA)",
                          "Pins per rail", "Current per tap (mA)"], currents)
    text += "\n" + table(f"Drop of both levels added, worse rail of each ({label})",
                         ["Workload", "Top (%)", "Slice (%)", "Both (%)", "Both at 1.25 x power (%)",
                          "Limit at 1.25 x power (%)"], added)
    return text


def chain_tables(arguments, label):
    text = ""
    for level in ("top", "slice"):
        chains = read_chains(arguments[f"chains_{level}"])
        rows = []
        for number_ in sorted(chains):
            elements = sorted(chains[number_])
            ends = [element for element in elements if element[1] in ("in", "out")]
            if [end[1] for end in ends] != ["in", "out"]:
                raise InputError(f"chain {number_} of the {level} does not run from one scan_in to one scan_out")
            flops = [element for element in elements if element[1] == "flop"]
            latches = [element for element in elements if element[1] == "latch"]
            phases = {}
            for element in flops:
                phases[element[3]] = phases.get(element[3], 0) + 1
            if level == "top":
                missing = [clock for clock in PHASES if clock not in phases]
                if missing:
                    raise InputError(f"chain {number_} of the top has no flop on {', '.join(missing)}")
                segments = " / ".join(str(phases[clock]) for clock in PHASES)
            else:
                segments = " / ".join(f"{count} on {clock}" for clock, count in sorted(phases.items()))
            rows.append([number_, f"``{ends[0][2]}``", f"``{ends[1][2]}``", len(flops), segments, len(latches),
                         "yes" if ends[1][5] == "1" else "no"])
        if level == "top":
            header = ["Chain", "Scan in", "Scan out", "Flops", "Flops on s0 / s1 / s2 / s3 / top", "Lockup latches",
                      "Inverted at scan out"]
        else:
            header = ["Chain", "Scan in", "Scan out", "Flops", "Flops by clock", "Lockup latches",
                      "Inverted at scan out"]
        text += table(f"Scan chains of ``tfa_{level}`` ({label})", header, rows) + "\n"
    return text


if __name__ == "__main__":
    sys.exit(main())
