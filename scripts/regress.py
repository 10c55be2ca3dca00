#!/usr/bin/env python3
# ============================================================================
# regress.py  Bench runs of a level over many seeds
# ============================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time

ERROR_LINE = re.compile(r"BENCH FAIL|ERROR|%Error|%Fatal|Assertion failed|failed assertion", re.IGNORECASE)
SIMULATOR_LINE = re.compile(r"^- |^\s*$")


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def bench_files(options, bench):
    if not options.bench_dir:
        return bench["files"]
    files = []
    for path in bench["files"]:
        if path.startswith("tb/"):
            path = os.path.join(options.bench_dir, os.path.basename(path))
            if not os.path.exists(path):
                print(f"FAIL: {path} is missing from the bench copy")
                sys.exit(1)
        files.append(path)
    return files


def build(options, design, root):
    bench = design["bench"]
    sources = options.models + design["files"] + bench_files(options, bench)
    includes = sorted({os.path.dirname(path) or "." for path in sources} | set(design.get("inc", [])) |
                      set(bench.get("inc", [])))
    top = bench["top"]
    obj = os.path.join(options.build, "obj")
    command = shlex.split(options.simulator) + [
        "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", top, "--Mdir", obj, "-o", "bench", "-j", str(options.jobs),
        "--output-groups", "4", "--output-split-cfuncs", "1000",
        "-MAKEFLAGS", f"OPT_FAST={options.optimize} OPT_GLOBAL={options.optimize}",
    ]
    command += [f"-I{path}" for path in includes]
    command += [f"-D{define}" for define in design.get("defines", []) + bench.get("defines", [])]
    command += sources
    os.makedirs(options.build, exist_ok=True)
    log = os.path.join(options.build, "build.log")
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        status = subprocess.run(command, cwd=root, stdout=stream, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(obj, "bench")
    if status != 0 or not os.path.exists(binary):
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        print(f"FAIL: the bench did not build, see {log}")
        sys.exit(1)
    return os.path.abspath(binary)


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def judge(lines, status, timed_out):
    first_error = next((line for line in lines if ERROR_LINE.search(line)), "")
    own = [line for line in lines if not SIMULATOR_LINE.match(line)]
    if timed_out:
        return "timeout", first_error or "no end within the time limit"
    if not own:
        return "unparsed", "the run printed nothing"
    if status < 0 or status > 1:
        return "crash", first_error or f"exit status {status}"
    if first_error:
        return "fail", first_error
    if own[-1].strip() != "BENCH PASS":
        return "unparsed", f"last line: {own[-1].strip()[:120]}"
    if status != 0:
        return "crash", f"exit status {status} after BENCH PASS"
    return "pass", ""


def compile_and_run(options, design):
    """Command words of a simulator that builds and runs in one step, less the
    seed, which the runner string takes as {seed}."""
    bench = design["bench"]
    sources = options.models + design["files"] + bench_files(options, bench)
    includes = sorted({os.path.dirname(path) or "." for path in sources} | set(design.get("inc", [])) |
                      set(bench.get("inc", [])))
    words = [f"-I{path}" for path in includes]
    words += [f"-D{define}" for define in design.get("defines", []) + bench.get("defines", [])]
    return words + ["--top", bench["top"]] + sources


def run_one(binary, root, logs, plusargs, seed, period, timeout, runner=None):
    name = run_name(plusargs)
    if runner:
        command = shlex.split(runner[0].replace("{seed}", str(seed))) + runner[1]
    else:
        command = [binary, f"+verilator+seed+{seed}"]
    command += plusargs.split() + [f"+period_ns={period}"]
    log = os.path.join(logs, f"{name}.seed{seed}.log")
    started = time.time()
    timed_out = False
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
        output = result.stdout.decode(errors="replace")
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace")
        status = -1
        timed_out = True
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.write(output)
    verdict, detail = judge(output.splitlines(), status, timed_out)
    return {"run": name, "seed": seed, "result": verdict, "seconds": round(time.time() - started, 1),
            "first_error": detail.strip()}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

COLUMNS = ["level", "run", "seed", "result", "seconds", "first_error"]
TITLE = "# Generated by scripts/regress.py, do not edit\n"


def read_table(path):
    summaries = {}
    rows = []
    if not os.path.exists(path):
        return summaries, rows
    with open(path) as stream:
        lines = stream.readlines()
    if lines[:1] != [TITLE]:
        print(f"FAIL: {path} is not a table of this script")
        sys.exit(1)
    body = []
    for line in lines[1:]:
        if line.startswith("# "):
            level = line[2:].split(":", 1)[0]
            summaries[level] = line
        else:
            body.append(line)
    rows = list(csv.DictReader(body))
    return summaries, rows


# Rows of the other levels are kept as they stand, so that one level can be
# run again alone.
def write_table(path, level, summary, results):
    summaries, rows = read_table(path)
    summaries[level] = summary
    rows = [row for row in rows if row["level"] != level]
    rows += [dict(entry, level=level) for entry in results]
    levels = sorted({row["level"] for row in rows} | set(summaries))
    rows.sort(key=lambda row: levels.index(row["level"]))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write(TITLE)
        for name in levels:
            stream.write(summaries[name])
        writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def commit_of(root):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                               capture_output=True, text=True).stdout.strip()
        return head + (" with uncommitted changes" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of design.json over many seeds")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", default="verilator", help="Verilator-compatible build command")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models for the build")
    parser.add_argument("--build", default="build/regress")
    parser.add_argument("--seeds", default="1-50")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--optimize", default="-O0",
                        help="compiler optimization of the bench build; the bench's main process is one "
                             "very large function, which takes over 20 minutes at -O1 and 3 at -O0")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one run")
    parser.add_argument("--plusargs", nargs="*", help="runs to take instead of the design's")
    parser.add_argument("--extra", nargs="*", default=[],
                        help="runs to take as well, beyond the twelve that the sign-off bench allows")
    parser.add_argument("--table", default="runs/regress.csv")
    parser.add_argument("--level", help="level named in the table; the design's top by default")
    parser.add_argument("--period", type=float, help="core_clk period in ns instead of the design's")
    parser.add_argument("--bench-dir", help="folder of a patched bench copy, which replaces the bench's tb/ files")
    parser.add_argument("--runner", help="command of a simulator that builds and runs each run in one step, "
                                         "with {seed} for the seed, in place of the build")
    options = parser.parse_args()

    root = os.path.dirname(os.path.abspath(options.design))
    options.build = os.path.abspath(options.build)
    options.models = [os.path.abspath(path) for path in options.models]
    if options.bench_dir:
        options.bench_dir = os.path.abspath(options.bench_dir)
    with open(options.design) as stream:
        design = json.load(stream)
    level = options.level or design["top"]
    period = options.period or design["clocks"][0]["period_ns"]
    runs = options.plusargs or design["bench"]["plusargs"]
    base_runs = len(runs)
    runs = runs + options.extra
    names = [run_name(plusargs) for plusargs in runs]
    if len(set(names)) != len(names):
        twice = sorted({name for name in names if names.count(name) > 1})
        print("FAIL: more than one run is named " + ", ".join(twice))
        return 1
    seeds = parse_seeds(options.seeds)

    # Taken before the table is rewritten, which would count as a change
    commit = commit_of(root)
    runner = None
    if options.runner:
        binary = None
        runner = (options.runner, compile_and_run(options, design))
        os.makedirs(options.build, exist_ok=True)
    else:
        binary = build(options, design, root)
    logs = os.path.join(options.build, "logs")
    os.makedirs(logs, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, binary, root, logs, plusargs, seed, period, options.timeout, runner)
                   for plusargs in runs for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    order = {run_name(plusargs): index for index, plusargs in enumerate(runs)}
    results.sort(key=lambda entry: (order[entry["run"]], entry["seed"]))

    # Table
    passed = sum(entry["result"] == "pass" for entry in results)
    summary = (f"# {level}: commit {commit}, {os.path.basename(options.design)} at {period} ns, "
               f"{base_runs} runs and {len(options.extra)} more at seeds {options.seeds}, "
               f"{passed} of {len(results)} pass\n")
    write_table(options.table, level, summary, results)

    # Summary
    for entry in results:
        if entry["result"] != "pass":
            print(f"{entry['result'].upper():9s} {entry['run']} seed {entry['seed']}: {entry['first_error']}")
    for plusargs in runs:
        name = run_name(plusargs)
        mine = [entry for entry in results if entry["run"] == name]
        good = sum(entry["result"] == "pass" for entry in mine)
        print(f"{name:48s} {good:3d} of {len(mine):3d} pass")
    print(f"table written to {options.table}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) and results else 1


if __name__ == "__main__":
    sys.exit(main())
