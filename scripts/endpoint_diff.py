"""usage: endpoint_diff.py FOLDER COPIES SLICE_CHECKS TOP_CHECKS

A check is CORNER_MODE.setup or CORNER_MODE.hold. Differences are alone (or
with the slices' views) minus flat, in ps: a positive one reads worse flat.
"""

import re
import sys
from pathlib import Path

LINE = re.compile(r"^([^\t]+)\t(-?\d+\.\d+|none)\t([^\t]+)$")
COPY = re.compile(r"^(u_slice\d+)/(.+)$")
STEPS = (0.1, 0.5, 1, 2, 5)
CRITICAL = 60.0
CRITICAL_CHECK = "ss_func.setup"

# the slices' views carry the arc to scan_out whatever scan_en is, whereas
# flat the scan outputs are constant in functional mode and no endpoints
VIEWS_ONLY = re.compile(r"^scan_out\[\d+\]$")


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"no endpoint list {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        pin, slack, start = match.groups()
        if pin in slacks:
            raise Failure(f"{path}:{number}: {pin} listed twice")
        slacks[pin] = (None if slack == "none" else float(slack), start)
    if not slacks:
        raise Failure(f"{path} lists no endpoint")
    return slacks


def is_port(name):
    return "/" not in name


def match(label, first, second):
    """Fails on a pin of either side that the other lacks."""
    missing = [f"{pin} (only {label[0]})" for pin in first if pin not in second]
    missing += [f"{pin} (only {label[1]})" for pin in second if pin not in first]
    if missing:
        raise Failure(f"{len(missing)} endpoints unmatched, first {missing[:5]}")


def one_sided(pairs):
    """Pins that end paths on one side only, as counts and a few names."""
    left = sorted(pin for pin, (a, b) in pairs.items() if a is not None and b is None)
    right = sorted(pin for pin, (a, b) in pairs.items() if a is None and b is not None)
    both = sum(1 for a, b in pairs.values() if a is None and b is None)
    return left, right, both


def figures(label, differences):
    if not differences:
        return f"  {label:<22}      0 endpoints"
    value, where = max((value, where) for where, value in differences.items())
    counts = " ".join(f">{step:g}:{sum(1 for v in differences.values() if v > step)}" for step in STEPS)
    return f"  {label:<22} {len(differences):6d} endpoints, largest {value:+8.3f} ps at {where}; {counts}"


def compare_slice(folder, check, copies, critical):
    alone = read(folder / "alone" / check)
    flat = read(folder / "flat" / check)

    by_copy = {}
    for name, entry in flat.items():
        found = COPY.match(name)
        if found:
            by_copy.setdefault(found.group(1), {})[found.group(2)] = entry
    if len(by_copy) != copies:
        raise Failure(f"{check}: {len(by_copy)} slice copies flat ({' '.join(sorted(by_copy))}), expected {copies}")

    # the slice's output ports end paths alone only; flat those paths run on
    # into the top and end at the top's endpoints
    outputs = [pin for pin in alone if is_port(pin)]
    inner = {pin: entry for pin, entry in alone.items() if not is_port(pin)}
    pairs = {}
    for copy, pins in sorted(by_copy.items()):
        try:
            match(("alone", copy), inner, pins)
        except Failure as failure:
            raise Failure(f"{check} {copy}: {failure}")
        for pin, (slack, _) in inner.items():
            pairs[f"{copy}/{pin}"] = (slack, pins[pin][0])

    # each endpoint by its largest difference over the copies
    largest = {}
    for where, (slack, other) in pairs.items():
        if slack is None or other is None:
            continue
        pin = COPY.match(where).group(2)
        if pin not in largest or slack - other > largest[pin][0]:
            largest[pin] = (slack - other, where)
    lowest = min((slack - other, where) for where, (slack, other) in pairs.items()
                 if slack is not None and other is not None)
    left, right, both = one_sided(pairs)

    lines = [f"{check}: {len(inner)} slice endpoints matched in each of {len(by_copy)} copies "
             f"({len(pairs)} pairs), 0 unmatched; {len(largest)} end paths in both runs, "
             f"{both} pairs end none in both, {len(left)} only alone, {len(right)} only flat; "
             f"{len(outputs)} output ports end paths alone only"]
    lines += [f"  ends paths only alone: {pin}" for pin in left[:5]]
    lines += [f"  ends paths only flat: {pin}" for pin in right[:5]]
    groups = {
        "all": lambda start: True,
        "from ports": is_port,
        "register to register": lambda start: not is_port(start),
    }
    for restricted in (False, True):
        if restricted:
            lines.append(f"  endpoints whose alone {CRITICAL_CHECK} slack is below {CRITICAL:g} ps "
                         f"({len(critical)}):")
        for label, keep in groups.items():
            part = {where: value for pin, (value, where) in largest.items()
                    if keep(inner[pin][1]) and (not restricted or pin in critical)}
            lines.append(figures(label, part))
    lines.append(f"  most negative {lowest[0]:+.3f} ps at {lowest[1]} (flat reads better)")
    if check.endswith(".setup"):
        crossed = sorted((other, where, slack) for where, (slack, other) in pairs.items()
                         if slack is not None and other is not None and other < CRITICAL <= slack)
        lines.append(f"  below {CRITICAL:g} ps flat but not alone: {len(crossed)} pairs")
        lines += [f"    {where}: alone {slack:.3f} ps, flat {other:.3f} ps" for other, where, slack in crossed[:5]]
    return lines


def compare_top(folder, check):
    views = read(folder / "flat" / check.replace(".", ".views.", 1))
    flat = read(folder / "flat" / check)

    # pins of the slices are endpoints only where the slices are views
    boundary = [pin for pin in views if COPY.match(pin)]
    own_views = {pin: entry for pin, entry in views.items() if not COPY.match(pin)}
    own_flat = {pin: entry for pin, entry in flat.items() if not COPY.match(pin)}
    scan = [pin for pin in own_views if pin not in own_flat and VIEWS_ONLY.match(pin)]
    for pin in scan:
        del own_views[pin]
    try:
        match(("views", "flat"), own_views, own_flat)
    except Failure as failure:
        raise Failure(f"top {check}: {failure}")
    pairs = {pin: (slack, own_flat[pin][0]) for pin, (slack, _) in own_views.items()}
    differences = {pin: a - b for pin, (a, b) in pairs.items() if a is not None and b is not None}
    lowest = min((value, pin) for pin, value in differences.items())
    left, right, both = one_sided(pairs)

    lines = [f"top {check}: {len(pairs)} top endpoints matched, 0 unmatched; {len(differences)} end paths "
             f"in both runs, {both} end none in both, {len(left)} only with the views, {len(right)} only flat; "
             f"{len(boundary)} slice pins and {len(scan)} scan outputs are endpoints with the views only"]
    lines += [f"  ends paths only with the views: {pin} (and {len(left) - 1} more)" for pin in left[:1]]
    lines += [f"  ends paths only flat: {pin}" for pin in right[:5]]
    lines.append(figures("views minus flat", differences))
    lines.append(f"  most negative {lowest[0]:+.3f} ps at {lowest[1]} (flat reads better)")
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    try:
        critical = {pin for pin, (slack, _) in read(folder / "alone" / CRITICAL_CHECK).items()
                    if slack is not None and slack < CRITICAL and not is_port(pin)}
        lines = []
        for check in sys.argv[3].split():
            lines += compare_slice(folder, check, int(sys.argv[2]), critical)
        for check in sys.argv[4].split():
            lines += compare_top(folder, check)
    except Failure as failure:
        print(f"endpoint_diff: FAIL {failure}")
        sys.exit(1)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
