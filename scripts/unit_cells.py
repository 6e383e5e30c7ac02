#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# units by instance path, most specific first; dispatch_core's children are units of their own
UNITS = [
    ("dispatch.g_window[0]", "``class_window`` 0"),
    ("dispatch.g_window[1]", "``class_window`` 1"),
    ("dispatch.g_window[2]", "``class_window`` 2"),
    ("dispatch.g_window[3]", "``class_window`` 3"),
    ("dispatch.u_queue_state", "``queue_state``"),
    ("dispatch.u_tracker", "``retransmit_tracker``"),
    ("dispatch.u_arbiter", "``transmit_arbiter``"),
    ("dispatch.u_reservation", "``reservation_unit``"),
    ("dispatch", "``dispatch_core``, its own logic"),
    ("store", "``descriptor_store``"),
    ("intake", "``descriptor_intake``"),
    ("grants", "``grant_issuer``"),
    ("receiver", "``control_receiver``"),
    ("transmitter", "``control_transmitter``"),
    ("settings", "``config_registers``"),
    ("timer", "``time_base``"),
    ("bus", "``receive_bus_pipeline``"),
    ("core_reset", "``reset_pipeline`` of the core reset"),
]
CLOCK_ROOTS = "``clock_mux`` roots"
SHARED = "between units"

# cells that layout adds, by the names that the flow and its scripts give them
ADDED = [
    (r"hold\d", "hold buffers"),
    (r"clkbuf", "clock tree buffers"),
    (r"(rebuffer|load_slew|split|wire|clone_|remap)", "timing and slew repair"),
    (r"(input|output)\d", "port buffers"),
    (r"scan_lockup", "lockup latches"),
    (r"scan_", "scan port buffers"),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# the floorplan counts every flop at the area of its scan twin
SCAN_TWIN = {
    r"DFFHQNx(\d)_(ASAP7_75t_\w+)": r"SDFHx\1_\2",
    r"DFFLQNx(\d)_(ASAP7_75t_\w+)": r"SDFLx\1_\2",
}


def read_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


def read_liberty(paths):
    areas = {}
    sequential = set()
    clocks = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            if pin and re.match(r"\s*clock\s*:\s*true", line):
                clocks[cell].add(pin)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell not in areas:
                areas[cell] = float(match.group(1))
            if re.match(r"\s*(ff|latch)\s*\(", line) or "clock_gating_integrated_cell" in line:
                sequential.add(cell)
    return areas, sequential, clocks


def read_lef(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1].lower()
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        names = [match.group(4)]
        if match.group(2) is not None:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            names = [f"{match.group(4)}[{i}]" for i in range(low, high + 1)]
        for name in names:
            ports[name] = match.group(1)
    cells = []
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
    lines = iter(text.splitlines())
    for line in lines:
        match = header.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        body = []
        for inner in lines:
            if inner.strip() == ");":
                break
            body.append(inner)
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*,?\s*$", "\n".join(body), re.M):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = nets.strip("{} ")
            connections[pin] = [net.strip() for net in nets.split(",") if net.strip()]
        cells.append((match.group(1), match.group(2).lstrip("\\"), connections))
    return ports, cells


def read_def_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        sys.exit(f"unit cells: no components in {path}")
    return components


def print_table(caption, header, rows):
    print(f".. list-table:: {caption}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("\n".join(line.rstrip() for line in ("   * - " + "\n     - ".join(row)).splitlines()))


def placed_table(path, name, cells, areas):
    synthesized = {cell_name for _, cell_name, _ in cells}
    counts = defaultdict(int)
    area = defaultdict(float)
    for instance, master in read_def_components(path):
        if master.startswith(PHYSICAL) or master.startswith("fake"):
            continue
        if instance in synthesized:
            origin = "kept from synthesis"
        elif master.startswith("TIE"):
            origin = "tie cells"
        else:
            origin = next((label for pattern, label in ADDED if re.match(pattern, instance)), "other")
        counts[origin] += 1
        area[origin] += areas.get(master, 0.0)
    order = ["kept from synthesis"] + [label for _, label in ADDED] + ["tie cells", "other"]
    rows = [[origin, f"{counts[origin]:,}", f"{area[origin]:,.1f}"] for origin in dict.fromkeys(order) if counts[origin]]
    rows.append(["standard cells", f"{sum(counts.values()):,}", f"{sum(area.values()):,.1f}"])
    print()
    print_table(f"Standard cells of {name}, by origin, generated by scripts/unit_cells.py",
                ["Origin", "Cells", "Cell area um2"], rows)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + "."):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="cells and cell area of the synthesized netlist by unit")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", help="netlist name for the table's caption")
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF of the same netlist")
    parser.add_argument("--def-name", help="layout name for the second table's caption")
    args = parser.parse_args()

    areas, sequential, clocks = read_liberty(args.liberty)
    sizes, lef_pins = read_lef(args.lef)
    ports, cells = read_netlist(args.netlist)

    def scan_area(master):
        for pattern, twin in SCAN_TWIN.items():
            if re.fullmatch(pattern, master):
                return sizes[re.sub(pattern, twin, master)]
        return sizes[master]

    # connectivity
    drivers = {}
    loads = defaultdict(list)
    for index, (master, name, connections) in enumerate(cells):
        if master not in lef_pins or master not in areas:
            sys.exit(f"unit cells: no LEF or Liberty for {master} ({name})")
        for pin, nets in connections.items():
            direction = lef_pins[master].get(pin)
            clock = pin in clocks[master]
            if direction is None:
                sys.exit(f"unit cells: {master} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                else:
                    loads[net].append((index, clock))

    units = [unit for _, unit in UNITS] + [CLOCK_ROOTS, SHARED]
    bit = {unit: 1 << number for number, unit in enumerate(units)}
    clock_bit = 1 << len(units)
    port_bit = clock_bit << 1

    named = {}
    for index, (master, name, _) in enumerate(cells):
        if master in sequential or master.startswith("fake"):
            unit = unit_of(name)
            if unit is None:
                sys.exit(f"unit cells: register {name} is in no unit")
            named[index] = unit

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for index, (master, _, connections) in enumerate(cells):
        for pin, nets in connections.items():
            target = outputs if lef_pins[master][pin] == "output" else inputs
            target[index] += nets

    # a cone stops at registers, macros and ports; step gives a cell's own mask and its neighbours
    def spread(start, memo, step):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in memo:
                continue
            mask, neighbours = step(index)
            pending = [other for other in neighbours if other not in memo]
            if pending and expanded:
                sys.exit(f"unit cells: combinational loop at {cells[index][1]}")
            if pending:
                stack.append((index, True))
                stack.extend((other, False) for other in pending)
                continue
            for other in neighbours:
                mask |= memo[other]
            memo[index] = mask

    # forward: the units of the registers a cell feeds, or a clock pin
    def fed(index):
        mask = 0
        neighbours = []
        for net in outputs[index]:
            if ports.get(net) == "output":
                mask |= port_bit
            for load, clock in loads[net]:
                if load in named:
                    mask |= clock_bit if clock else bit[named[load]]
                else:
                    neighbours.append(load)
        return mask, neighbours

    # backward: the units of the registers that feed it
    def feeding(index):
        mask = 0
        neighbours = []
        for net in inputs[index]:
            driver = drivers.get(net)
            if driver is None:
                mask |= port_bit
            elif driver in named:
                mask |= bit[named[driver]]
            else:
                neighbours.append(driver)
        return mask, neighbours

    forward = {}
    backward = {}

    def single(mask):
        unit_mask = mask & (clock_bit - 1)
        if unit_mask and unit_mask & (unit_mask - 1) == 0:
            return units[unit_mask.bit_length() - 1]
        return None

    # a logic cell belongs to the one unit it feeds, else to the one unit that feeds it
    owner = dict(named)
    for index, (master, _, _) in enumerate(cells):
        if index in owner:
            continue
        spread(index, forward, fed)
        mask = forward[index]
        unit = single(mask)
        if unit is None and mask & clock_bit and not mask & (clock_bit - 1):
            unit = CLOCK_ROOTS
        if unit is None:
            spread(index, backward, feeding)
            unit = single(backward[index]) or SHARED
        owner[index] = unit

    rows = {unit: defaultdict(float) for unit in units}
    macros = defaultdict(float)
    for index, (master, _, connections) in enumerate(cells):
        if master.startswith("fake"):
            macros["cells"] += 1
            macros["area"] += areas[master]
            macros["lef"] += sizes[master]
            continue
        row = rows[owner[index]]
        row["cells"] += 1
        row["area"] += areas[master]
        row["scanned"] += scan_area(master)
        if master in sequential and not master.startswith("ICG"):
            row["flops"] += 1
        elif master.startswith("ICG"):
            row["gates"] += 1
        elif master.startswith("INV"):
            row["inverters"] += 1
            driver = drivers.get(connections["A"][0])
            if driver is not None and cells[driver][0] in sequential:
                row["flop_inverters"] += 1
        else:
            row["logic"] += 1

    total = defaultdict(float)
    for row in rows.values():
        for key, value in row.items():
            total[key] += value

    def figures(row):
        return [f"{row['cells']:,.0f}", f"{row['flops']:,.0f}",
                f"{row['inverters']:,.0f} ({row['flop_inverters']:,.0f})",
                f"{row['logic'] + row['gates']:,.0f}", f"{row['area']:,.1f}", f"{row['scanned']:,.1f}"]

    rows = [[unit] + figures(rows[unit]) for unit in units if rows[unit]["cells"]]
    rows.append(["standard cells"] + figures(total))
    rows.append(["macros", f"{macros['cells']:,.0f}", "", "", "", f"{macros['area']:,.1f}",
                 f"{macros['lef']:,.1f} (outline)"])
    whole = dict(total)
    whole["cells"] += macros["cells"]
    whole["area"] += macros["area"]
    whole["scanned"] += macros["lef"]
    rows.append(["whole netlist"] + figures(defaultdict(float, whole)))
    print_table(f"Cells by unit in {args.name or args.netlist}, generated by scripts/unit_cells.py",
                ["Unit", "Cells", "Flops", "Inverters (at a flop output)", "Other logic and clock gates",
                 "Cell area um2", "Scanned area um2"], rows)

    if args.def_path:
        placed_table(args.def_path, args.def_name or args.def_path, cells, areas)


if __name__ == "__main__":
    main()
