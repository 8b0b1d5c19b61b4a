import sys

from openroad import Design, Tech

CHANNEL_MAX_UM = 12.0
SLICE_COUNT = 8

failures = 0


def fail(message):
    global failures
    print(f"CHANNEL FAIL: {message}")
    failures += 1


if len(sys.argv) != 2:
    fail("usage: openroad -python -exit tests/flat/channels.py TOP.odb")
    sys.exit(1)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    fail(f"{sys.argv[1]} holds no design")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()

slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "awb_slice"]
if len(slices) != SLICE_COUNT:
    fail(f"{len(slices)} awb_slice instances in {sys.argv[1]}, expected {SLICE_COUNT}")
    sys.exit(1)
unplaced = [inst.getName() for inst in slices if not inst.isPlaced()]
if unplaced:
    fail(f"{' '.join(unplaced)} not placed")
    sys.exit(1)

# ROWS AND COLUMNS
# Slices whose boxes share a y range stand in one row, and those sharing an x
# range in one column. Every gap between neighbours is a channel.
boxes = {inst.getName(): inst.getBBox() for inst in slices}


def group(low, high):
    groups = []
    for name in sorted(boxes, key=lambda name: low(boxes[name])):
        if groups and low(boxes[name]) < max(high(boxes[other]) for other in groups[-1]):
            groups[-1].append(name)
        else:
            groups.append([name])
    return groups


rows = group(lambda box: box.yMin(), lambda box: box.yMax())
columns = group(lambda box: box.xMin(), lambda box: box.xMax())
gaps = []
for row in rows:
    row.sort(key=lambda name: boxes[name].xMin())
    print(f"row: {' '.join(row)}")
    for west, east in zip(row, row[1:]):
        gaps.append((f"between {west} and {east}", (boxes[east].xMin() - boxes[west].xMax()) / dbu))
for column in columns:
    column.sort(key=lambda name: boxes[name].yMin())
    for south, north in zip(column, column[1:]):
        gaps.append((f"between {south} and {north}", (boxes[north].yMin() - boxes[south].yMax()) / dbu))

for where, width in gaps:
    print(f"channel {width:7.3f} um {where}")
    if width <= 0 or width > CHANNEL_MAX_UM:
        fail(f"channel {where} is {width:.3f} um, expected above 0 and at most {CHANNEL_MAX_UM:.0f}")
if len(rows) != 2 or len(columns) != SLICE_COUNT // 2:
    fail(f"the slices stand in {len(rows)} rows and {len(columns)} columns, expected 2 and {SLICE_COUNT // 2}")

if failures:
    sys.exit(1)
print(f"CHANNEL PASS: {len(gaps)} channels at most {CHANNEL_MAX_UM:.0f} um")
