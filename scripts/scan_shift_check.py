#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16


def read_chains(path):
    flops = defaultdict(int)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] == "flop":
                flops[int(row["chain"])] += 1
    return flops


# one character a chain, chain 0 last, so that an unknown stays with its own chain
def read_bits(word):
    if len(word) != CHAINS or set(word.lower()) - set("01xz"):
        raise ValueError(f"not {CHAINS} bits: {word}")
    return [None if character in "xXzZ" else int(character) for character in reversed(word)]


def read_stream(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or not lines[0].startswith("pattern "):
        raise ValueError("no pattern section")
    count = int(lines[0].split()[1])
    driven = []
    seen = []
    for line in lines[1:1 + count]:
        words = line.split()
        driven.append(read_bits(words[0]))
        seen.append(read_bits(words[1]))
    if None in (bit for bits in driven for bit in bits):
        raise ValueError("unknown bits driven")
    if len(driven) != count:
        raise ValueError(f"pattern section has {len(driven)} of {count} cycles")
    window = [line for line in lines if line.startswith("window ")]
    end = [line for line in lines if line.startswith("end ")]
    if not window or not end:
        raise ValueError("the random-fill run did not finish")
    return driven, seen


def matches(driven, seen, chain, length, inverted):
    checked = 0
    for cycle in range(len(driven) - length):
        out = seen[cycle + length][chain]
        if out is None or out != driven[cycle][chain] ^ inverted:
            return 0
        checked += 1
    return checked


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths and inversion from a shift simulation")
    parser.add_argument("--chains", required=True, help="chain definition written by the scan stitch")
    parser.add_argument("--stream", required=True, help="bits driven and seen, one shift cycle a line")
    parser.add_argument("--activity", help="activity file that the random-fill run must have written")
    args = parser.parse_args()

    failures = []
    try:
        expected = read_chains(args.chains)
        driven, seen = read_stream(args.stream)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan_shift: cannot run ({error})")
        print("scan shift check: failed")
        sys.exit(1)

    print(f"{'chain':>5} {'flops':>6} {'measured':>8} {'inverted':>8} {'cycles':>6}  result")
    for chain in range(CHAINS):
        length = expected.get(chain, 0)
        inverted = length % 2
        checked = matches(driven, seen, chain, length, inverted) if 0 < length < len(driven) else 0
        measured = "-"
        found_inverted = "-"
        if checked:
            measured, found_inverted, result = length, inverted, "pass"
        else:
            for candidate in range(1, len(driven) - 16):
                for polarity in (0, 1):
                    if matches(driven, seen, chain, candidate, polarity):
                        measured, found_inverted = candidate, polarity
                        break
                if measured != "-":
                    break
            result = "FAIL"
            failures.append(f"chain {chain}: defined with {length} flops, shifts as {measured} "
                            f"({'inverted' if found_inverted == 1 else 'not inverted' if found_inverted == 0 else 'no match'})")
        print(f"{chain:>5} {length:>6} {measured!s:>8} {found_inverted!s:>8} {checked:>6}  {result}")

    if args.activity and (not Path(args.activity).exists() or Path(args.activity).stat().st_size == 0):
        failures.append(f"no activity in {args.activity}")
    for failure in failures:
        print(f"FAIL scan_shift: {failure}")
    print(f"scan shift check: {'failed' if failures else 'passed'} ({CHAINS - len([f for f in failures if f.startswith('chain')])} of {CHAINS} chains)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
