#!/usr/bin/env python3
"""Scan chain tracing in a placed or routed DEF."""

import argparse
import re
import sys

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df[a-z]+_\d+$")
# Repair puts hold and slew buffers of any of these kinds on a chain after stitching, and inverter pairs too
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
# A flop without a scan input joins a chain through a mux in front of its D pin, as an ECO wires spare flops
SCAN_MUX = re.compile(r"^sky130_fd_sc_hd__mux2_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__df[rsx][tb]p_\d+$")


def output_pin(master):
    """Return the output pin of a buffer or inverter, and None for any other cell."""
    if BUFFER.match(master):
        return "X"
    if INVERTER.match(master):
        return "Y"
    return None


def fail(message, status=1):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(status)


def read_def(path):
    """Return the component masters and, for every net, its (instance, pin) pairs."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                # Stop at the first property, since routed wires hold coordinate pairs in parentheses
                pins = []
                for i, word in enumerate(statement):
                    if word == "+":
                        break
                    if word == "(" and i + 3 < len(statement) and statement[i + 3] == ")":
                        pins.append((statement[i + 1], statement[i + 2]))
                nets[statement[1]] = pins
            statement = []
    if not masters or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plusargs", help="write the chain lengths here as simulator plusargs")
    options = parser.parse_args()

    try:
        masters, nets = read_def(options.def_file)
    except OSError as error:
        fail(str(error), 2)

    # Index every pin by its net
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Follow scan_out back through buffers to its gate input
    def chain_end_net(index):
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        while net is not None:
            drivers = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin in ("X", "Y", "Q")]
            if len(drivers) != 1:
                fail(f"scan_out[{index}] has {len(drivers)} drivers on net {net}")
            inst = drivers[0][0]
            master = masters[inst]
            if "and2" in master:
                return net_of.get((inst, "A"))
            if output_pin(master) is None:
                fail(f"scan_out[{index}] is driven by {inst} ({master}), not by an and2 gate")
            net = net_of.get((inst, "A"))
        fail(f"scan_out[{index}] is not connected")

    # Find the scan enable nets
    # A net is one if it reaches the SCE pin of a scan flop, directly or through buffers.
    scan_enables = set()
    pending = [net for net, pins in nets.items()
               if any(pin == "SCE" and SCAN_FLOP.match(masters.get(inst, "")) for inst, pin in pins)]
    while pending:
        net = pending.pop()
        if net in scan_enables:
            continue
        scan_enables.add(net)
        for inst, pin in nets[net]:
            if pin == "X" and BUFFER.match(masters.get(inst, "")):
                source = net_of.get((inst, "A"))
                if source is not None:
                    pending.append(source)

    # Follow a scan mux from A1 to the plain flop that its X drives
    # Only a mux whose select is a scan enable is a chain link, so that functional muxes on a flop's
    # output are passed by. A link of that kind that ends anywhere but at one flop's D pin is a fault.
    scan_muxes = {}

    def mux_flop(mux):
        select = net_of.get((mux, "S"))
        output = net_of.get((mux, "X"))
        if output is None:
            fail(f"scan mux {mux} takes a chain on A1 with S on {select}, but its X is not connected")
        loads = [(inst, pin) for inst, pin in nets[output] if inst != mux]
        if len(loads) != 1 or loads[0][1] != "D" or not PLAIN_FLOP.match(masters.get(loads[0][0], "")):
            found = ", ".join(f"{inst}/{pin}" for inst, pin in loads) or "nothing"
            fail(f"scan mux {mux} takes a chain on A1 with S on {select}, but its X net {output} drives {found},"
                 " not the D pin of one plain flop")
        scan_muxes[loads[0][0]] = mux
        return loads[0][0]

    # Find the scan inputs and nets that a net reaches through buffers and inverters
    # Each scan input comes with the number of cells and of inverters in front of it. The D pin of a
    # flop behind a scan mux counts as a scan input.
    def reach(net):
        loads = []
        reached = []
        pending = [(net, 0, 0)]
        while pending:
            current, depth, inversions = pending.pop()
            reached.append(current)
            for inst, pin in nets[current]:
                if pin == "SCD":
                    loads.append((inst, depth, inversions))
                    continue
                if pin == "A1" and SCAN_MUX.match(masters.get(inst, "")) and net_of.get((inst, "S")) in scan_enables:
                    loads.append((mux_flop(inst), depth, inversions))
                    continue
                output_name = output_pin(masters.get(inst, ""))
                if pin == "A" and output_name is not None:
                    output = net_of.get((inst, output_name))
                    if output is not None:
                        pending.append((output, depth + 1, inversions + (output_name == "Y")))
        return loads, reached

    # Name the muxes in front of a plain flop that take a broken chain on A1 with a select that is no scan enable
    def mux_hint(reached):
        muxes = []
        for net in reached:
            for inst, pin in nets[net]:
                output = net_of.get((inst, "X"))
                if pin != "A1" or not SCAN_MUX.match(masters.get(inst, "")) or output is None:
                    continue
                flops = [load for load, load_pin in nets[output]
                         if load_pin == "D" and PLAIN_FLOP.match(masters.get(load, ""))]
                if flops:
                    muxes.append(f"{inst} in front of {flops[0]} with S on {net_of.get((inst, 'S'))}")
        return f"; it reaches A1 of {', '.join(muxes[:3])}, which is no scan enable" if muxes else ""

    # Walk each chain from scan_in through SCD and Q
    lengths = []
    chained = set()
    for index in range(CHAIN_COUNT):
        end = chain_end_net(index)
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            fail(f"scan_in[{index}] is not connected")
        order = []
        buffers = 0
        odd_hops = 0
        while True:
            loads, reached = reach(net)
            if end in reached and not loads:
                break
            if len(loads) != 1 or end in reached:
                fail(f"chain {index} breaks after {len(order)} flops: net {net} reaches {len(loads)} scan inputs"
                     + (" and the scan_out gate" if end in reached else "") + mux_hint(reached))
            inst, depth, inversions = loads[0]
            buffers += depth
            odd_hops += inversions % 2
            if inst in chained:
                fail(f"chain {index} runs into {inst} a second time")
            chained.add(inst)
            order.append(inst)
            net = net_of.get((inst, "Q"))
            if net is None:
                fail(f"chain {index} breaks at {inst}, whose Q is not connected")
        if not order:
            fail(f"chain {index} holds no flop")
        lengths.append(len(order))
        first = order[0].replace("\\", "")
        last = order[-1].replace("\\", "")
        print(f"scan_chains: chain {index} {len(order):5d} flops, {buffers:4d} buffers and inverters,"
              f" {odd_hops} inverting hops, {first} to {last}")

        # Name the flops that join through a scan mux
        for position, inst in enumerate(order):
            if inst in scan_muxes:
                print(f"scan_chains: chain {index} flop {position + 1} is {inst}, behind scan mux {scan_muxes[inst]}")

    # Check that every scan flop sits on a chain
    scan_flops = [inst for inst, master in masters.items() if SCAN_FLOP.match(master)]
    missing = [inst for inst in scan_flops if inst not in chained]
    if missing:
        first = missing[0].replace("\\", "")
        fail(f"{len(missing)} scan flops are on no chain, the first {first}")
    print(f"scan_chains: {sum(lengths)} flops on {CHAIN_COUNT} chains, every scan flop included,"
          f" {len(scan_muxes)} behind scan muxes")

    if options.plusargs:
        with open(options.plusargs, "w") as stream:
            for index, length in enumerate(lengths):
                stream.write(f"+chain_length_{index}={length}\n")


if __name__ == "__main__":
    main()
