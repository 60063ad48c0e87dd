# Scan chains stitched by location
import math
import os
import re
import sys

import odb

config, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Read the chain plan
domains = {}
max_length = 600
for line in open(config):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "chain":
        domains[words[1]] = [int(bit) for bit in words[2:]]
    elif words[0] == "max_length":
        max_length = int(words[1])
    else:
        sys.exit(f"scan_stitch: unknown line in {config}: {line.strip()}")


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    sys.exit(f"scan_stitch: no master {name}")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def drives_gate(inst):
    net = inst.findITerm("GCLK").getNet()
    return any(is_gate(term.getInst()) for term in net.getITerms() if term.isInputSignal())


traced = {}


def trace_clock(term):
    """Return the clock port and the root-level gate that a clock pin hangs on."""
    start = term.getNet()
    if start.getName() not in traced:
        traced[start.getName()] = trace_net(start)
    return traced[start.getName()]


def trace_net(net):
    gates = []
    while net is not None:
        if net.getBTerms():
            root = next((gate for gate in reversed(gates) if drives_gate(gate)), None)
            return net.getBTerms()[0].getName(), root.getName() if root else "free"
        driver = driver_of(net)
        if driver is None:
            return None, None
        inst = driver.getInst()
        if is_gate(inst):
            gates.append(inst)
            net = inst.findITerm("CLK").getNet()
        else:
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
    return None, None


# Collect the scan flops by clock domain and branch
flops = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    clock, branch = trace_clock(inst.findITerm("CLK"))
    if clock is None:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked by no port")
    if clock not in domains:
        sys.exit(f"scan_stitch: {inst.getName()} is on clock {clock}, which has no chain")
    flops.setdefault(clock, []).append((branch, inst))

# Keep each synchronizer's first stage followed by its second stage
def next_stage(inst):
    """Return the flop whose D the first stage drives, through inverters or buffers."""
    nets = [inst.findITerm("QN").getNet()]
    for _ in range(3):
        following = []
        for net in nets:
            if net is None:
                continue
            for term in net.getITerms():
                if not term.isInputSignal():
                    continue
                load = term.getInst()
                name = load.getMaster().getName()
                if name.startswith("SDF") and term.getMTerm().getName() == "D":
                    return load
                if name.startswith(("INV", "BUF")):
                    following.extend(t.getNet() for t in load.getITerms() if t.isOutputSignal())
        nets = following
    return None


def units_of(members):
    pairs = {}
    for branch, inst in members:
        if "first_stage" in inst.getName():
            second = next_stage(inst)
            if second is None:
                sys.exit(f"scan_stitch: no second stage behind {inst.getName()}")
            pairs[inst.getName()] = second
    seconds = {second.getName() for second in pairs.values()}
    units = []
    for branch, inst in members:
        if inst.getName() in seconds:
            continue
        if inst.getName() in pairs:
            units.append((branch, [inst, pairs[inst.getName()]]))
        else:
            units.append((branch, [inst]))
    return units


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Order one chain by branch, then in a serpentine of horizontal bands
def order_chain(units, band):
    ordered = []
    for branch in sorted({unit[0] for unit in units}):
        members = [unit for unit in units if unit[0] == branch]
        members.sort(key=lambda unit: (int(centre(unit[1][0])[1] // band), centre(unit[1][0])[0]))
        rows = {}
        for unit in members:
            rows.setdefault(int(centre(unit[1][0])[1] // band), []).append(unit)
        for count, key in enumerate(sorted(rows)):
            row = rows[key]
            ordered.extend(reversed(row) if count % 2 else row)
    return ordered


latch_master = find_master("DLLx1_ASAP7_75t_R")
buffer_master = find_master("BUFx2_ASAP7_75t_R")
dbu = block.getDbUnitsPerMicron()
band = 10 * dbu
report = []
added = 0


def place_near(inst, ref):
    x, y = centre(ref)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


def output_net(inst, pin):
    term = inst.findITerm(pin)
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_{inst.getName()}_{pin}".replace("/", "_"))
        term.connect(net)
    return net


# Free a scan output port from its tie
def free_output(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {port}")
    net = bterm.getNet()
    for term in list(net.getITerms()):
        if term.isOutputSignal():
            inst = term.getInst()
            term.disconnect()
            if inst.getMaster().getName().startswith(("BUF", "TIE")) and not any(
                t.getNet() for t in inst.getITerms() if t.isOutputSignal()
            ):
                odb.dbInst.destroy(inst)
    return net


for clock, bits in domains.items():
    units = units_of(flops.get(clock, []))
    if not units:
        sys.exit(f"scan_stitch: no flops on clock {clock}")

    # Split the domain into strips of equal length, west to east
    units.sort(key=lambda unit: centre(unit[1][0])[0])
    total = sum(len(unit[1]) for unit in units)
    share = math.ceil(total / len(bits))
    strips = [[] for _ in bits]
    count = 0
    for unit in units:
        strips[min(count // share, len(bits) - 1)].append(unit)
        count += len(unit[1])

    for bit, strip in zip(bits, strips):
        chain = order_chain(strip, band)
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        if scan_in is None or scan_in.getNet() is None:
            sys.exit(f"scan_stitch: no net on scan_in[{bit}]")
        previous_net = scan_in.getNet()
        previous_branch = None
        previous_flop = None
        length = lockups = 0
        for branch, members in chain:
            for flop in members:
                # Put a lockup latch where the chain changes clock branch
                if previous_flop is not None and branch != previous_branch:
                    latch = odb.dbInst.create(block, latch_master, f"scan_lockup_{bit}_{lockups}")
                    latch.findITerm("CLK").connect(previous_flop.findITerm("CLK").getNet())
                    latch.findITerm("D").connect(previous_net)
                    previous_net = odb.dbNet.create(block, f"scan_lockup_{bit}_{lockups}_q")
                    latch.findITerm("Q").connect(previous_net)
                    place_near(latch, flop)
                    lockups += 1
                    added += 1
                flop.findITerm("SI").connect(previous_net)
                previous_net = output_net(flop, "QN")
                previous_flop = flop
                previous_branch = branch
                length += 1
        if length > max_length:
            print(f"scan_stitch: warning, chain {bit} holds {length} flops, more than {max_length}")

        # Drive the scan output through a buffer
        port_net = free_output(f"scan_out[{bit}]")
        buffer = odb.dbInst.create(block, buffer_master, f"scan_out_buffer_{bit}")
        buffer.findITerm("A").connect(previous_net)
        buffer.findITerm("Y").connect(port_net)
        place_near(buffer, previous_flop)
        added += 1
        parity = "inverted" if length % 2 else "true"
        report.append(f"chain {bit} clock {clock} flops {length} lockups {lockups} output {parity}")
        print(f"scan_stitch: chain {bit} on {clock}: {length} flops, {lockups} lockup latches, output {parity}")

odb.write_db(db, target)
with open(os.path.join(os.path.dirname(target), "3_2_scan_chains.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print(f"scan_stitch: {added} cells added")
