#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.65
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = "M7"
CHAINS = 16
CHAINS_PER_GROUP = {0: 4, 1: 4, 2: 4, 3: 4}
CORE_CHAIN_SPREAD = 0.10
MACRO_ORIENTS = {"R0", "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^DLLx")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement += words
            if statement[-1] == ";":
                yield statement
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": defaultdict(set)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = [numbers[0], numbers[1], numbers[2], numbers[3]]
            elif line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    design["die"] = [v / dbu for v in design["die"]]

    for words in def_statements(path, "COMPONENTS"):
        name = unescape(words[1])
        master = words[2]
        location = None
        orient = None
        status = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                location = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
                orient = DEF_ORIENTS.get(words[i + 5], words[i + 5])
        design["components"][name] = {"master": master, "status": status,
                                      "location": location, "orient": orient}

    for words in def_statements(path, "PINS"):
        name = unescape(words[1])
        pin = {"net": None, "layer": None, "location": None, "direction": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[i + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
        design["pins"][name] = pin

    for words in def_statements(path, "NETS"):
        name = unescape(words[1])
        terms = []
        i = 2
        while i < len(words) and words[i] == "(":
            terms.append((unescape(words[i + 1]), unescape(words[i + 2])))
            i += 4
        use = "SIGNAL"
        for j in range(i, len(words)):
            if words[j] == "USE":
                use = words[j + 1]
            elif words[j] in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                design["routed_layers"][use].add(words[j + 1])
        design["nets"][name] = terms

    design["groups"] = {}
    for words in def_statements(path, "GROUPS"):
        members = []
        for word in words[2:]:
            if word in ("+", ";"):
                break
            members.append(unescape(word))
        design["groups"][unescape(words[1])] = members
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def clock_sources(design, directions, net, cache, drivers):
    if net in cache:
        return cache[net]
    cache[net] = set()
    sources = set()
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                sources.add(pin)
            continue
    for component, pin in drivers.get(net, []):
        master = design["components"][component]["master"]
        if master.startswith("ICG"):
            inputs = ["CLK"]
        elif SEQUENTIAL.match(master):
            inputs = []
        else:
            inputs = [p for p, d in directions[master].items() if d == "INPUT"]
        for input_pin in inputs:
            input_net = design["pin_net"].get((component, input_pin))
            if input_net:
                sources |= clock_sources(design, directions, input_net, cache, drivers)
    cache[net] = sources
    return sources


def summarize(def_path, lef_paths, config_path, floorplan_path):
    sizes, directions = read_lef(lef_paths)
    design = read_def(def_path)
    settings = read_settings(config_path)
    floorplan_path = Path(floorplan_path)
    if floorplan_path.is_dir():
        floorplan_path = floorplan_path / "floorplan.json"
    plan = json.loads(floorplan_path.read_text())

    pin_net = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            pin_net[(component, pin)] = net
            master = design["components"][component]["master"]
            if directions[master].get(pin) == "OUTPUT":
                drivers[net].append((component, pin))
            else:
                loads[net].append((component, pin))
    design["pin_net"] = pin_net

    # cells and macros
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    macros = []
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        if component["master"].startswith("fake"):
            macro_area += width * height
            macros.append({"instance": name, "master": component["master"], "location": component["location"],
                           "orient": component["orient"], "status": component["status"],
                           "size": [width, height]})
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += width * height
            if component["location"]:
                cells.append((name, component["location"], width, height))

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = plan["macro_halo_um"]
    in_keepout = []
    for macro in macros:
        x0, y0 = macro["location"]
        box = [x0 - halo, y0 - halo, x0 + macro["size"][0] + halo, y0 + macro["size"][1] + halo]
        for name, (x, y), width, height in cells:
            if x < box[2] - 0.001 and x + width > box[0] + 0.001 and y < box[3] - 0.001 and y + height > box[1] + 0.001:
                in_keepout.append(name)

    # pins
    die = design["die"]
    pins = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            pins[name] = {"edge": None, "layer": pin["layer"], "along": None}
            continue
        x, y = pin["location"]
        if abs(x - die[0]) < 0.5:
            edge, along = "west", y
        elif abs(x - die[2]) < 0.5:
            edge, along = "east", y
        elif abs(y - die[3]) < 0.5:
            edge, along = "north", x
        elif abs(y - die[1]) < 0.5:
            edge, along = "south", x
        else:
            edge, along = None, None
        pins[name] = {"edge": edge, "layer": pin["layer"], "along": along}

    # chains, traced from each scan input through buffers and lockup latches
    cache = {}
    elements = {}
    for name, component in design["components"].items():
        master = component["master"]
        if SCAN_FLOP.match(master) or LOCKUP.match(master):
            net = pin_net.get((name, "CLK"))
            sources = clock_sources(design, directions, net, cache, drivers) if net else set()
            groups = sorted(int(s[-1]) for s in sources if re.fullmatch(r"scan_clk\d", s))
            domains = sorted(s for s in sources if s in ("core_clk", "rx_clk"))
            elements[name] = {"kind": "lockup" if LOCKUP.match(master) else "flop",
                              "group": groups[0] if len(groups) == 1 else None,
                              "domain": domains[0] if len(domains) == 1 else None,
                              "location": component["location"]}

    def successors(net, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for component, pin in loads.get(net, []):
            master = design["components"][component]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(component)
            elif LOCKUP.match(master) and pin == "D":
                found.append(component)
            elif PASS_THROUGH.match(master) or INVERTER.match(master):
                for out_pin, direction in directions[master].items():
                    if direction == "OUTPUT" and (component, out_pin) in pin_net:
                        found += successors(pin_net[(component, out_pin)], seen)
        return found

    def reaches_port(net, seen):
        if net in seen:
            return None
        seen.add(net)
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and pin.startswith("scan_out"):
                return pin
        for component, pin in loads.get(net, []):
            master = design["components"][component]["master"]
            if PASS_THROUGH.match(master) or INVERTER.match(master):
                for out_pin, direction in directions[master].items():
                    if direction == "OUTPUT" and (component, out_pin) in pin_net:
                        port = reaches_port(pin_net[(component, out_pin)], seen)
                        if port:
                            return port
        return None

    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        members = []
        end = None
        problem = None
        while net is not None:
            following = successors(net, set())
            port_out = reaches_port(net, set())
            if port_out and not following:
                end = port_out
                break
            if len(following) != 1:
                problem = f"{len(following)} scan successors after {members[-1] if members else port}"
                break
            element = following[0]
            if element in members:
                problem = f"loop at {element}"
                break
            members.append(element)
            master = design["components"][element]["master"]
            out_pin = "Q" if LOCKUP.match(master) else "QN"
            net = pin_net.get((element, out_pin))
        chains.append({"scan_in": port, "scan_out": end, "problem": problem,
                       "elements": [{"instance": m, **{k: elements[m][k] for k in ("kind", "group", "domain")}}
                                    for m in members]})

    # bus flops inside their bands
    band_members = {}
    for band, box in plan["bands"].items():
        members = [name for name in design["groups"].get(band, [])
                   if SCAN_FLOP.match(design["components"][name]["master"])]
        outside = []
        for name in members:
            x, y = design["components"][name]["location"]
            width, height = sizes[design["components"][name]["master"]]
            if x < box[0] - 0.001 or y < box[1] - 0.001 or x + width > box[2] + 0.001 or y + height > box[3] + 0.001:
                outside.append(name)
        band_members[band] = {"count": len(members), "outside": outside[:5], "outside_count": len(outside)}

    return {
        "def": str(def_path),
        "settings": {key: settings.get(key) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PLACE_DENSITY")},
        "floorplan": plan,
        "die": die,
        "core_area_um2": core_area,
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "macros": macros,
        "bands": band_members,
        "cells_in_keepout": in_keepout[:20],
        "cells_in_keepout_count": len(in_keepout),
        "pins": pins,
        "signal_layers": sorted(design["routed_layers"].get("SIGNAL", set())
                                | design["routed_layers"].get("CLOCK", set())),
        "scan_elements": {name: {"kind": e["kind"], "group": e["group"], "domain": e["domain"]}
                          for name, e in elements.items()},
        "chains": chains,
    }


def check(summary):
    failures = []
    notes = []
    plan = summary["floorplan"]

    # outline and utilization
    die = summary["die"]
    core = plan["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(("floorplan_outline", f"core aspect {aspect:.3f}, not {ASPECT}"))
    if abs(plan["utilization"] - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(("floorplan_utilization", f"starting utilization {plan['utilization']:.3f}, "
                         f"not {UTILIZATION} +- {UTILIZATION_TOLERANCE}"))
    placed = (summary["cell_area_um2"] + summary["macro_area_um2"]) / summary["core_area_um2"]
    notes.append(f"utilization {plan['utilization']:.3f} from the netlist, {placed:.3f} placed")
    if placed > PLACED_UTILIZATION_MAX:
        failures.append(("floorplan_utilization", f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_MAX}"))

    # macros as planned, facing their logic, keep-outs clear
    planned = {m["instance"]: m for m in plan["macros"]}
    if len(summary["macros"]) != len(planned):
        failures.append(("floorplan_macros", f"{len(summary['macros'])} macros, the plan has {len(planned)}"))
    for macro in summary["macros"]:
        want = planned.get(macro["instance"])
        if want is None:
            failures.append(("floorplan_macros", f"macro {macro['instance']} is not in the plan"))
            continue
        if macro["orient"] not in MACRO_ORIENTS or macro["orient"] != want["orient"]:
            failures.append(("floorplan_macros",
                             f"macro {macro['instance']} stands in {macro['orient']}, the plan has {want['orient']}"))
        if macro["status"] != "FIXED":
            failures.append(("floorplan_macros", f"macro {macro['instance']} is {macro['status']}, not FIXED"))
        location = macro["location"]
        if location is None or abs(location[0] - want["x"]) > 0.001 or abs(location[1] - want["y"]) > 0.001:
            failures.append(("floorplan_macros",
                             f"macro {macro['instance']} at {location}, the plan has {want['x']}, {want['y']}"))
    if summary["cells_in_keepout_count"]:
        failures.append(("floorplan_keepout",
                         f"{summary['cells_in_keepout_count']} cells in macro keep-outs, such as {summary['cells_in_keepout'][:3]}"))

    # pins on their edges, bus bits aligned, no pin above the top signal layer
    top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    edges = plan["pin_edges"]
    for name, pin in summary["pins"].items():
        base = name.split("[")[0]
        if pin["edge"] is None:
            failures.append(("floorplan_pins", f"pin {name} is not on an edge"))
            continue
        allowed = [edge for edge, ports in edges.items() if base in ports]
        sides = {"west_or_east": ("west", "east")}
        if not any(pin["edge"] == edge or pin["edge"] in sides.get(edge, ()) for edge in allowed):
            failures.append(("floorplan_pins", f"pin {name} on the {pin['edge']} edge, planned {allowed}"))
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top:
            failures.append(("floorplan_pins", f"pin {name} on {pin['layer']}, above {TOP_SIGNAL_LAYER}"))
    for bit in range(512):
        north = summary["pins"].get(f"rx_in_data[{bit}]")
        south = summary["pins"].get(f"rx_out_data[{bit}]")
        if north and south and north["along"] != south["along"]:
            failures.append(("floorplan_pins", f"rx_in_data[{bit}] and rx_out_data[{bit}] are not at one x"))
            break

    # bus flops held in their bands
    for band, members in summary["bands"].items():
        if members["count"] != 576:
            failures.append(("floorplan_bands", f"{band} holds {members['count']} flops, not 576"))
        if members["outside_count"]:
            failures.append(("floorplan_bands",
                             f"{members['outside_count']} flops of {band} lie outside it, such as {members['outside'][:2]}"))

    # routing layers
    settings = summary["settings"]
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        failures.append(("floorplan_layers",
                         f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}"))
    for layer in summary["signal_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            failures.append(("floorplan_layers", f"signal wires on {layer}"))

    # scan chains
    chains = summary["chains"]
    elements = summary["scan_elements"]
    if not chains or all(not chain["elements"] for chain in chains):
        notes.append("scan chains not stitched yet")
        return failures, notes
    if len(chains) != CHAINS:
        failures.append(("floorplan_chains", f"{len(chains)} chains, not {CHAINS}"))
    chained = set()
    homes = defaultdict(int)
    core_lengths = []
    for index, chain in enumerate(chains):
        label = chain["scan_in"]
        if chain["problem"]:
            failures.append(("floorplan_chains", f"chain {label}: {chain['problem']}"))
        if chain["scan_out"] != f"scan_out[{index}]":
            failures.append(("floorplan_chains", f"chain {label} ends at {chain['scan_out']}"))
        members = chain["elements"]
        flops = [m for m in members if m["kind"] == "flop"]
        if not flops:
            failures.append(("floorplan_chains", f"chain {label} is empty"))
            continue
        domains = {m["domain"] for m in flops}
        if len(domains) != 1 or None in domains:
            failures.append(("floorplan_chains", f"chain {label} spans clock domains {sorted(map(str, domains))}"))
        domain = flops[0]["domain"]
        homes[flops[0]["group"]] += 1
        if domain == "core_clk":
            core_lengths.append(len(flops))
        previous = None
        latched = False
        for position, member in enumerate(members):
            chained.add(member["instance"])
            if member["kind"] == "lockup":
                latched = True
                following = members[position + 1] if position + 1 < len(members) else None
                if previous is None or following is None or following["kind"] != "flop":
                    failures.append(("floorplan_chains",
                                     f"chain {label}: lockup latch {member['instance']} out of place"))
                elif member["group"] != previous["group"] or following["group"] == previous["group"]:
                    failures.append(("floorplan_chains",
                                     f"chain {label}: lockup latch {member['instance']} not on the launching clock of a group step"))
                continue
            if previous is not None and previous["group"] != member["group"] and not latched:
                failures.append(("floorplan_chains", f"chain {label}: step from group {previous['group']} to {member['group']} "
                                f"without a lockup latch at {member['instance']}"))
            if previous is not None and {previous["group"], member["group"]} == {0, 3}:
                failures.append(("floorplan_chains",
                                 f"chain {label}: step between groups 0 and 3 at {member['instance']}"))
            if previous is not None and previous["group"] == member["group"] and latched:
                failures.append(("floorplan_chains",
                                 f"chain {label}: lockup latch inside group {member['group']} at {member['instance']}"))
            previous = member
            latched = False
        if domain == "rx_clk" and flops[0]["group"] != 3:
            failures.append(("floorplan_chains", f"chain {label} holds rx_clk flops outside group 3"))
    for group, count in CHAINS_PER_GROUP.items():
        if homes.get(group, 0) != count:
            failures.append(("floorplan_chain_groups",
                             f"group {group} starts {homes.get(group, 0)} chains, not {count}"))
    if core_lengths:
        spread = (max(core_lengths) - min(core_lengths)) / min(core_lengths)
        notes.append(f"core chains {min(core_lengths)} to {max(core_lengths)} flops, rx chains "
                     f"{[len(c['elements']) for c in chains if c['elements'] and c['elements'][0]['domain'] == 'rx_clk']}")
        if spread > CORE_CHAIN_SPREAD:
            failures.append(("floorplan_chain_lengths", f"core chains differ by {100 * spread:.1f}% in length"))
    unchained = [name for name, e in elements.items() if e["kind"] == "flop" and name not in chained]
    if unchained:
        failures.append(("floorplan_chains", f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}"))
    rx_unchained = [n for n, e in elements.items() if e["domain"] == "rx_clk" and n not in chained]
    if rx_unchained:
        failures.append(("floorplan_chains", f"{len(rx_unchained)} rx_clk flops on no rx chain"))
    return failures, notes


def read_pending(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--floorplan")
    parser.add_argument("--summary", help="check a summary written before instead of a layout")
    parser.add_argument("--write-summary")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"),
                        help="open items; a floorplan_ key there turns its failures into notes")
    args = parser.parse_args()

    if args.summary:
        summary = json.loads(Path(args.summary).read_text())
    else:
        summary = summarize(args.def_path, args.lef, args.config, args.floorplan)
        if args.write_summary:
            Path(args.write_summary).write_text(json.dumps(summary, indent=1) + "\n")

    failures, notes = check(summary)
    pending = read_pending(args.pending)
    for note in notes:
        print(f"note: {note}")
    failed = 0
    for key, failure in failures:
        if key in pending:
            print(f"pending {key}: {failure}")
        else:
            print(f"FAIL {key}: {failure}")
            failed += 1

    # an open item under which nothing fails must go
    for key in pending:
        if key not in {k for k, _ in failures}:
            print(f"FAIL {key}: listed as open, but passes")
            failed += 1
    held = sum(1 for key, _ in failures if key in pending)
    print(f"floorplan check: {'failed' if failed else 'passed'} ({failed} failures, {held} pending)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
