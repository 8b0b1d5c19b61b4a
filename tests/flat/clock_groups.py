#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# Top register groups by instance name, first match wins.
TOP_GROUPS = [
    ("camera station 0", r"u_cam\d_st0\."),
    ("camera station 1", r"u_cam\d_st1\."),
    ("camera station 2", r"u_cam\d_st2\."),
    ("gain stations", r"u_gain\d_st\d\."),
    ("readback data stations", r"u_rbd\d_st\.|u_rbd_merge"),
    ("readback address stations", r"u_rba"),
    ("configuration stations", r"u_cfg"),
    ("status stations", r"u_st"),
    ("estimator", r"u_estimator"),
    ("register file", r"u_regfile|last_gains"),
    ("other top registers", r""),
]


def group_of(pin):
    slice_match = re.match(r"u_slice(\d)/", pin)
    if slice_match:
        index = int(slice_match.group(1))
        return f"slice column {index % 4}, row {index // 4}"
    for name, pattern in TOP_GROUPS:
        if re.match(pattern, pin):
            return name
    raise ValueError(pin)


def main(path):
    groups = defaultdict(list)
    macros = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("register", "macro", "pin"):
                if fields[0] == "register":
                    groups[group_of(fields[1])].append(float(fields[2]))
                elif fields[0] == "macro":
                    macros[group_of(fields[1]) + ", SRAM pins"].append(float(fields[2]))
                continue
            if len(fields) == 2 and fields[0] == "unclocked":
                continue
            sys.exit(f"CLOCK GROUPS FAIL: {path} line {number} is not understood: {line.strip()}")
    if not groups:
        sys.exit(f"CLOCK GROUPS FAIL: no register arrivals in {path}")
    arrivals = [time for times in groups.values() for time in times]
    print(f"{'group':28} {'registers':>9} {'earliest':>9} {'latest':>9}")
    for name in sorted(groups):
        times = groups[name]
        print(f"{name:28} {len(times):9d} {min(times):9.1f} {max(times):9.1f}")
    for name in sorted(macros):
        times = macros[name]
        print(f"{name:28} {len(times):9d} {min(times):9.1f} {max(times):9.1f}")
    sinks = arrivals + [time for times in macros.values() for time in times]
    print(f"{'all registers':28} {len(arrivals):9d} {min(arrivals):9.1f} {max(arrivals):9.1f}")
    print(f"register skew {max(arrivals) - min(arrivals):.1f} ps, latest sink {max(sinks):.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_groups.py CLOCK_ARRIVALS")
    main(sys.argv[1])
