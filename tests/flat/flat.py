#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION_SCRIPT = os.path.join(ROOT, "tests/flat/flat.tcl")
INSERTION_MAX_PS = 595.0  # pin to any sink at SS, with the 5% late derate
SKEW_MAX_PS = 100.0  # latest minus earliest register across both levels

# Setup is judged at SS and hold at FF, and each session reports both, so
# hold at SS and setup at FF are judged too.
TIMING_SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
CLOCK_SESSION = ("func", "ss")

parser = argparse.ArgumentParser()
parser.add_argument("--top-build", default=os.path.join(ROOT, "build/awb_top"))
parser.add_argument("--slice-build", default=os.path.join(ROOT, "build/awb_slice"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/flat"))
parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/awb_top.sdc"))
parser.add_argument("--session", action="append", default=[], metavar="MODE_CORNER",
                    help="run only these sessions, for a quick look; the run is then partial and passes nothing")
parser.add_argument("--check", action="append", choices=["timing", "clock"], required=True)
parser.add_argument("--jobs", type=int, default=4, help="sessions at once, each single-threaded")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
options = parser.parse_args()
options.work = os.path.abspath(options.work)
start_time = time.time()
failures = []


def fail(message):
    print(f"FLAT FAIL: {message}")
    failures.append(message)


# INPUTS
inputs = {
    "FLAT_TOP_NETLIST": os.path.join(options.top_build, "final.v"),
    "FLAT_TOP_SPEF": os.path.join(options.top_build, "final.spef"),
    "FLAT_SLICE_NETLIST": os.path.join(options.slice_build, "final.v"),
    "FLAT_SLICE_SPEF": os.path.join(options.slice_build, "final.spef"),
    "FLAT_SDC": options.sdc,
}
missing = [path for path in inputs.values() if not os.path.isfile(path)]
if shutil.which("sta") is None:
    missing.append("sta on PATH")
if missing:
    for path in missing:
        fail(f"{path} is missing")
    sys.exit(1)
for name, path in inputs.items():
    print(f"{name.lower()[5:]:14} {os.path.relpath(path, ROOT)}")


# SESSIONS
# One sta run a mode and corner. A run that ends early, times out or does not
# reach its last line fails, whatever it printed before.
def run_session(mode, corner, clock):
    work = os.path.join(options.work, f"{mode}_{corner}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_WORK=work,
                       FLAT_CLOCK="1" if clock else "0", **{name: os.path.abspath(path) for name, path in inputs.items()})
    log = os.path.join(work, "session.log")
    begin = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SESSION_SCRIPT], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return {"mode": mode, "corner": corner, "work": work, "log": log, "status": status,
            "seconds": time.time() - begin, "lines": open(log, errors="replace").read().splitlines()}


wanted = set()
if "timing" in options.check:
    wanted |= set(TIMING_SESSIONS)
if "clock" in options.check:
    wanted.add(CLOCK_SESSION)
if options.session:
    wanted = {tuple(name.split("_")) for name in options.session} & wanted
    if not wanted:
        fail(f"no session of {' '.join(options.check)} is among {' '.join(options.session)}")
        sys.exit(1)
wanted = sorted(wanted, key=TIMING_SESSIONS.index)
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    futures = [pool.submit(run_session, mode, corner, (mode, corner) == CLOCK_SESSION) for mode, corner in wanted]
    sessions = [future.result() for future in futures]

for session in sessions:
    name = f"{session['mode']} {session['corner']}"
    session["ok"] = False
    session["figures"] = {}
    stated = [line[5:] for line in session["lines"] if line.startswith("FLAT ")]
    errors = [line for line in session["lines"] if line.startswith(("Error", "FLAT FAIL"))]
    if session["status"] == "timeout":
        fail(f"{name}: sta timed out after {options.timeout} s, see {session['log']}")
        continue
    if errors:
        fail(f"{name}: {errors[0]}, see {session['log']}")
        continue
    if session["status"] != 0:
        fail(f"{name}: sta ended with status {session['status']}, see {session['log']}")
        continue
    if f"END {name}" not in stated:
        fail(f"{name}: the session did not reach its end, see {session['log']}")
        continue
    for line in stated:
        key, _, rest = line.partition(" ")
        session["figures"].setdefault(key, []).append(rest)
    session["ok"] = True
    count, _, first = session["figures"].get("ANNOTATION", ["none"])[0].partition(" ")
    if count != "0":
        fail(f"{name}: {count} drivers with loads but no parasitics, such as {first.strip()}, "
             f"see {session['work']}/annotation.rpt")


def figure(session, key):
    values = session["figures"].get(key)
    if not values:
        fail(f"{session['mode']} {session['corner']}: no {key} line in {session['log']}")
        return None
    return values


# TIMING
if "timing" in options.check:
    rows = []
    for session in sessions:
        if (session["mode"], session["corner"]) not in TIMING_SESSIONS or not session["ok"]:
            continue
        name = f"{session['mode']} {session['corner']}"
        unconstrained = figure(session, "UNCONSTRAINED")
        if unconstrained:
            count, _, first = unconstrained[0].partition(" ")
            if count != "0":
                fail(f"{name}: {count} unconstrained endpoints, such as {first.strip()}, "
                     f"see {session['work']}/unconstrained.rpt")
        slack = {}
        for line in figure(session, "SLACK") or []:
            match = re.fullmatch(r"(setup|hold) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)", line)
            if match:
                slack[match.group(1)] = match.groups()[1:]
            else:
                fail(f"{name}: cannot read slack line '{line}'")
        for check in ("setup", "hold"):
            if check not in slack:
                fail(f"{name}: no {check} path was timed")
                continue
            worst, total, start, end = slack[check]
            rows.append((session["mode"], session["corner"], check, float(worst), float(total), start, end))
            if float(worst) < 0:
                fail(f"{name}: {check} slack {worst} ps, TNS {total} ps, {start} to {end}, "
                     f"see {session['work']}/{check}.rpt")
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11}  worst path")
    for mode, corner, check, worst, total, start, end in rows:
        print(f"{mode:6} {corner:6} {check:6} {worst:9.1f} {total:11.1f}  {start} -> {end}")
    print()

# CLOCK
# Insertion counts from the pin's own arrival, so the outside driver that the
# SDC sets on the pin is left out.
if "clock" in options.check and CLOCK_SESSION in wanted:
    session = sessions[wanted.index(CLOCK_SESSION)]
    path = os.path.join(session["work"], "clock_arrivals.txt")
    if session["ok"] and figure(session, "CLOCK"):
        pin = None
        sinks = {"register": [], "macro": []}
        unclocked = []
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
            lines = []
        for line in lines:
            fields = line.split() or [""]
            if fields[0] == "pin" and len(fields) == 3:
                pin = float(fields[2])
            elif fields[0] in sinks and len(fields) == 3:
                sinks[fields[0]].append((float(fields[2]), fields[1]))
            elif fields[0] == "unclocked" and len(fields) == 2:
                unclocked.append(fields[1])
            else:
                fail(f"cannot read '{line}' in {path}")
        if pin is None:
            fail(f"no arrival at the isp_clk pin in {path}")
        elif not sinks["register"]:
            fail(f"no register clock pin is reached from isp_clk, see {path}")
        else:
            latest = max(sinks["register"] + sinks["macro"])
            early = min(sinks["register"])
            late = max(sinks["register"])
            insertion = latest[0] - pin
            skew = late[0] - early[0]
            print(f"isp_clk sinks at SS: {len(sinks['register'])} registers, {len(sinks['macro'])} macro clock pins")
            print(f"insertion {insertion:6.1f} ps (limit {INSERTION_MAX_PS:.0f}) at {latest[1]}")
            print(f"registers {early[0] - pin:6.1f} ps at {early[1]}")
            print(f"      to  {late[0] - pin:6.1f} ps at {late[1]}")
            print(f"skew      {skew:6.1f} ps (limit {SKEW_MAX_PS:.0f})")
            if insertion > INSERTION_MAX_PS:
                fail(f"insertion delay {insertion:.1f} ps is over {INSERTION_MAX_PS:.0f} ps at {latest[1]}")
            if skew > SKEW_MAX_PS:
                fail(f"register skew {skew:.1f} ps is over {SKEW_MAX_PS:.0f} ps, {early[1]} to {late[1]}")
        if unclocked:
            fail(f"{len(unclocked)} register clock pins reached by no clock, first {unclocked[0]}")

for session in sessions:
    print(f"session {session['mode']} {session['corner']}: {session['seconds']:.0f} s, {session['log']}")
checks = " and ".join(options.check)
if options.session:
    print(f"FLAT PARTIAL: {checks} in {len(sessions)} sessions, {len(failures)} problems")
    sys.exit(0)
if failures:
    print(f"FLAT FAIL: {checks}, {len(failures)} problems")
    sys.exit(1)
print(f"FLAT PASS: {checks} in {time.time() - start_time:.0f} s")
