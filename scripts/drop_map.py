#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tempfile

import numpy

# dark blue through cyan and yellow to red
ANCHORS = numpy.array([[20, 30, 110], [30, 150, 200], [240, 220, 60], [200, 30, 30]], dtype=float)
EMPTY = numpy.array([70, 70, 70], dtype=numpy.uint8)
OUTLINE = numpy.array([255, 255, 255], dtype=numpy.uint8)
MARGIN = 28
SCALE_HEIGHT = 14


def colours(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(ANCHORS) - 1)
    low = numpy.minimum(position.astype(int), len(ANCHORS) - 2)
    fraction = (position - low)[..., None]
    return (ANCHORS[low] * (1 - fraction) + ANCHORS[low + 1] * fraction).astype(numpy.uint8)


def read_layout(path):
    die, blocks, taps = None, [], []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                blocks.append((fields[1], [float(value) for value in fields[3:7]]))
            elif fields[0] == "pin" and fields[3] in ("POWER", "GROUND"):
                taps.append([float(value) for value in fields[5:9]])
    if die is None:
        raise ValueError(f"{path}: no die line")
    return die, blocks, taps


def read_volts(path):
    with open(path) as source:
        for line in source:
            if line.startswith("Supply voltage"):
                return float(line.split(":")[1].split()[0])
    raise ValueError(f"{path}: no supply voltage")


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        for row in reader:
            volts = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]), volts if ground else supply - volts))
    if not points:
        raise ValueError(f"{path}: no nodes")
    return numpy.array(points)


def panel(points, die, blocks, taps, width, height, worst):
    scale = width / (die[2] - die[0])
    image = numpy.zeros((height, width), dtype=float) - 1.0
    columns = numpy.clip(((points[:, 0] - die[0]) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(((die[3] - points[:, 1]) * scale).astype(int), 0, height - 1)
    numpy.maximum.at(image, (rows, columns), points[:, 2])

    # a pixel is taller than a cell row, so some rows catch no node; they take a neighbour's value
    for _ in range(2):
        padded = numpy.pad(image, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]], axis=0)
        image = numpy.where(image < 0, neighbours, image)
    pixels = colours(image / worst)
    pixels[image < 0] = EMPTY

    def box(x0, y0, x1, y1, fill=False):
        left, right = int((x0 - die[0]) * scale), min(width - 1, int((x1 - die[0]) * scale))
        top, bottom = int((die[3] - y1) * scale), min(height - 1, int((die[3] - y0) * scale))
        if fill:
            pixels[top:bottom + 1, left:right + 1] = OUTLINE
        else:
            pixels[top, left:right + 1] = OUTLINE
            pixels[bottom, left:right + 1] = OUTLINE
            pixels[top:bottom + 1, left] = OUTLINE
            pixels[top:bottom + 1, right] = OUTLINE

    for name, (x0, y0, x1, y1) in blocks:
        box(x0, y0, x1, y1)
    for x0, y0, x1, y1 in taps:
        box(x0 - 10, y0, x1 + 10, y1, fill=True)
    return pixels


def main():
    parser = argparse.ArgumentParser(description="draw the static drop of both rails over the die")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for net in ("VDD", "VSS"):
        for suffix in ("voltage.csv", "log"):
            path = os.path.join(arguments.ir, f"{net}.{suffix}")
            if not os.path.isfile(path):
                print(f"FAIL cannot read {path}")
                return 1
    if not os.path.isfile(arguments.layout):
        print(f"FAIL cannot read {arguments.layout}")
        return 1

    try:
        die, blocks, taps = read_layout(arguments.layout)
        supply = read_volts(os.path.join(arguments.ir, "VDD.log"))
        drops = {net: read_drops(os.path.join(arguments.ir, f"{net}.voltage.csv"), supply, net == "VSS")
                 for net in ("VDD", "VSS")}
    except (ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    width = arguments.width
    height = int(round(width * (die[3] - die[1]) / (die[2] - die[0])))
    worst = max(points[:, 2].max() for points in drops.values())
    panels = [panel(drops[net], die, blocks, taps, width, height, worst) for net in ("VDD", "VSS")]

    # canvas: title, two panels with a line above each, the colour scale at the foot
    canvas_height = 3 * MARGIN + 2 * height + MARGIN + SCALE_HEIGHT + MARGIN
    canvas = numpy.full((canvas_height, width, 3), 255, dtype=numpy.uint8)
    tops = [2 * MARGIN, 3 * MARGIN + height]
    for top, pixels in zip(tops, panels):
        canvas[top:top + height] = pixels
    scale_top = tops[1] + height + MARGIN
    ramp = colours(numpy.linspace(0.0, 1.0, width // 2))
    canvas[scale_top:scale_top + SCALE_HEIGHT, width // 4:width // 4 + width // 2] = ramp[None, :, :]

    labels = [
        (8, 18, arguments.title),
        (8, tops[0] - 8, f"VDD drop, worst {drops['VDD'][:, 2].max() * 1000:.2f} mV "
                         f"({drops['VDD'][:, 2].max() / supply * 100:.3f}% of {supply:g} V)"),
        (8, tops[1] - 8, f"VSS rise, worst {drops['VSS'][:, 2].max() * 1000:.2f} mV "
                         f"({drops['VSS'][:, 2].max() / supply * 100:.3f}% of {supply:g} V)"),
        (width // 4 - 50, scale_top + SCALE_HEIGHT - 2, "0 mV"),
        (width // 4 + width // 2 + 8, scale_top + SCALE_HEIGHT - 2, f"{worst * 1000:.2f} mV"),
        (8, scale_top + SCALE_HEIGHT + MARGIN - 6,
         "white: slice and SRAM outlines and the supply taps; grey: no cell of the top; the dot in each block is the one node that sign-off reports for it"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "map.ppm")
        with open(raw, "wb") as target:
            target.write(f"P6 {width} {canvas_height} 255\n".encode())
            target.write(canvas.tobytes())
        command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black"]
        for x, y, text in labels:
            command += ["-annotate", f"+{x}+{y}", text]
        command += ["-set", "comment", f"generated by scripts/drop_map.py from the voltage reports of sign-off: {arguments.title}",
                    "-define", "png:exclude-chunks=date,time", "-colors", "64", f"PNG8:{arguments.out}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(arguments.out):
            print(f"FAIL convert: {result.stderr.strip()}")
            return 1
    print(f"drop map of {len(drops['VDD'])} VDD and {len(drops['VSS'])} VSS nodes, worst {worst * 1000:.2f} mV, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
