#!/usr/bin/env python3
"""Print the sign-off IR source points of the bumps over a DEF's supply mesh.

Bumps of each rail stand on a square pitch, VSS half a pitch on from VDD in x and y. A bump whose
16 um pad lies inside the die feeds its rail's M9 strap at five points 3 um apart under the pad,
and must stand where an M9 and an M8 strap of that rail cross. The output is the [power] sources
block of the sign-off configuration.
"""

import argparse
import re
import sys

PAD_UM = 16.0
# straps on a pitch that is no whole number of grid steps drift from the bump pitch by a few nm
SNAP_UM = 0.05
POINT_STEP_UM = 3.0
POINTS = 5


def read_def(path, nets):
    found = {net: {"M8": set(), "M9": set()} for net in nets}
    units = None
    die = None
    net = None
    inside = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = stripe.search(line)
            if match and net in found and int(match.group(2)) > 0:
                layer, width, x1, y1, x2, y2 = match.groups()
                if layer == "M9" and x1 == x2:
                    found[net]["M9"].add(int(x1))
                elif layer == "M8" and y1 == y2:
                    found[net]["M8"].add(int(y1))
                else:
                    sys.exit(f"bump_points: {layer} stripe of {net} runs the wrong way: {line.strip()}")
    if units is None or die is None:
        sys.exit("bump_points: no UNITS or DIEAREA line")
    return units, die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--origin", type=float, nargs=2, default=[10.0, 17.5], help="first VDD bump, um")
    args = parser.parse_args()
    units, die, found = read_def(args.def_file, ["VDD", "VSS"])
    die_um = [value / units for value in die]
    half = (POINTS - 1) // 2
    offsets = {"VDD": 0.0, "VSS": args.pitch / 2}
    for net in ("VDD", "VSS"):
        bumps = []
        for row in range(-1, int(die_um[3] / args.pitch) + 2):
            for column in range(-1, int(die_um[2] / args.pitch) + 2):
                x = args.origin[0] + offsets[net] + column * args.pitch
                y = args.origin[1] + offsets[net] + row * args.pitch
                if (x - PAD_UM / 2 < die_um[0] or x + PAD_UM / 2 > die_um[2]
                        or y - PAD_UM / 2 < die_um[1] or y + PAD_UM / 2 > die_um[3]):
                    continue
                column_strap = [value for value in found[net]["M9"] if abs(value / units - x) <= SNAP_UM]
                row_strap = [value for value in found[net]["M8"] if abs(value / units - y) <= SNAP_UM]
                if not column_strap or not row_strap:
                    sys.exit(f"bump_points: the {net} bump at ({x:.2f}, {y:.2f}) has no {net} strap crossing under it")
                bumps.append((y, column_strap[0] / units))
        print(f"sources.{net} = [")
        for y, x in sorted(bumps):
            points = [f'["M9", {x:.2f}, {y + step * POINT_STEP_UM:.2f}]' for step in range(-half, half + 1)]
            print("    " + ", ".join(points) + ",")
        print("]")


if __name__ == "__main__":
    main()
