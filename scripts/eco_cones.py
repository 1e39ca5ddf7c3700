#!/usr/bin/env python3
"""Changed logic cones of a functional ECO."""

import argparse
import glob
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    inputs = set()
    for match in INPUT.finditer(body):
        for name in match.group(3).split(","):
            name = clean(name)
            if match.group(1) is None:
                inputs.add(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin in CONNECTION.finditer(pins + " "):
            connections[pin.group(1)] = clean(pin.group(2))
        cells[name] = (master, connections)
    return inputs, cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith("fake")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the patched design")
    parser.add_argument("--diff", required=True, help="report of the equivalence run between them")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        lefs.extend(glob.glob(pattern))
    directions = read_directions(lefs)
    old_inputs, old_cells = read_netlist(args.old)
    new_inputs, new_cells = read_netlist(args.new)
    print(f"eco_cones: {len(old_cells)} cells in the frozen netlist, {len(new_cells)} in the patched one")

    # Index drivers and loads of the patched netlist
    driver = {}
    loads = {}
    for name, (master, connections) in new_cells.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for {master}")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"eco_cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Find the new registers
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    new_registers = {name for name, (master, _) in new_cells.items() if is_register(master)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch are not handled: {removed[:5]}")
    print(f"eco_cones: {len(added)} new registers")

    # Read the points that the equivalence run found different
    report = json.load(open(args.diff))
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided"):
        sys.exit("eco_cones: the equivalence run left points undecided")
    sinks = set()
    for failing in diagnosis.get("failing", []):
        point = failing["candidate"]
        register, _, kind = point.rpartition(":")
        if kind != "data" or register not in new_cells:
            sys.exit(f"eco_cones: point {point} is not a register's data input")
        sinks.add((register, "D"))
    if len(diagnosis.get("failing", [])) >= report.get("budgets", {}).get("max_reported_differences", 1 << 30):
        sys.exit("eco_cones: the list of differing points may be cut short")
    print(f"eco_cones: {len(sinks)} registers with changed logic")

    # Add every register whose input logic reads a new register
    def fanout_sinks(net, seen):
        for cell, pin in loads.get(net, []):
            master = new_cells[cell][0]
            if is_register(master) or is_macro(master) or master.startswith("ICG"):
                yield (cell, pin)
                continue
            for out_pin, out_net in new_cells[cell][1].items():
                if directions[master].get(out_pin) == "OUTPUT" and out_net not in seen:
                    seen.add(out_net)
                    yield from fanout_sinks(out_net, seen)

    for register in added:
        sinks.add((register, "D"))
        master, connections = new_cells[register]
        for sink in fanout_sinks(connections["QN"], set()):
            if new_cells[sink[0]][0].startswith("ICG") or is_macro(new_cells[sink[0]][0]) or sink[1] != "D":
                sys.exit(f"eco_cones: new register {register} reaches {sink}, which is not handled")
            sinks.add(sink)
    print(f"eco_cones: {len(sinks)} register inputs to rebuild")

    # Collect the cones back to registers, macros and input ports
    cone = {}
    net_ids = {}
    leaves = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco_cones: constant {net} on a cone pin")
        if net in net_ids:
            return net_ids[net]
        if net in new_inputs:
            net_ids[net] = ("port", net, "")
            return net_ids[net]
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        cell, pin = driver[net]
        master = new_cells[cell][0]
        if is_register(master) or is_macro(master):
            net_ids[net] = ("inst", cell, pin)
            leaves[cell] = master
            return net_ids[net]
        if master.startswith("ICG"):
            sys.exit(f"eco_cones: clock gate {cell} inside a data cone")
        net_ids[net] = ("new", f"eco_net_{len(net_ids)}", "")
        if cell not in cone:
            cone[cell] = None
            for in_pin, in_net in new_cells[cell][1].items():
                if directions[master][in_pin] != "OUTPUT":
                    reference(in_net)
        return net_ids[net]

    for cell, pin in sorted(sinks):
        reference(new_cells[cell][1][pin])

    # Pick a clock neighbour for each new register
    # A new register joins the leaf net of the register with the longest common name that has the same clock driver.
    def clock_source(cell):
        net = new_cells[cell][1]["CLK"]
        return driver.get(net, ("port", net))

    siblings = {}
    for register in added:
        source = clock_source(register)
        best = None
        for other in old_registers:
            if other in new_cells and clock_source(other) == source:
                common = len(os.path.commonprefix([register, other]))
                if best is None or common > best[0] or (common == best[0] and other < best[1]):
                    best = (common, other)
        if best is None:
            sys.exit(f"eco_cones: no register shares the clock of {register}")
        siblings[register] = best[1]

    # Anchor each cone cell to the registers it feeds and the leaves it reads, for its first place
    feeds = {cell: set() for cell in cone}

    def mark(net, register):
        kind, name, _ = net_ids[net]
        if kind != "new":
            return
        cell = driver[net][0]
        if register in feeds[cell]:
            return
        feeds[cell].add(register)
        master, connections = new_cells[cell]
        for pin, in_net in connections.items():
            if directions[master][pin] != "OUTPUT":
                mark(in_net, register)

    for cell, pin in sinks:
        mark(new_cells[cell][1][pin], cell)

    # Write the plan
    with open(args.out, "w") as plan:
        for register in added:
            plan.write(f"register\t{register}\t{new_cells[register][0]}\t{siblings[register]}\n")
        for index, cell in enumerate(cone):
            master, connections = new_cells[cell]
            plan.write(f"cell\teco_cell_{index}\t{master}\t{cell}\n")
            anchors = set(feeds[cell])
            for pin, net in connections.items():
                if directions[master][pin] != "OUTPUT" and net_ids[net][0] == "inst":
                    anchors.add(net_ids[net][1])
            plan.write("anchor\teco_cell_%d\t%s\n" % (index, "\t".join(sorted(anchors))))
            for pin, net in sorted(connections.items()):
                if directions[master][pin] == "OUTPUT":
                    kind, name, ref_pin = net_ids.get(net, ("none", "-", ""))
                else:
                    kind, name, ref_pin = reference(net)
                plan.write(f"pin\teco_cell_{index}\t{pin}\t{kind}\t{name}\t{ref_pin}\n")
        for cell, pin in sorted(sinks):
            kind, name, ref_pin = reference(new_cells[cell][1][pin])
            plan.write(f"sink\t{cell}\t{pin}\t{kind}\t{name}\t{ref_pin}\n")
    print(f"eco_cones: {len(cone)} cells in the cones, {len(leaves)} register and macro leaves, plan in {args.out}")


if __name__ == "__main__":
    main()
