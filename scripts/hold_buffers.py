#!/usr/bin/env python3
# ===========================================================================
# hold_buffers.py  Hold-repair cell area by budget class
# ===========================================================================

import argparse
import re
import sys

from layout_db import Layout, Library, fail

BUDGETS = [
    ("phy_inputs",    "PHY inputs against the lane clock",   40.0),
    ("memory_inputs", "memory inputs",                      160.0),
    ("east_outputs",  "east outputs",                        40.0),
    ("core_ctl",      "paths between core_clk and ctl_clk",  40.0),
    ("scan_shift",    "scan shift",                         200.0),
    ("reserve",       "other paths, against the reserve",    60.0),
]

BUFFER       = re.compile(r"^(BUF|HB\d)")
INVERTER     = re.compile(r"^INV")
CLOCK_GATE   = re.compile(r"^ICG")
SEQUENTIAL   = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
LOCKUP       = re.compile(r"^DLL")
MEMORY       = re.compile(r"^fake(ram|regfile)")
MEMORY_CLOCK = {"clk", "wclk", "rclk"}
PORT         = "PIN"


class Netlist:
    """Connectivity of a DEF, with fan-in and fan-out summaries by net."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in layout.nets.items():
            loads = []
            for instance, pin in terminals:
                if instance == PORT:
                    if layout.ports.get(pin) == "OUTPUT":
                        loads.append((instance, pin))
                    else:
                        self.driver[net] = (instance, pin)
                    continue
                self.pin_net[(instance, pin)] = net
                direction = library.direction(layout.components.get(instance), pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    loads.append((instance, pin))
            self.loads[net] = loads
        self.root_cache = {}
        self.fanin_cache = {}
        self.fanout_cache = {}

    def master(self, instance):
        return self.layout.components[instance]

    def pins(self, instance, direction):
        record = self.library.masters[self.master(instance)]
        return [pin for pin, way in record["pins"].items()
                if way == direction and (instance, pin) in self.pin_net]

    # -- Clock root of a clock pin's net ------------------------------------

    def clock_root(self, net):
        if net in self.root_cache:
            return self.root_cache[net]
        start = net
        root = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                break
            if instance == PORT:
                root = pin
                break
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((instance, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((instance, "A"))
            else:
                break
        self.root_cache[start] = root
        return root

    def domain(self, instance, pin):
        master = self.master(instance)
        if MEMORY.match(master):
            clock = "wclk" if pin.startswith("w") else "rclk"
            if (instance, clock) not in self.pin_net:
                clock = "clk"
            return self.clock_root(self.pin_net.get((instance, clock)))
        return self.clock_root(self.pin_net.get((instance, "CLK")))

    # -- Launch points behind a net -------------------------------------------

    def fanin(self, net):
        if net in self.fanin_cache:
            return self.fanin_cache[net]
        self.fanin_cache[net] = frozenset()
        tokens = set()
        instance, pin = self.driver.get(net, (None, None))
        if instance == PORT:
            tokens.add(("port", pin))
        elif instance is not None:
            master = self.master(instance)
            if SEQUENTIAL.match(master) or MEMORY.match(master):
                tokens.add(("domain", self.domain(instance, pin)))
            else:
                for source in self.pins(instance, "INPUT"):
                    tokens |= self.fanin(self.pin_net[(instance, source)])
        self.fanin_cache[net] = frozenset(tokens)
        return self.fanin_cache[net]

    # -- Capture points ahead of a net ---------------------------------------

    def fanout(self, net):
        if net in self.fanout_cache:
            return self.fanout_cache[net]
        self.fanout_cache[net] = frozenset()
        tokens = set()
        for instance, pin in self.loads.get(net, []):
            if instance == PORT:
                tokens.add(("port", pin))
                continue
            master = self.master(instance)
            if MEMORY.match(master):
                if pin not in MEMORY_CLOCK:
                    tokens.add(("memory",))
            elif pin == "SI" or LOCKUP.match(master):
                tokens.add(("scan",))
            elif SEQUENTIAL.match(master):
                if pin != "CLK":
                    tokens.add(("domain", self.domain(instance, pin)))
            else:
                for output in self.pins(instance, "OUTPUT"):
                    tokens |= self.fanout(self.pin_net[(instance, output)])
        self.fanout_cache[net] = frozenset(tokens)
        return self.fanout_cache[net]


def classify(netlist, instance):
    input_net = netlist.pin_net.get((instance, "A"))
    output_net = netlist.pin_net.get((instance, "Y"))
    launch = netlist.fanin(input_net) if input_net else frozenset()
    capture = netlist.fanout(output_net) if output_net else frozenset()
    ports_in = [token[1] for token in launch if token[0] == "port"]
    ports_out = [token[1] for token in capture if token[0] == "port"]
    launch_domains = {token[1] for token in launch if token[0] == "domain"}
    capture_domains = {token[1] for token in capture if token[0] == "domain"}

    if any(port.startswith("phy_lane") for port in ports_in):
        return "phy_inputs"
    if ("memory",) in capture:
        return "memory_inputs"
    if any(port.startswith(("pix_", "desc_")) for port in ports_out):
        return "east_outputs"
    if ("scan",) in capture or any(port.startswith("scan_out") for port in ports_out):
        return "scan_shift"
    if ("core_clk" in launch_domains and "ctl_clk" in capture_domains) or \
       ("ctl_clk" in launch_domains and "core_clk" in capture_domains):
        return "core_ctl"
    return "reserve"


def main():
    parser = argparse.ArgumentParser(description="Hold-repair cells against the hold-buffer budget.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=8.0, help="percent of standard-cell area")
    parser.add_argument("--delay-cells", default=r"^HB[1-4]xp67_",
                        help="masters that only hold repair uses")
    parser.add_argument("--names", default=r"^hold\d+$",
                        help="instance names that hold repair gives its cells")
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = Library(options.lef)
    layout = Layout(options.layout, with_nets=True)
    if not layout.nets:
        fail(f"no nets in {options.layout}")
    netlist = Netlist(layout, library)
    delay_cells = re.compile(options.delay_cells)
    names = re.compile(options.names)

    # Standard-cell area
    cell_area = 0.0
    for master in layout.components.values():
        if not library.is_block(master) and not library.is_physical(master):
            cell_area += library.area(master)
    if cell_area <= 0.0:
        fail(f"no standard cells in {options.layout}")

    # Hold cells by class
    areas = {key: 0.0 for key, _, _ in BUDGETS}
    counts = {key: 0 for key, _, _ in BUDGETS}
    for instance, master in layout.components.items():
        if not (delay_cells.match(master) or (names.match(instance) and BUFFER.match(master))):
            continue
        key = classify(netlist, instance)
        areas[key] += library.area(master)
        counts[key] += 1

    # Report
    total = sum(areas.values())
    share = 100.0 * total / cell_area
    print(f"{'class':<38}{'cells':>7}{'um2':>10}{'budget':>9}")
    for key, title, budget in BUDGETS:
        mark = "  over budget" if areas[key] > budget else ""
        print(f"{title:<38}{counts[key]:>7}{areas[key]:>10.2f}{budget:>9.1f}{mark}")
    print(f"{'total':<38}{sum(counts.values()):>7}{total:>10.2f}")
    print(f"standard-cell area {cell_area:.1f} um2, hold cells {share:.2f}%")
    for key, _, _ in BUDGETS:
        print(f"FIGURE holdbuf_{key}_um2 {areas[key]:.2f}")
    print(f"FIGURE holdbuf_area_um2 {total:.2f}")
    print(f"FIGURE holdbuf_pct {share:.2f}")

    # Check
    if share > options.limit:
        fail(f"hold cells take {total:.2f} um2, {share:.2f}% of standard-cell area, "
             f"over {options.limit:.0f}%")
    print(f"PASS: hold cells {share:.2f}% of standard-cell area, within {options.limit:.0f}%")


if __name__ == "__main__":
    main()
