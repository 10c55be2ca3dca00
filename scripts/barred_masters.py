#!/usr/bin/env python3
# ===========================================================================
# barred_masters.py  Barred cell masters in each stage of a layout
# ===========================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "flow", "config.mk")

# The list bars these masters from the tools' own choice. The flow places
# a few of them by name, each only in its own role, and any other instance
# of a barred master is a fault.
ROLES = [
    ("scan flip-flop", r"SDFHx[123]_ASAP7_75t_(R|L|SL)", r".*"),
    ("clock gate", r"ICGx1_ASAP7_75t_R", r".*\.u_icg"),
    ("memory clock gate", r"ICGx2_ASAP7_75t_R",
     r"u_fifo[0-3]\.u_(read|write)_gate\.u_icg|u_queue\.u_memory_gate\.u_icg"),
    ("delay cell", r"HB[1-4]xp67_ASAP7_75t_R", r".*"),
    ("filler", r"FILLERxp5_ASAP7_75t_(R|L|SL)", r".*"),
]


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def barred_patterns(config):
    for line in open(config):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?DONT_USE_CELLS\s*[:?]?=\s*(.*)", line)
        if match:
            patterns = match.group(1).split()
            if patterns:
                return patterns
    sys.exit(f"FAIL: no DONT_USE_CELLS in {config}")


# ---------------------------------------------------------------------------
# Readers, each giving {instance: master}
# ---------------------------------------------------------------------------

def read_def(path):
    instances = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                instances[plain(match.group(1))] = match.group(2)
    return instances


def read_verilog(path, module):
    text = open(path).read()
    match = re.search(rf"^module {module}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no module {module} in {path}")
    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", match.group(0), re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[plain(name)] = cell
    return instances


def read_instances(path, module="pasubio_rx"):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: cannot read {path}")
    instances = read_def(path) if path.endswith(".def") else read_verilog(path, module)
    if not instances:
        sys.exit(f"FAIL: no instances read from {path}")
    return instances


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def role_of(name, master):
    for role, master_rule, name_rule in ROLES:
        if re.fullmatch(master_rule, master) and re.fullmatch(name_rule, name):
            return role
    return None


def classify(instances, patterns):
    """Barred instances by role, and those outside every role."""
    roles = collections.Counter()
    faults = {}
    for name, master in instances.items():
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        role = role_of(name, master)
        if role:
            roles[role] += 1
        else:
            faults[name] = master
    return roles, faults


def summary(faults, limit=6):
    masters = collections.Counter(faults.values())
    return ", ".join(f"{count} {master}" for master, count in masters.most_common(limit)) or "none"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts barred masters stage by stage")
    parser.add_argument("stages", nargs="+", metavar="STAGE=FILE",
                        help="stage name and its DEF or Verilog netlist, in flow order")
    parser.add_argument("--config", default=CONFIG, help="flow settings holding DONT_USE_CELLS")
    args = parser.parse_args()

    patterns = barred_patterns(args.config)
    print(f"barred    {' '.join(patterns)}")
    role_names = [role for role, _, _ in ROLES]
    print(f"{'stage':<12} {'cells':>7} " + " ".join(f"{role:>17}" for role in role_names)
          + f" {'outside a role':>15}")

    previous = {}
    faults = {}
    for entry in args.stages:
        if "=" not in entry:
            sys.exit(f"FAIL: {entry} is not STAGE=FILE")
        stage, path = entry.split("=", 1)
        instances = read_instances(path)
        roles, faults = classify(instances, patterns)
        print(f"{stage:<12} {len(instances):>7} " + " ".join(f"{roles[role]:>17}" for role in role_names)
              + f" {len(faults):>15}")
        added = {name: master for name, master in faults.items() if previous.get(name) != master}
        if added:
            print(f"  added here: {summary(added)}")
        previous = faults

    if faults:
        print(f"FAIL: {len(faults)} instances of barred masters outside their roles in the last stage: "
              f"{summary(faults)}")
        sys.exit(1)
    print("PASS: no barred master outside its role in the last stage")


if __name__ == "__main__":
    main()
