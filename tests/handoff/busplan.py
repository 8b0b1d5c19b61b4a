import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

LAYERS = [f"M{number}" for number in range(1, 10)]
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
LOGIC_DEPTH = 24  # gates crossed in one hop before a trace gives up

# FAMILIES
# Stations and ports match on their whole name, slice pins on the pin name of
# every awb_slice instance. Entry stations are also traced back to the
# registers that load them. A tree family passes repeaters only and takes
# every other load as the end of a hop.
FAMILIES = {
    "camera": {"stations": r"u_cam\d_st\d", "slice": r"cam_\w+(\[\d+\])?", "ports": r"cam\d_\w+(\[\d+\])?"},
    "readback-address": {"stations": r"u_rba_st", "slice": r"rb_req|rb_addr\[\d+\]", "entry": r"u_rba_st"},
    "readback-data": {"stations": r"u_rbd\d_st|u_rbd_merge", "slice": r"rb_data\[\d+\]"},
    "status": {"stations": r"u_stat\d_st|u_stat_east", "slice": r"st_start|st_done"},
    "gains": {"stations": r"u_gain\d_st\d", "ports": r"gain\d_\w+(\[\d+\])?", "entry": r"u_gain\d_st0"},
    "configuration": {"stations": r"u_cfg_st\d", "slice": r"cfg_\w+(\[\d+\])?", "entry": r"u_cfg_st0"},
    "test": {"slice": r"scan_\w+(\[\d+\])?|test_mode", "ports": r"scan_\w+(\[\d+\])?|test_mode"},
    "clock": {"slice": r"isp_clk", "ports": r"isp_clk", "tree": True},
    "reset": {"stations": r"u_rst_st\d", "slice": r"isp_rst_n", "ports": r"isp_rst_n", "tree": True},
}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("work")
parser.add_argument("--slack", help="family slacks written by the port budget sessions")
parser.add_argument("--pattern", action="append", default=[], metavar="FAMILY:KIND=REGEX",
                    help="replace one name pattern, KIND being stations, slice, ports or entry")
options = parser.parse_args()
failures = []


def fail(message):
    print(f"BUSPLAN FAIL: {message}")
    failures.append(message)


for entry in options.pattern:
    match = re.fullmatch(r"([\w-]+):(stations|slice|ports|entry)=(.*)", entry)
    if not match or match.group(1) not in FAMILIES:
        fail(f"cannot read the pattern {entry}, expected FAMILY:KIND=REGEX with FAMILY among {' '.join(FAMILIES)}")
        sys.exit(1)
    FAMILIES[match.group(1)][match.group(2)] = match.group(3)

# A failed run leaves no table behind.
for name in ("busplan.txt", "stations.txt"):
    if os.path.exists(os.path.join(options.work, name)):
        os.remove(os.path.join(options.work, name))
if not os.path.isfile(options.odb):
    fail(f"{options.odb} is missing")
    sys.exit(1)
tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def unescape(name):
    return name.replace("\\", "")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# REGIONS
# Bounds are taken from the slices as placed. Where a vertical channel crosses
# the horizontal one, the place counts as the vertical channel.
slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "awb_slice"),
                key=lambda inst: natural_key(inst.getName()))
if len(slices) != 8:
    fail(f"{len(slices)} awb_slice instances in {options.odb}, expected 8")
    sys.exit(1)
boxes = [inst.getBBox() for inst in slices]
column_left = sorted({microns(box.xMin()) for box in boxes})
column_right = sorted({microns(box.xMax()) for box in boxes})
row_bottom = sorted({microns(box.yMin()) for box in boxes})
row_top = sorted({microns(box.yMax()) for box in boxes})
if len(column_left) != 4 or len(row_bottom) != 2:
    fail(f"the slices stand in {len(row_bottom)} rows and {len(column_left)} columns, expected 2 and 4")
    sys.exit(1)


def region(x, y):
    if x < column_left[0]:
        return "west"
    if x >= column_right[3]:
        return "east"
    for channel in range(3):
        if column_right[channel] <= x < column_left[channel + 1]:
            return f"ch{channel}"
    if row_top[0] <= y < row_bottom[1]:
        return "middle"
    return "over a slice"


print("columns " + "  ".join(f"{left:.3f}-{right:.3f}" for left, right in zip(column_left, column_right)))
print("rows    " + "  ".join(f"{bottom:.3f}-{top:.3f}" for bottom, top in zip(row_bottom, row_top)))


# NAMES
members = defaultdict(list)
for inst in block.getInsts():
    members[unescape(inst.getName()).split(".")[0]].append(inst)
ports = {term.getName(): term for term in block.getBTerms()}


def station_kind(stem):
    return re.sub(r"^(u_[a-z]+)\d+", r"\1#", stem)


def centre(object):
    box = object.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def place(term):
    x, y = centre(term)
    if isinstance(term, odb.dbITerm) and term.getInst().getMaster().isBlock():
        box = term.getInst().getBBox()
        sides = {"west": x - microns(box.xMin()), "east": microns(box.xMax()) - x,
                 "south": y - microns(box.yMin()), "north": microns(box.yMax()) - y}
        return f"{min(sides, key=sides.get)} edge"
    return region(x, y)


def label(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{unescape(term.getInst().getName())}/{term.getMTerm().getName()}"


def is_repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) is not None


def outputs(inst):
    return [term for term in inst.getITerms() if term.getIoType() == "OUTPUT" and term.getNet() is not None]


def inputs(inst):
    return [term for term in inst.getITerms()
            if term.getIoType() == "INPUT" and term.getNet() is not None and term.getSigType() != "POWER"]


# WIRES
wire_cache = {}


def wire_by_layer(net):
    if net.getId() in wire_cache:
        return wire_cache[net.getId()]
    lengths = Counter()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                layer = decoder.getLayer().getName()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    lengths[layer] += microns(abs(point[0] - last[0]) + abs(point[1] - last[1]))
                last = point
    wire_cache[net.getId()] = lengths
    return lengths


def net_length(net):
    return sum(wire_by_layer(net).values())


# TRACING
# A hop runs from a source pin to a sink pin through repeaters, and in a data
# family through any gate, so the OR merge is crossed. Only the nets on the way
# to a sink count for the family.
def walk(seen, net_id):
    nets = []
    while net_id is not None:
        net, net_id = seen[net_id]
        nets.append(net)
    return nets


def trace(source, sinks, tree):
    ends = []
    used = {}
    seen = {}
    source_inst = source.getInst().getId() if isinstance(source, odb.dbITerm) else None
    stack = [(source.getNet(), None, 0)]
    while stack:
        net, parent, depth = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen[net.getId()] = (net, parent)
        found = []
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT" and (tree or term.getName() in sinks):
                found.append(term)
        for term in net.getITerms():
            if term.getIoType() != "INPUT":
                continue
            inst = term.getInst()
            master = inst.getMaster()
            if inst.getId() == source_inst:
                continue
            if label(term) in sinks:
                found.append(term)
            elif tree:
                # Scan inputs are chain wiring, not branches of the tree.
                if term.getMTerm().getName() in ("SI", "SE") and master.isSequential():
                    continue
                if is_repeater(inst):
                    stack += [(output.getNet(), net.getId(), depth + 1) for output in outputs(inst)]
                else:
                    found.append(term)
            elif not master.isSequential() and not master.isBlock() and depth < LOGIC_DEPTH:
                stack += [(output.getNet(), net.getId(), depth + 1) for output in outputs(inst)]
        if found:
            nets = walk(seen, net.getId())
            used.update((item.getId(), item) for item in nets)
            wire = sum(net_length(item) for item in nets)
            ends += [(term, wire) for term in found]
    return ends, used


def trace_back(sink, skip):
    """The register outputs and input ports that reach sink through gates."""
    starts = []
    used = {}
    seen = {}
    stack = [(sink.getNet(), None, 0)]
    while stack:
        net, parent, depth = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen[net.getId()] = (net, parent)
        found = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        driver = net.getFirstOutput()
        if driver is not None:
            master = driver.getInst().getMaster()
            if master.isSequential() or master.isBlock():
                if not re.fullmatch(skip, unescape(driver.getInst().getName()).split(".")[0]):
                    found.append(driver)
            elif depth < LOGIC_DEPTH:
                stack += [(term.getNet(), net.getId(), depth + 1) for term in inputs(driver.getInst())]
        if found:
            nets = walk(seen, net.getId())
            used.update((item.getId(), item) for item in nets)
            wire = sum(net_length(item) for item in nets)
            starts += [(term, wire) for term in found]
    return starts, used


def kind(term, family):
    if isinstance(term, odb.dbBTerm):
        return "pins"
    inst = term.getInst()
    if inst.getMaster().isBlock():
        return "slice"
    stem = unescape(inst.getName()).split(".")[0]
    if family.get("stations") and re.fullmatch(family["stations"], stem):
        return station_kind(stem)
    if "." in unescape(inst.getName()) and not family.get("tree"):
        return stem
    if inst.getMaster().getName().startswith("ICG"):
        return "clock gate"
    if inst.getMaster().isSequential():
        return "register"
    return "logic"


# FAMILY SCAN
results = {}
for name, family in FAMILIES.items():
    sources = []
    sinks = set()
    stations = []
    matched = {}
    if family.get("stations"):
        stems = sorted((stem for stem in members if re.fullmatch(family["stations"], stem)), key=natural_key)
        matched["stations"] = len(stems)
        for stem in stems:
            cells = [inst for inst in members[stem] if inst.getMaster().isSequential()]
            stations.append((stem, cells))
            for inst in cells:
                sources += [term for term in outputs(inst)]
                sinks |= {label(term) for term in inst.getITerms() if term.getMTerm().getName() == "D"}
    if family.get("slice"):
        pins = [term for inst in slices for term in inst.getITerms()
                if re.fullmatch(family["slice"], term.getMTerm().getName()) and term.getNet() is not None]
        matched["slice"] = len(pins)
        sources += [term for term in pins if term.getIoType() == "OUTPUT"]
        sinks |= {label(term) for term in pins if term.getIoType() == "INPUT"}
    if family.get("ports"):
        terms = [term for port, term in ports.items() if re.fullmatch(family["ports"], port)]
        matched["ports"] = len(terms)
        sources += [term for term in terms if term.getIoType() == "INPUT"]
        sinks |= {term.getName() for term in terms if term.getIoType() == "OUTPUT"}
    entries = []
    if family.get("entry"):
        entry_stems = [stem for stem in members if re.fullmatch(family["entry"], stem)]
        matched["entry"] = len(entry_stems)
        for stem in entry_stems:
            for inst in members[stem]:
                entries += [term for term in inst.getITerms() if term.getMTerm().getName() == "D"]
    empty = [pattern for pattern, count in matched.items() if count == 0]
    if empty:
        for pattern in empty:
            fail(f"{name}: the {pattern} pattern '{family[pattern]}' matches nothing in {options.odb}")
        continue

    hops = []
    nets = {}
    for source in sources:
        ends, seen = trace(source, sinks, family.get("tree", False))
        nets.update(seen)
        hops += [(source, sink, wire) for sink, wire in ends]
    # The reset gating in front of the control bits is left out, so an entry
    # hop starts at the register that holds the data.
    for sink in entries:
        starts, seen = trace_back(sink, FAMILIES["reset"]["stations"])
        nets.update(seen)
        hops += [(source, sink, wire) for source, wire in starts]
    if not hops:
        fail(f"{name}: no hop from {len(sources)} sources reaches any of {len(sinks)} sinks")
        continue

    layers = Counter()
    longest_net = (0.0, None)
    for net in nets.values():
        lengths = wire_by_layer(net)
        layers.update(lengths)
        longest_net = max(longest_net, (sum(lengths.values()), unescape(net.getName())))

    stages = defaultdict(list)
    for source, sink, wire in hops:
        source_x, source_y = centre(source)
        sink_x, sink_y = centre(sink)
        distance = abs(sink_x - source_x) + abs(sink_y - source_y)
        stage = f"{kind(source, family)} -> {kind(sink, family)}"
        stages[stage].append((distance, wire, label(source), place(source), label(sink), place(sink)))

    placed = []
    for stem, cells in stations:
        if not cells:
            fail(f"{name}: station {stem} has no registers")
            continue
        points = [centre(inst) for inst in cells]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        regions = Counter(region(*point) for point in points)
        placed.append((stem, len(cells), x, y, regions))
    results[name] = {"layers": layers, "nets": len(nets), "longest_net": longest_net,
                     "stages": stages, "stations": placed}
    print(f"{name}: {len(nets)} nets, {len(hops)} hops, {len(placed)} stations")


# SLACK
# Each line holds a family, then slack, start and end of its worst setup path
# at SS and of its worst hold path at FF.
slacks = {}
if options.slack and os.path.isfile(options.slack):
    for line in open(options.slack):
        fields = line.split()
        if len(fields) != 7 or fields[0] not in FAMILIES:
            fail(f"cannot read '{line.strip()}' in {options.slack}")
            continue
        slacks[fields[0]] = fields[1:]
elif options.slack:
    print(f"no family slacks in {options.slack}, the slack columns are left empty")


# TABLES
lines = []
lines.append("Routed wire by layer (um)")
lines.append(f"{'family':17} {'nets':>6} " + " ".join(f"{layer:>7}" for layer in LAYERS) + f" {'total':>8}")
for name, result in results.items():
    layers = result["layers"]
    lines.append(f"{name:17} {result['nets']:6d} " + " ".join(f"{layers[layer]:7.0f}" for layer in LAYERS)
                 + f" {sum(layers.values()):8.0f}")
lines.append("")

lines.append("Longest hop of each family (pin to pin, um) and worst flat slack (ps, setup SS, hold FF)")
lines.append(f"{'family':17} {'hops':>5} {'hop':>6} {'wire':>6} {'net':>6} {'setup':>7} {'hold':>7}  where")
for name, result in results.items():
    every = [hop for hops in result["stages"].values() for hop in hops]
    distance, wire, source, source_region, sink, sink_region = max(every)
    setup, hold = slacks[name][0::3] if name in slacks else ("", "")
    lines.append(f"{name:17} {len(every):5d} {distance:6.1f} {wire:6.1f} {result['longest_net'][0]:6.1f} "
                 f"{setup:>7} {hold:>7}  {source} ({source_region}) -> {sink} ({sink_region})")
lines.append("")
lines.append("hop is the Manhattan distance from source pin to sink pin, wire the routed length of the nets")
lines.append("on its way, net the longest single net of the family.")
lines.append("")

if slacks:
    lines.append(f"Worst flat paths by family, from {options.slack}")
    for name in results:
        if name not in slacks:
            continue
        values = slacks[name]
        for check, (slack, start, end) in (("setup SS", values[:3]), ("hold FF", values[3:])):
            lines.append(f"{name:17} {check:8} {slack:>7}  {start} -> {end}")
    lines.append("")

lines.append("Hops by stage (um)")
lines.append(f"{'family':17} {'stage':34} {'hops':>5} {'longest':>8} {'wire':>7}  where")
for name, result in results.items():
    for stage in sorted(result["stages"], key=natural_key):
        hops = result["stages"][stage]
        distance, wire, source, source_region, sink, sink_region = max(hops)
        lines.append(f"{name:17} {stage:34} {len(hops):5d} {distance:8.1f} {wire:7.1f}  "
                     f"{source} ({source_region}) -> {sink} ({sink_region})")
lines.append("")

lines.append("Stations by region")
lines.append(f"{'family':17} {'station':14} {'count':>5}  regions")
for name, result in results.items():
    groups = defaultdict(Counter)
    for stem, cells, x, y, regions in result["stations"]:
        groups[station_kind(stem)][regions.most_common(1)[0][0]] += 1
    for station in sorted(groups, key=natural_key):
        spread = ", ".join(f"{where} {count}" for where, count in sorted(groups[station].items()))
        lines.append(f"{name:17} {station:14} {sum(groups[station].values()):5d}  {spread}")
lines.append("")

details = [f"{'station':14} {'cells':>5} {'x':>7} {'y':>7}  regions of its registers"]
for name, result in results.items():
    for stem, cells, x, y, regions in result["stations"]:
        spread = ", ".join(f"{where} {count}" for where, count in regions.most_common())
        details.append(f"{stem:14} {cells:5d} {x:7.1f} {y:7.1f}  {spread}")

print()
print("\n".join(lines))
if failures:
    print(f"BUSPLAN FAIL: {len(failures)} problems")
    sys.exit(1)
os.makedirs(options.work, exist_ok=True)
with open(os.path.join(options.work, "busplan.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(options.work, "stations.txt"), "w") as handle:
    handle.write("\n".join(details) + "\n")
print(f"BUSPLAN PASS: {len(results)} families, {os.path.join(options.work, 'busplan.txt')}")
