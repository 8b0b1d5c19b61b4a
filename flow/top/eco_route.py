import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

STAGE = sys.argv[1] if len(sys.argv) > 1 and sys.argv[1].startswith("stage_") else None
if STAGE:
    import odb
    import openroad

start = time.time()


def log(message):
    print(f"[eco_route {STAGE or 'driver'} {time.time() - start:7.1f} s] {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


# WIRE ENCODING
# Opcodes of odb's wire encoding (dbWireOpcode.h). Only what the router writes
# is decoded, anything else stops the stage.
PATH, SHORT, JUNCTION, RULE, X, Y, COLINEAR, VIA, TECH_VIA = range(9)
ITERM, BTERM, OPERAND, PROPERTY, VWIRE, RECT, NOP, COLOR, VIA_COLOR = range(9, 18)
OPCODE_MASK = 0x1F
VIA_EXIT_TOP = 0x80


def wire_digest(wire):
    if wire is None:
        return None
    data = hashlib.sha1()
    for index in range(wire.length()):
        data.update(b"%d:%d," % (wire.getOpcode(index), wire.getData(index)))
    return data.hexdigest()


def wire_shapes(wire, tech):
    """Every drawn shape of a wire: ("rect", layer, Rect) or ("via", via, x, y)."""
    shapes = []
    layer = None
    x = y = None
    first_point = True
    index = 0
    length = wire.length()
    while index < length:
        opcode = wire.getOpcode(index)
        op = opcode & OPCODE_MASK
        data = wire.getData(index)
        if op == PATH:
            layer = odb.dbTechLayer.getTechLayer(tech, data)
            x = y = None
            first_point = True
        elif op in (X, Y):
            if op == X:
                x = data
            else:
                y = data
            if first_point:
                first_point = x is None or y is None
            else:
                shape = odb.dbShape()
                wire.getShape(index, shape)
                shapes.append(("rect", shape.getTechLayer(), shape.getBox()))
        elif op in (TECH_VIA, VIA):
            if op == TECH_VIA:
                via = odb.dbTechVia.getTechVia(tech, data)
            else:
                via = odb.dbVia.getVia(wire.getBlock(), data)
            shapes.append(("via", via, x, y))
            layer = via.getTopLayer() if opcode & VIA_EXIT_TOP else via.getBottomLayer()
        elif op == RECT:
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append(("rect", layer, odb.Rect(x + dx1, y + dy1, x + dx2, y + dy2)))
            index += 3
        elif op in (SHORT, JUNCTION, COLINEAR, VWIRE):
            raise RuntimeError(f"net {wire.getNet().getName()}: wire opcode {op} is not handled")
        index += 1
    return shapes


def box_rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shape_box(shape):
    if shape[0] == "rect":
        return shape[2]
    _, via, x, y = shape
    boxes = via.getBoxes()
    return odb.Rect(min(box.xMin() for box in boxes) + x, min(box.yMin() for box in boxes) + y,
                    max(box.xMax() for box in boxes) + x, max(box.yMax() for box in boxes) + y)


def layer_boxes(shape):
    if shape[0] == "rect":
        return [(shape[1].getName(), shape[2])]
    _, via, x, y = shape
    return [(box.getTechLayer().getName(),
             odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes()]


def touches(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def open_terms(net, tech):
    """Pins of a net that its wire does not reach, by touching shapes on each layer."""
    terms = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    bterms = list(net.getBTerms())
    pieces = [layer_boxes(shape) for shape in wire_shapes(net.getWire(), tech)]
    first_term = len(pieces)
    pieces += [[(layer.getName(), rect) for layer, rect in iterm.getGeometries() if layer is not None]
               for iterm in terms]
    pieces += [[(box.getTechLayer().getName(), box_rect(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
               for bterm in bterms]
    parent = list(range(len(pieces)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if root(first) != root(second) and any(
                    la == lb and touches(ra, rb) for la, ra in pieces[first] for lb, rb in pieces[second]):
                parent[root(first)] = root(second)
    names = [iterm.getName() for iterm in terms] + [bterm.getName() for bterm in bterms]
    main = root(first_term)
    return [name for offset, name in enumerate(names) if root(first_term + offset) != main]


def read_names(path):
    with open(path) as names:
        return list(dict.fromkeys(line.split()[0] for line in names if line.strip()))


def run_tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set message')}")
    return design.evalTclString("set message")


# PREPARE
# A cut-down copy of the edited top: the cells and wires within the margin of
# each touched net's pins. Every other net becomes special, with its shapes
# there as special wires, so the router holds it. The copy goes out as DEF
# for a fresh session, since the router crashed at its end (double free) on a
# database edited so in place. The tech and libraries go out as a database
# without a chip.
#
# The held shapes take the shape type COREWIRE. The router reads a special
# wire of type NONE as a path whose ends stick out by half its width, so it
# held every wire longer than drawn and routed into the corner spacing of
# its real end (run record eco-stage-2). Other types keep flush ends.
HELD_SHAPE = "COREWIRE"

def stage_prepare(input_path, nets_path, work, margin_um):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(input_path)
    block = design.getBlock()
    db_tech = design.getDb().getTech()
    touched = read_names(nets_path)
    touched_set = set(touched)
    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in {input_path}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            fail(f"net {name} is special or supply")

    margin = design.micronToDBU(margin_um)
    windows = {}
    for name in touched:
        box = block.findNet(name).getTermBBox()
        windows[name] = odb.Rect(box.xMin() - margin, box.yMin() - margin,
                                 box.xMax() + margin, box.yMax() + margin)
    window_list = list(windows.values())

    def in_context(rect):
        return any(touches(rect, window) for window in window_list)

    pin_access_count = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1

    # odb refuses to disconnect the pins of a dont_touch net or cell.
    for net in block.getNets():
        net.setDoNotTouch(False)
    for inst in block.getInsts():
        inst.setDoNotTouch(False)

    keep = {iterm.getInst().getId() for name in touched for iterm in block.findNet(name).getITerms()}
    removed = 0
    for inst in list(block.getInsts()):
        if inst.getId() in keep:
            continue
        if inst.getMaster().getType() == "CORE_SPACER" or not in_context(inst.getBBox()):
            odb.dbInst.destroy(inst)
            removed += 1
    log(f"removed {removed} instances, {len(block.getInsts())} left")

    held_shapes = 0
    for net in block.getNets():
        if net.getName() in touched_set:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            net.clearGuides()
            continue
        if net.isSpecial():
            for swire in net.getSWires():
                for box in list(swire.getWires()):
                    if not in_context(box_rect(box)):
                        odb.dbSBox.destroy(box)
            continue
        wire = net.getWire()
        shapes = []
        if wire is not None:
            shapes = [shape for shape in wire_shapes(wire, db_tech) if in_context(shape_box(shape))]
            odb.dbWire.destroy(wire)
        net.clearGuides()
        net.setSpecial()
        if not shapes:
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "rect":
                rect = shape[2]
                odb.dbSBox.create(swire, shape[1], rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), HELD_SHAPE)
            else:
                odb.dbSBox.create(swire, shape[1], shape[2], shape[3], HELD_SHAPE)
        held_shapes += len(shapes)
    log(f"held nets drawn as {held_shapes} special shapes")

    # The masters keep the access points of the last route, which belong to
    # the block. They go too, or the router reads freed ones.
    design.writeDef(f"{work}/scratch.def")
    for library in design.getDb().getLibs():
        for master in library.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in range(pin_access_count):
                        mpin.clearPinAccess(index)
    odb.dbChip.destroy(design.getDb().getChip())
    odb.write_db(design.getDb(), f"{work}/libraries.odb")
    with open(f"{work}/windows.json", "w") as out:
        json.dump({name: [w.xMin(), w.yMin(), w.xMax(), w.yMax()] for name, w in windows.items()}, out)
    log(f"wrote {work}/scratch.def")


# ROUTE
# Global route on the routing stage's layers and adjustments, then detailed
# route with an iteration limit, and jumpers for antennas. The raised nets
# take their guides from a second global route on the clock's layers, since
# the global router has no layer range for a single signal net. The layers
# are set back before the detailed route, which takes its own range from
# them. On M4 to M7 it found no way up from a pin in the channel beside a
# slice, which the held wires fill (DRT-0255).
LAYERS = "-signal M2-M7 -clock M4-M7"
RAISED_LAYERS = "-signal M4-M7 -clock M4-M7"


def read_guides(path):
    with open(path) as lines:
        text = lines.read()
    guides = dict(re.findall(r"^(\S+)\n\(\n(.*?)^\)\n", text, re.M | re.S))
    if text.count("\n(\n") != len(guides):
        fail(f"{path}: {text.count(chr(10) + '(' + chr(10))} nets, {len(guides)} read")
    return guides


def stage_route(nets_path, raised_path, work, threads, end_iter):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    run_tcl(design, f"set_thread_count {threads}")
    run_tcl(design, f"read_db {work}/libraries.odb")
    run_tcl(design, f"read_def {work}/scratch.def")
    block = design.getBlock()
    db_tech = design.getDb().getTech()
    touched = read_names(nets_path)
    with open(f"{work}/windows.json") as windows_file:
        windows = {name: odb.Rect(*box) for name, box in json.load(windows_file).items()}

    run_tcl(design, f"set_routing_layers {LAYERS}")
    for layer, adjustment in (("M2", 0.6), ("M3", 0.45), ("M4", 0.3), ("M5", 0.25)):
        run_tcl(design, f"set_global_routing_layer_adjustment {layer} {adjustment}")
    run_tcl(design, f"global_route -allow_congestion -congestion_report_file {work}/congestion.rpt "
                    f"-guide_file {work}/guides.txt")
    raised = read_names(raised_path) if os.path.exists(raised_path) else []
    if raised:
        run_tcl(design, f"set_routing_layers {RAISED_LAYERS}")
        run_tcl(design, f"global_route -allow_congestion -congestion_report_file {work}/congestion_raised.rpt "
                        f"-guide_file {work}/guides_raised.txt")
        run_tcl(design, f"set_routing_layers {LAYERS}")
        guides = read_guides(f"{work}/guides.txt")
        raised_guides = read_guides(f"{work}/guides_raised.txt")
        for name in raised:
            if name not in raised_guides:
                fail(f"raised net {name} has no guides in {work}/guides_raised.txt")
            guides[name] = raised_guides[name]
        with open(f"{work}/guides_merged.txt", "w") as out:
            for name, body in guides.items():
                out.write(f"{name}\n(\n{body})\n")
        run_tcl(design, f"read_guides {work}/guides_merged.txt")
        for name in raised:
            layers = {guide.getLayer().getName() for guide in block.findNet(name).getGuides()}
            log(f"raised net {name} guided on {' '.join(sorted(layers))}")

    drc_report = f"{work}/route_drc.rpt"
    if os.path.exists(drc_report):
        os.remove(drc_report)
    detailed_route = f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iter} -verbose 1"
    run_tcl(design, detailed_route)

    antenna_report = f"{work}/antennas.rpt"

    def antenna_count():
        result = run_tcl(design, f"check_antennas -report_file {antenna_report}").strip()
        if not result.isdigit():
            fail(f"check_antennas returned '{result}', see {antenna_report}")
        return int(result)

    # Jumpers only, since a diode would be a placement change.
    antennas = antenna_count()
    for _ in range(2):
        if antennas == 0:
            break
        log(f"{antennas} antenna violations, jumpers and routing again")
        run_tcl(design, "repair_antennas -jumper_only")
        run_tcl(design, detailed_route)
        antennas = antenna_count()

    violations = 0
    if os.path.exists(drc_report):
        violations = open(drc_report).read().count("violation type:")

    for name in raised:
        if block.findNet(name).getWire() is None:
            continue
        lengths = {}
        for shape in wire_shapes(block.findNet(name).getWire(), db_tech):
            if shape[0] == "rect":
                rect = shape[2]
                lengths[shape[1].getName()] = lengths.get(shape[1].getName(), 0) + max(rect.dx(), rect.dy())
        log(f"raised net {name}: " + ", ".join(f"{layer} {length / block.getDbUnitsPerMicron():.1f} um"
                                               for layer, length in sorted(lengths.items())))

    problems = []
    guard = design.micronToDBU(1.0)
    for name in touched:
        net = block.findNet(name)
        if net.getWire() is None:
            problems.append(f"net {name} has no wire")
            continue
        opens = open_terms(net, db_tech)
        if opens:
            problems.append(f"net {name} does not reach {' '.join(opens)}")
        window = windows[name]
        limit = odb.Rect(window.xMin() + guard, window.yMin() + guard,
                         window.xMax() - guard, window.yMax() - guard)
        for shape in wire_shapes(net.getWire(), db_tech):
            if not inside(shape_box(shape), limit):
                problems.append(f"net {name} leaves its window near {shape_box(shape)}")
                break

    run_tcl(design, f"write_db {work}/scratch_routed.odb")
    with open(f"{work}/route.json", "w") as out:
        json.dump({"drc": violations, "antennas": antennas, "problems": problems}, out, indent=1)
    log(f"{violations} DRC violations, {antennas} antenna violations, {len(problems)} other problems")


# SPLICE
# The routed wires are encoded again into a fresh copy of the edited top, by
# layer and via name, and the written database is read back: every other net
# must hash exactly as before.
def copy_wire(source_net, destination_net, destination_tech, destination_block):
    source = source_net.getWire()
    if destination_net.getWire() is not None:
        odb.dbWire.destroy(destination_net.getWire())
    rects = [[source.getData(index + offset) for offset in range(4)]
             for index in range(source.length()) if source.getOpcode(index) & OPCODE_MASK == RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(destination_net))
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            if decoder.peek() == odb.dbWireDecoder.RULE:
                raise RuntimeError(f"net {source_net.getName()}: non-default rule wires are not handled")
            encoder.newPath(destination_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            encoder.addPoint(*decoder.getPoint())
        elif op == odb.dbWireDecoder.POINT_EXT:
            encoder.addPoint(*decoder.getPoint_ext())
        elif op == odb.dbWireDecoder.TECH_VIA:
            encoder.addTechVia(destination_tech.findVia(decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            via = destination_block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"via {decoder.getVia().getName()} is not in the output block")
            encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif op not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise RuntimeError(f"net {source_net.getName()}: decoder opcode {op} is not handled")
    encoder.end()


def unrouted_nets(block):
    """Signal nets with two pins or more and no wire."""
    return [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]


def stage_unrouted(database):
    openroad.Tech()
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    unrouted = unrouted_nets(db.getChip().getBlock())
    if unrouted:
        fail(f"{len(unrouted)} nets without wires in {database}: {' '.join(unrouted[:20])}")
    log(f"{database}: every signal net has wires")


def stage_splice(input_path, nets_path, work, output_path):
    openroad.Tech()
    touched = read_names(nets_path)
    touched_set = set(touched)

    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, f"{work}/scratch_routed.odb")
    source = source_db.getChip().getBlock()
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, input_path)
    target = target_db.getChip().getBlock()
    before = {net.getName(): wire_digest(net.getWire()) for net in target.getNets()
              if net.getName() not in touched_set}

    routed = {}
    for name in touched:
        copy_wire(source.findNet(name), target.findNet(name), target_db.getTech(), target)
        routed[name] = wire_digest(source.findNet(name).getWire())
        if wire_digest(target.findNet(name).getWire()) != routed[name]:
            fail(f"net {name}: spliced wire differs from the routed one")
    odb.write_db(target_db, output_path)
    odb.dbDatabase.destroy(target_db)
    odb.dbDatabase.destroy(source_db)

    check_db = odb.dbDatabase.create()
    odb.read_db(check_db, output_path)
    changed = []
    missing = set(before)
    for net in check_db.getChip().getBlock().getNets():
        name = net.getName()
        if name in touched_set:
            if wire_digest(net.getWire()) != routed[name]:
                changed.append(name)
            continue
        missing.discard(name)
        if before.get(name, "new net") != wire_digest(net.getWire()):
            changed.append(name)
    if changed or missing:
        fail(f"{len(changed)} nets changed, {len(missing)} missing: {' '.join(sorted(set(changed) | missing)[:20])}")
    unrouted = unrouted_nets(check_db.getChip().getBlock())
    if unrouted:
        fail(f"{len(unrouted)} nets without wires in {output_path}: {' '.join(unrouted[:20])}")
    log(f"wrote {output_path}: {len(touched)} nets routed, {len(before)} other nets unchanged")


# CHECK
# The router's own checker over the windows of the touched nets, on a full
# database, and the antenna check of the touched nets. The cut-down copy
# holds only the shapes near the windows, and as special wires, so the
# router's clean result there is not taken as proof. Overlapping windows are
# checked as one box.
def check_boxes(windows):
    boxes = [list(window) for window in windows]
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[second]
                    merged = True
                    break
            if merged:
                break
    return boxes


def stage_check(database, nets_path, work, threads, label):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    run_tcl(design, f"set_thread_count {threads}")
    design.readDb(database)
    with open(f"{work}/windows.json") as windows_file:
        boxes = check_boxes(json.load(windows_file).values())
    violations = []
    for index, box in enumerate(boxes):
        report = f"{work}/check_{label}_{index}.rpt"
        if os.path.exists(report):
            os.remove(report)
        run_tcl(design, f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report}")
        if not os.path.exists(report):
            fail(f"check_drc wrote no {report}")
        text = open(report).read()
        found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
        if text.count("violation type:") != len(found):
            fail(f"{report}: {text.count('violation type:')} violations, {len(found)} read")
        violations += [[kind.strip(), sources.strip(), where.strip()] for kind, sources, where in found]
    antennas = 0
    for name in read_names(nets_path):
        if design.getBlock().findNet(name).getWire() is None:
            continue
        result = run_tcl(design, f"check_antennas -net {{{name}}} -report_file {work}/check_antennas.rpt")
        if not result.strip().isdigit():
            fail(f"check_antennas -net {name} returned '{result}'")
        antennas += int(result)
    with open(f"{work}/check_{label}.json", "w") as out:
        json.dump({"boxes": boxes, "antennas": antennas, "violations": violations}, out, indent=1)
    log(f"{database}: {len(violations)} DRC violations in {len(boxes)} boxes, "
        f"{antennas} antenna violations on the routed touched nets")


# SESSIONS
# Each stage is its own openroad run.
def lower_priority():
    with open("/proc/self/oom_score_adj", "w") as adjust:
        adjust.write("1000")


def openroad_run(arguments, log_path, environment=None):
    command = [os.environ.get("OPENROAD", "openroad"), "-threads", os.environ["THREADS"]] + arguments
    with open(log_path, "w") as stage_log:
        result = subprocess.run(command, stdout=stage_log, stderr=subprocess.STDOUT, preexec_fn=lower_priority,
                                env=environment)
    for line in open(log_path):
        if line.startswith("[eco_route"):
            print(line, end="", flush=True)
    return result.returncode


def stage(name, *arguments, log_path):
    return openroad_run(["-python", "-exit", os.path.abspath(__file__), name] + [str(a) for a in arguments], log_path)


def touched_route(build, nets, raised, work, margin, end_iter, edited, spliced):
    """Returns the violations that the spliced top has and the edited one has not, or None if the route
    itself failed. The edited top has the touched nets without wires."""
    nets_path = f"{work}/nets.txt"
    with open(nets_path, "w") as out:
        out.write("\n".join(nets) + "\n")
    raised_path = f"{work}/raised_nets.txt"
    with open(raised_path, "w") as out:
        out.write("".join(name + "\n" for name in raised))
    if stage("stage_prepare", edited, nets_path, work, margin, log_path=f"{work}/prepare.log"):
        fail(f"preparation failed, see {work}/prepare.log")
    if stage("stage_route", nets_path, raised_path, work, os.environ["THREADS"], end_iter,
             log_path=f"{work}/route.log"):
        log(f"routing failed, see {work}/route.log")
        return None
    result = json.load(open(f"{work}/route.json"))
    if result["drc"] or result["antennas"] or result["problems"]:
        for problem in result["problems"]:
            log(problem)
        log(f"{result['drc']} DRC violations, {result['antennas']} antenna violations in the cut-down copy")
        return None
    if stage("stage_splice", edited, nets_path, work, spliced, log_path=f"{work}/splice.log"):
        fail(f"splice failed, see {work}/splice.log")
    for label, database in (("edited", edited), ("spliced", spliced)):
        if stage("stage_check", database, nets_path, work, os.environ["THREADS"], label,
                 log_path=f"{work}/check_{label}.log"):
            fail(f"check failed, see {work}/check_{label}.log")
    reference = json.load(open(f"{work}/check_edited.json"))
    check = json.load(open(f"{work}/check_spliced.json"))
    if check["antennas"]:
        log(f"{check['antennas']} antenna violations on the touched nets")
        return None
    old = {tuple(violation) for violation in reference["violations"]}
    return [violation for violation in check["violations"] if tuple(violation) not in old]


# DRIVER
# With --touched the listed nets are routed alone first. The try counts only
# when the checker finds no new violation on the full top, and the whole top
# is routed otherwise. Routing the held nets that a violation names did not
# converge (run record eco-stage-1), so no round does that by default.
def main():
    parser = argparse.ArgumentParser(
        description="Detailed route of the top's ECO on the edited top, then fill and the final database.")
    parser.add_argument("--touched", action="store_true",
                        help="route the listed nets alone first, and the whole top only if that fails")
    parser.add_argument("--margin", type=float, default=15.0, help="context kept around each net's pins (um)")
    parser.add_argument("--end-iter", type=int, default=10, help="iterations of the cut-down route at most")
    parser.add_argument("--releases", type=int, default=0,
                        help="rounds that route again the held nets named by a violation")
    parser.add_argument("--no-whole-top", action="store_true",
                        help="fail where the whole top would be routed, for a machine without the room for it")
    args = parser.parse_args()

    build = os.environ["BUILD_DIR"]
    nets_file = f"{build}/eco_nets.txt"
    if not os.path.exists(nets_file):
        log(f"no {nets_file}: nothing to route, the repair step wrote the final database")
        return
    edited = os.path.abspath(f"{build}/eco_edited.odb")
    spliced = os.path.abspath(f"{build}/eco_spliced.odb")
    work = os.path.abspath(f"{build}/eco_route")
    os.makedirs(work, exist_ok=True)
    raised_file = f"{build}/eco_raised_nets.txt"
    raised = read_names(raised_file) if os.path.exists(raised_file) else []
    record = {"nets": read_names(nets_file), "raised": raised, "rounds": []}

    nets = read_names(nets_file)
    passed = False
    for attempt in range(args.releases + 1 if args.touched else 0):
        began = time.time()
        violations = touched_route(build, nets, raised, work, args.margin, args.end_iter, edited, spliced)
        record["rounds"].append({"nets": len(nets), "seconds": round(time.time() - began, 1),
                                 "violations": violations})
        if violations == []:
            passed = True
            break
        if violations is None:
            break
        for kind, sources, box in violations:
            log(f"violation on the spliced top: {kind}, {sources}, {box}")
        held = sorted({name for _, sources, _ in violations for name in re.findall(r"net:(\S+)", sources)}
                      - set(nets))
        if not held or attempt == args.releases:
            break
        nets += held
        log(f"held nets next to a violation, routed again: {' '.join(held)}")

    environment = dict(os.environ)
    if passed:
        record["method"] = "touched nets"
        log(f"{len(nets)} nets routed alone, no violation on the spliced top")
        step = ["-exit", "-no_init", "-log", f"{build}/eco_fill.log", "flow/top/eco.tcl"]
        environment.update(ECO_STEP="fill", ECO_DB=spliced)
    else:
        if args.no_whole_top:
            fail("the touched nets did not route clean, and --no-whole-top forbids the route of the whole top")
        record["method"] = "whole top"
        log("routing the whole top")
        step = ["-exit", "-no_init", "-log", f"{build}/eco_route.log", "flow/top/eco.tcl"]
        environment.update(ECO_STEP="route")
    if openroad_run(step, f"{build}/eco_{'fill' if passed else 'route'}_session.log", environment):
        fail(f"{' '.join(step)} failed")
    if stage("stage_unrouted", os.path.abspath(f"{build}/final.odb"), log_path=f"{work}/unrouted.log"):
        fail(f"the final database has nets without wires, see {work}/unrouted.log")
    with open(f"{build}/eco_route.json", "w") as out:
        json.dump(record, out, indent=1)
    log(f"final database written, {record['method']} routed")


if STAGE == "stage_prepare":
    stage_prepare(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
elif STAGE == "stage_route":
    stage_route(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), int(sys.argv[6]))
elif STAGE == "stage_splice":
    stage_splice(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
elif STAGE == "stage_unrouted":
    stage_unrouted(sys.argv[2])
elif STAGE == "stage_check":
    stage_check(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), sys.argv[6])
else:
    main()
