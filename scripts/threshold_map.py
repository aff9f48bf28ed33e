#!/usr/bin/env python3
"""Picture of a placed level's logic cells by threshold flavor, one panel per
DEF, side by side: RVT grey, LVT blue, SLVT red, macros and blocks outlined,
fill and taps left out."""
import re
import sys

import numpy as np

FLAVORS = {"R": 1, "L": 2, "SL": 3}
COLORS = np.array([[255, 255, 255], [200, 200, 200], [40, 90, 220], [220, 30, 30], [0, 0, 0]], np.uint8)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    cells = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"threshold_map: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((master, int(x) / units, int(y) / units, width, height))
    if die is None:
        sys.exit(f"threshold_map: no DIEAREA in {path}")
    return die, cells


def panel(path, sizes, width_px):
    die, cells = read_def(path, sizes)
    scale = width_px / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    votes = np.zeros((4, height_px, width_px), np.float32)
    outline = np.zeros((height_px, width_px), bool)
    for master, x, y, width, height in cells:
        x0 = int((x - die[0]) * scale)
        y0 = int((y - die[1]) * scale)
        x1 = max(x0 + 1, int((x + width - die[0]) * scale))
        y1 = max(y0 + 1, int((y + height - die[1]) * scale))
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if flavor:
            votes[FLAVORS[flavor.group(1)], y0:y1, x0:x1] += 1
        elif width * height > 50:
            outline[y0:y1, x0:min(x0 + 2, width_px)] = True
            outline[y0:y1, max(x1 - 2, 0):x1] = True
            outline[y0:min(y0 + 2, height_px), x0:x1] = True
            outline[max(y1 - 2, 0):y1, x0:x1] = True
    # a pixel shows its lowest threshold present, so that sparse SLVT stays visible
    image = np.zeros((height_px, width_px), np.uint8)
    for flavor in (1, 2, 3):
        image[votes[flavor] > 0] = flavor
    image[outline] = 4
    return COLORS[image[::-1]]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: threshold_map.py OUT.ppm WIDTH LEF,LEF,... DEF [DEF ...]")
    out, width_px, lefs, defs = sys.argv[1], int(sys.argv[2]), sys.argv[3].split(","), sys.argv[4:]
    sizes = lef_sizes(lefs)
    panels = [panel(path, sizes, width_px) for path in defs]
    height = max(image.shape[0] for image in panels)
    gap = np.full((height, 20, 3), 255, np.uint8)
    row = []
    for image in panels:
        padded = np.full((height, image.shape[1], 3), 255, np.uint8)
        padded[:image.shape[0]] = image
        row += [padded, gap]
    picture = np.concatenate(row[:-1], axis=1)
    with open(out, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (picture.shape[1], picture.shape[0]))
        handle.write(picture.tobytes())


main()
