import math
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu

# BUMP ARRAY
# Each rail has its bumps on a 50 um grid, the VSS grid offset by half a pitch
# in both directions, and both grids are symmetric about the die centre. VDD
# has the centre column and VSS the centre row. A bump's pad is 16 um square and
# lands on every M9 strap of its net that it covers, so each covered strap is
# fed at three points.
PITCH = 50.0
PAD = 16.0
SHIFT = {"VDD": (0.0, 25.0), "VSS": (25.0, 0.0)}
ALONG = (-6.0, 0.0, 6.0)


def first(centre, shift):
    position = centre + shift
    return position - PITCH * math.floor((position - PAD / 2) / PITCH)


def straps(net_name):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "M9" and not box.isVia():
                found.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"bumps: no M9 straps on {net_name}")
    return found


lines = []
for net_name, (shift_x, shift_y) in SHIFT.items():
    points = []
    net_straps = straps(net_name)
    bumps = 0
    bump_x = first(die_width / 2, shift_x)
    while bump_x + PAD / 2 <= die_width:
        bump_y = first(die_height / 2, shift_y)
        while bump_y + PAD / 2 <= die_height:
            bumps += 1
            for left, bottom, right, top in net_straps:
                centre = (left + right) / 2
                if abs(centre - bump_x) > PAD / 2:
                    continue
                for offset in ALONG:
                    y = bump_y + offset
                    if bottom <= y <= top:
                        points.append(f'["M9", {centre:.3f}, {y:.3f}]')
            bump_y += PITCH
        bump_x += PITCH
    if not points:
        sys.exit(f"bumps: no feed points on {net_name}")
    lines.append(f"sources.{net_name} = [\n    " + ",\n    ".join(points) + ",\n]")
    print(f"bumps: {net_name} {bumps} bumps, {len(points)} feed points", file=sys.stderr)

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
