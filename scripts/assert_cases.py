#!/usr/bin/env python3
# ============================================================================
# assert_cases.py  Crossing assertions against mutated RTL copies
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time


def read_case(path):
    case = {"name": os.path.splitext(os.path.basename(path))[0], "sed": [], "about": []}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("#"):
            case["about"].append(line[1:].strip())
            continue
        match = re.match(r"(file|test|expect|sed)\s+(.*)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        key, value = match.groups()
        if key == "sed":
            case["sed"].append(value)
        elif key in case:
            raise ValueError(f"{path}:{number}: {key} given twice")
        else:
            case[key] = value
    for key in ("file", "test", "expect"):
        if key not in case:
            raise ValueError(f"{path}: no {key} line")
    if not case["sed"]:
        raise ValueError(f"{path}: no sed line")
    return case


def copy_rtl(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)


def rtl_files(folder):
    files = sorted(f for f in os.listdir(folder) if f.endswith(".sv"))
    # The package comes first, as in every other reading of the RTL
    files.remove("rx_pkg.sv")
    return [os.path.join(folder, name) for name in ["rx_pkg.sv"] + files]


def run_bench(command, folder, test, log_path, timeout):
    text = command.replace("{rtl}", " ".join(rtl_files(folder))).replace("{test}", test)
    start = time.time()
    try:
        result = subprocess.run(text, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, universal_newlines=True)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntime-out after {timeout} s\n"
        status = None
    with open(log_path, "w") as log:
        log.write(text + "\n\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    return status, output, last, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command with {rtl} and {test}")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    cases = sorted(os.path.join(args.cases, name) for name in os.listdir(args.cases) if name.endswith(".txt"))
    if not cases:
        print(f"FAIL: no cases in {args.cases}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    failed = []

    # Unmutated copy, once for every test that a case runs
    try:
        parsed = [read_case(path) for path in cases]
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    clean = os.path.join(args.work, "clean")
    copy_rtl(args.rtl, clean)
    for test in sorted({case["test"] for case in parsed}):
        log = os.path.join(args.work, f"clean_{test}.log")
        status, output, last, seconds = run_bench(args.simulate, clean, test, log, args.timeout)
        if status == 0 and last == "BENCH PASS" and "BENCH FAIL" not in output:
            print(f"PASS: unmutated RTL passes test {test} ({seconds:.1f} s)")
        else:
            print(f"FAIL: unmutated RTL does not pass test {test} (exit {status}, last line '{last}'), log {log}")
            failed.append(f"clean:{test}")

    # One mutated copy a case
    for case in parsed:
        folder = os.path.join(args.work, case["name"])
        copy_rtl(args.rtl, folder)
        target = os.path.join(folder, os.path.relpath(case["file"], "rtl"))
        if not os.path.isfile(target):
            print(f"FAIL: {case['name']}: no file {case['file']} in the copy")
            failed.append(case["name"])
            continue
        unchanged = True
        for expression in case["sed"]:
            before = open(target).read()
            subprocess.run(["sed", "-i", expression, target], check=True)
            if open(target).read() == before:
                print(f"FAIL: {case['name']}: sed expression changed nothing: {expression}")
                unchanged = False
        if not unchanged:
            failed.append(case["name"])
            continue
        log = os.path.join(args.work, f"{case['name']}.log")
        status, output, last, seconds = run_bench(args.simulate, folder, case["test"], log, args.timeout)
        if status is None:
            print(f"FAIL: {case['name']}: run timed out, log {log}")
            failed.append(case["name"])
        elif status != 0 and case["expect"] in output:
            count = output.count(case["expect"])
            print(f"PASS: {case['name']}: failed with '{case['expect']}' ({count} times, {seconds:.1f} s)")
        else:
            messages = sorted({line.strip() for line in output.splitlines() if "lane_fifo:" in line or "rx_deskew:" in line})
            print(f"FAIL: {case['name']}: exit {status}, expected '{case['expect']}', seen {messages or 'none'}, log {log}")
            failed.append(case["name"])

    passed = len(parsed) + len({case["test"] for case in parsed}) - len(failed)
    if failed:
        print("missed: " + " ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
