#!/usr/bin/env python3
"""Leakage of reference cells in each threshold flavor and corner, the mean
over the input states that the kit's Liberty lists, on the VDD pin."""
import gzip
import re
import sys

LIBERTY = sys.argv[1] if len(sys.argv) > 1 else "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CELLS = {
    "INVx1": "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "NAND2xp5": "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "BUFx2": "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "DFFHQNx1": "SEQ_{vt}_{corner}_nldm_220123.lib",
    "SDFHx1": "SEQ_{vt}_{corner}_nldm_220123.lib",
}
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def mean_leakage(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"flavor_leakage: no cell {cell}")
    end = re.compile(r"\n\s*pin \(").search(text, start)
    body = text[start:end.start() if end else len(text)]
    values = [float(value) for value, pin in
              re.findall(r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : \"[^\"]*\";\s*related_pg_pin : (\w+);", body)
              if pin == "VDD"]
    if not values:
        sys.exit(f"flavor_leakage: no leakage states for {cell}")
    return sum(values) / len(values)


cache = {}
print("corner cell " + " ".join(f"{vt:>9}" for vt in SUFFIX) + "   (nW)")
for corner in ("SS", "TT", "FF"):
    for cell, pattern in CELLS.items():
        row = []
        for vt, suffix in SUFFIX.items():
            path = f"{LIBERTY}/asap7sc7p5t_" + pattern.format(vt=vt, corner=corner)
            if path not in cache:
                cache[path] = read(path)
            row.append(mean_leakage(cache[path], f"{cell}_ASAP7_75t_{suffix}") / 1000)
        print(f"{corner:6} {cell:9}" + " ".join(f"{value:9.3f}" for value in row))
