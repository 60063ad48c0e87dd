# Swap of every flop for its scan twin
import re
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Pair each plain flop with the scan flop of the same edge, drive and threshold
twins = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
pattern = re.compile(r"^(DFFHQN|DFFLQN)(x\d)_(ASAP7_75t_\w+)$")


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    sys.exit(f"scan_swap: no master {name}")


scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan_swap: the level has no scan_en net")

# Replace each flop, keeping its name and connections
swapped = 0
for inst in list(block.getInsts()):
    found = pattern.match(inst.getMaster().getName())
    if not found:
        continue
    edge, drive, flavour = found.groups()
    master = find_master(f"{twins[edge]}{drive}_{flavour}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(scan_enable)
    swapped += 1

# Join the test enable of the clock gates that synthesis tied low
joined = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    enable = inst.findITerm("SE")
    net = enable.getNet()
    if net is None or net.getName() == "scan_en":
        continue
    drivers = [term.getInst().getMaster().getName() for term in net.getITerms() if term.isOutputSignal()]
    if drivers and all(name.startswith("TIELO") for name in drivers):
        enable.disconnect()
        enable.connect(scan_enable)
        joined += 1

# Remove ties that drive nothing now
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
        continue
    net = inst.findITerm("L" if "TIELO" in inst.getMaster().getName() else "H").getNet()
    if net is None or len(net.getITerms()) + len(net.getBTerms()) <= 1:
        if net is not None and not net.getBTerms():
            odb.dbNet.destroy(net)
        odb.dbInst.destroy(inst)

# Report the area after the swap
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
cells = macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macros += area
    else:
        cells += area
utilization = 100.0 * (cells + macros) / core_area
print(f"scan_swap: {swapped} flops swapped, {joined} clock gates joined to scan_en")
print(f"scan_swap: cells {cells:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2, utilization {utilization:.1f}%")
odb.write_db(db, target)
