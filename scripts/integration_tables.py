#!/usr/bin/env python3
"""Tables of the integration notes from a routed DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CHAIN_COUNT, read_def  # noqa: E402

# Interfaces in the order of the integration notes, by port name
INTERFACES = [
    ("Pipeline write", re.compile(r"^pipe_wr_")),
    ("Pipeline read", re.compile(r"^pipe_(rd|rdata)")),
    ("Host", re.compile(r"^host_")),
    ("Display", re.compile(r"^disp_")),
    ("PHY", re.compile(r"^dfi_")),
    ("Register ring", re.compile(r"^ring_")),
    ("Clock and reset", re.compile(r"^(clk_|rst_|scan_clk$)")),
    ("Test", re.compile(r"^scan_")),
]

# Run that the caption of every table names, set from the command line
RUN = ""

# Cells that a chain or a clock may pass on its way, and whether they invert
PASSING = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp)_\d+$")
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

# Clock roots inside the block, by instance name
DOMAINS = [("u_core_clock.", "clk_core"), ("u_mem_clock.", "clk_mem"), ("u_ring_clock.", "clk_ring")]


def fail(message):
    print(f"integration_tables: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"integration_tables: {message}", file=sys.stderr)


# Pins

def read_pins(path):
    """Return the database units, the die box and every pin with its shapes."""
    units = None
    die = None
    pins = []
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            pins.append(parse_pin(statement))
            statement = []
    if units is None or die is None or not pins:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    return units, die, pins


def parse_pin(words):
    """Turn one PINS statement into a name, direction and absolute shapes."""
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
    shapes = []
    port = []
    for i, word in enumerate(words):
        if word == "LAYER":
            box = [int(words[i + j]) for j in (3, 4, 7, 8)]
            port.append((words[i + 1], box))
        elif word in ("PLACED", "FIXED"):
            x, y = int(words[i + 2]), int(words[i + 3])
            if words[i + 5] != "N":
                fail(f"pin {name} is placed in orientation {words[i + 5]}, which this script does not turn")
            for layer, box in port:
                shapes.append((layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]))
            port = []
    if not shapes:
        fail(f"pin {name} is not placed")
    return name, direction, shapes


def edge_of(box, die):
    """Name the die edge that a shape touches."""
    left, bottom, right, top = die
    if box[1] <= bottom:
        return "south"
    if box[3] >= top:
        return "north"
    if box[0] <= left:
        return "west"
    if box[2] >= right:
        return "east"
    return "inside"


def interface_of(name):
    for title, pattern in INTERFACES:
        if pattern.match(name):
            return title
    fail(f"port {name} belongs to no interface")


def bit_key(name):
    """Sort bus bits by name and then by index."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def um(value, units):
    return f"{value / units:.3f}"


def signal_rows(pins, die):
    """One row per signal pin: interface, name, direction, edge, layer and position along the edge."""
    rows = []
    for name, direction, shapes in pins:
        if len(shapes) != 1:
            continue
        layer, box = shapes[0]
        edge = edge_of(box, die)
        if edge in ("north", "south"):
            position = (box[0] + box[2]) / 2
        else:
            position = (box[1] + box[3]) / 2
        rows.append((interface_of(name), name, direction.lower(), edge, layer, position))
    return rows


def bus_rows(rows, units):
    """Fold the bits of each bus into one row with its span."""
    buses = {}
    for interface, name, direction, edge, layer, position in rows:
        buses.setdefault((interface, bit_key(name)[0]), []).append((bit_key(name)[1], direction, edge, layer, position))
    folded = []
    for (interface, base), bits in buses.items():
        indices = [bit for bit, *_ in bits]
        label = base if indices == [-1] else f"{base}[{max(indices)}:{min(indices)}]"
        positions = [position for *_, position in bits]
        edges = sorted({edge for _, _, edge, _, _ in bits})
        layers = sorted({layer for _, _, _, layer, _ in bits})
        folded.append((interface, label, bits[0][1], " and ".join(edges), " and ".join(layers),
                       um(min(positions), units), um(max(positions), units)))
    return folded


def strap_rows(pins, die, units):
    """One row per supply net: layer, width, strap count, first and last centre, and pitch."""
    width = die[2] - die[0]
    rows = []
    for name, direction, shapes in pins:
        if len(shapes) == 1:
            continue
        straps = sorted({(layer, box[1], box[3]) for layer, box in shapes if box[2] - box[0] == width})
        if not straps:
            fail(f"supply pin {name} has no strap across the whole die")
        layers = {layer for layer, _, _ in straps}
        heights = {top - bottom for _, bottom, top in straps}
        centres = [(bottom + top) / 2 for _, bottom, top in straps]
        pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(heights) != 1 or len(pitches) > 1:
            fail(f"supply pin {name} has straps of several layers, widths or pitches")
        rows.append((name, layers.pop(), um(heights.pop(), units), str(len(straps)),
                     um(centres[0], units), um(centres[-1], units),
                     um(pitches.pop(), units) if pitches else "n/a"))
    return rows


# Scan chains

def chain_rows(masters, nets):
    """One row per chain: index, clock domain, length, end-to-end inversion, first and last flop."""
    net_of = {}
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst != "PIN" and pin in ("X", "Y", "Q", "GCLK"):
                driver_of[net] = (inst, pin)

    # Find the net into the scan_out gate of a chain, through the buffers in front of the port
    def end_net(index):
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        while net in driver_of:
            inst = driver_of[net][0]
            if "and2" in masters[inst]:
                return net_of.get((inst, "A"))
            net = net_of.get((inst, "A"))
        fail(f"scan_out[{index}] is not driven by an and2 gate")

    # Follow a net through passing cells to the scan inputs and the chain's end that it reaches
    def reach(net, end):
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current == end:
                found.append((None, inverted))
            for inst, pin in nets.get(current, []):
                master = masters.get(inst, "")
                if pin == "SCD":
                    found.append((inst, inverted))
                elif pin == "A" and PASSING.match(master):
                    output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTING.match(master))))
        return found

    # Walk a clock pin back to the controller or mux that roots its tree, through register clock gates too
    def domain_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                break
            for prefix, clock in DOMAINS:
                if driver[0].startswith(prefix):
                    return clock
            net = net_of.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        fail(f"no clock root found above {inst}")

    rows = []
    for index in range(CHAIN_COUNT):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            fail(f"scan_in[{index}] is not connected")
        end = end_net(index)
        order = []
        inversion = 0
        while True:
            found = reach(net, end)
            flops = [entry for entry in found if entry[0] is not None]
            ends = [entry for entry in found if entry[0] is None]
            if ends and not flops:
                inversion ^= ends[0][1]
                break
            if len(flops) != 1 or ends:
                fail(f"chain {index} breaks after {len(order)} flops at net {net}")
            inst, inverted = flops[0]
            inversion ^= inverted
            order.append(inst)
            net = net_of.get((inst, "Q"))
        domains = {domain_of(inst) for inst in order}
        if len(domains) != 1:
            fail(f"chain {index} spans the domains {sorted(domains)}")
        rows.append((str(index), domains.pop(), f"{len(order):,}", "yes" if inversion else "no",
                     order[0].replace("\\", ""), order[-1].replace("\\", "")))
        say(f"chain {index}: {len(order)} flops")
    return rows


# Output

def csv_table(title, header, rows, widths):
    """Write a reStructuredText csv-table, its caption naming the run."""
    if RUN:
        title = f"{title} ({RUN})"
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{word}"' for word in header),
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in rows:
        lines.append("   " + ", ".join(f'"{cell}"' for cell in row))
    lines.append("")
    return lines


def pin_tables(def_path):
    say(f"reading the pins of {def_path}")
    units, die, pins = read_pins(def_path)
    rows = signal_rows(pins, die)
    inside = [name for _, name, _, edge, _, _ in rows if edge == "inside"]
    if inside:
        fail(f"{len(inside)} pins lie off the die edge, the first {inside[0]}")
    rank = {title: index for index, (title, _) in enumerate(INTERFACES)}
    rows.sort(key=lambda row: (rank[row[0]], bit_key(row[1])))
    say(f"{len(rows)} signal pins and {len(pins) - len(rows)} supply pins "
        f"on a die of {um(die[2] - die[0], units)} by {um(die[3] - die[1], units)} um")

    tables = {}
    tables["supply"] = csv_table("Supply pins", ["Net", "Layer", "Width (um)", "Straps", "First centre y (um)",
                                                 "Last centre y (um)", "Pitch (um)"],
                                 strap_rows(pins, die, units), [10, 8, 10, 8, 16, 16, 10])
    tables["buses"] = csv_table("Signal pins by bus", ["Interface", "Bus", "Dir", "Edge", "Layer", "From (um)",
                                                       "To (um)"],
                                bus_rows(rows, units), [16, 26, 7, 8, 8, 10, 10])
    lines = []
    for title, _ in INTERFACES:
        members = [(name, direction, edge, layer, um(position, units))
                   for interface, name, direction, edge, layer, position in rows if interface == title]
        lines += csv_table(f"{title} pins", ["Pin", "Dir", "Edge", "Layer", "Position (um)"],
                           members, [30, 10, 10, 10, 16])
    tables["pins"] = lines
    return tables


def chain_table(def_path):
    say(f"reading the cells and nets of {def_path}")
    masters, nets = read_def(def_path)
    rows = chain_rows(masters, nets)
    return csv_table("Scan chains", ["Chain", "Domain", "Flops", "Inverts", "First flop", "Last flop"],
                     rows, [6, 10, 8, 8, 34, 34])


# Spare cells

SPARE_CELL = re.compile(r"^(spare_(south|north|west|channel|east)_(\d+))_")

# Where each group of clusters stands, in the order of the table
SPARE_PLACES = {"south": "south strip", "north": "north strip", "west": "west end", "channel": "channel",
                "east": "east end"}


def spare_table(def_path):
    """One row per spare cluster: name, place, mean x and y of its cells' origins, cell count."""
    units = None
    clusters = {}
    section = False
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if not section:
                section = words[0] == "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            found = SPARE_CELL.match(statement[1])
            if statement[1].startswith("spare_") and not found:
                fail(f"spare cell {statement[1]} belongs to no known group of clusters")
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", " ".join(statement))
            if found and placed:
                clusters.setdefault(found.group(1), []).append((int(placed.group(1)), int(placed.group(2))))
            statement = []
    if not clusters or units is None:
        fail(f"{def_path} holds no spare cells")
    order = list(SPARE_PLACES)
    rows = []
    for name in sorted(clusters, key=lambda key: (order.index(SPARE_CELL.match(key + "_").group(2)),
                                                  int(SPARE_CELL.match(key + "_").group(3)))):
        places = clusters[name]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        rows.append((name, SPARE_PLACES[SPARE_CELL.match(name + "_").group(2)], um(x, units), um(y, units),
                     str(len(places))))
    say(f"{len(rows)} spare clusters of {sum(len(places) for places in clusters.values())} cells")
    return csv_table("Spare cell clusters", ["Cluster", "Where", "x (um)", "y (um)", "Cells"],
                     rows, [20, 14, 10, 10, 8])


def replace_between(text, name, lines, path):
    """Put the lines between the markers of one table group."""
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        fail(f"{path} has no '{begin}' ... '{end}' markers")
    return text[:start] + begin + "\n\n" + "\n".join(lines) + "\n" + text[stop:]


def main():
    parser = argparse.ArgumentParser(description="Write the pin, supply, scan chain and spare cell tables of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--update", help="replace the generated tables in this reStructuredText file")
    parser.add_argument("--run", default="", help="name of the run, for the captions")
    options = parser.parse_args()
    global RUN
    RUN = options.run

    tables = pin_tables(options.def_file)
    tables["chains"] = chain_table(options.def_file)
    tables["spares"] = spare_table(options.def_file)

    if not options.update:
        for lines in tables.values():
            print("\n".join(lines))
        return

    # Replace each group between its markers
    with open(options.update) as stream:
        text = stream.read()
    for name, lines in tables.items():
        text = replace_between(text, name, lines, options.update)
    with open(options.update, "w") as stream:
        stream.write(text)
    say(f"tables written into {options.update}")


if __name__ == "__main__":
    main()
