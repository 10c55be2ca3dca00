#!/usr/bin/env python3
# ============================================================================
# views_sdc_check.py  Read-back of the hand-off SDC against sign-off
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

TOLERANCE_PS = 1.0
SESSION_SECONDS = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--sdc-dir", required=True)
parser.add_argument("--name", required=True, help="level, the stem of the scenarios' SDC file names")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--libs", nargs="+", action="append", required=True,
                    help="a corner followed by its Liberty files")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
parser.add_argument("--session", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--sta", default="sta")
args = parser.parse_args()

libs = {entry[0]: entry[1:] for entry in args.libs}
problems = []

# ============================================================================
# Sign-off figures
# ============================================================================

try:
    with open(args.signoff) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL: no sign-off figures in {args.signoff}: {error}")
    sys.exit(1)

# ============================================================================
# Sessions
# ============================================================================

def session(mode, corner):
    sdc = os.path.join(args.sdc_dir, f"{args.name}_{mode}_{corner}.sdc")
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    if not os.path.isfile(sdc):
        return mode, corner, None, f"{sdc} is missing"
    if corner not in libs:
        return mode, corner, None, f"no Liberty files for {corner}"
    environment = dict(os.environ,
                       READBACK_LIBS=" ".join(libs[corner]), READBACK_NETLIST=args.netlist,
                       READBACK_SDC=sdc, READBACK_SPEF=args.spef)
    try:
        with open(log, "w") as output:
            result = subprocess.run([args.sta, "-no_splash", "-exit", args.session], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"session timed out, see {log}"
    except OSError as error:
        return mode, corner, None, f"session did not start: {error}"
    text = open(log).read()
    slacks = dict((kind, float(value) / 1000.0)
                  for kind, value in re.findall(r"^SLACK (setup|hold) (\S+)$", text, re.M)
                  if value not in ("inf", "-inf", "INF", "-INF"))
    # A query that matched nothing leaves a constraint out without an error.
    unmatched = re.findall(r"^Warning\b.*\bnot found\b.*$", text, re.M)
    if result.returncode != 0 or "ERROR" in text:
        return mode, corner, slacks, f"session failed (exit {result.returncode}), see {log}"
    if unmatched:
        return mode, corner, slacks, f"{len(unmatched)} unmatched names, first: {unmatched[0]}"
    return mode, corner, slacks, None


os.makedirs(args.work, exist_ok=True)
pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda pair: session(*pair), pairs))

# ============================================================================
# Table
# ============================================================================

print(f"{'mode':6} {'corner':6} {'check':6} {'read-back ns':>13} {'sign-off ns':>12} {'difference ps':>14}")
for mode, corner, slacks, problem in results:
    if problem:
        problems.append(f"{mode} {corner}: {problem}")
    for kind in ("setup", "hold"):
        key = f"{kind}_slack_{mode}_{corner}_ns"
        ours = (slacks or {}).get(kind)
        theirs = figures.get(key)
        if ours is None or theirs is None:
            shown = "missing"
            problems.append(f"{mode} {corner} {kind}: " +
                            ("no read-back figure" if ours is None else f"no sign-off figure {key}"))
        else:
            difference = (ours - theirs) * 1000.0
            shown = f"{difference:+.3f}"
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{mode} {corner} {kind}: {difference:+.3f} ps")
        ours_text = "missing" if ours is None else f"{ours:.6f}"
        theirs_text = "missing" if theirs is None else f"{float(theirs):.6f}"
        print(f"{mode:6} {corner:6} {kind:6} {ours_text:>13} {theirs_text:>12} {shown:>14}")

if problems:
    for problem in problems:
        print(f"  {problem}")
    print(f"FAIL: read-back differs from sign-off by more than {TOLERANCE_PS} ps, or a figure or session is missing")
    sys.exit(1)
print(f"PASS: every worst slack within {TOLERANCE_PS} ps of sign-off")
