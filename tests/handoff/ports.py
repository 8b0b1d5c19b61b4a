#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION_SCRIPT = os.path.join(ROOT, "tests/handoff/ports.tcl")
SLICES = [f"u_slice{index}" for index in range(8)]
COLUMNS = [str(index) for index in range(8)] + ["top"]

SLICE_GROUPS = {
    "camera": "camera (cam_*)",
    "configuration": "configuration (cfg_*)",
    "readback_address": "readback address (rb_req, rb_addr)",
    "readback_data": "readback data (rb_data)",
    "status": "status (st_start, st_done)",
    "test": "test (scan_*, test_mode)",
    "reset": "reset (isp_rst_n)",
}
PORT_GROUPS = {
    "camera": "camera inputs (cam*)",
    "gains": "gain outputs (gain*)",
    "interrupts": "interrupts (irq_ready, irq_error)",
    "ahb_inputs": "AHB-Lite inputs",
    "ahb_outputs": "AHB-Lite outputs",
    "scan_in": "scan inputs (scan_in)",
    "scan_out": "scan outputs (scan_out)",
    "reset": "reset (isp_rst_n)",
}
SHIFT_SLICE_GROUPS = ["test"]
SHIFT_PORT_GROUPS = ["scan_in", "scan_out"]

# The bus plan's families, each as the groups whose paths it takes.
FAMILIES = {
    "camera": [("slice", "camera"), ("port", "camera"), ("station", "camera")],
    "readback-address": [("slice", "readback_address"), ("station", "readback_address")],
    "readback-data": [("slice", "readback_data"), ("station", "readback_data")],
    "status": [("slice", "status"), ("station", "status")],
    "gains": [("port", "gains"), ("station", "gains")],
    "configuration": [("slice", "configuration"), ("station", "configuration")],
    "test": [("slice", "test"), ("port", "scan_in"), ("port", "scan_out")],
    "reset": [("slice", "reset"), ("port", "reset"), ("station", "reset")],
}

parser = argparse.ArgumentParser()
parser.add_argument("--top-build", default=os.path.join(ROOT, "build/awb_top"))
parser.add_argument("--slice-build", default=os.path.join(ROOT, "build/awb_slice"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/ports"))
parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/awb_top.sdc"))
parser.add_argument("--mode", action="append", choices=["func", "shift"], help="func, shift or both (the default)")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, each single-threaded")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
options = parser.parse_args()
options.work = os.path.abspath(options.work)
modes = options.mode or ["func", "shift"]
start_time = time.time()
failures = []


def fail(message):
    print(f"PORTS FAIL: {message}")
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


# A failed run leaves no tables behind, so the bus plan never reads old slacks.
for name in ("ports.txt", "ports.rst", "paths.txt", "families.txt"):
    if os.path.exists(os.path.join(options.work, name)):
        os.remove(os.path.join(options.work, name))


# SESSIONS
# One sta run a mode and corner. Setup is read from SS and hold from FF.
def run_session(mode, corner):
    work = os.path.join(options.work, f"{mode}_{corner}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_WORK=work, FLAT_CLOCK="0",
                       **{name: os.path.abspath(path) for name, path in inputs.items()})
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


wanted = [(mode, corner) for mode in modes for corner in ("ss", "ff")]
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    sessions = list(pool.map(lambda session: run_session(*session), wanted))

results = {}
for session in sessions:
    name = f"{session['mode']} {session['corner']}"
    errors = [line for line in session["lines"] if line.startswith(("Error", "FLAT FAIL", "PORTS FAIL"))]
    if session["status"] == "timeout":
        fail(f"{name}: sta timed out after {options.timeout} s, see {session['log']}")
        continue
    if errors:
        fail(f"{name}: {errors[0]}, see {session['log']}")
        continue
    if session["status"] != 0:
        fail(f"{name}: sta ended with status {session['status']}, see {session['log']}")
        continue
    if f"PORTS END {name}" not in session["lines"]:
        fail(f"{name}: the session did not reach its end, see {session['log']}")
        continue
    annotation = [line.split()[2] for line in session["lines"] if line.startswith("FLAT ANNOTATION")]
    if annotation != ["0"]:
        fail(f"{name}: drivers with loads but no parasitics, see {session['work']}/annotation.rpt")
        continue
    table = {}
    for line in open(os.path.join(session["work"], "slack.txt")):
        fields = line.split()
        if len(fields) != 9:
            fail(f"{name}: cannot read '{line.strip()}' in {session['work']}/slack.txt")
            continue
        kind, group, column = fields[:3]
        table[kind, group, column] = {"max": fields[3:6], "min": fields[6:9]}
    results[session["mode"], session["corner"]] = table


# TABLES
# Each cell holds setup at SS and hold at FF, in ps. A dash marks a pin group
# with no timed path, such as a pin held by case analysis.
def cell(mode, kind, group, column):
    values = []
    for corner, side in (("ss", "max"), ("ff", "min")):
        entry = results.get((mode, corner), {}).get((kind, group, column))
        values.append(entry[side][0] if entry else "")
    if not any(values):
        return ""
    return " / ".join("-" if value == "INF" else value for value in values)


def negative(mode, kind, group, column):
    found = []
    for corner, side in (("ss", "max"), ("ff", "min")):
        entry = results.get((mode, corner), {}).get((kind, group, column))
        if entry and entry[side][0] != "INF" and float(entry[side][0]) < 0:
            found.append(f"{group} {column} {'setup' if side == 'max' else 'hold'} {entry[side][0]} ps, "
                         f"{entry[side][1]} to {entry[side][2]}")
    return found


def tables(mode, slice_groups, port_groups):
    return [
        (mode, f"Worst slack at the slice pins, {mode} mode (ps, setup SS / hold FF)", "slice", slice_groups,
         SLICES, ["group"] + SLICES),
        (mode, f"Worst slack at the top's ports, {mode} mode (ps, setup SS / hold FF)", "port", port_groups,
         COLUMNS, ["group"] + [f"slice {column}" if column != "top" else "top" for column in COLUMNS]),
    ]


text = []
rst = []
violations = []
layouts = []
if "func" in modes:
    layouts += tables("func", list(SLICE_GROUPS), list(PORT_GROUPS))
if "shift" in modes:
    layouts += tables("shift", SHIFT_SLICE_GROUPS, SHIFT_PORT_GROUPS)
for mode, title, kind, groups, columns, header in layouts:
    labels = SLICE_GROUPS if kind == "slice" else PORT_GROUPS
    rows = []
    for group in groups:
        cells = [cell(mode, kind, group, column) for column in columns]
        if any(cells):
            rows.append([labels[group]] + cells)
            for column in columns:
                violations += negative(mode, kind, group, column)
    if not rows:
        continue
    used = [index for index in range(len(header)) if index == 0 or any(row[index] for row in rows)]
    header = [header[index] for index in used]
    rows = [[row[index] for index in used] for row in rows]
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    text.append(title)
    for line in [header] + rows:
        text.append("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                              for index, (value, width) in enumerate(zip(line, widths))))
    text.append("")
    rst.append(f".. list-table:: {title}")
    rst.append("   :header-rows: 1")
    rst.append("")
    for line in [header] + rows:
        rst.append(f"   * - {line[0]}")
        rst += [f"     - {value or ' '}".rstrip() for value in line[1:]]
    rst.append("")
if text:
    text.append("A dash stands for a side with no timed path, as on a false path or a pin held by case analysis.")

# FAMILIES
# Setup at SS and hold at FF over every group of the family, for the bus plan.
families = []
for family, groups in FAMILIES.items():
    line = [family]
    for corner, side in (("ss", "max"), ("ff", "min")):
        entries = [entry[side] for (kind, group, column), entry in results.get(("func", corner), {}).items()
                   if (kind, group) in groups and entry[side][0] != "INF"]
        worst = min(entries, key=lambda entry: float(entry[0]), default=["-", "-", "-"])
        line += worst
    families.append(" ".join(line))

paths = []
for (mode, corner), table in sorted(results.items()):
    side = "max" if corner == "ss" else "min"
    for (kind, group, column), entry in table.items():
        slack, start, end = entry[side]
        paths.append(f"{mode:5} {'setup' if side == 'max' else 'hold':5} {kind:7} {group:16} {column:8} "
                     f"{slack:>7}  {start} -> {end}")

if text:
    print()
    print("\n".join(text))
if violations:
    print(f"{len(violations)} negative slacks:")
    for line in violations:
        print(f"  {line}")
for session in sessions:
    print(f"session {session['mode']} {session['corner']}: {session['seconds']:.0f} s, {session['log']}")
if failures:
    print(f"PORTS FAIL: {len(failures)} problems")
    sys.exit(1)

os.makedirs(options.work, exist_ok=True)
with open(os.path.join(options.work, "ports.txt"), "w") as handle:
    handle.write("\n".join(text) + "\n")
with open(os.path.join(options.work, "ports.rst"), "w") as handle:
    handle.write("\n".join(rst))
with open(os.path.join(options.work, "paths.txt"), "w") as handle:
    handle.write("\n".join(paths) + "\n")
if "func" in modes:
    with open(os.path.join(options.work, "families.txt"), "w") as handle:
        handle.write("\n".join(families) + "\n")
print(f"PORTS PASS: {len(sessions)} sessions in {time.time() - start_time:.0f} s, tables in {options.work}")
