#!/usr/bin/env python3
"""Floorplan and scan check of a placed Kairouan-FBC."""

import argparse
import fnmatch
import re
import sys

# Floorplan targets
ASPECT_RATIO = 6.0
ASPECT_TOLERANCE = 0.01
ROW_HEIGHT_UM = 2.72
UTILIZATION_PCT = 45.0
UTILIZATION_TOLERANCE_PCT = 5.0
LEAST_CHANNEL_UM = 60.0
TRUNK_CHANNEL_UM = 100.0
TRUNK_OFFSET_SHARE = 0.05
LEAST_HALO_UM = 5.0

# Macro row, west to east: role, master, name keyword, orientation
MACRO_ROW = [
    ("host buffer", "sky130_sram_1kbyte_1rw1r_32x256_8", "host", "N"),
    ("pipeline return", "sky130_sram_1kbyte_1rw1r_32x256_8", "pipe", "N"),
    ("pipeline return", "sky130_sram_1kbyte_1rw1r_32x256_8", "pipe", "N"),
    ("combining data", "sky130_sram_1kbyte_1rw1r_32x256_8", "data", "FS"),
    ("combining masks", "sky130_sram_1kbyte_1rw1r_8x1024_8", "mask", "FS"),
    ("combining data", "sky130_sram_1kbyte_1rw1r_32x256_8", "data", "FS"),
    ("display prefetch", "sky130_sram_2kbyte_1rw1r_32x512_8", "disp", "N"),
    ("display prefetch", "sky130_sram_2kbyte_1rw1r_32x512_8", "disp", "N"),
]

# Pin sides: patterns, edge, and the share of the edge they must keep to
PIN_SIDES = [
    (["clk_*", "scan_clk", "rst_*"], "south", (0.45, 0.55)),
    (["pipe_*"], "north", (0.25, 0.75)),
    (["dfi_*"], "south", (1.0 / 3.0, 2.0 / 3.0)),
    (["host_*", "ring_*", "scan_*"], "west", (0.0, 1.0)),
    (["disp_*"], "east", (0.0, 1.0)),
]
SIGNAL_PIN_LAYERS = {"met2", "met3"}
SUPPLY_LAYER = "met5"

# Flow settings and the values they must hold
SETTINGS = {
    "CORE_UTILIZATION": lambda value: float(value) == UTILIZATION_PCT,
    "MIN_ROUTING_LAYER": lambda value: value == "met1",
    "MAX_ROUTING_LAYER": lambda value: value == "met4",
    "SUPPLY_PIN_LAYER": lambda value: value == SUPPLY_LAYER,
    "IO_PLACER_H": lambda value: value in SIGNAL_PIN_LAYERS,
    "IO_PLACER_V": lambda value: value in SIGNAL_PIN_LAYERS,
    "TAP_DISTANCE": lambda value: float(value) <= 15.0,
    "MACRO_PLACE_HALO": lambda value: min(float(word) for word in value.split()) >= LEAST_HALO_UM,
}

# Scan chains
CHAIN_COUNT = 8
CLOCK_ROOTS = {"u_core_clock": "core", "u_mem_clock": "mem", "u_ring_clock": "ring"}
CLOCK_PATH_CELLS = ("buf", "clkbuf", "inv", "clkinv", "dlygate", "clkdlybuf", "sdlclkp")

# Spare cell clusters: count, and the cells of each by kit cell name
SPARE_CLUSTERS = 72
SPARE_MIX = {"inv_2": 2, "nand2_2": 2, "nor2_2": 2, "a21oi_2": 1, "o21ai_2": 1, "mux2_2": 1, "buf_4": 1,
             "dfrtp_2": 2, "conb_1": 2}
SPARE_NAME = re.compile(r"^(spare_(?:south|north|west|east|channel)_\d+)_")

# Farthest Manhattan distance from any point of the logic area to a spare cluster, and the sampling step
SPARE_REACH_UM = 250.0
SPARE_SAMPLE_UM = 10.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            found = re.match(r"\s*set\s+([A-Z_]+)\s+(\{[^}]*\}|\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": {}, "nets": {}, "net_layers": {}}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    read_statement(design, section, statement.strip())
                    statement = ""
    return design


def read_statement(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][name] = {
            "master": words[2],
            "status": placement.group(1) if placement else "UNPLACED",
            "x": int(placement.group(2)) if placement else 0,
            "y": int(placement.group(3)) if placement else 0,
            "orient": placement.group(4) if placement else "N",
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    elif section == "PINS":
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pin = design["pins"].setdefault(name, {"use": "SIGNAL", "layers": set(), "places": []})
        pin["use"] = use.group(1) if use else pin["use"]
        pin["layers"].update(layers)
        if placement:
            pin["places"].append((int(placement.group(2)), int(placement.group(3))))
    elif section == "SPECIALNETS":
        use = re.search(r"\+ USE (\S+)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD \S+) (met\d|li1)", statement))
        design["special_layers"][name] = (use.group(1) if use else "SIGNAL", layers)
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = connections
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", statement))


def check_settings(settings):
    print("checking the flow's settings")
    for key, valid in SETTINGS.items():
        if key not in settings:
            fail(f"setting {key} is missing")
        elif not valid(settings[key]):
            fail(f"setting {key} is {settings[key]}")


def core_box(design):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        x, y = float(row[3]), float(row[4])
        count, step = int(row[7]), float(row[11])
        boxes.append((x, y, x + count * step, y + ROW_HEIGHT_UM * units))
    if not boxes:
        fail("the design has no rows")
        return design["die"]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def instance_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)


def check_outline(design):
    print("checking the outline")
    x_low, y_low, x_high, y_high = design["die"]
    ratio = (x_high - x_low) / (y_high - y_low)
    units = design["units"]
    print(f"die {(x_high - x_low) / units:.2f} by {(y_high - y_low) / units:.2f} um, {ratio:.3f}:1")
    if abs(ratio / ASPECT_RATIO - 1.0) > ASPECT_TOLERANCE:
        fail(f"the die is {ratio:.3f}:1, not {ASPECT_RATIO:.0f}:1")
    row_height = round(ROW_HEIGHT_UM * units)
    for row in design["rows"]:
        x, y, step = int(row[3]), int(row[4]), int(row[11])
        if (x - int(x_low)) % step or (y - int(y_low)) % row_height:
            fail(f"row {row[1]} at ({x}, {y}) is off the die's site grid")


def check_utilization(design, masters, core):
    print("checking utilization")
    units = design["units"]
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF for {component['master']}")
            continue
        if "SPACER" in master["class"] or "decap" in component["master"]:
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilization = 100.0 * area / core_area
    print(f"utilization {utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE_PCT}% of {UTILIZATION_PCT}%")


def check_macros(design, masters, core, settings):
    print("checking the macro row")
    units = design["units"]
    macros = [(name, component) for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    macros.sort(key=lambda item: item[1]["x"])
    if len(macros) != len(MACRO_ROW):
        fail(f"{len(macros)} macros, the row has {len(MACRO_ROW)}")
        return []
    boxes = []
    core_middle = (core[1] + core[3]) / 2.0
    for (name, component), (role, master, keyword, orient) in zip(macros, MACRO_ROW):
        if component["master"] != master or keyword not in name:
            fail(f"{name} stands where the row has a {role} macro")
        if component["orient"] != orient:
            fail(f"{name} is turned {component['orient']}, the {role} macro wants {orient}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"{name} is {component['status']}, not fixed")
        box = instance_box(component, masters, units)
        if abs((box[1] + box[3]) / 2.0 - core_middle) > 0.05 * (core[3] - core[1]):
            fail(f"{name} is off the middle of the core height")
        least_halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0]) * units
        if component["halo"] is None or min(component["halo"]) < max(least_halo, LEAST_HALO_UM * units):
            fail(f"{name} has no halo of {LEAST_HALO_UM} um or the flow's own")
        boxes.append((name, box, component["halo"] or [0, 0, 0, 0]))
    channels = []
    for (west, west_box, _), (east, east_box, _) in zip(boxes, boxes[1:]):
        width = (east_box[0] - west_box[2]) / units
        channels.append(((west_box[2] + east_box[0]) / 2.0, width))
        if width < LEAST_CHANNEL_UM:
            fail(f"the channel between {west} and {east} is {width:.1f} um")
    die_middle = (design["die"][0] + design["die"][2]) / 2.0
    die_width = design["die"][2] - design["die"][0]
    trunks = [centre for centre, width in channels
              if width >= TRUNK_CHANNEL_UM and abs(centre - die_middle) <= TRUNK_OFFSET_SHARE * die_width]
    if not trunks:
        fail(f"no channel of {TRUNK_CHANNEL_UM} um lies near the middle of the die")
    return boxes


def check_keep_outs(design, masters, boxes):
    print("checking the halos")
    units = design["units"]
    keep_outs = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]) for _, box, halo in boxes]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        box = instance_box(component, masters, units)
        x = (box[0] + box[2]) / 2.0
        y = (box[1] + box[3]) / 2.0
        for keep_out in keep_outs:
            if keep_out[0] < x < keep_out[2] and keep_out[1] < y < keep_out[3]:
                fail(f"cell {name} lies in a macro halo")
                break


def check_pins(design):
    print("checking the pins")
    x_low, y_low, x_high, y_high = design["die"]
    width = x_high - x_low
    height = y_high - y_low
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SUPPLY_LAYER}:
                fail(f"supply pin {name} is on {sorted(pin['layers'])}")
            continue
        if not pin["layers"] <= SIGNAL_PIN_LAYERS:
            fail(f"pin {name} is on {sorted(pin['layers'])}")
        bare = re.sub(r"\[\d+\]$", "", name)
        for patterns, edge, (low, high) in PIN_SIDES:
            if any(fnmatch.fnmatch(bare, pattern) for pattern in patterns):
                break
        else:
            fail(f"pin {name} belongs to no interface")
            continue
        for x, y in pin["places"]:
            on_edge = {"south": y - y_low, "north": y_high - y, "west": x - x_low, "east": x_high - x}
            share = (x - x_low) / width if edge in ("south", "north") else (y - y_low) / height
            if min(on_edge, key=on_edge.get) != edge or not low <= share <= high:
                fail(f"pin {name} is not on the {edge} edge between {low:.2f} and {high:.2f} of it")


def check_layers(design):
    print("checking the layers")
    for name, (use, layers) in design["special_layers"].items():
        if use not in ("POWER", "GROUND") and SUPPLY_LAYER in layers:
            fail(f"special net {name} uses {SUPPLY_LAYER}")
    for name, layers in design["net_layers"].items():
        if layers - {"li1", "met1", "met2", "met3", "met4"}:
            fail(f"signal net {name} is routed on {sorted(layers)}")


def check_chains(design, masters):
    """Check the chains and return the nets that they run through."""
    print("checking the scan chains")
    driver = {}
    driven = {}
    pin_net = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            component = design["components"].get(instance)
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                continue
            pin_net[(instance, pin)] = net
            if component and pin in masters.get(component["master"], {}).get("outputs", ()):
                driver[net] = (instance, pin)
                driven[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    scan_flops = [instance for (instance, pin) in pin_net if pin == "SCD"]
    chain_nets = set()
    if not scan_flops:
        fail("the design has no scan flops")
        return chain_nets
    heads = sorted(net for net, source in driver.items() if source[0] == "PIN")
    if not any(scan_sinks(design, loads, driven, head) for head in heads):
        print(f"{len(scan_flops)} scan flops, chains not stitched yet")
        return chain_nets
    if len(heads) != CHAIN_COUNT:
        fail(f"{len(heads)} chains start at scan_in, {CHAIN_COUNT} are planned")
    chained = 0
    for head in heads:
        domains = set()
        length = 0
        sinks = scan_sinks(design, loads, driven, head, chain_nets)
        flop = None
        while len(sinks) == 1 and length <= len(scan_flops):
            flop = sinks[0]
            length += 1
            domains.add(clock_domain(design, driver, pin_net, pin_net.get((flop, "CLK"))))
            sinks = scan_sinks(design, loads, driven, driven.get((flop, "Q")), chain_nets)
        if flop and "stage1" in flop:
            fail(f"chain from {driver[head][1]} ends on the synchronizer stage {flop}")
        if len(sinks) > 1:
            fail(f"chain from {driver[head][1]} forks after {length} flops")
        chained += length
        print(f"chain from {driver[head][1]}: {length} flops in {sorted(map(str, domains))}")
        if len(domains) != 1 or None in domains:
            fail(f"chain from {driver[head][1]} crosses domains {sorted(map(str, domains))}")
    if chained != len(scan_flops):
        fail(f"the chains hold {chained} of {len(scan_flops)} scan flops")
    return chain_nets


def scan_sinks(design, loads, driven, net, walked=None):
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        if walked is not None and current is not None:
            walked.add(current)
        for instance, pin in loads.get(current, []):
            master = design["components"][instance]["master"].replace("sky130_fd_sc_hd__", "")
            if pin == "SCD":
                sinks.append(instance)
            elif master.startswith(("buf", "clkbuf", "dlygate")) and pin == "A":
                pending.append(driven.get((instance, "X")))
    return sinks


def clock_domain(design, driver, pin_net, net):
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        instance = source[0]
        for root, domain in CLOCK_ROOTS.items():
            if instance.startswith(root + "."):
                return domain
        master = design["components"][instance]["master"].replace("sky130_fd_sc_hd__", "")
        if master.startswith("sdlclkp"):
            net = pin_net.get((instance, "CLK"))
            continue
        if not master.startswith(CLOCK_PATH_CELLS):
            return None
        net = pin_net.get((instance, "CLK" if master.startswith("sdlclkp") else "A"))
    return None


def check_spares(design, masters, chain_nets, core, macro_boxes):
    print("checking the spare cells")
    clusters = {}
    for name, component in design["components"].items():
        found = SPARE_NAME.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append(name)
    spares = sum(len(members) for members in clusters.values())
    print(f"{spares} spare cells in {len(clusters)} clusters")
    if len(clusters) != SPARE_CLUSTERS:
        fail(f"{len(clusters)} spare clusters, {SPARE_CLUSTERS} are planned")
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, []).append((pin, net))
    for cluster, members in sorted(clusters.items()):
        mix = {}
        tie_nets = set()
        for name in members:
            cell = design["components"][name]["master"].replace("sky130_fd_sc_hd__", "")
            mix[cell] = mix.get(cell, 0) + 1
            if cell.startswith("conb"):
                tie_nets.add(dict(pins_of.get(name, [])).get("LO"))
        if mix != SPARE_MIX:
            fail(f"spare cluster {cluster} holds {sorted(mix.items())}, not the planned mix")
        for name in sorted(members):
            component = design["components"][name]
            if component["status"] not in ("FIXED", "FIRM"):
                fail(f"spare cell {name} is {component['status']}, not fixed")
            for pin, net in pins_of.get(name, []):
                if net in chain_nets:
                    fail(f"spare cell {name} is on the scan chain net {net}")
                if pin not in ("LO", "HI", "X", "Y", "Q") and net not in tie_nets:
                    fail(f"spare cell {name} input {pin} is not tied to its cluster's tie cells")

    # Sample the logic area, the core outside the macros and their halos, and find the farthest point
    units = design["units"]
    centres = []
    for members in clusters.values():
        boxes = [instance_box(design["components"][name], masters, units) for name in members]
        centres.append((sum((box[0] + box[2]) / 2.0 for box in boxes) / len(boxes),
                        sum((box[1] + box[3]) / 2.0 for box in boxes) / len(boxes)))
    if not centres:
        return
    step = SPARE_SAMPLE_UM * units
    farthest = (0.0, None)
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macro_boxes):
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
            x += step
        y += step
    if farthest[1] is not None:
        print(f"farthest point of the logic area from a spare cluster: {farthest[0] / units:.1f} um at "
              f"({farthest[1][0] / units:.1f}, {farthest[1][1] / units:.1f}) um")
        if farthest[0] > SPARE_REACH_UM * units:
            fail(f"the point ({farthest[1][0] / units:.1f}, {farthest[1][1] / units:.1f}) um is "
                 f"{farthest[0] / units:.1f} um from the nearest spare cluster, over {SPARE_REACH_UM:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    print(f"reading {arguments.def_file}")
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    if "die" not in design or "units" not in design:
        fail("the DEF has no die area or units")
    else:
        check_settings(settings)
        check_outline(design)
        core = core_box(design)
        check_utilization(design, masters, core)
        boxes = check_macros(design, masters, core, settings)
        check_keep_outs(design, masters, boxes)
        check_pins(design)
        check_layers(design)
        chain_nets = check_chains(design, masters)
        check_spares(design, masters, chain_nets, core,
                     [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
                      for _, box, halo in boxes])

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
