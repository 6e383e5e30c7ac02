#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from pathlib import Path

# the specification's limits
SLVT_SHARE_MAX = 28.0
HOLD_AREA_SHARE_MAX = 8.0

PHYSICAL = ("TAPCELL", "FILLER", "FILL", "DECAP")
FLAVORS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_components(path):
    components = []
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return components
            statement += words
            if statement[-1] == ";":
                components.append((statement[1].replace("\\", ""), statement[2]))
                statement = []
    raise ValueError(f"{path} has no complete COMPONENTS section")


def flavor(master):
    for suffix, name in FLAVORS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and hold-buffer share of cell area")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold-pattern", action="append", default=[],
                        help="instance names of hold buffers, as the layout flow gives them")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"))
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL shares: cannot run ({error})")
        sys.exit(1)

    # logic cells only, as sign-off counts them
    cells = [(name, master) for name, master in components
             if not master.startswith("fake") and not master.startswith(PHYSICAL)]
    unknown = sorted({master for _, master in cells if master not in sizes or flavor(master) is None})
    if not cells or unknown:
        print(f"FAIL shares: cannot run ({len(cells)} cells, masters without a LEF size or flavor: {unknown[:5]})")
        sys.exit(1)

    counts = {}
    for _, master in cells:
        counts[flavor(master)] = counts.get(flavor(master), 0) + 1
    area = sum(sizes[master] for _, master in cells)
    holds = [(name, master) for name, master in cells
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.hold_pattern)]
    hold_area = sum(sizes[master] for _, master in holds)

    slvt_share = 100.0 * counts.get("SLVT", 0) / len(cells)
    hold_share = 100.0 * hold_area / area
    print(f"cells {len(cells)}, cell area {area:.1f} um2")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if name in counts:
            print(f"  {name:<5} {counts[name]:>7} cells  {100.0 * counts[name] / len(cells):5.1f}%")
    print(f"hold buffers {len(holds)} ({', '.join(args.hold_pattern) or 'no pattern'}), {hold_area:.1f} um2")

    results = [("shares_slvt", slvt_share, SLVT_SHARE_MAX, "SLVT share of cells", "at most"),
               ("shares_hold", hold_share, HOLD_AREA_SHARE_MAX, "hold-buffer share of cell area", "under")]
    pending = {}
    if Path(args.pending).exists():
        for line in Path(args.pending).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("shares_"):
                pending[words[0]] = words[1] if len(words) > 1 else ""
    failed = 0
    for key, value, limit, label, relation in results:
        good = value <= limit if relation == "at most" else value < limit
        if good and key in pending:
            print(f"FAIL {key}: listed as open, but {label} is {value:.2f}%, {relation} {limit}%")
            failed += 1
        elif good:
            print(f"pass {key}: {label} {value:.2f}%, {relation} {limit}%")
        elif key in pending:
            print(f"pending {key}: {label} {value:.2f}%, not {relation} {limit}%")
        else:
            print(f"FAIL {key}: {label} {value:.2f}%, not {relation} {limit}%")
            failed += 1
    print(f"cell shares check: {'failed' if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
