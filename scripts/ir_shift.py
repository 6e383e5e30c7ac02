#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# the specification's static IR limit, at 1.25 times the larger of functional and shift power
IR_LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
RAILS = ("VDD", "VSS")


def shift_power(log_path):
    text = Path(log_path).read_text()
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    count = re.search(r"^MACROS (\d+)$", text, re.M)
    if not total or not count:
        raise ValueError(f"{log_path} has no power report")
    macros = dict(re.findall(r"^MACRO (\S+) (\S+)$", text, re.M))
    liberty = 0.0
    for name in macros:
        row = re.search(rf"^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+{re.escape(name)}$", text, re.M)
        if not row:
            raise ValueError(f"{log_path} has no power for macro {name}")
        liberty += float(row.group(1))
    return 1e3 * (float(total.group(1)) - liberty), macros


def macro_power(config_path):
    settings = {}
    path = Path(config_path)
    while path:
        data = tomllib.loads(path.read_text())
        settings = data.get("power", {}).get("macro_mw", {}) | settings
        path = Path(data["include"]) if "include" in data else None
    return settings


def functional(report_path):
    report = json.loads(Path(report_path).read_text())
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.eE+-]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not isinstance(power, (int, float)) or any(rail not in drops for rail in RAILS):
        raise ValueError(f"{report_path} has no functional power or no drop for {', '.join(RAILS)}")
    return float(power), drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop at 1.25 times the larger of functional and shift power")
    parser.add_argument("--shift-power-log", required=True, help="power report of the random-fill shift window")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the macros' fixed power")
    parser.add_argument("--signoff-report", required=True, help="sign-off report with the functional power and drops")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"))
    args = parser.parse_args()

    pending = any(line.split()[:1] == ["ir_shift"] for line in Path(args.pending).read_text().splitlines()) \
        if Path(args.pending).exists() else False
    failures = []
    try:
        cells_mw, macros = shift_power(args.shift_power_log)
        fixed = macro_power(args.config)
        unknown = sorted({master for master in macros.values() if master not in fixed})
        if unknown:
            raise ValueError(f"no fixed power for {unknown}")
        macros_mw = sum(fixed[master] for master in macros.values())
        shift_mw = cells_mw + macros_mw
        print(f"shift power {shift_mw:.2f} mW: cells {cells_mw:.2f} mW in the random-fill window, "
              f"{len(macros)} macros {macros_mw:.2f} mW")
        functional_mw, drops = functional(args.signoff_report)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot run ({error})")
    else:
        # a static drop grows with the current it carries, so each measured drop is scaled to the
        # target power. The shift drop takes the functional workload's spread over the die.
        target_mw = POWER_FACTOR * max(functional_mw, shift_mw)
        print(f"functional power {functional_mw:.2f} mW (sign-off); target {POWER_FACTOR} x {max(functional_mw, shift_mw):.2f} "
              f"= {target_mw:.2f} mW")
        print(f"{'rail':<5} {'measured':>9} {'at target':>10} {'limit':>6}")
        for rail in RAILS:
            scaled = drops[rail] * target_mw / functional_mw
            print(f"{rail:<5} {drops[rail]:>8.3f}% {scaled:>9.3f}% {IR_LIMIT_PCT:>5.1f}%")
            if scaled > IR_LIMIT_PCT:
                failures.append(f"{rail} drops {scaled:.3f}% at {target_mw:.2f} mW, over {IR_LIMIT_PCT}%")

    failed = 0
    for failure in failures:
        print(f"{'pending' if pending else 'FAIL'} ir_shift: {failure}")
        failed += 0 if pending else 1
    if pending and not failures:
        print("FAIL ir_shift: listed as open, but passes")
        failed += 1
    print(f"ir shift check: {'failed' if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
