#!/usr/bin/env python3
# Power breakdown of a routed block

import argparse
import collections
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
BUFFER_FAMILIES = {"buf", "bufbuf", "clkbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
                   "clkdlybuf4s50", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
                   "dlymetal6s4s", "dlymetal6s6s", "conb"}
TREE_PREFIXES = ("clkbuf_", "clkload", "clock_")


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


# Cell kinds
def family(cell, prefix):
    if not cell.startswith(prefix):
        return None
    return re.sub(r"_\d+$", "", cell[len(prefix):])


def kind_of(cell, prefix):
    name = family(cell, prefix)
    if name is None:
        return "macro"
    if name in ("dlclkp", "sdlclkp"):
        return "clock_gate"
    if re.match(r"(s?e?df|dl[xr])", name):
        return "register"
    if re.match(r"(fill|tap|decap|diode)", name):
        return "physical"
    if name in BUFFER_FAMILIES:
        return "buffer"
    return "logic"


# Instance table
def read_instances(path):
    note(f"reading {path}")
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}:1: missing column {', '.join(missing)}")
        place = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                values = [float(fields[place[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number: {line.strip()}")
            name = fields[place["instance"]]
            if not name or not fields[place["cell"]]:
                raise InputError(f"{path}:{number}: empty instance or cell name")
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (fields[place["cell"]], *values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Netlist connectivity
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


def tokens(text, path):
    position = 0
    end = len(text)
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            return
        if text.startswith("//", position):
            position = text.find("\n", position)
            position = end if position < 0 else position
            continue
        if text.startswith("/*", position):
            position = text.find("*/", position)
            if position < 0:
                raise InputError(f"{path}: unterminated comment")
            position += 2
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot read the text here")
        escaped, name, number, symbol = match.groups()
        if escaped:
            yield "name", escaped[1:], match.start(1)
        elif name:
            yield "name", name, match.start(2)
        elif number:
            yield "constant", number, match.start(3)
        else:
            yield "symbol", symbol, match.start(4)
        position = match.end()


def read_netlist(path):
    note(f"reading {path}")
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    stream = tokens(text, path)
    instances = {}
    ports = set()

    def expect(kind, value=None):
        token = next(stream, None)
        if token is None:
            raise InputError(f"{path}: ends inside a statement")
        if token[0] != kind or (value is not None and token[1] != value):
            raise InputError(f"{where(token[2])}: expected {value or kind}, found {token[1]}")
        return token

    for kind, word, position in stream:
        if kind == "name" and word == "module":
            for kind, word, position in stream:
                if word == ";":
                    break
        elif kind == "name" and word in ("input", "output", "inout", "wire"):
            names = []
            for kind, other, position in stream:
                if other == ";":
                    break
                if kind == "name":
                    names.append(other)
            if word != "wire":
                ports.update(names)
        elif kind == "name" and word == "endmodule":
            continue
        elif kind == "name" and word == "assign":
            raise InputError(f"{where(position)}: assign statements are not read")
        elif kind == "name":
            cell = word
            instance = expect("name")[1]
            expect("symbol", "(")
            pins = {}
            while True:
                token = expect("symbol")
                if token[1] == ")":
                    break
                if token[1] == ",":
                    continue
                if token[1] != ".":
                    raise InputError(f"{where(token[2])}: expected a named connection in {instance}")
                pin = expect("name")[1]
                expect("symbol", "(")
                nets = []
                depth = 0
                for kind, value, position in stream:
                    if value == "(" and kind == "symbol":
                        raise InputError(f"{where(position)}: nested expression on {instance}/{pin}")
                    if value == ")" and kind == "symbol" and depth == 0:
                        break
                    if value == "{":
                        depth += 1
                    elif value == "}":
                        depth -= 1
                    elif kind == "name":
                        nets.append(value)
                pins[pin] = nets
            expect("symbol", ";")
            instances[instance] = (cell, pins)
        else:
            raise InputError(f"{where(position)}: unexpected {word}")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, ports


# Liberty clock pin energy
def liberty_groups(text):
    stack = [("", "", [], {})]
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*);|(})', text):
        if match.group(6):
            group = stack.pop()
            stack[-1][2].append(group)
        elif match.group(4):
            stack[-1][3][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(3) == "{":
            stack.append((match.group(1), match.group(2).strip().strip('"'), [], {}))
        else:
            stack[-1][3][match.group(1)] = match.group(2).strip()
    return stack[0][2]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " ").replace("\\", " "))]


def table_energy(group, slew):
    values = numbers(group[3].get("values", ""))
    index = numbers(group[3].get("index_1", ""))
    if not values:
        raise InputError(f"power table {group[1]} has no values")
    if len(values) == 1 or not index:
        return values[0]
    if len(index) != len(values):
        raise InputError(f"power table {group[1]} is not one-dimensional")
    if slew <= index[0]:
        return values[0]
    for step in range(1, len(index)):
        if slew <= index[step]:
            share = (slew - index[step - 1]) / (index[step] - index[step - 1])
            return values[step - 1] + share * (values[step] - values[step - 1])
    return values[-1]


def read_liberty(paths, wanted, slew):
    energy = {}
    conditions = {}
    for path in paths:
        note(f"reading {path}")
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
        volts = re.search(r"voltage_unit\s*:\s*\"?1(m?)V", text)
        if not unit or not volts:
            raise InputError(f"{path}: no capacitive_load_unit or voltage_unit")
        scale = float(unit.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit.group(2).lower()]
        scale *= 1e-3 if volts.group(1) else 1.0
        for match in re.finditer(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            if match.group(1) not in wanted:
                continue
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[match.start():position + 1]
            for cell_group in liberty_groups(body):
                for pin in cell_group[2]:
                    if pin[0] != "pin" or pin[1] not in CLOCK_PINS:
                        continue
                    found = []
                    for power in pin[2]:
                        if power[0] != "internal_power":
                            continue
                        parts = {table[0]: table_energy(table, slew) for table in power[2]}
                        if "rise_power" not in parts or "fall_power" not in parts:
                            raise InputError(f"{path}: {cell_group[1]}/{pin[1]} lacks a rise or fall table")
                        found.append((power[3].get("when", ""), parts["rise_power"], parts["fall_power"]))
                    if found:
                        average = sum((rise + fall) / 2 for _, rise, fall in found) / len(found)
                        energy[(cell_group[1], pin[1])] = average * scale
                        conditions[(cell_group[1], pin[1])] = found
    return energy, conditions


# Sign-off activity
def read_activity(path):
    note(f"reading {path}")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: cannot read the activity line")
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if pin in CLOCK_PINS:
                rates[(instance, pin)] = float(match.group(2))
    if not rates:
        raise InputError(f"{path}: no clock pin activity")
    return rates


# Sign-off's macro allowance
def read_allowance(path):
    note(f"reading {path}")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    extra = limits.get("power", {}).get("macro_mw")
    if not isinstance(extra, dict) or not extra:
        raise InputError(f"{path}: no [power] macro_mw table")
    return {cell: float(value) for cell, value in extra.items()}


# Monitor counts
def read_loads(path):
    note(f"reading {path}")
    banks = {}
    srams = {}
    cycles = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    sizes = {"CYCLES": 6, "BANK": 12, "SRAM": 9}
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields or fields[0] != "POWER" or len(fields) < 2 or fields[1] in ("COLUMNS", "WORD"):
            continue
        if fields[1] not in sizes:
            raise InputError(f"{path}:{number}: unknown POWER line {fields[1]}")
        if len(fields) != sizes[fields[1]]:
            raise InputError(f"{path}:{number}: a {fields[1]} line has {len(fields)} fields, not {sizes[fields[1]]}")
        try:
            if fields[1] == "CYCLES":
                cycles = {fields[2]: int(fields[3]), fields[4]: int(fields[5])}
            elif fields[1] == "BANK":
                banks[fields[2]] = {"clock": fields[3], "words": int(fields[4]), "bits": int(fields[5]),
                                    "enable": fields[6], "any_pct": float(fields[8]),
                                    "mean_pct": float(fields[10]), "max_pct": float(fields[11])}
            else:
                srams[fields[2]] = (float(fields[4]), float(fields[6]))
        except ValueError:
            raise InputError(f"{path}:{number}: a figure is not a number")
    if not banks or not srams or not cycles:
        raise InputError(f"{path}: no POWER CYCLES, BANK or SRAM lines; did the monitor run?")
    return banks, srams, cycles


# Units and arrays
def unit_of(instance, split):
    parts = instance.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] in split and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def array_of(instance):
    base = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "", base)


# Clock networks
def trace_clocks(instances, ports, clock_ports, prefix):
    sinks_of = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    sinks_of[net].append((name, pin))
    clock_cells = set()
    domains = collections.defaultdict(set)
    data_pins = 0
    for port in clock_ports:
        if port not in ports:
            raise InputError(f"clock port {port} is not a port of the netlist")
        pending = [port]
        seen = {port}
        while pending:
            net = pending.pop()
            for name, pin in sinks_of.get(net, ()):
                cell, pins = instances[name]
                kind = kind_of(cell, prefix)
                if kind in ("register", "macro") and pin in CLOCK_PINS:
                    domains[name].add(port)
                    continue
                if kind in ("register", "macro"):
                    data_pins += 1
                    continue
                if kind == "clock_gate" and pin != "CLK":
                    continue
                clock_cells.add(name)
                for other, nets in pins.items():
                    if other in OUTPUT_PINS:
                        for driven in nets:
                            if driven not in seen:
                                seen.add(driven)
                                pending.append(driven)
    return clock_cells, domains, sinks_of, data_pins


def leaf_shares(instances, clock_cells, sinks_of, rows):
    share = collections.defaultdict(float)
    for name in clock_cells:
        cell, pins = instances[name]
        sinks = []
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    sinks += [sink for sink, _ in sinks_of.get(net, ()) if sink not in clock_cells]
        if sinks and name in rows:
            for sink in sinks:
                share[sink] += rows[name][4] / len(sinks)
    return share


def attribute_logic(instances, sinks_of, units, ports):
    unit = dict(units)
    drives = {}
    for name, (cell, pins) in instances.items():
        if name not in unit:
            drives[name] = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]

    # Take a cell once all its sinks are known, and by the known ones when nothing else moves
    complete = True
    while drives:
        taken = {}
        for name, nets in drives.items():
            votes = collections.Counter()
            known = True
            for net in nets:
                if re.sub(r"\[\d+\]$", "", net) in ports:
                    votes["(ports)"] += 1
                for sink, _ in sinks_of.get(net, ()):
                    if sink in unit:
                        votes[unit[sink]] += 1
                    else:
                        known = False
            if votes and (known or not complete):
                taken[name] = votes.most_common(1)[0][0]
        if not taken:
            if not complete:
                break
            complete = False
            continue
        complete = True
        unit.update(taken)
        for name in taken:
            del drives[name]
    return unit


# Tables
def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def print_table(title, headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a routed block by group, unit and storage array.")
    parser.add_argument("--instances", required=True, help="instance power table (tsv)")
    parser.add_argument("--netlist", help="final Verilog netlist, for clock tracing and logic attribution")
    parser.add_argument("--liberty", action="append", default=[], help="typical Liberty, for clock pin energy")
    parser.add_argument("--activity", help="activity file that the power was computed with")
    parser.add_argument("--loads", help="log of the bench run with the bank and SRAM monitor")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=MHZ",
                        help="clock port and its frequency in the workload")
    parser.add_argument("--limits", help="sign-off limits whose [power] macro_mw is counted for each macro")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock pin transition in ns")
    parser.add_argument("--array-min", type=int, default=128, help="fewest registers of a listed array")
    parser.add_argument("--split", action="append", default=[], metavar="UNIT",
                        help="unit whose sub-instances are listed as units of their own")
    parser.add_argument("--cell-prefix", default="sky130_fd_sc_hd__")
    options = parser.parse_args()
    split = set(options.split)

    clocks = {}
    for item in options.clock or ["clk_core=75", "clk_mem=100", "clk_ring=25", "scan_clk=0"]:
        port, _, value = item.partition("=")
        try:
            clocks[port] = float(value) * 1e6
        except ValueError:
            fail(f"--clock {item} is not PORT=MHZ")

    try:
        rows = read_instances(options.instances)
        prefix = options.cell_prefix
        kinds = {name: kind_of(row[0], prefix) for name, row in rows.items()}

        # Trace the clock networks
        clock_cells = set()
        domains = {}
        leaf = {}
        logic_unit = {}
        if options.netlist:
            instances, ports = read_netlist(options.netlist)
            absent = [name for name in instances if name not in rows]
            if absent:
                raise InputError(f"{len(absent)} netlist instances are missing from the table, such as {absent[0]}")
            for name, (cell, _) in instances.items():
                if rows[name][0] != cell:
                    raise InputError(f"{name} is a {cell} in the netlist and a {rows[name][0]} in the table")
            note(f"tracing clocks from {', '.join(clocks)}")
            clock_cells, domains, sinks_of, data_pins = trace_clocks(instances, ports, list(clocks), prefix)
            if data_pins:
                note(f"{data_pins} register or macro data pins sit on clock nets")
            leaf = leaf_shares(instances, clock_cells, sinks_of, rows)
            named = {name: unit_of(name, split) for name in instances
                     if unit_of(name, split) and name not in clock_cells}
            logic_unit = attribute_logic(instances, sinks_of, named, ports)
        else:
            note("no netlist: clock tree cells are taken by their names")
            clock_cells = {name for name, row in rows.items()
                           if kinds[name] == "clock_gate" or
                           (kinds[name] in ("buffer", "logic") and name.startswith(TREE_PREFIXES))}

        # Take the clock pin energy
        registers = [name for name in rows if kinds[name] == "register"]
        macros = [name for name in rows if kinds[name] == "macro"]
        gates = [name for name in rows if kinds[name] == "clock_gate"]
        energy = {}
        conditions = {}
        if options.liberty:
            wanted = {rows[name][0] for name in registers + macros + gates}
            wanted.add(f"{prefix}sdlclkp_1")
            energy, conditions = read_liberty(options.liberty, wanted, options.clock_slew)
        rates = read_activity(options.activity) if options.activity else {}

        def clock_rate(name, pin):
            if (name, pin) in rates:
                return rates[(name, pin)]
            functional = [clocks[port] for port in domains.get(name, ()) if clocks.get(port)]
            return 2 * max(functional) if functional else None

        def pin_power(name):
            cell = rows[name][0]
            total = 0.0
            for pin in ("CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"):
                if (cell, pin) not in energy:
                    continue
                rate = clock_rate(name, pin)
                if rate is None:
                    return None
                total += energy[(cell, pin)] * rate
            return total

        pins = {}
        if energy:
            for name in registers:
                if not any((rows[name][0], pin) in energy for pin in ("CLK", "CLK_N", "GATE", "GATE_N")):
                    raise InputError(f"no clock pin energy for {rows[name][0]} in the Liberty files")
                pins[name] = pin_power(name)
            if any(value is None for value in pins.values()):
                note("some registers have no clock rate: give --activity or --netlist")
                pins = {}

        total = sum(row[4] for row in rows.values())
        note(f"{len(rows)} instances, {total * 1e3:.3f} mW in the table")

        # Group table
        def power(names):
            return sum(rows[name][4] for name in names)

        tree = [name for name in clock_cells if kinds[name] != "clock_gate" and "." not in name]
        controllers = [name for name in clock_cells if kinds[name] != "clock_gate" and "." in name]
        gated = [name for name in clock_cells if kinds[name] == "clock_gate"]
        idle_gates = [name for name in gates if name not in clock_cells]
        buffers = [name for name in rows if kinds[name] == "buffer" and name not in clock_cells]
        logic = [name for name in rows if kinds[name] == "logic" and name not in clock_cells]
        physical = [name for name in rows if kinds[name] == "physical"]
        group_rows = [
            ("clock tree buffers and inverters", len(tree), milliwatts(power(tree))),
            ("clock controller cells", len(controllers), milliwatts(power(controllers))),
            ("clock gate cells", len(gated) + len(idle_gates), milliwatts(power(gated + idle_gates))),
        ]
        if pins:
            clock_pins = sum(pins.values())
            group_rows += [
                ("register clock pins (Liberty estimate)", len(registers), milliwatts(clock_pins)),
                ("registers, the rest", "", milliwatts(power(registers) - clock_pins)),
            ]
        group_rows += [
            ("registers", len(registers), milliwatts(power(registers))),
            ("combinational logic", len(logic), milliwatts(power(logic))),
            ("buffers, delay and tie cells off the clock", len(buffers), milliwatts(power(buffers))),
            ("fill, tap and diode cells", len(physical), milliwatts(power(physical))),
            ("SRAM macros, typical Liberty", len(macros), milliwatts(power(macros))),
        ]
        allowance = 0.0
        if options.limits:
            extra = read_allowance(options.limits)
            for name in macros:
                if rows[name][0] not in extra:
                    raise InputError(f"{options.limits} gives no macro_mw for {rows[name][0]}")
                allowance += extra[rows[name][0]] * 1e-3
            each = ", ".join(f"{value:g}" for value in sorted({extra[rows[name][0]] for name in macros}))
            group_rows.append((f"SRAM allowance of sign-off, {each} mW each", len(macros), milliwatts(allowance)))
        group_rows.append(("total", len(rows), milliwatts(total + allowance)))
        print_table("Power by group (mW)", ("Group", "Cells", "mW"), group_rows)
        if not pins:
            print("The table gives one internal power per instance, so register clock pins are not split from the")
            print("rest of register power here: give --liberty with --activity or --netlist to estimate them.")
            print()

        # Register types
        by_cell = collections.defaultdict(list)
        for name in registers:
            by_cell[rows[name][0]].append(name)
        cell_rows = []
        for cell, names in sorted(by_cell.items(), key=lambda item: -power(item[1])):
            estimate = milliwatts(sum(pins[name] for name in names)) if pins else "n/a"
            per_register = power(names) / len(names) * 1e6
            cell_rows.append((cell, len(names), milliwatts(power(names)), estimate, f"{per_register:.2f}"))
        print_table("Registers by cell (mW)", ("Cell", "Registers", "mW", "Clock pins mW", "uW each"), cell_rows)

        # SRAM table
        macro_rows = []
        for name in sorted(macros):
            cell, internal, switching, leakage, whole = rows[name]
            ports_mw = []
            for pin in ("clk0", "clk1"):
                if (cell, pin) in energy and clock_rate(name, pin):
                    ports_mw.append(milliwatts(energy[(cell, pin)] * clock_rate(name, pin)))
                else:
                    ports_mw.append("n/a")
            macro_rows.append((name, cell, *ports_mw, milliwatts(switching), milliwatts(leakage), milliwatts(whole)))
        print_table("SRAM macros (mW)", ("Instance", "Macro", "Port 0 clock", "Port 1 clock", "Switching",
                                         "Leakage", "Total"), macro_rows)
        for cell in sorted({rows[name][0] for name in macros}):
            for pin in ("clk0", "clk1"):
                found = conditions.get((cell, pin))
                if not found:
                    continue
                values = {(rise, fall) for _, rise, fall in found}
                states = ", ".join(when or "always" for when, _, _ in found)
                verdict = "the same energy in every state" if len(values) == 1 else "energy that depends on the state"
                print(f"{cell}/{pin}: {len(found)} internal power states ({states}), {verdict}.")
        if conditions:
            print()

        # Unit table
        unit_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, row in rows.items():
            if name in clock_cells or kinds[name] == "physical":
                continue
            unit = unit_of(name, split) or logic_unit.get(name) or "(not attributed)"
            entry = unit_rows[unit]
            if kinds[name] == "register":
                entry[0] += 1
                entry[1] += row[4]
                entry[2] += pins.get(name, 0.0)
            elif kinds[name] == "macro":
                entry[4] += row[4]
            else:
                entry[3] += row[4]
            entry[5] += leaf.get(name, 0.0)
        table = []
        for unit, entry in sorted(unit_rows.items(), key=lambda item: -(item[1][1] + item[1][3] + item[1][4])):
            table.append((unit, entry[0], milliwatts(entry[1]), milliwatts(entry[2]) if pins else "n/a",
                          milliwatts(entry[3]), milliwatts(entry[4]),
                          milliwatts(entry[5]) if leaf else "n/a", milliwatts(entry[1] + entry[3] + entry[4])))
        print_table("Power by unit (mW)", ("Unit", "Registers", "Registers mW", "Clock pins mW", "Logic mW",
                                           "SRAM mW", "Leaf clock mW", "Total mW"), table)
        if logic_unit:
            print("Cells with flat names are given to the unit that most of their fanout belongs to. Leaf clock is")
            print("the power of the last clock cell ahead of each register, shared out evenly among its sinks, and")
            print("is not counted in the total.")
            print()

        # Storage arrays
        arrays = collections.defaultdict(list)
        for name in registers:
            arrays[array_of(name)].append(name)
        array_rows = []
        for array, names in sorted(arrays.items(), key=lambda item: -len(item[1])):
            if len(names) < options.array_min:
                continue
            cells = ", ".join(sorted({family(rows[name][0], prefix) or rows[name][0] for name in names}))
            array_rows.append((array, len(names), cells, milliwatts(power(names)),
                               milliwatts(sum(pins[name] for name in names)) if pins else "n/a",
                               milliwatts(sum(leaf.get(name, 0.0) for name in names)) if leaf else "n/a"))
        print_table(f"Register arrays of {options.array_min} bits or more (mW)",
                    ("Array", "Registers", "Cells", "mW", "Clock pins mW", "Leaf clock mW"), array_rows)

        # Gating estimate
        if options.loads:
            banks, srams, cycles = read_loads(options.loads)
            if not pins or not leaf:
                raise InputError("the gating estimate needs --liberty, --netlist and --activity")
            gate_energy = energy.get((f"{prefix}sdlclkp_1", "CLK"))
            if gate_energy is None:
                raise InputError(f"no clock pin energy for {prefix}sdlclkp_1")
            estimate_rows = []
            sums = [0, 0, 0.0, 0.0, 0.0, 0.0]
            for bank, figures in banks.items():
                names = arrays.get(bank)
                if not names:
                    raise InputError(f"bank {bank} of the monitor has no registers in the table")
                if len(names) != figures["words"] * figures["bits"]:
                    raise InputError(f"bank {bank} has {len(names)} registers, and the monitor counts "
                                     f"{figures['words']} words of {figures['bits']} bits")
                now = sum(pins[name] + leaf.get(name, 0.0) for name in names)
                gate = gate_energy * max(clock_rate(name, "CLK") or 0.0 for name in names)
                by_word = now * figures["mean_pct"] / 100 + figures["words"] * gate
                by_bank = now * figures["any_pct"] / 100 + gate
                estimate_rows.append((bank, len(names), figures["words"], f"{figures['mean_pct']:.4f}",
                                      f"{figures['any_pct']:.4f}", milliwatts(now), milliwatts(by_word),
                                      milliwatts(by_bank), milliwatts(now - by_word), milliwatts(now - by_bank)))
                for place, value in enumerate((len(names), figures["words"], now, by_word, by_bank, now - by_word)):
                    sums[place] += value
            estimate_rows.append(("total", sums[0], sums[1], "", "", milliwatts(sums[2]), milliwatts(sums[3]),
                                  milliwatts(sums[4]), milliwatts(sums[5]), milliwatts(sums[2] - sums[4])))
            print_table("Clock gating of the monitored banks (mW)",
                        ("Bank", "Registers", "Words", "Word load %", "Any load %", "Clock now", "Gated by word",
                         "Gated by bank", "Saved by word", "Saved by bank"), estimate_rows)
            print("Clock now is the registers' clock pins and their share of the leaf clock cells. A gate keeps")
            print("that power in the cycles its word or bank loads, and adds one sdlclkp_1 clock pin at")
            print(f"{gate_energy * 1e15:.1f} fJ a transition. Cycles in the monitor's run: "
                  f"{', '.join(f'{key} {value}' for key, value in cycles.items())}.")
            print()

            # SRAM clock pins while not selected
            sram_rows = []
            sums = [0.0, 0.0]
            for wrapper, selected in srams.items():
                name = f"{wrapper}.u_macro"
                if name not in rows:
                    raise InputError(f"SRAM {wrapper} of the monitor has no macro {name} in the table")
                cell = rows[name][0]
                both = 0.0
                idle = 0.0
                for pin, share in zip(("clk0", "clk1"), selected):
                    if (cell, pin) not in energy or clock_rate(name, pin) is None:
                        raise InputError(f"no clock pin energy or rate for {name}/{pin}")
                    port = energy[(cell, pin)] * clock_rate(name, pin)
                    both += port
                    idle += port * (1 - share / 100)
                sram_rows.append((name, f"{selected[0]:.4f}", f"{selected[1]:.4f}", milliwatts(both),
                                  milliwatts(idle)))
                sums[0] += both
                sums[1] += idle
            sram_rows.append(("total", "", "", milliwatts(sums[0]), milliwatts(sums[1])))
            print_table("SRAM clock pins while not selected (mW)", ("Instance", "Port 0 selected %",
                                                                    "Port 1 selected %", "Clock pins",
                                                                    "Not selected"), sram_rows)
    except InputError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
