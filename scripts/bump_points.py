#!/usr/bin/env python3
"""Print the sign-off IR source points for the bumps of a DEF's supply mesh.

A bump of a rail stands where its M9 and M8 straps cross. It feeds the M9 strap at five points
3 um apart under its pad. The output is the [power] sources block of the sign-off configuration.
"""

import argparse
import re
import sys

POINT_STEP_UM = 3.0
POINTS = 5


def straps(path, nets):
    found = {net: {"M8": set(), "M9": set()} for net in nets}
    units = None
    net = None
    inside = False
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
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
            match = pattern.search(line)
            if match and net in found and int(match.group(2)) > 0:
                layer, _, x1, y1, x2, y2 = match.groups()
                if layer == "M9" and x1 == x2:
                    found[net]["M9"].add(int(x1))
                elif layer == "M8" and y1 == y2:
                    found[net]["M8"].add(int(y1))
                else:
                    sys.exit(f"bump_points: {layer} stripe of {net} runs the wrong way: {line.strip()}")
    if units is None:
        sys.exit("bump_points: no UNITS line")
    for net in nets:
        if not found[net]["M8"] or not found[net]["M9"]:
            sys.exit(f"bump_points: {net} has no M8 or no M9 straps")
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    units, found = straps(args.def_file, args.nets)
    half = (POINTS - 1) // 2
    for net in args.nets:
        print(f"sources.{net} = [")
        for y in sorted(found[net]["M8"]):
            for x in sorted(found[net]["M9"]):
                points = [f'["M9", {x / units:.2f}, {y / units + step * POINT_STEP_UM:.2f}]'
                          for step in range(-half, half + 1)]
                print("    " + ", ".join(points) + ",")
        print("]")


if __name__ == "__main__":
    main()
