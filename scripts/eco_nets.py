#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of its registers."""

import argparse
import re
import sys
from itertools import product


# Read the cell functions
def read_functions(liberty_paths):
    functions = {}
    for path in liberty_paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Turn a Liberty function into a Python expression on integers
def python_expression(text):
    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w~(])", r"\1 & ", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


# Read the instances of a flat Verilog netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    instances = []
    for match in re.finditer(r"\b(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((\\\S+\s|[^()]*?)\)", connections):
            pins[pin] = net.strip()
        instances.append((master, name.strip(), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--query", required=True, help="file of queries, one per line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    print(f"eco-nets: {len(instances)} instances read")

    # Index the drivers of every net by combinational cell output
    drivers = {}
    register_q = {}
    for master, name, pins in instances:
        cell_functions = functions.get(master, {})
        for pin, net in pins.items():
            if pin in cell_functions and not re.search(r"\bI?Q\b|IQ", cell_functions[pin]):
                inputs = {other: pins[other] for other in pins if other not in cell_functions}
                drivers[net] = (python_expression(cell_functions[pin]), inputs, name)
        if "Q" in pins:
            register = re.sub(r"\$_\w+$", "", name.lstrip("\\")).strip()
            register_q[register] = pins["Q"]

    # Find the support of a net in sources
    support_cache = {}

    def support(net, depth=0):
        if net in support_cache:
            return support_cache[net]
        if net not in drivers or depth > 200:
            result = frozenset([net])
        else:
            result = frozenset()
            for input_net in drivers[net][1].values():
                result |= support(input_net, depth + 1)
        support_cache[net] = result
        return result

    # Evaluate a net with every source given as a truth table column
    def evaluate(net, columns, mask, cache):
        if net in cache:
            return cache[net]
        if net in columns:
            return columns[net]
        if net not in drivers:
            raise KeyError(net)
        expression, inputs, _ = drivers[net]
        values = {pin: evaluate(input_net, columns, mask, cache) for pin, input_net in inputs.items()}
        value = eval(expression, {}, {"p": values}) & mask
        cache[net] = value
        return value

    # Answer each query
    # A query names the result, a target net whose cone is searched, the registers that may feed the
    # function, and the function as a Python expression of those registers by their given short names.
    results = []
    failures = 0
    for line in open(arguments.query):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        label, target, variables, expression = [field.strip() for field in line.split(";")]
        names = {}
        for entry in variables.split():
            short, register = entry.split("=")
            if register.startswith("port:"):
                names[short] = register[5:]
            elif register in register_q:
                names[short] = register_q[register]
            else:
                print(f"eco-nets: {label}: no register {register}")
                failures += 1
                break
        else:
            sources = sorted(set(names.values()))
            combinations = 1 << len(sources)
            mask = (1 << combinations) - 1
            columns = {}
            for index, source in enumerate(sources):
                column = 0
                for row in range(combinations):
                    if (row >> index) & 1:
                        column |= 1 << row
                columns[source] = column
            wanted = 0
            for row in range(combinations):
                environment = {short: (row >> sources.index(net)) & 1 for short, net in names.items()}
                if eval(expression, {}, environment):
                    wanted |= 1 << row

            # Walk the cone of the target net
            if target.startswith("register:"):
                register = target[9:]
                start = [pins["D"] for master, name, pins in instances
                         if re.sub(r"\$_\w+$", "", name.lstrip("\\")).strip() == register and "D" in pins]
            else:
                start = [target]
            seen = set()
            stack = list(start)
            found = []
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in drivers:
                    stack.extend(drivers[net][1].values())
                if not support(net) <= set(sources) or net in columns:
                    continue
                value = evaluate(net, columns, mask, {})
                if value == wanted:
                    found.append((net, "true"))
                elif value == wanted ^ mask:
                    found.append((net, "inverted"))
            if not found:
                print(f"eco-nets: {label}: no net in the cone of {target} carries {expression}")
                failures += 1
            for net, polarity in sorted(found):
                print(f"eco-nets: {label}: {net} ({polarity}, driven by {drivers[net][2]})")
                results.append(f"{label} {polarity} {net}")

    with open(arguments.out, "w") as handle:
        handle.write("# Written by scripts/eco_nets.py: query, polarity, net\n")
        handle.write("\n".join(results) + "\n")
    if failures:
        print(f"eco-nets: {failures} queries failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
