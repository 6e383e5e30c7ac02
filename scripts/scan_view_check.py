#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import defaultdict

FORMAT = "format 1"
CHAIN_FIELDS = ["chain", "scan_in", "scan_out", "group", "domain", "length", "lockups", "inversions",
                "polarity", "entry"]
CELL_FIELDS = ["chain", "position", "kind", "instance", "master", "group", "load", "flips", "unload", "link"]


def unescape(name):
    return name.replace("\\", "")


def read_view(path):
    chains = {}
    cells = defaultdict(list)
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or FORMAT not in lines[0]:
        raise ValueError(f"{path} does not begin with a scan chain definition header of {FORMAT}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        words = line.split("\t")
        if words[0] == "chain" and len(words) == len(CHAIN_FIELDS) + 1:
            row = dict(zip(CHAIN_FIELDS, words[1:]))
            chains[int(row["chain"])] = row
        elif words[0] == "cell" and len(words) == len(CELL_FIELDS) + 1:
            row = dict(zip(CELL_FIELDS, words[1:]))
            if int(row["chain"]) not in chains:
                raise ValueError(f"{path}:{number}: cell of chain {row['chain']} before its chain line")
            cells[int(row["chain"])].append(row)
        else:
            raise ValueError(f"{path}:{number}: not a chain or cell line of {FORMAT}")
    return chains, cells


def read_stitch(path):
    cells = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cells[int(row["chain"])].append(row)
    return cells


# the view's own sums
def check_view(chains, cells):
    failures = []
    for chain, row in sorted(chains.items()):
        members = cells[chain]
        flops = sum(1 for cell in members if cell["kind"] == "flop")
        lockups = sum(1 for cell in members if cell["kind"] == "lockup")
        entry = [] if row["entry"] == "-" else row["entry"].split(",")
        inversions = sum(1 for name in entry if name.startswith("~"))
        positions = [int(cell["position"]) for cell in members]
        if positions != list(range(len(members))):
            failures.append(f"chain {chain}: positions are not 0 to {len(members) - 1} in order")
        for cell in members:
            if int(cell["load"]) != inversions:
                failures.append(f"chain {chain}: position {cell['position']} loads after {cell['load']} "
                                f"inversions, the links before it give {inversions}")
                break
            if int(cell["load"]) + int(cell["unload"]) != int(row["inversions"]):
                failures.append(f"chain {chain}: position {cell['position']} has load and unload "
                                f"that do not add up to {row['inversions']}")
                break
            inversions += int(cell["flips"])
        if flops != int(row["length"]) or lockups != int(row["lockups"]):
            failures.append(f"chain {chain}: chain line gives {row['length']} flops and {row['lockups']} lockup "
                            f"latches, its cell lines {flops} and {lockups}")
        if inversions != int(row["inversions"]):
            failures.append(f"chain {chain}: chain line gives {row['inversions']} inversions, its links {inversions}")
        if row["polarity"] != ("inverted" if int(row["inversions"]) % 2 else "true"):
            failures.append(f"chain {chain}: polarity {row['polarity']} with {row['inversions']} inversions")
        if row["scan_in"] != f"scan_in[{chain}]" or row["scan_out"] != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: runs from {row['scan_in']} to {row['scan_out']}")
    return failures


def describe(key):
    kind, instance, group = key
    return f"{kind} {instance} (group {group})"


# order, kind, group and length against the table written at stitching
def compare(chains, cells, stitch):
    failures = []
    if sorted(chains) != sorted(stitch):
        failures.append(f"chains {sorted(chains)} in the view, {sorted(stitch)} in the stitch table")
    for chain in sorted(set(chains) & set(stitch)):
        traced = cells[chain]
        stitched = stitch[chain]
        traced_flops = sum(1 for cell in traced if cell["kind"] == "flop")
        stitched_flops = sum(1 for cell in stitched if cell["kind"] == "flop")
        if len(traced) != len(stitched) or traced_flops != stitched_flops:
            failures.append(f"chain {chain}: {traced_flops} flops and {len(traced) - traced_flops} lockup latches "
                            f"in the view, {stitched_flops} and {len(stitched) - stitched_flops} in the stitch table")
        for position, (view_cell, stitch_cell) in enumerate(zip(traced, stitched)):
            view_key = (view_cell["kind"], unescape(view_cell["instance"]), view_cell["group"])
            stitch_key = (stitch_cell["kind"], unescape(stitch_cell["instance"]), stitch_cell["group"])
            if view_key != stitch_key or int(stitch_cell["position"]) != position:
                failures.append(f"chain {chain}: position {position} holds {describe(view_key)} in the view "
                                f"and {describe(stitch_key)} at position {stitch_cell['position']} "
                                f"in the stitch table")
                break
        domains = {cell["domain"] for cell in stitched if cell["kind"] == "flop"}
        if chain in chains and {chains[chain]["domain"]} != domains:
            failures.append(f"chain {chain}: domain {chains[chain]['domain']} in the view, "
                            f"{','.join(sorted(domains))} in the stitch table")
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan chain definition against the stitch table")
    parser.add_argument("--view", required=True, help="scan chain definition traced from the final database")
    parser.add_argument("--chains", required=True, help="chain table written at scan stitching")
    args = parser.parse_args()

    try:
        chains, cells = read_view(args.view)
        stitch = read_stitch(args.chains)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_view: cannot run ({error})")
        print("scan view check: failed")
        sys.exit(1)
    if not chains:
        print(f"FAIL scan_view: cannot run ({args.view} holds no chain)")
        print("scan view check: failed")
        sys.exit(1)

    failures = check_view(chains, cells) + compare(chains, cells, stitch)
    for failure in failures:
        print(f"FAIL scan_view: {failure}")
    flops = sum(int(row["length"]) for row in chains.values())
    lockups = sum(int(row["lockups"]) for row in chains.values())
    inverted = sum(1 for row in chains.values() if row["polarity"] == "inverted")
    print(f"scan view check: {'failed' if failures else 'passed'} ({len(chains)} chains, {flops} flops, "
          f"{lockups} lockup latches, {inverted} chains inverted at scan_out)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
