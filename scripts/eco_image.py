"""Picture of an ECO'd layout: every cell in grey, the ECO's cells and the wires of the nets that it routed in colour.

Run with KLayout's Python module: python eco_image.py DEF LEFS NETS PREFIX PNG WIDTH
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def main():
    def_file, lef_list, net_list, prefix, image, width = sys.argv[1:7]
    sizes = macro_sizes(lef_list.split())
    with open(net_list) as source:
        routed = {line.strip() for line in source if line.strip()}
    with open(def_file) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    cells = layout.layer(2, 0)
    added = layout.layer(3, 0)
    wires = layout.layer(4, 0)
    top.shapes(outline).insert(db.DBox(*die))

    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    count = 0
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"FAIL no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if name.replace("\\", "").startswith(prefix):
            top.shapes(added).insert(box)
            count += 1
        elif not master.startswith("sg13g2_fill"):
            top.shapes(cells).insert(box)
    if count == 0:
        raise SystemExit(f"FAIL no cell named {prefix}* in {def_file}")

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    segments = 0
    for chunk in nets.split(";"):
        head = re.search(r"^\s*- (\S+)", chunk, re.M)
        if not head or head.group(1) not in routed:
            continue
        for match in re.finditer(r"\( (\d+) (\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)", chunk):
            x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            points = [db.DPoint(int(x0) / units, int(y0) / units), db.DPoint(int(x1) / units, int(y1) / units)]
            top.shapes(wires).insert(db.DPath(points, 1.5))
            segments += 1
    if segments == 0:
        raise SystemExit(f"FAIL no wire of the routed nets in {def_file}")

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    for layer, colour, dither in ((outline, 0xffffff, 1), (cells, 0x505050, 0), (wires, 0x30a0ff, 0), (added, 0xff3030, 0)):
        info = layout.get_info(layer)
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(int(width) * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(image, int(width), height)
    print(f"{count} ECO cells and {segments} wire segments of {len(routed)} nets drawn into {image}")


if __name__ == "__main__":
    main()
