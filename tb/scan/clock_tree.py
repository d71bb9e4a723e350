#!/usr/bin/env python3
# ===========================================================================
# clock_tree.py  Clock gate parent of every scan sink
# ===========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "CO", "S"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        cell_type, name, body = match.groups()
        if cell_type in KEYWORDS:
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


def is_gate(cell_type):
    return cell_type.startswith("ICG")


def is_scan_flop(cell_type):
    return cell_type.startswith("SDFH")


# Walk from a clock pin to the nearest clock gate output or the port. The
# root mux is followed through its capture input, since capture is the mode
# under test. Any other cell on the way is an error.
def parent_of(cells, drivers, net, port):
    inversions = 0
    while net != port:
        name = drivers.get(net)
        if name is None:
            raise ValueError(f"clock net {net} has no driver and is not {port}")
        cell_type, pins = cells[name]
        if is_gate(cell_type):
            break
        if cell_type.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell_type.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif cell_type.startswith("AO22") and "root_mux" in name:
            net = pins["A1"]
        else:
            raise ValueError(f"clock net {net} is driven by {name} ({cell_type})")
    else:
        name = "port"
    if inversions % 2:
        raise ValueError(f"clock net {net} reaches {name} through {inversions} inversions")
    return name


def sinks(cells, drivers, port):
    for name, (cell_type, pins) in cells.items():
        if is_gate(cell_type) or is_scan_flop(cell_type):
            kind = "gate" if is_gate(cell_type) else "flop"
            yield kind, name, parent_of(cells, drivers, pins["CLK"], port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-module", default="izoard_partition")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    top_cells, top_drivers = read_netlist(arguments.top)
    partition_cells, partition_drivers = read_netlist(arguments.partition)
    lines = ["# kind, sink and the gate that clocks it (port for the clock port)"]

    # Top sinks
    for kind, name, parent in sinks(top_cells, top_drivers, "clk_core"):
        lines.append(f"{kind} {name} {parent}")

    # Partition sinks under every instance
    partition_sinks = list(sinks(partition_cells, partition_drivers, "clk_core"))
    instances = 0
    for instance, (cell_type, pins) in top_cells.items():
        if cell_type != arguments.partition_module:
            continue
        instances += 1
        instance_parent = parent_of(top_cells, top_drivers, pins["clk_core"], "clk_core")
        for kind, name, parent in partition_sinks:
            parent = instance_parent if parent == "port" else f"{instance}.{parent}"
            lines.append(f"{kind} {instance}.{name} {parent}")
    if instances == 0:
        raise ValueError(f"no {arguments.partition_module} instance in {arguments.top}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clock tree: {len(lines) - 1} sinks, {instances} partitions")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"clock tree: {error}")
