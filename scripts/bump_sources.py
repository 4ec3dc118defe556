#!/usr/bin/env python3
import argparse
import re
import sys

# Each rail's bumps lie on a square grid, VDD and VSS alternating along each
# row half a pitch apart. A bump's pad lands on every M9 strap of its rail
# that lies wholly under it, so it becomes feed points spread along each such
# strap over the pad's length.
BUMP_PITCH = 50.0
FIRST_COLUMN = {"VDD": 9.36, "VSS": 31.16}
FIRST_ROW = 25.0
PAD_UM = 16.0
POINTS_PER_PAD = 5
LAYER = "M9"
RAILS = ("VDD", "VSS")


def read_straps(path):
    """Vertical M9 stripes of each rail, from its special wires and from the
    shapes of its supply pin: {net: [(x, width, y_low, y_high)]} in um."""
    units = None
    die = None
    straps = {rail: set() for rail in RAILS}
    net = None
    section = None
    pin_net = None
    pin_shapes = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(v) for pair in point.findall(text) for v in pair]
            elif text.startswith("SPECIALNETS") or text.startswith("PINS "):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
                net = None
            elif section == "SPECIALNETS" and text.startswith("- "):
                net = text.split()[1]
            elif section == "SPECIALNETS" and net in straps and re.match(r"^(\+ ROUTED|NEW) " + LAYER + r" ", text):
                if "SHAPE STRIPE" not in text:
                    continue
                width = int(text.split()[2])
                ends = point.findall(text)
                if len(ends) != 2:
                    raise SystemExit(f"bump_sources: unparsed strap line: {text}")
                (x1, y1), (x2, y2) = ends
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    continue  # only the vertical straps carry bumps
                straps[net].add((int(x1), width, min(int(y1), int(y2)), max(int(y1), int(y2))))
            elif section == "PINS" and text.startswith("- "):
                fields = text.split()
                pin_net = fields[fields.index("NET") + 1] if "NET" in fields else None
                pin_shapes = []
            elif section == "PINS" and pin_net in straps and text.startswith("+ LAYER " + LAYER + " "):
                corners = point.findall(text)
                if len(corners) != 2:
                    raise SystemExit(f"bump_sources: unparsed pin line: {text}")
                pin_shapes.append([int(v) for pair in corners for v in pair])
            elif section == "PINS" and pin_net in straps and re.match(r"^\+ (FIXED|PLACED) ", text):
                if not text.rstrip(" ;").endswith(" N"):
                    raise SystemExit(f"bump_sources: pin of {pin_net} not in orientation N: {text}")
                x0, y0 = (int(v) for v in point.findall(text)[0])
                for x1, y1, x2, y2 in pin_shapes:
                    if x2 - x1 < y2 - y1:
                        straps[pin_net].add(((x0 + x1 + x0 + x2) // 2, x2 - x1, y0 + y1, y0 + y2))
                pin_shapes = []
    if units is None or die is None:
        raise SystemExit(f"bump_sources: {path} has no UNITS or DIEAREA line")
    scale = 1.0 / units
    merged = {}
    for rail in RAILS:
        if not straps[rail]:
            raise SystemExit(f"bump_sources: no vertical {LAYER} straps on {rail} in {path}")
        by_x = {}
        for x, width, lo, hi in straps[rail]:
            old = by_x.get(x, (width, lo, hi))
            by_x[x] = (max(width, old[0]), min(lo, old[1]), max(hi, old[2]))
        merged[rail] = sorted((x * scale, width * scale, lo * scale, hi * scale) for x, (width, lo, hi) in by_x.items())
    return [v * scale for v in die], merged


def feed_points(die, straps):
    """Feed points of each rail, in um, on the straps under each bump's pad."""
    _, die_lly, die_urx, die_ury = die
    points = {}
    for rail in RAILS:
        rail_points = []
        x_bump = FIRST_COLUMN[rail]
        while x_bump <= die_urx:
            under = [(x, lo, hi) for x, width, lo, hi in straps[rail] if abs(x - x_bump) + width / 2 <= PAD_UM / 2 + 1e-6]
            if not under:
                raise SystemExit(f"bump_sources: the {rail} bump column at x = {x_bump:.3f} um has no strap under its pads")
            y_bump = die_lly + FIRST_ROW
            while y_bump <= die_ury:
                for x, lo, hi in under:
                    for k in range(POINTS_PER_PAD):
                        offset = -PAD_UM / 2 + k * PAD_UM / (POINTS_PER_PAD - 1)
                        y_point = min(max(y_bump + offset, lo), hi)
                        rail_points.append((round(x, 3), round(y_point, 3)))
                y_bump += BUMP_PITCH
            x_bump += BUMP_PITCH
        points[rail] = sorted(set(rail_points))
    return points


def render(def_path, points):
    lines = [
        "# Generated by scripts/bump_sources.py from the routed top's DEF; do not edit.",
        f"# Flip-chip bumps on a {BUMP_PITCH:g} um grid per rail (VDD and VSS alternating along",
        f"# each row), each landing a {PAD_UM:g} um pad on the {LAYER} straps of its rail below it,",
        f"# given as {POINTS_PER_PAD} feed points along each strap.",
        "[power]",
    ]
    for rail in RAILS:
        body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
        lines.append(f"sources.{rail} = [{body}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the top's bump feed points from its routed DEF, or check a committed file")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    die, straps = read_straps(args.def_path)
    points = feed_points(die, straps)
    text = render(args.def_path, points)
    for rail in RAILS:
        print(f"bump_sources: {rail} {len(straps[rail])} straps, {len(points[rail])} feed points")
    # A committed file that the DEF no longer gives is stale
    if args.check:
        try:
            committed = open(args.out).read()
        except OSError as error:
            print(f"bump_sources: FAILED, {error}")
            return 1
        if committed != text:
            print(f"bump_sources: FAILED, {args.out} differs from what {args.def_path} gives")
            return 1
        print(f"bump_sources: {args.out} matches {args.def_path}")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
