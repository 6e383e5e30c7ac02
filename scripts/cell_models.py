#!/usr/bin/env python3

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def liberty_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


def main():
    parser = argparse.ArgumentParser(description="simulation models of the kit's cells, made from their Liberty")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-gate", required=True, help="model of an integrated clock gate, named CELL_NAME")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in args.liberty]
    commands.append(f"write_verilog -noattr {out}.cells")
    result = subprocess.run([args.yosys, "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell models: Liberty not read\n{result.stdout}{result.stderr}")

    # Liberty describes a clock gate by a state table, which the reader leaves out
    gates = set()
    for path in args.liberty:
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell", liberty_text(path)):
            gates.add(match.group(1))
    template = Path(args.clock_gate).read_text()
    models = Path(f"{out}.cells").read_text()
    made = set(re.findall(r"^module\s+(\w+)", models, re.M))
    missing = sorted(gates - made)
    with open(out, "w") as stream:
        stream.write(models)
        for gate in missing:
            stream.write("\n" + template.replace("CELL_NAME", gate))
    Path(f"{out}.cells").unlink()
    print(f"cell models: {len(made)} cells from Liberty, {len(missing)} clock gates from {args.clock_gate}")


if __name__ == "__main__":
    main()
