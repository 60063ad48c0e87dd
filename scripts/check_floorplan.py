#!/usr/bin/env python3
# Floorplan and scan check of a placed level
import argparse
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which carries the database bindings
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command, stdin=subprocess.DEVNULL).returncode)

TARGET_UTILIZATION = {"crt_slice": 53.0, "crt_order": 54.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = 3.5
MAX_CHANNEL_UM = 12.0
ROW = ["u_slice0", "u_slice1", "u_order", "u_slice2", "u_slice3"]

# Edge of each pin group: the first pattern that matches a port binds
PIN_SIDES = {
    "crt_slice": [("fab_*", "north"), ("*", "south")],
    "crt_order": [("*", "south")],
    "crt_top": [("rp*", "south"), ("fab*", "north"), ("*", "west")],
}

failures = []


def check(condition, message):
    print(("pass " if condition else "FAIL ") + message, flush=True)
    if not condition:
        failures.append(message)


def read_make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^(?:export\s+)?(FLOW_\w+)\s*:?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def read_scan_plan(path):
    chains = {}
    max_length = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "chain":
            chains[words[1]] = [int(bit) for bit in words[2:]]
        elif words[0] == "max_length":
            max_length = int(words[1])
        else:
            raise SystemExit(f"check_floorplan: unparsed line in {path}: {line.strip()}")
    if not chains or max_length is None:
        raise SystemExit(f"check_floorplan: {path} names no chain or no max_length")
    return chains, max_length


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def area_um2(master, block):
    return um(master.getWidth(), block) * um(master.getHeight(), block)


def utilization(block):
    core = block.getCoreArea()
    used = sum(area_um2(inst.getMaster(), block) for inst in block.getInsts())
    return 100.0 * used / (um(core.dx(), block) * um(core.dy(), block))


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 0


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_layers(level, block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    flow_layer = settings.get(f"FLOW_TOP_LAYER_{level}")
    check(flow_layer == top_layer, f"flow routes {level} up to {flow_layer}, the specification's top layer is {top_layer}")
    highest = 0
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            number = layer_number(box.getTechLayer().getName())
            if bterm.getSigType() in ("POWER", "GROUND"):
                if level != "crt_top":
                    check(box.getTechLayer().getName() == supply_layer,
                          f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}, expected {supply_layer}")
                    break
            else:
                highest = max(highest, number)
    check(0 < highest <= layer_number(top_layer), f"signal pins reach M{highest}, at most {top_layer}")


def check_register_files(block, settings):
    core = block.getCoreArea()
    halo_x = float(settings["FLOW_MACRO_HALO_X"]) * block.getDbUnitsPerMicron()
    halo_y = float(settings["FLOW_MACRO_HALO_Y"]) * block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) > 0, f"{len(macros)} register files placed")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        check(macro.isPlaced() and macro.isFixed(), f"{name} is placed and fixed")
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        check(inside, f"{name} lies inside the core")
        for other in macros:
            if other is not macro and overlaps(box, other.getBBox()):
                check(False, f"{name} overlaps {other.getName()}")

        # Pins face the logic: R0 puts them west, MY east, with a channel in front of them
        orientation = macro.getOrient()
        check(orientation in ("R0", "MY"), f"{name} orientation {orientation}, pins on a vertical edge")
        if orientation == "MY":
            front = box.xMax()
            walls = [core.xMax()] + [o.getBBox().xMin() for o in macros
                                     if o.getBBox().xMin() >= box.xMax() and o.getBBox().yMin() < box.yMax() and box.yMin() < o.getBBox().yMax()]
            channel = min(walls) - front
        else:
            front = box.xMin()
            walls = [core.xMin()] + [o.getBBox().xMax() for o in macros
                                     if o.getBBox().xMax() <= box.xMin() and o.getBBox().yMin() < box.yMax() and box.yMin() < o.getBBox().yMax()]
            channel = front - max(walls)
        check(um(channel, block) >= CHANNEL_UM, f"{name} has {um(channel, block):.2f} um in front of its pins, at least {CHANNEL_UM}")

        # Keep standard cells out of the halo
        halo = odb.Rect(int(box.xMin() - halo_x), int(box.yMin() - halo_y), int(box.xMax() + halo_x), int(box.yMax() + halo_y))
        intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(halo, cell.getBBox())]
        check(not intruders, f"{name} halo is free of cells ({len(intruders)} inside{': ' + intruders[0] if intruders else ''})")


def check_partition_row(block):
    die = block.getDieArea()
    placed = {name: block.findInst(name) for name in ROW}
    check(all(placed.values()), "all five partitions are in the top")
    if not all(placed.values()):
        return
    order = sorted(ROW, key=lambda name: placed[name].getBBox().xMin())
    check(order == ROW, f"partition row west to east: {' '.join(order)}")
    for name in ROW:
        box = placed[name].getBBox()
        check(placed[name].getOrient() == "R0", f"{name} orientation {placed[name].getOrient()}")
        check(um(die.yMax() - box.yMax(), block) <= 8.0, f"{name} stands {um(die.yMax() - box.yMax(), block):.2f} um below the north edge")
    for west, east in zip(ROW, ROW[1:]):
        gap = um(placed[east].getBBox().xMin() - placed[west].getBBox().xMax(), block)
        check(0 < gap <= MAX_CHANNEL_UM, f"channel {west} to {east} is {gap:.2f} um, at most {MAX_CHANNEL_UM}")


def check_pins(level, block):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(edge for pattern, edge in PIN_SIDES[level] if matches(name, pattern))
        boxes = list(pin_boxes(bterm))
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        count += 1
        box = boxes[0]
        if edge_of(box, die) != side:
            wrong.append(f"{name} on the {edge_of(box, die)} edge, expected {side}")
            continue

        # At the top, each root port and fabric group stands within its slice's column
        found = re.match(r"^(rp|fab)(\d)_", name) if level == "crt_top" else None
        if found:
            column = block.findInst(f"u_slice{found.group(2)}").getBBox()
            if not column.xMin() <= box.xMin() and box.xMax() <= column.xMax():
                wrong.append(f"{name} lies outside the column of u_slice{found.group(2)}")
    check(count > 0 and not wrong, f"{count} signal pins on their edges" + (f", {len(wrong)} wrong: {wrong[0]}" if wrong else ""))


def trace_clock(term, cache):
    net = term.getNet()
    key = net.getName()
    if key in cache:
        return cache[key]
    while net is not None:
        if net.getBTerms():
            cache[key] = net.getBTerms()[0].getName()
            return cache[key]
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else None
        if source is None:
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            source = inputs[0] if len(inputs) == 1 else None
        net = source.getNet() if source is not None else None
    cache[key] = None
    return None


def reach(net):
    """Return the scan inputs and the ports that a net reaches, through buffers that repair added."""
    sinks = []
    ports = set()
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                sinks.append(term)
            elif master.startswith(("BUF", "HB")):
                pending.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal())
    return sinks, ports


def check_scan(level, block, chains, max_length):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("DFF")]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")
    clocks = {}
    seen = set()
    expected = sum(len(bits) for bits in chains.values())
    traced = 0
    for clock, bits in chains.items():
        for bit in bits:
            port = block.findBTerm(f"scan_in[{bit}]")
            if port is None or port.getNet() is None:
                check(False, f"scan_in[{bit}] exists and drives a net")
                continue
            net = port.getNet()
            length = 0
            last = None
            domains = set()
            ends = False
            while net is not None:
                sinks, ports = reach(net)
                if not sinks:
                    ends = f"scan_out[{bit}]" in ports
                    break
                inst = sinks[0].getInst()
                if inst.getMaster().getName().startswith("SDF"):
                    if inst.getName() in seen:
                        break
                    seen.add(inst.getName())
                    domains.add(trace_clock(inst.findITerm("CLK"), clocks))
                    length += 1
                    last = inst
                    net = inst.findITerm("QN").getNet()
                else:
                    net = inst.findITerm("Q").getNet()
            traced += 1
            check(ends, f"chain {bit} runs from scan_in[{bit}] to scan_out[{bit}]")
            check(0 < length <= max_length, f"chain {bit} holds {length} flops, at most {max_length}")
            check(domains == {clock}, f"chain {bit} stays on clock {clock} ({', '.join(sorted(str(d) for d in domains))})")
            check(last is None or "first_stage" not in last.getName(), f"chain {bit} does not end on a synchronizer's first stage")
    check(traced == expected, f"{traced} chains traced, {expected} planned")
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} flops are on a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["crt_slice", "crt_order", "crt_top"])
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--odb", help="placed database, default: the level's latest stitched database")
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()

    level_dir = os.path.join(args.build, args.level)
    settings = read_make_settings(os.path.join(args.flow, "flow.mk"))
    for name in ("FLOW_MACRO_HALO_X", "FLOW_MACRO_HALO_Y", f"FLOW_TOP_LAYER_{args.level}"):
        if name not in settings:
            raise SystemExit(f"check_floorplan: flow.mk does not set {name}")
    with open(f"signoff/{args.level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    chains, max_length = read_scan_plan(os.path.join(args.flow, "levels", f"{args.level}.scan"))
    placed = args.odb
    if placed is None:
        candidates = [os.path.join(level_dir, name) for name in ("3_3_place.odb", "3_2_scan_stitch.odb")]
        placed = next((path for path in candidates if os.path.isfile(path)), candidates[-1])

    # Utilization after the scan swap and the taps
    print(f"check_floorplan: {args.level}", flush=True)
    if args.level in TARGET_UTILIZATION:
        _, swapped = load(os.path.join(level_dir, "2_3_pdn.odb"))
        value = utilization(swapped)
        target = TARGET_UTILIZATION[args.level]
        check(abs(value - target) <= UTILIZATION_TOLERANCE, f"utilization after the scan swap {value:.1f}%, target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f}")

    # Placed design
    print(f"check_floorplan: reading {placed}", flush=True)
    _, block = load(placed)
    check_layers(args.level, block, settings, limits)
    if args.level == "crt_top":
        check_partition_row(block)
    else:
        check_register_files(block, settings)
    check_pins(args.level, block)
    check_scan(args.level, block, chains, max_length)

    print(f"check_floorplan: {args.level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
