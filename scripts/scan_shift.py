#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Shift simulation through every scan chain
# ===========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

INSTANCE    = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
KEYWORDS    = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SCAN_FLOP   = re.compile(r"^SDF")
LOCKUP      = re.compile(r"^DLL")
CLOCK_GATE  = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(0)

    ports = []
    for direction, msb, lsb, names in DECLARATION.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports.append((direction, plain(name), width))

    masters = {}
    for line in body.splitlines():
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            masters[plain(found.group(2))] = found.group(1)
    return ports, masters


def read_chains(path, masters):
    """Lines of chain, position and instance, any further words ignored."""
    entries = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: expected a chain number, a position and an instance")
        index, position, instance = int(words[0]), int(words[1]), plain(words[2])
        if instance not in masters:
            fail(f"{path}:{number}: chain {index} names {instance}, which the netlist lacks")
        entries.setdefault(index, []).append((position, instance))
    return {index: [instance for _, instance in sorted(members)] for index, members in entries.items()}


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def testbench(top, ports, options, lengths, total):
    chains = len(lengths)
    connections = []
    for direction, name, _ in ports:
        if name in options.clocks:
            value = "test_clock"
        elif name == options.scan_in:
            value = "scan_data"
        elif name == options.scan_out:
            value = "scan_result"
        elif direction != "input":
            value = ""
        elif name in options.high:
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    port_list = ",\n".join(connections)
    length_list = ", ".join(str(length) for length in lengths)
    inverted = ", ".join("1'b1" if length % 2 else "1'b0" for length in lengths)

    # Every SDFH stage inverts and lockup latches add no stage, so a chain
    # of odd length returns its pattern inverted.
    return f"""// tb_scan.sv  Written by scan_shift.py for this run

`timescale 1ns/1ps

module tb_scan;

  localparam int CHAINS = {chains};
  localparam int TOTAL  = {total};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERT [CHAINS] = '{{{inverted}}};

  logic              test_clock = 1'b0;
  logic [CHAINS-1:0] scan_data  = '0;
  wire  [CHAINS-1:0] scan_result;

  {top} dut (
{port_list}
  );

  bit          pattern [CHAINS][TOTAL];
  int          errors  [CHAINS];
  logic [31:0] state;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + {options.seed});
      for (int cycle = 0; cycle < TOTAL; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] &&
            scan_result[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          errors[chain]++;
        end
        scan_data[chain] = pattern[chain][cycle];
      end
      #1 test_clock = 1'b1;
      #5 test_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d LENGTH %0d CHECKED %0d ERRORS %0d",
               chain, LENGTH[chain], TOTAL - LENGTH[chain], errors[chain]);
    end
    $finish;
  end

endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {status}, see {log}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="ports that get the test clock")
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1, the rest at 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries for the models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--check-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        fail(f"no stitched netlist at {options.netlist}")
    if not os.path.isfile(options.chains):
        fail(f"no chain order file at {options.chains}")
    for path in options.liberty + options.models:
        if not os.path.isfile(path):
            fail(f"model input not found: {path}")
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)

    # Chains against the netlist
    ports, masters = read_netlist(options.netlist, options.top)
    widths = {name: width for _, name, width in ports}
    for name in [options.scan_in, options.scan_out] + options.clocks:
        if name not in widths:
            fail(f"{options.top} has no port {name}")
    chains = read_chains(options.chains, masters)
    count = max(widths[options.scan_in], 1)
    missing = [index for index in range(count) if index not in chains]
    if missing or len(chains) != count:
        fail(f"chain order has chains {sorted(chains)}, expected 0 to {count - 1}")

    scan_flops = {instance for instance, master in masters.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        fail(f"no scan flip-flops in {options.netlist}")
    placed = [instance for members in chains.values() for instance in members if SCAN_FLOP.match(masters[instance])]
    if len(placed) != len(set(placed)):
        fail("a scan flip-flop stands twice in the chain order")
    unchained = scan_flops - set(placed)
    if unchained:
        fail(f"{len(unchained)} scan flip-flops are in no chain, such as {sorted(unchained)[0]}")
    for index, members in chains.items():
        strays = [instance for instance in members
                  if not SCAN_FLOP.match(masters[instance]) and not LOCKUP.match(masters[instance])]
        if strays:
            fail(f"chain {index} holds {strays[0]} ({masters[strays[0]]}), neither scan cell nor lockup latch")
    lengths = [sum(1 for instance in chains[index] if SCAN_FLOP.match(masters[instance])) for index in range(count)]

    # Cell models from the libraries, with a clock gate model of their own
    models = os.path.join(options.work, "cell_models.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in options.liberty)
    run([*shlex.split(options.yosys), "-q", "-p", f"{script} write_verilog -noattr {models}"],
        os.path.join(options.work, "models.log"), options.work)
    gates = os.path.join(options.work, "clock_gates.v")
    with open(gates, "w") as output:
        for master in sorted({master for master in masters.values() if CLOCK_GATE.match(master)}):
            output.write(CLOCK_GATE_MODEL.format(name=master))

    # Build and run
    total = max(lengths) + options.check_bits
    bench = os.path.join(options.work, "tb_scan.sv")
    with open(bench, "w") as output:
        output.write(testbench(options.top, ports, options, lengths, total))
    build = [*shlex.split(options.verilator), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(options.jobs), "--top-module", "tb_scan", "-Mdir", "obj",
             "--x-initial", "unique", "--x-assign", "unique",
             bench, os.path.abspath(options.netlist), models, gates,
             *[os.path.abspath(path) for path in options.models]]
    run(build, os.path.join(options.work, "build.log"), options.work)
    log = os.path.join(options.work, "shift.log")
    run([os.path.join(options.work, "obj", "Vtb_scan"), "+verilator+rand+reset+2",
         f"+verilator+seed+{options.seed}"], log, options.work)

    # Report
    results = re.findall(r"^CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) ERRORS (\d+)", open(log).read(), re.M)
    if len(results) != count:
        fail(f"the simulation reported {len(results)} of {count} chains, see {log}")
    broken = []
    print(f"{'chain':>5}{'flops':>7}{'checked':>9}{'wrong':>7}")
    for index, length, checked, errors in results:
        print(f"{index:>5}{length:>7}{checked:>9}{errors:>7}")
        if int(errors):
            broken.append((index, errors, checked))
    print(f"FIGURE scan_chains {count}")
    print(f"FIGURE scan_flops {len(placed)}")
    print(f"FIGURE scan_chains_broken {len(broken)}")

    # Check
    for index, errors, checked in broken:
        print(f"FAIL: chain {index}: {errors} of {checked} bits wrong at {options.scan_out}[{index}]")
    if broken:
        sys.exit(1)
    print(f"PASS: {count} chains shift {len(placed)} scan flip-flops")


if __name__ == "__main__":
    main()
