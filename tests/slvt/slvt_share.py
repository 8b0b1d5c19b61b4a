#!/usr/bin/env python3
import argparse
import re
import sys

SHARE_MAX_PCT = 35.0
STANDARD_CELL = re.compile(r"(\w+)_ASAP7_75t_(SL|L|R)")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
BLOCKS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "awb_slice")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

RULE = ("counted: standard-cell instances of the level's own netlist, without taps, fill and decap, "
        "which carry no logic and whose Vt only follows their neighbours' implant, and without the "
        "SRAMs and slices, which are no standard cells")

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
options = parser.parse_args()
failures = 0


def fail(message):
    global failures
    print(f"SLVT FAIL: {message}")
    failures += 1


# One module a netlist, as write_verilog leaves it: every statement ends with a
# semicolon, and an instance is a cell name, an instance name and its pins.
def count(level, path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{level}: cannot read {path}: {error}")
        return None
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if modules != [level]:
        fail(f"{level}: {path} holds the modules {' '.join(modules) or 'none'}, expected {level} alone")
        return None
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    skipped = {}
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not statement or statement.split()[0] in KEYWORDS or statement.startswith(("//", "endmodule")):
            continue
        if not match:
            fail(f"{level}: cannot read the statement '{statement[:80]}' in {path}")
            return None
        cell = match.group(1)
        if cell in BLOCKS:
            skipped[cell] = skipped.get(cell, 0) + 1
            continue
        kind = STANDARD_CELL.fullmatch(cell)
        if not kind:
            fail(f"{level}: {cell} is neither an ASAP7 standard cell nor a known block")
            return None
        if cell.startswith(PHYSICAL_ONLY):
            if re.search(r"\.\w+\s*\(", statement):
                fail(f"{level}: {cell} {match.group(2)} has signal pins, so it is not physical only")
                return None
            skipped["taps, fill and decap"] = skipped.get("taps, fill and decap", 0) + 1
            continue
        counts[FLAVOURS[kind.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{level}: no standard cells counted in {path}")
        return None
    return counts, skipped


print(RULE)
for entry in options.netlists:
    level, _, path = entry.partition("=")
    if not path:
        fail(f"cannot read the argument {entry}, expected LEVEL=NETLIST")
        continue
    result = count(level, path)
    if result is None:
        continue
    counts, skipped = result
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    left_out = ", ".join(f"{number} {name}" for name, number in sorted(skipped.items()))
    print(f"{level:10} {total:7d} cells: SLVT {counts['SLVT']} ({share:.1f}%), LVT {counts['LVT']}, "
          f"RVT {counts['RVT']}; left out {left_out or 'nothing'}")
    if share > SHARE_MAX_PCT:
        fail(f"{level}: SLVT share {share:.1f}% is over {SHARE_MAX_PCT:.0f}%")

if failures:
    sys.exit(1)
print(f"SLVT PASS: every level at most {SHARE_MAX_PCT:.0f}%")
