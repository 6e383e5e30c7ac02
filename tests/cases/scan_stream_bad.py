#!/usr/bin/env python3

import csv
import random
from collections import Counter
from pathlib import Path

CHAINS = 16
CYCLES = 64
SHORT_CHAIN = 3
UNKNOWN_CHAIN = 9

here = Path(__file__).parent
with open(here / "scan_chains_bad.tsv") as stream:
    lengths = Counter(int(row["chain"]) for row in csv.DictReader(stream, delimiter="\t") if row["kind"] == "flop")

# every chain starts unknown, as flops do in a four-state run, and an odd chain inverts
lengths[SHORT_CHAIN] -= 1
random.seed(1)
driven = [[random.getrandbits(1) for chain in range(CHAINS)] for cycle in range(CYCLES)]
lines = ["# written by scan_stream_bad.py", f"pattern {CYCLES}"]
for cycle in range(CYCLES):
    seen = []
    for chain in range(CHAINS):
        length = lengths[chain]
        if chain == UNKNOWN_CHAIN or cycle < length:
            seen.append("x")
        else:
            seen.append(str(driven[cycle - length][chain] ^ (length % 2)))
    bits = "".join(str(bit) for bit in reversed(driven[cycle]))
    lines.append(f"{bits} {''.join(reversed(seen))}")
lines += [f"window {CYCLES * 10000} 10", f"end {(CYCLES + 10) * 10000}"]
(here / "scan_stream_bad.txt").write_text("\n".join(lines) + "\n")
