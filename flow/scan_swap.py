import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

TIE_LOADS = 32  # scan inputs on one tie cell until the chains are stitched
FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)")

scan_enable = block.findBTerm("scan_en").getNet()
tie_master = db.findMaster("TIELOx1_ASAP7_75t_L")

# FLOPS BY REGISTER
# A register's bits usually sit together, so they share a tie cell.
registers = defaultdict(list)
for inst in block.getInsts():
    match = FLOP.fullmatch(inst.getMaster().getName())
    if match:
        stem = re.sub(r"(\\\[\d+\\\])?\$.*$", "", inst.getName())
        registers[stem].append((inst, match))

# SWAP
# SDFH has the same QN polarity as DFFHQN. SE goes to scan_en and SI is tied low,
# because the chains are stitched after placement. A tie cell and its net are
# named apart, since a Verilog module holds nets and instances in one namespace.
# Placement and the stitch find the nets by their prefix scan_tie_.
swapped = 0
ties = 0
tie_net = None
tie_loads = TIE_LOADS
for stem in sorted(registers):
    for inst, match in registers[stem]:
        if tie_loads == TIE_LOADS or tie_net is None:
            tie_net = odb.dbNet.create(block, f"scan_tie_net_{ties}")
            tie = odb.dbInst.create(block, tie_master, f"scan_tie_cell_{ties}")
            tie.findITerm("L").connect(tie_net)
            ties += 1
            tie_loads = 0
        name = inst.getName()
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        scan = odb.dbInst.create(block, master, f"{name}_scan")
        scan.setOrient(inst.getOrient())
        scan.setLocation(*inst.getLocation())
        for pin in ("CLK", "D", "QN"):
            net = inst.findITerm(pin).getNet()
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_enable)
        scan.findITerm("SI").connect(tie_net)
        odb.dbInst.destroy(inst)
        scan.rename(name)
        swapped += 1
        tie_loads += 1
    tie_loads = TIE_LOADS

left = [inst.getName() for inst in block.getInsts() if FLOP.fullmatch(inst.getMaster().getName())]
if left:
    sys.exit(f"scan swap: {len(left)} flops left, first {left[0]}")
print(f"scan swap: {swapped} flops in {len(registers)} registers, {ties} tie cells")

design.writeDb(target)
