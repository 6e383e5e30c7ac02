#!/usr/bin/env python3
"""Judge the clock tree from the tables of scripts/clock_arrivals.tcl, one a corner.

It stands in for the sign-off command's clocks check, which did not end on this design within a
session (README, Sign-off). It holds the specification's two clock figures:
- the slew at every register clock pin at the typical corner is at most 60 ps;
- at every corner, each port register's clock arrives within 5% of the period, or 30 ps where that
  is more, of the mean arrival over all registers of its clock.
It prints the worst figures of each corner and clock, and at the typical corner the leaf nets
with the slowest edges, with the cell that drives each and the edge at its input. It fails on any miss or on a table it
cannot read.
"""

import argparse
import csv
import sys
from collections import defaultdict

SLEW_LIMIT_PS = 60.0
SLEW_CORNER = "TT"
# leaf nets listed for each clock at the slew corner
SLOW_NETS = 5
SPREAD_SHARE = 0.05
SPREAD_FLOOR_PS = 30.0
PERIODS_PS = {"core_clk": 1111.0, "rx_clk": 1280.0}


def print_slow_nets(corner, clock, pins):
    nets = defaultdict(list)
    for pin in pins:
        nets[pin["net"]].append(pin)
    slowest = sorted(nets.items(), key=lambda item: -max(pin["slew_ps"] for pin in item[1]))[:SLOW_NETS]
    for net, loads in slowest:
        worst = max(loads, key=lambda pin: pin["slew_ps"])
        print(f"  {corner} {clock}: leaf net {net} ({worst['driver']} with a {float(worst['driver_input_slew_ps']):.1f} ps "
              f"input edge, {len(loads)} clock pins): "
              f"slew {min(pin['slew_ps'] for pin in loads):.1f} to {worst['slew_ps']:.1f} ps ({worst['pin']})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="TSV tables of clock_arrivals.tcl")
    args = parser.parse_args()
    failures = []
    corners = set()
    for path in args.tables:
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
            if not rows:
                raise ValueError("no rows")
            for row in rows:
                row["arrival_ps"] = float(row["arrival_ps"])
                row["slew_ps"] = float(row["slew_ps"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"cannot read {path} ({error})")
            continue
        corner = rows[0]["corner"]
        corners.add(corner)
        by_clock = defaultdict(list)
        for row in rows:
            by_clock[row["clock"]].append(row)
        for clock, pins in sorted(by_clock.items()):
            if clock not in PERIODS_PS:
                failures.append(f"{corner}: clock {clock} has no period here")
                continue
            mean = sum(pin["arrival_ps"] for pin in pins) / len(pins)
            bound = max(SPREAD_SHARE * PERIODS_PS[clock], SPREAD_FLOOR_PS)
            ports = [pin for pin in pins if pin["port"] != "-"]
            worst = max(ports, key=lambda pin: abs(pin["arrival_ps"] - mean)) if ports else None
            slew = max(pins, key=lambda pin: pin["slew_ps"])
            text = (f"{corner} {clock}: {len(pins)} clock pins, mean arrival {mean:.1f} ps; "
                    f"{len(ports)} port registers")
            if worst:
                offset = worst["arrival_ps"] - mean
                text += f", the farthest {offset:+.1f} ps from the mean ({worst['pin']}), bound {bound:.1f} ps"
                for pin in ports:
                    if abs(pin["arrival_ps"] - mean) > bound:
                        failures.append(f"{corner} {clock}: port register {pin['pin']} arrives "
                                        f"{pin['arrival_ps'] - mean:+.1f} ps from the mean, over {bound:.1f} ps")
            text += f"; worst clock-pin slew {slew['slew_ps']:.1f} ps ({slew['pin']})"
            print(text)
            if corner == SLEW_CORNER and "net" in pins[0]:
                print_slow_nets(corner, clock, pins)
            if corner == SLEW_CORNER:
                for pin in pins:
                    if pin["slew_ps"] > SLEW_LIMIT_PS:
                        failures.append(f"{corner} {clock}: slew {pin['slew_ps']:.1f} ps at {pin['pin']}, over {SLEW_LIMIT_PS} ps")
    if SLEW_CORNER not in corners:
        failures.append(f"no table of the {SLEW_CORNER} corner, so clock-pin slew is not judged")
    for failure in failures[:20]:
        print(f"FAIL clock_arrivals: {failure}")
    if len(failures) > 20:
        print(f"FAIL clock_arrivals: and {len(failures) - 20} more")
    print(f"clock arrivals check: {'failed' if failures else 'passed'} ({len(failures)} failures, corners {', '.join(sorted(corners))})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
