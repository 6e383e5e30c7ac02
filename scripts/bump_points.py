#!/usr/bin/env python3
"""Print the sign-off IR source points of the bumps over a DEF's supply mesh.

The bumps stand on one square array over the block, VDD and VSS alternating in both directions,
so that the four nearest neighbours of a bump carry the other rail. The array is centred on the
die with as many sites as fit a 16 um pad inside it, and its south-west site carries the rail
given by --first. A pad joins the M9 straps of its own rail that lie wholly under it, and it must
cover at least one whole M9 and one whole M8 strap of its rail. Each such M9 strap is fed at one
point every 2 um along the pad, the size of a sign-off source square. The output is the [power]
sources block of the sign-off configuration, preceded by a comment table of the sites.
"""

import argparse
import re
import sys
import tomllib

PAD_UM = 16.0
POINT_STEP_UM = 2.0
RAILS = ("VDD", "VSS")


def read_def(path):
    """Return the DEF's units, die box and the centre lines of each rail's M8 and M9 straps."""
    found = {net: {"M8": [], "M9": []} for net in RAILS}
    units = None
    die = None
    net = None
    inside = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                inside = True
                continue
            elif line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = stripe.search(line)
            if not match or net not in found:
                continue
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            width = int(width)
            if layer == "M9" and x1 == x2:
                found[net]["M9"].append((int(x1), width))
            elif layer == "M8" and y1 == y2:
                found[net]["M8"].append((int(y1), width))
            else:
                sys.exit(f"bump_points: {layer} stripe of {net} runs the wrong way: {line.strip()}")
    if units is None or die is None:
        sys.exit("bump_points: no UNITS or DIEAREA line")
    for net in RAILS:
        for layer in ("M8", "M9"):
            if not found[net][layer]:
                sys.exit(f"bump_points: {net} has no {layer} strap")
            found[net][layer] = sorted(set(found[net][layer]))
    return units, die, found


def whole_straps(straps, centre, units):
    """Centre lines, in um, of the straps that lie wholly under a pad centred at centre."""
    low, high = centre - PAD_UM / 2, centre + PAD_UM / 2
    return [line / units for line, width in straps
            if low <= (line - width / 2) / units and (line + width / 2) / units <= high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--first", choices=RAILS, default="VDD", help="rail of the south-west site")
    parser.add_argument("--check", metavar="CONFIG",
                        help="compare with the [power] sources of a sign-off configuration instead of printing")
    args = parser.parse_args()
    units, die, found = read_def(args.def_file)
    x0, y0, x1, y1 = (value / units for value in die)
    columns = int((x1 - x0 - PAD_UM) // args.pitch) + 1
    rows = int((y1 - y0 - PAD_UM) // args.pitch) + 1
    site_x = x0 + (x1 - x0 - (columns - 1) * args.pitch) / 2
    site_y = y0 + (y1 - y0 - (rows - 1) * args.pitch) / 2
    other = {"VDD": "VSS", "VSS": "VDD"}
    points = {net: [] for net in RAILS}
    table = []
    for row in range(rows):
        for column in range(columns):
            x = site_x + column * args.pitch
            y = site_y + row * args.pitch
            net = args.first if (row + column) % 2 == 0 else other[args.first]
            columns_m9 = whole_straps(found[net]["M9"], x, units)
            rows_m8 = whole_straps(found[net]["M8"], y, units)
            if not columns_m9 or not rows_m8:
                sys.exit(f"bump_points: the {net} pad at ({x:.2f}, {y:.2f}) covers no whole {net} "
                         f"{'M9' if not columns_m9 else 'M8'} strap")
            table.append(f"#   site ({column}, {row}) at ({x:.2f}, {y:.2f}) um: {net}, "
                         f"M9 straps at x {', '.join(f'{v:.3f}' for v in columns_m9)}")
            steps = int(PAD_UM // POINT_STEP_UM)
            for strap in columns_m9:
                for step in range(steps):
                    point_y = y - PAD_UM / 2 + POINT_STEP_UM * (step + 0.5)
                    points[net].append((strap, point_y))
    if args.check:
        with open(args.check, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        failed = False
        for net in RAILS:
            given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
            wanted = sorted(("M9", round(x, 3), round(y, 3)) for x, y in points[net])
            if given != wanted:
                missing = len(set(wanted) - set(given))
                extra = len(set(given) - set(wanted))
                print(f"FAIL bumps: {net} has {len(given)} source points in {args.check}, the layout gives "
                      f"{len(wanted)} ({missing} missing, {extra} not on the layout's straps)")
                failed = True
        if failed:
            sys.exit(1)
        print(f"PASS bumps: {columns} x {rows} bumps, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS "
              f"source points in {args.check} match the layout's straps")
        return
    print(f"# {columns} x {rows} bumps {args.pitch:g} um apart, the first at ({site_x:.2f}, {site_y:.2f}) um "
          f"with {args.first}; generated by scripts/bump_points.py from the routed DEF")
    print("\n".join(table))
    for net in RAILS:
        print(f"sources.{net} = [")
        ordered = sorted(points[net], key=lambda p: (p[1], p[0]))
        for start in range(0, len(ordered), 4):
            chunk = ordered[start:start + 4]
            print("    " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in chunk) + ",")
        print("]")


if __name__ == "__main__":
    main()
