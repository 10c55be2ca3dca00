#!/usr/bin/env python3
# ===========================================================================
# check_netlist.py  Scan chains and cells of the hand-off netlist
# ===========================================================================

import argparse
import collections
import os
import re
import sys

from barred_masters import CONFIG, barred_patterns, classify, summary

MODULE = "pasubio_rx"
CHAINS = 16
MEMORIES = {"fakeregfile_64x64": 8, "fakeram_256x64": 1}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# Cells that a chain may pass: (name prefix, kind, pin towards scan_in)
CHAIN_CELLS = [
    ("SDFH", "flop", "SI"),
    ("DLLx1", "latch", "D"),
    ("BUF", "buffer", "A"),
    ("HB", "buffer", "A"),
    ("INV", "buffer", "A"),
]


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    match = re.search(rf"^module {MODULE}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no module {MODULE} in {path}")
    body = match.group(0)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"FAIL: {path} has assign statements, which this check does not follow")

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = dict((pin, plain(net)) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections))
        instances[plain(name)] = (cell, pins)
    if not instances:
        sys.exit(f"FAIL: no instances read from {path}")
    return ports, instances


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or words[3] not in ("flop", "latch"):
            sys.exit(f"FAIL: unparsed line {number} of {path}: {line.strip()}")
        chains[int(words[0])].append((int(words[1]), plain(words[2]), words[3]))
    return {chain: [(name, kind) for _, name, kind in sorted(cells)] for chain, cells in chains.items()}


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def chain_role(cell):
    for prefix, kind, pin in CHAIN_CELLS:
        if cell.startswith(prefix):
            return kind, pin
    return None, None


# From scan_out back to the scan input that feeds it
def trace(chain, instances, drivers):
    net = f"scan_out[{chain}]"
    elements = []
    seen = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, list(reversed(elements)), None
        if net not in drivers:
            return None, elements, f"net {net} has no driver"
        name = drivers[net]
        if name in seen:
            return None, elements, f"loop at {name}"
        seen.add(name)
        cell, pins = instances[name]
        kind, pin = chain_role(cell)
        if kind is None or pin not in pins:
            return None, elements, f"stops at {name} ({cell})"
        if kind != "buffer":
            elements.append((name, kind))
        net = pins[pin]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain file written by scan stitching")
    parser.add_argument("--config", default=CONFIG, help="flow settings holding DONT_USE_CELLS")
    args = parser.parse_args()
    for path in (args.netlist, args.chains, args.config):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: cannot read {path}")

    ports, instances = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    faults = []

    # Cells
    cells = collections.Counter(cell for cell, _ in instances.values())
    flops = sum(count for cell, count in cells.items() if cell.startswith("SDFH"))
    latches = sum(count for cell, count in cells.items() if cell.startswith("DLLx1"))
    print(f"netlist   {args.netlist}")
    print(f"cells     {len(instances)}, of which {sum(MEMORIES.values())} memories, "
          f"{flops} scan flip-flops, {latches} lockup latches (DLLx1)")
    for memory, count in MEMORIES.items():
        if cells[memory] != count:
            faults.append(f"{cells[memory]} instances of {memory}, expected {count}")

    # Barred masters outside the roles in which the flow places them
    roles, barred = classify({name: cell for name, (cell, _) in instances.items()},
                             barred_patterns(args.config))
    print(f"barred    {', '.join(f'{count} {role}' for role, count in sorted(roles.items())) or 'none'} "
          f"in their roles, {len(barred)} outside")
    if barred:
        faults.append(f"{len(barred)} instances of barred masters outside their roles: {summary(barred)}")

    # Scan ports
    for chain in range(CHAINS):
        for port, direction in ((f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")):
            if ports.get(port) != direction:
                faults.append(f"no {direction} port {port}")
    extra = [port for port in ports if re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
             and int(re.search(r"\d+", port).group(0)) >= CHAINS]
    if extra:
        faults.append(f"scan ports beyond {CHAINS} chains: {' '.join(sorted(extra))}")
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"the chain file has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # Chains traced through the netlist
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    chained_flops = chained_latches = 0
    for chain in range(CHAINS):
        if f"scan_out[{chain}]" not in ports:
            continue
        start, elements, stop = trace(chain, instances, drivers)
        flop_count = sum(1 for _, kind in elements if kind == "flop")
        latch_count = sum(1 for _, kind in elements if kind == "latch")
        chained_flops += flop_count
        chained_latches += latch_count
        print(f"chain {chain:<3} {start or '?':>12} to scan_out[{chain}], "
              f"{flop_count} flip-flops, {latch_count} lockup latches")
        if stop:
            faults.append(f"chain {chain} traced back from scan_out[{chain}] {stop}")
        elif start != f"scan_in[{chain}]":
            faults.append(f"chain {chain} starts at {start}")
        elif elements != chains.get(chain):
            faults.append(f"chain {chain} differs from the chain file "
                          f"({len(elements)} cells, file {len(chains.get(chain, []))})")

    if chained_flops != flops:
        faults.append(f"{flops - chained_flops} scan flip-flops are on no chain")
    if chained_latches != latches:
        faults.append(f"{latches - chained_latches} lockup latches are on no chain")
    print(f"chains    {chained_flops} flip-flops and {chained_latches} lockup latches on {CHAINS} chains")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: 16 chains traced from scan_in to scan_out, as stitched, and no barred master outside its role")


if __name__ == "__main__":
    main()
