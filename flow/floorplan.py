#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets
UTILIZATION = 0.52
# the specification's goal for the die's area. The outline was frozen with the RTL at the largest
# 2:1 die within it, and the core stays that size whatever the netlist; the floorplan check holds
# the utilization to 1% of the target and reports a miss
DIE_AREA_MAX_UM2 = 36742.0
ASPECT = 2.0
CHANNEL_MIN_UM = 16.0
BUS_BITS = 576
BUS_SPAN_SHARE = 2.0 / 3.0
BAND_DENSITY = 0.5
MACRO_HALO_UM = 2.16

# asap7 grid: rows, sites, pin tracks and the step that keeps macro pins on M4 tracks
ROW_UM = 0.27
SITE_UM = 0.054
M4_OFFSET_UM = 0.012
M4_PITCH_UM = 0.048
M5_OFFSET_UM = 0.012
M5_PITCH_UM = 0.048
MACRO_STEP_X_UM = 0.432
MACRO_STEP_Y_UM = 2.16
CORE_MARGIN_UM = 1.08
SIDE_PIN_TRACKS = 2

# scan twins: the scanned netlist has every plain flop swapped
SCAN_TWIN = {
    r"DFFHQNx(\d)_(ASAP7_75t_\w+)": r"SDFHx\1_\2",
    r"DFFLQNx(\d)_(ASAP7_75t_\w+)": r"SDFLx\1_\2",
}

# bus-band cells a bit: scanned flop, reset gate and port buffer
BAND_CELLS_PER_BIT = ["SDFHx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]

# macro columns west to east; the gap west of each column holds the units named, as wide as
# their share of the registers, and the pin edge faces that logic
COLUMNS = [
    {"north": "seq_bank", "south": None, "orient": "MY", "faces": "grant issuer",
     "units_west": []},
    {"north": "rt0", "south": "rt1", "orient": "MY", "faces": "retransmit tracker and reservation unit",
     "units_west": ["grants", "receiver", "transmitter", "settings"]},
    {"north": "tail_bank", "south": "head_bank", "orient": "MY", "faces": "class windows and queue state",
     "units_west": ["dispatch.u_tracker", "dispatch.u_reservation"]},
    {"north": "desc0", "south": "desc1", "orient": "MY", "faces": "descriptor store",
     "units_west": ["dispatch.g_window", "dispatch.u_queue_state", "dispatch.u_arbiter"]},
    {"north": "desc2", "south": "desc3", "orient": "R0", "faces": "descriptor store",
     "units_west": ["store", "intake"]},
]

# ports by edge; order along each edge is the listed order
WEST_PORTS = ["ctl_in_valid", "ctl_in_flit", "ctl_in_credit",
              "ctl_out_valid", "ctl_out_flit", "ctl_out_credit"]
EAST_PORTS = ["desc_valid", "desc_ready", "desc_data",
              "core_clk", "core_rst_n", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3", "test_mode",
              "tx_valid", "tx_ready", "tx_data"]
WEST_TEST_PORTS = ["scan_en"]
NORTH_EXTRA = ["rx_clk", "rx_rst_n"]
BUS_IN = ["rx_in_data", "rx_in_sideband"]
BUS_OUT = ["rx_out_data", "rx_out_sideband"]
SCAN_PORTS = ["scan_in", "scan_out"]


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap_near(value, step):
    return round(value / step) * step


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path, sizes):
    instances = {}
    ports = {}
    cell = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*[;,]")
    for line in Path(path).read_text().splitlines():
        match = cell.match(line)
        if match and match.group(1) in sizes:
            instances[match.group(2).lstrip("\\")] = match.group(1)
            continue
        match = port.match(line)
        if match:
            width = 1
            if match.group(2) is not None:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1
            ports[match.group(4)] = width
    return instances, ports


def scan_twin(master):
    for pattern, twin in SCAN_TWIN.items():
        if re.fullmatch(pattern, master):
            return re.sub(pattern, twin, master)
    return master


def macro_instances(instances, sizes):
    found = {}
    names = [col[row] for col in COLUMNS for row in ("north", "south") if col[row]]
    for name in names:
        pattern = re.compile(r"(^|[./_])" + re.escape(name) + r"([./]|$)")
        hits = [inst for inst, master in instances.items()
                if pattern.search(inst) and master.startswith("fake")]
        if len(hits) != 1:
            sys.exit(f"floorplan: macro {name} matches {len(hits)} instances")
        found[name] = (hits[0], instances[hits[0]])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist, sizes)
    macros = macro_instances(instances, sizes)

    # areas of the scanned netlist
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for inst, master in instances.items():
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
            continue
        twin = scan_twin(master)
        if twin != master:
            flops += 1
        width, height = sizes[twin]
        cell_area += width * height

    # outline
    core_height = snap_down(math.sqrt(DIE_AREA_MAX_UM2 / ASPECT), 2 * ROW_UM)
    core_width = ASPECT * core_height
    while (core_width + 2 * CORE_MARGIN_UM) * (core_height + 2 * CORE_MARGIN_UM) > DIE_AREA_MAX_UM2:
        core_height -= 2 * ROW_UM
        core_width = ASPECT * core_height
    core = [CORE_MARGIN_UM, CORE_MARGIN_UM, CORE_MARGIN_UM + core_width, CORE_MARGIN_UM + core_height]
    die = [0.0, 0.0, core_width + 2 * CORE_MARGIN_UM, core_height + 2 * CORE_MARGIN_UM]
    utilization = (cell_area + macro_area) / (core_width * core_height)

    # bus pins and bands
    die_mid_x = (die[0] + die[2]) / 2
    pitch_tracks = max(2, math.floor(core_width * BUS_SPAN_SHARE / BUS_BITS / M5_PITCH_UM))
    bus_pitch = pitch_tracks * M5_PITCH_UM
    first_track = round((die_mid_x - (BUS_BITS - 1) / 2 * bus_pitch - M5_OFFSET_UM) / M5_PITCH_UM)
    bus_x0 = M5_OFFSET_UM + first_track * M5_PITCH_UM
    bus_x1 = bus_x0 + (BUS_BITS - 1) * bus_pitch
    band_cell_area = BUS_BITS * sum(sizes[name][0] * sizes[name][1] for name in BAND_CELLS_PER_BIT)
    band_x0 = snap_down(bus_x0 - MACRO_STEP_X_UM * 4, MACRO_STEP_X_UM)
    band_x1 = snap_up(bus_x1 + MACRO_STEP_X_UM * 4, MACRO_STEP_X_UM)
    band_height = snap_up(band_cell_area / BAND_DENSITY / (band_x1 - band_x0), MACRO_STEP_Y_UM)
    north_band = [band_x0, core[3] - band_height, band_x1, core[3]]
    south_band = [band_x0, core[1], band_x1, core[1] + band_height]

    # macro rows stand against the bands, the channel takes what is left
    tall = max(sizes[master][1] for _, master in macros.values())
    north_top = north_band[1] - MACRO_HALO_UM
    south_bottom = south_band[3] + MACRO_HALO_UM
    channel = (north_top - tall) - (south_bottom + tall)
    if channel < CHANNEL_MIN_UM:
        sys.exit(f"floorplan: channel of {channel:.2f} um between macro rows is under {CHANNEL_MIN_UM} um")

    # columns: free width shared out by the logic west of each column, both ends flush
    column_widths = [max(sizes[macros[c[row]][1]][0] for row in ("north", "south") if c[row]) for c in COLUMNS]
    free = core_width - sum(column_widths)
    unit_registers = defaultdict(int)
    prefixes = sorted((unit for c in COLUMNS for unit in c["units_west"]), key=len, reverse=True)
    for inst, master in instances.items():
        if scan_twin(master) == master:
            continue
        unit = next((u for u in prefixes if inst.startswith(u)), None)
        if unit:
            unit_registers[unit] += 1
    for unit in prefixes:
        if unit_registers[unit] == 0:
            sys.exit(f"floorplan: unit {unit} has no registers in the netlist")
    weights = [sum(unit_registers[u] for u in c["units_west"]) for c in COLUMNS[1:]]
    gaps = [0.0] + [free * w / sum(weights) for w in weights]
    placements = []
    x = core[0]
    for column, width, gap in zip(COLUMNS, column_widths, gaps):
        x += gap
        if column is COLUMNS[0]:
            left = snap_up(x, MACRO_STEP_X_UM)
        elif column is COLUMNS[-1]:
            left = snap_down(core[2] - width, MACRO_STEP_X_UM)
        else:
            left = snap_near(x, MACRO_STEP_X_UM)
        for row in ("north", "south"):
            if not column[row]:
                continue
            inst, master = macros[column[row]]
            width_m, height_m = sizes[master]
            if row == "north":
                bottom = snap_down(north_top - height_m, MACRO_STEP_Y_UM)
            else:
                bottom = snap_up(south_bottom, MACRO_STEP_Y_UM)
            placements.append({"name": column[row], "instance": inst, "master": master,
                               "x": round(left, 3), "y": round(bottom, 3),
                               "width": width_m, "height": height_m,
                               "orient": column["orient"], "faces": column["faces"]})
        x += width

    # side pins: control link mid west, descriptors and transmit mid east
    def side_bits(names):
        bits = []
        for name in names:
            width = ports.get(name)
            if width is None:
                sys.exit(f"floorplan: port {name} is not in the netlist")
            bits += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        return bits

    def side_column(bits, centre_y):
        pitch = SIDE_PIN_TRACKS * M4_PITCH_UM
        first = round((centre_y - (len(bits) - 1) / 2 * pitch - M4_OFFSET_UM) / M4_PITCH_UM)
        return [(bit, round(M4_OFFSET_UM + (first + SIDE_PIN_TRACKS * i) * M4_PITCH_UM, 3))
                for i, bit in enumerate(bits)]

    die_mid_y = (die[1] + die[3]) / 2
    west_bits = side_column(side_bits(WEST_PORTS), die_mid_y)
    east_bits = side_column(side_bits(EAST_PORTS), die_mid_y)
    west_low = min(y for _, y in west_bits)
    west_test = [(bit, round(west_low - (4 + i) * SIDE_PIN_TRACKS * M4_PITCH_UM, 3))
                 for i, bit in enumerate(side_bits(WEST_TEST_PORTS))]

    # scan ports start at the outer ends of the side edges; stitching moves them beside their chains
    scan_in = side_bits(["scan_in"])
    scan_out = side_bits(["scan_out"])
    def outer_slots(count):
        upper = snap_near((core[3] + north_top) / 2, M4_PITCH_UM) + M4_OFFSET_UM
        lower = snap_near((core[1] + south_bottom) / 2, M4_PITCH_UM) + M4_OFFSET_UM
        half = count // 2
        step = 4 * M4_PITCH_UM
        return [round(upper - i * step, 3) for i in range(half)] + \
               [round(lower + i * step, 3) for i in range(count - half)]
    west_scan = list(zip(scan_in, outer_slots(len(scan_in))))
    east_scan = list(zip(scan_out, outer_slots(len(scan_out))))

    # bus bits: index k of {sideband, data} at x0 + k pitch on both edges
    north_bits = []
    south_bits = []
    for i in range(BUS_BITS):
        x_bit = round(bus_x0 + i * bus_pitch, 3)
        data = i < 512
        north_bits.append((f"{BUS_IN[0]}[{i}]" if data else f"{BUS_IN[1]}[{i - 512}]", x_bit))
        south_bits.append((f"{BUS_OUT[0]}[{i}]" if data else f"{BUS_OUT[1]}[{i - 512}]", x_bit))
    north_extra = [(name, round(bus_x0 - (4 + 4 * i) * M5_PITCH_UM, 3)) for i, name in enumerate(NORTH_EXTRA)]

    placed_ports = {bit for bit, _ in west_bits + east_bits + west_test + west_scan + east_scan
                    + north_bits + south_bits + north_extra}
    all_bits = set(side_bits(list(ports)))
    missing = sorted(all_bits - placed_ports)
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing[:8]}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    (out / "outline.mk").write_text(
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {MACRO_HALO_UM}\n"
        f"export MACRO_ROWS_HALO_Y = {MACRO_HALO_UM}\n")

    lines = ["# macros west to east, north row then south row"]
    for p in placements:
        lines.append(f"# {p['name']}: pin edge faces the {p['faces']}")
        lines.append(f"set inst [lindex [get_cells -hierarchical {{{p['instance']}}}] 0]")
        lines.append(f"place_macro -macro_name [get_full_name $inst] -location {{{p['x']:.3f} {p['y']:.3f}}} "
                     f"-orientation {p['orient']} -exact")
        lines.append(f"set_macro_halo -macro_name [get_full_name $inst] -halo {{{MACRO_HALO_UM} {MACRO_HALO_UM}}}")
        lines.append("")
    (out / "macros.tcl").write_text("\n".join(lines))

    def pin_lines(bits, layer, edge):
        result = []
        for bit, along in bits:
            if edge in ("west", "east"):
                x = die[0] if edge == "west" else die[2]
                location = f"{x:.3f} {along:.3f}"
                size = "0.240 0.024"
            else:
                y = die[3] if edge == "north" else die[1]
                location = f"{along:.3f} {y:.3f}"
                size = "0.024 0.240"
            result.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{location}}} "
                          f"-pin_size {{{size}}} -force_to_die_boundary")
        return result

    lines = ["# control link, mid west"]
    lines += pin_lines(west_bits, "M4", "west")
    lines += ["", "# scan enable, west below the control link"]
    lines += pin_lines(west_test, "M4", "west")
    lines += ["", "# scan inputs, west ends until stitching moves them beside their chains"]
    lines += pin_lines(west_scan, "M4", "west")
    lines += ["", "# descriptors, core clock, scan clocks and transmit decisions, mid east"]
    lines += pin_lines(east_bits, "M4", "east")
    lines += ["", "# scan outputs, east ends until stitching moves them"]
    lines += pin_lines(east_scan, "M4", "east")
    lines += ["", f"# bus in, north, pitch {bus_pitch:.3f} um"]
    lines += pin_lines(north_extra + north_bits, "M5", "north")
    lines += ["", "# bus out, south, each bit under its input"]
    lines += pin_lines(south_bits, "M5", "south")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    def band_lines(name, box, ports, direction):
        return [
            f"# {name}",
            "set members {}",
            f"foreach port [concat {' '.join(f'[get_ports {{{p}[*]}}]' for p in ports)}] {{",
            f"  lappend members {{*}}[band_flops [[$block findBTerm [get_full_name $port]] getNet] {direction} 4]",
            "}",
            "set members [lsort -unique $members]",
            f"set region [odb::dbRegion_create $block {name}]",
            f"odb::dbBox_create $region [ord::microns_to_dbu {box[0]:.3f}] [ord::microns_to_dbu {box[1]:.3f}] "
            f"[ord::microns_to_dbu {box[2]:.3f}] [ord::microns_to_dbu {box[3]:.3f}]",
            f"set group [odb::dbGroup_create $region {name}]",
            "foreach inst $members {",
            "  $group addInst $inst",
            "}",
            f"utl::info FLW 951 \"{name}: [llength $members] flops\"",
            "",
        ]

    lines = [
        "set block [ord::get_db_block]",
        "",
        "# flops a few gates from a net, forward to their data pins or back from their outputs",
        "proc band_flops { net direction depth } {",
        "  set found {}",
        "  if { $net == \"NULL\" || $depth == 0 } {",
        "    return $found",
        "  }",
        "  foreach iterm [$net getITerms] {",
        "    set inst [$iterm getInst]",
        "    set sequential [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]",
        "    if { $direction == \"forward\" && [$iterm isInputSignal] } {",
        "      if { $sequential } {",
        "        if { [[$iterm getMTerm] getName] == \"D\" } {",
        "          lappend found $inst",
        "        }",
        "        continue",
        "      }",
        "      foreach output [$inst getITerms] {",
        "        if { [$output isOutputSignal] } {",
        "          lappend found {*}[band_flops [$output getNet] forward [expr { $depth - 1 }]]",
        "        }",
        "      }",
        "    } elseif { $direction == \"backward\" && [$iterm isOutputSignal] } {",
        "      if { $sequential } {",
        "        lappend found $inst",
        "        continue",
        "      }",
        "      foreach input [$inst getITerms] {",
        "        if { [$input isInputSignal] } {",
        "          lappend found {*}[band_flops [$input getNet] backward [expr { $depth - 1 }]]",
        "        }",
        "      }",
        "    }",
        "  }",
        "  return $found",
        "}",
        "",
    ]
    lines += band_lines("rx_stage1_band", north_band, BUS_IN, "forward")
    lines += band_lines("rx_stage2_band", south_band, BUS_OUT, "backward")
    (out / "regions.tcl").write_text("\n".join(lines))

    summary = {
        "netlist": str(args.netlist),
        "instances": len(instances),
        "flops": flops,
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization_target": UTILIZATION,
        "utilization": round(utilization, 4),
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "channel_um": round(channel, 3),
        "macro_halo_um": MACRO_HALO_UM,
        "bus_pitch_um": round(bus_pitch, 3),
        "bus_span_um": [round(bus_x0, 3), round(bus_x1, 3)],
        "bands": {"rx_stage1_band": north_band, "rx_stage2_band": south_band},
        "unit_registers": dict(unit_registers),
        "macros": placements,
        "pin_edges": {"west": WEST_PORTS + WEST_TEST_PORTS, "east": EAST_PORTS,
                      "north": BUS_IN + NORTH_EXTRA, "south": BUS_OUT,
                      "west_or_east": SCAN_PORTS},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: {len(instances)} instances, {flops} flops, cells {cell_area:.0f} um2 scanned, "
          f"macros {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um at "
          f"{100 * utilization:.1f}%, channel {channel:.2f} um, bus pitch {bus_pitch:.3f} um")


if __name__ == "__main__":
    main()
