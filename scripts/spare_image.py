#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

from spare_list import SPARE_NAME, Refusal, need, read_def

BACKGROUND = "#ffffff"
OUTLINE = 0x000000
MACRO = 0xb8a27a
CELL = 0xd2d2d2
GROUP = 0x404040
# legend label, cell kinds in spare names, colour
SPARE_KINDS = (
    ("flops", {"flop"}, 0xd7191c),
    ("select (mux)", {"mux"}, 0x1f5fd0),
    ("buffers", {"buf"}, 0xf08c00),
    ("other logic", None, 0x1a9641),
    ("ties", {"tie"}, 0xa02fb4),
)
SPARE_LABELS = [label for label, _, _ in SPARE_KINDS]


def kind_of(cell):
    for label, cells, _ in SPARE_KINDS:
        if cells and cell in cells:
            return label
    return "other logic"


# size and class of every macro in the LEFs
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(need(path)) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "CLASS" and len(words) >= 2:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def draw(arguments):
    macros = read_lefs(arguments.lefs.split())
    design = read_def(arguments.def_file, keep=lambda name: False)
    if design.name != f"tfa_{arguments.level}":
        raise Refusal(f"{arguments.def_file} holds {design.name}, not tfa_{arguments.level}")
    units = design.units
    die = db.DBox(*(value / units for value in design.die))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {"outline": layout.layer(1, 0), "macros": layout.layer(2, 0), "cells": layout.layer(3, 0),
              "groups": layout.layer(4, 0), "legend": layout.layer(5, 0)}
    for number, (label, _, _) in enumerate(SPARE_KINDS):
        layers[label] = layout.layer(10 + number, 0)
    top.shapes(layers["outline"]).insert(die)

    prefix = f"spare_{arguments.level}_"
    counts = {label: 0 for label, _, _ in SPARE_KINDS}
    counts.update(macros=0, cells=0)
    groups = {}
    for name, (master, placement) in design.components.items():
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise Refusal(f"no LEF size for {master} of {name}")
        if "SPACER" in macro["class"]:
            continue
        if placement is None:
            raise Refusal(f"{name} is not placed in {arguments.def_file}")
        x, y, orient = placement
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)

        found = SPARE_NAME.match(name)
        if found and name.startswith(prefix):
            label = kind_of(found.group("kind"))
            groups[found.group("group")] = groups.get(found.group("group"), db.DBox()) + box
        elif macro["class"].startswith("BLOCK"):
            label = "macros"
        else:
            label = "cells"
        top.shapes(layers[label]).insert(box)
        counts[label] += 1

    spares = sum(counts[label] for label, _, _ in SPARE_KINDS)
    if spares == 0:
        raise Refusal(f"no spare cells named {prefix}* in {arguments.def_file}")

    entries = [("macros", "macros", counts["macros"]), ("standard cells", "cells", counts["cells"])]
    entries += [(label, label, counts[label]) for label, _, _ in SPARE_KINDS]
    frame = legend(top, layers, die, entries, layout.dbu)

    # rings around the groups, since the top's spares are a pixel or two wide
    pixel = frame.width() / arguments.width
    for box in groups.values():
        inner = db.Region(db.DPolygon(box.enlarged(5 * pixel, 5 * pixel)).to_itype(layout.dbu))
        outer = db.Region(db.DPolygon(box.enlarged(8 * pixel, 8 * pixel)).to_itype(layout.dbu))
        top.shapes(layers["groups"]).insert(outer - inner)
    render(layout, layers, frame, arguments)
    print(f"spares of tfa_{arguments.level}: {spares} drawn ("
          + ", ".join(f"{label} {counts[label]}" for label, _, _ in SPARE_KINDS)
          + f") in {len(groups)} groups, with {counts['cells']} cells and {counts['macros']} macros, into {arguments.out}")


# a swatch and a label an entry, in a column beside a squat die and in a row
# under a wide one; returns the box that the picture shows
def legend(top, layers, die, entries, dbu):
    generator = db.TextGenerator.default_generator()
    wide = die.width() > 2 * die.height()
    step = die.height() / 9 if wide else die.height() / 14
    if wide:
        x, y = die.left, die.bottom - 1.2 * step
    else:
        x, y = die.right + step, die.top - step
    shown = db.DBox(die)
    for label, layer, count in entries:
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + 0.6 * step, y + 0.6 * step))
        text = generator.text(f"{label} {count}", dbu, 0.45 * step)
        text.move(db.Vector(round((x + 0.9 * step) / dbu), round(y / dbu)))
        top.shapes(layers["legend"]).insert(text)
        end = text.bbox().right * dbu
        shown += db.DBox(x, y, end, y + 0.6 * step)
        if wide:
            x = end + 1.2 * step
        else:
            y -= step
    return shown.enlarged(0.4 * step, 0.4 * step)


def render(layout, layers, frame, arguments):
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "spares"

    styles = [("outline", OUTLINE, False), ("macros", MACRO, True), ("cells", CELL, True), ("groups", GROUP, True),
              ("legend", OUTLINE, True)]
    styles += [(label, colour, True) for label, _, colour in SPARE_KINDS]
    for name, colour, filled in styles:
        info = layout.get_info(layers[name])
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 2 if name in SPARE_LABELS else 1
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(frame)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)


def main():
    parser = argparse.ArgumentParser(description="picture of a level with its spare cells marked")
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        draw(arguments)
    except (Refusal, OSError, UnicodeDecodeError) as refusal:
        print(f"FAIL {refusal}")
        return 1
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        print(f"FAIL no picture written to {arguments.out}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
