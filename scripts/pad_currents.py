#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
BUCKET_UM = 10.0


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    return path


def def_units(path):
    with open(need(path)) as stream:
        for number, line in enumerate(stream):
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                return int(found.group(1))
            if number > 200:
                break
    raise Failure(f"{path} gives no distance units")


def log_figures(path):
    text = need(path).read_text()
    figures = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"),
                         ("largest_a", r"Maximum current\s*:\s*(\S+) A"),
                         ("resistors", r"Number of resistors\s*:\s*(\d+)")):
        found = re.search(pattern, text)
        if not found:
            raise Failure(f"{path} has no line matching '{pattern}'")
        figures[key] = float(found.group(1))
    return figures


# the analysis script lists the feed points it was given, in database units
def pads(path, units):
    line = next((line for line in need(path).read_text().splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise Failure(f"{path} lists no sources")
    body = line[len("set ::so::sources "):].strip()
    if not (body.startswith("[list ") and body.endswith("]")):
        raise Failure(f"{path}: the source list can't be read")
    inner = body[len("[list "):-1].strip()
    found = list(SOURCE.finditer(inner))
    if not found or SOURCE.sub("", inner).strip():
        raise Failure(f"{path}: the source list can't be read")
    boxes = []
    for match in found:
        x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
        boxes.append((match.group(1), x0, y0, x1, y1))
    return boxes


def pad_index(boxes):
    index = defaultdict(list)
    for number, (_, x0, y0, x1, y1) in enumerate(boxes):
        for column in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for row in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                index[column, row].append(number)
    return index


def rail(folder, net, units, volts):
    ir = folder / "ir"
    figures = log_figures(ir / f"{net}.log")
    boxes = pads(ir / f"{net}.tcl", units)
    layers = {box[0] for box in boxes}
    index = pad_index(boxes)

    def pad_of(layer, x, y):
        if layer not in layers:
            return None
        for number in index.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), ()):
            pad_layer, x0, y0, x1, y1 = boxes[number]
            if pad_layer == layer and x0 <= x <= x1 and y0 <= y <= y1:
                return number
        return None

    # a pad's nodes are held at the supply, so all current through a resistor
    # with one node on the pad enters or leaves the grid there; resistors
    # within a pad carry next to nothing and are only watched
    currents = [0.0] * len(boxes)
    resistors = [0] * len(boxes)
    within = 0.0
    rows = 0
    largest = 0.0
    path = need(ir / f"{net}.current.csv")
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != HEADER:
            raise Failure(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(stream, start=2):
            if not line.endswith("\n"):
                raise Failure(f"{path} line {number}: cut off ('{line}')")
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                x0, y0, x1, y1, amperes = (float(fields[field]) for field in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} can't be parsed: '{line.rstrip()}'") from None
            rows += 1
            amperes = abs(amperes)
            largest = max(largest, amperes)
            first = pad_of(fields[0], x0, y0)
            second = pad_of(fields[3], x1, y1)
            if first is not None and second is not None:
                if first != second:
                    raise Failure(f"{path} line {number} joins two pads")
                within = max(within, amperes)
                continue
            for pad in (first, second):
                if pad is not None:
                    currents[pad] += amperes
                    resistors[pad] += 1

    # the log's resistor count and largest current (in A) must be the file's
    if rows != int(figures["resistors"]):
        raise Failure(f"{path} has {rows} resistors, the log {int(figures['resistors'])}")
    if abs(largest - figures["largest_a"]) > 0.01 * figures["largest_a"]:
        raise Failure(f"{path}: largest current {largest:.3e} A, the log {figures['largest_a']:.3e} A")
    bare = [number for number, count in enumerate(resistors) if count == 0]
    if bare:
        _, x0, y0, x1, y1 = boxes[bare[0]]
        raise Failure(f"{net}: {len(bare)} pads meet no resistor, the first at ({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f}) um")

    # every cell's current enters at the pads, so the pads must carry the
    # log's power over the supply; the log gives the power to 3 digits
    total = sum(currents)
    drawn = figures["power_w"] / volts
    if abs(total - drawn) > 0.01 * drawn:
        raise Failure(f"{net}: the pads carry {total * 1e3:.1f} mA, the log's power draws {drawn * 1e3:.1f} mA")
    return boxes, currents, total, drawn, within


def supply_volts(folder):
    path = need(folder / "ir" / "VDD.tcl")
    found = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', path.read_text(), re.MULTILINE)
    if not found:
        raise Failure(f"{path} gives no supply")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Current of each supply pad in a sign-off run's static IR analysis.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the top")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--table", type=Path, help="write each pad's current to this file")
    arguments = parser.parse_args()

    table = []
    try:
        units = def_units(arguments.signoff / "layout" / "final.def")
        volts = supply_volts(arguments.signoff)
        for net in arguments.nets:
            boxes, currents, total, drawn, within = rail(arguments.signoff, net, units, volts)
            peak = max(range(len(currents)), key=currents.__getitem__)
            _, x0, y0, x1, y1 = boxes[peak]
            print(f"pad_currents: {net} {len(boxes)} pads, {total * 1e3:.1f} mA in all "
                  f"({drawn * 1e3:.1f} mA from the log's power at {volts} V), "
                  f"average {total / len(boxes) * 1e3:.2f} mA, largest {currents[peak] * 1e3:.2f} mA "
                  f"at ({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f}) um, "
                  f"smallest {min(currents) * 1e3:.3f} mA; at most {within:.1e} A within a pad")
            for (layer, x0, y0, x1, y1), amperes in zip(boxes, currents):
                table.append(f"{net}\t{layer}\t{(x0 + x1) / 2:.3f}\t{(y0 + y1) / 2:.3f}\t{amperes * 1e3:.4f}")
    except (Failure, OSError) as failure:
        print(f"pad_currents: FAIL {failure}")
        return 1

    if arguments.table:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        arguments.table.write_text("net\tlayer\tx_um\ty_um\tcurrent_ma\n" + "\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
