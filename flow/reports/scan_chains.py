#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py  Scan chain lengths and stitching of a chain list
# ===========================================================================

"""Reads a chain list (a head line 'chain INDEX LENGTH INVERTING' and the
chain's flops from scan_in to scan_out) and checks each chain against the
limit. With a netlist, each flop's scan input must come from the flop
before it, and the first from the chain's scan_in port."""

import argparse
import re
import sys

from layout_files import InputError, open_text

INSTANCE = re.compile(r"^\s*((?:SDFH|BUF|HB|INV|CKINV)\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_chains(path):
    chains = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            head = re.fullmatch(r"chain (\d+) (\d+) ([01])", line)
            if head:
                chains.append({"index": int(head.group(1)), "length": int(head.group(2)),
                               "inverting": int(head.group(3)), "flops": []})
            elif line.startswith("chain"):
                raise InputError(f"{path}:{number}: can't read the chain head '{line}'")
            elif not chains:
                raise InputError(f"{path}:{number}: flop before the first chain head")
            else:
                chains[-1]["flops"].append(line)
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_scan_pins(path):
    """{flop: {pin: net}} of the scan flops of a flat netlist, and the
    buffers and inverters as {output net: (input net, inverting)}."""
    flops = {}
    buffers = {}
    current = None
    text = []
    with open_text(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if not match:
                    continue
                current = (match.group(1), net_name(match.group(2)))
                text = [match.group(3)]
            else:
                text.append(line)
            if ";" not in line:
                continue
            master, name = current
            connections = {pin: net_name(net) for pin, net in PIN.findall(" ".join(text))}
            if master.startswith("SDFH"):
                flops[name] = connections
            elif "A" in connections and "Y" in connections:
                buffers[connections["Y"]] = (connections["A"], "INV" in master)
            current = None
    if not flops:
        raise InputError(f"{path}: no scan flop")
    return flops, buffers


def source_of(net, buffers):
    """The net before buffers and inverter pairs, or None behind an odd
    number of inverters."""
    inverted = False
    for _ in range(64):
        if net not in buffers:
            break
        net, inverting = buffers[net]
        inverted ^= inverting
    return None if inverted else net


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths and stitching")
    parser.add_argument("chains", help="chain list")
    parser.add_argument("--limit", type=int, required=True, help="most flops in one chain")
    parser.add_argument("--netlist", help="stitched netlist to check the order against")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        pins, buffers = read_scan_pins(args.netlist) if args.netlist else (None, None)
    except InputError as error:
        print(f"FAIL  scan chains: {error}")
        return 1

    faults = []
    seen = {}
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            faults.append(f"chain {chain['index']} lists {len(flops)} flops under a head of {chain['length']}")
        if len(flops) > args.limit:
            faults.append(f"chain {chain['index']} holds {len(flops)} flops, limit {args.limit}")
        if chain["inverting"] != len(flops) % 2:
            faults.append(f"chain {chain['index']} is marked inverting {chain['inverting']} with {len(flops)} flops")
        for flop in flops:
            if flop in seen:
                faults.append(f"{flop} stands in chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]
        if pins is None:
            continue
        previous = f"scan_in[{chain['index']}]"
        for flop in flops:
            connections = pins.get(flop)
            if connections is None:
                faults.append(f"chain {chain['index']}: {flop} is not a scan flop of the netlist")
                break
            if source_of(connections.get("SI"), buffers) != previous:
                faults.append(f"chain {chain['index']}: {flop} takes {connections.get('SI')} where {previous} leads")
                break
            previous = connections.get("QN")
    if pins is not None:
        unlisted = sorted(set(pins) - set(seen))
        if unlisted:
            faults.append(f"{len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")

    lengths = [len(chain["flops"]) for chain in chains]
    detail = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, limit {args.limit}"
    if faults:
        for fault in faults[:20]:
            print(f"FAIL  scan chains: {fault}")
        print(f"FAIL  scan chains: {len(faults)} faults; {detail}")
        return 1
    print(f"PASS  scan chains: {detail}" + ("; stitching matches the netlist" if pins is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
