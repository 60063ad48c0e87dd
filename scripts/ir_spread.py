#!/usr/bin/env python3
# Static IR drop of the top with spread partition current
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib

TIME_LIMIT_S = 1800

try:
    import odb
    import openroad
except ImportError:
    # Run again inside OpenROAD, which carries the database bindings and the solver
    threads = "4"
    if "--threads" in sys.argv[1:-1]:
        threads = sys.argv[sys.argv.index("--threads") + 1]
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, "-python", os.path.abspath(__file__)]
    try:
        result = subprocess.run(command + sys.argv[1:], stdin=subprocess.DEVNULL, timeout=TIME_LIMIT_S)
    except OSError as error:
        print(f"ir_spread: cannot start openroad: {error}")
        print("ir_spread: FAIL")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        print(f"ir_spread: openroad did not finish within {TIME_LIMIT_S} s")
        print("ir_spread: FAIL")
        sys.exit(1)
    if result.returncode not in (0, 1):
        print(f"ir_spread: openroad ended with exit {result.returncode}")
        print("ir_spread: FAIL")
        sys.exit(1)
    sys.exit(result.returncode)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_V = 0.7
NETS = ("VDD", "VSS")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "ENDCAP"}
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_spread: {message}")
    print("ir_spread: FAIL")
    sys.exit(1)


def say(message):
    print(f"ir_spread: {message}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    return path


def read_limit(path):
    need_file(path, "limits file")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot parse {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{path} has no number for limits.ir_drop_pct")
    return float(value)


# Read the kit's wire and via resistances
def kit_resistances(platform):
    lef = need_file(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), "technology LEF")
    rc = need_file(os.path.join(platform, "setRC.tcl"), "RC settings")
    rules = need_file(os.path.join(platform, "rcx_patterns.rules"), "extraction rules")

    # LEF values are per square (wires) and per cut (vias), in ohms
    from_lef = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["RESISTANCE"]:
            value = words[2] if words[1] == "RPERSQ" else words[1]
            from_lef[layer] = float(value.rstrip(";"))

    # setRC.tcl and the rules give kilohms per micron of a minimum-width wire, and kilohms per cut
    per_micron = {}
    per_cut = {}
    for line in open(rc):
        found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if found:
            target = per_micron if found.group(1) == "layer" else per_cut
            target[found.group(2)] = (float(found.group(3)), "platform setRC.tcl")
    lines = open(rules).read().splitlines()
    for number, line in enumerate(lines):
        found = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if not found or f"M{found.group(1)}" in per_micron:
            continue
        width = re.match(r"DIST count \d+ width (\S+)", lines[number + 1].strip())
        value = float(lines[number + 2].split()[-1]) if width else 0.0
        if value > 0.0:
            per_micron[f"M{found.group(1)}"] = (value, f"extraction rules at width {width.group(1)} um")
    return from_lef, per_micron, per_cut


# Load the power table, every row parsed
def read_power(path):
    need_file(path, "power table")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            fail(f"{path}: header {header} is not {TABLE_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS) or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}")
            try:
                power = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed power {fields[5]!r}")
            if not math.isfinite(power) or power < 0.0:
                fail(f"{path}:{number}: power {fields[5]} of {fields[0]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def partition_power(value):
    if os.path.isfile(value):
        with open(value) as handle:
            figure = json.load(handle).get("figures", {}).get("power_mw")
        if not isinstance(figure, (int, float)):
            fail(f"{value} has no figure power_mw")
        return float(figure) / 1000.0, f"power_mw of {value}"
    try:
        return float(value) / 1000.0, "argument"
    except ValueError:
        fail(f"partition power {value!r} is neither a number of mW nor a report")


def clamp(value, low, high):
    return min(max(value, low), high)


# Move a partition's pin shapes into the top by hand, because dbTransform.apply takes no Rect from Python
def pin_boxes(inst, net):
    flips = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
    if inst.getOrient() not in flips:
        fail(f"partition {inst.getName()} is placed {inst.getOrient()}, which the script does not turn")
    sx, sy = flips[inst.getOrient()]
    ox, oy = inst.getOrigin()
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                xs = sorted((ox + sx * geometry.xMin(), ox + sx * geometry.xMax()))
                ys = sorted((oy + sy * geometry.yMin(), oy + sy * geometry.yMax()))
                boxes.append((geometry.getTechLayer().getName(), odb.Rect(xs[0], ys[0], xs[1], ys[1])))
    return boxes


def sink_master(db, library, net, layer, size):
    master = odb.dbMaster.create(library, f"IR_SINK_{net.getName()}")
    master.setWidth(size)
    master.setHeight(size)
    master.setType("CORE")
    terminal = odb.dbMTerm.create(master, net.getName(), "INOUT", net.getSigType())
    pin = odb.dbMPin.create(terminal)
    odb.dbBox.create(pin, db.getTech().findLayer(layer), 0, 0, size, size)
    master.setFrozen()
    return master


def add_sink(block, master, net, name, x, y, size):
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(x - size // 2, y - size // 2)
    inst.setPlacementStatus("FIRM")
    inst.findITerm(net.getName()).connect(net)
    return inst


def tcl_name(name):
    if any(char in name for char in "{}"):
        fail(f"instance name {name} cannot be quoted for Tcl")
    return "{" + name + "}"


def read_voltages(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"the solver wrote no voltage file {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != VOLTAGE_COLUMNS:
            fail(f"{path}: header {header} is not {VOLTAGE_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}")
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of a routed top, each partition's power spread over its supply vias.")
    parser.add_argument("odb", help="routed top database")
    parser.add_argument("power", help="power table of the sign-off power check (instances.tsv)")
    parser.add_argument("--partition-power", action="append", default=[], metavar="NAME=VALUE",
                        help="power of a partition instance or master, in mW or as the power_mw of a sign-off report.json")
    parser.add_argument("--draw", choices=["spread", "centre", "terminal"], default="spread",
                        help="spread over the partition's supply vias, one point at its centre, or the solver's own terminal")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "crt_top.limits.toml"))
    parser.add_argument("--out", help="output folder, default build/ir_spread/DRAW")
    parser.add_argument("--currents", action="store_true", help="also write the current of every grid segment")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep", action="store_true", help="keep the scratch database with the sinks")
    args = parser.parse_args()

    started = time.time()
    limit = read_limit(args.limits)
    need_file(args.odb, "database")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    out = args.out or os.path.join(ROOT, "build", "ir_spread", args.draw)
    os.makedirs(out, exist_ok=True)
    overrides = {}
    for item in args.partition_power:
        name, _, value = item.partition("=")
        if not name or not value:
            fail(f"--partition-power {item!r} is not NAME=VALUE")
        overrides[name] = partition_power(value)

    # Read the power table
    say(f"reading {args.power}")
    table = read_power(args.power)
    say(f"{len(table)} instances in the power table, {sum(power for _, power in table.values()) * 1000:.3f} mW")

    # Read the database
    say(f"reading {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{args.odb} holds no block")
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    # Match the table to the instances, whose names escape brackets
    by_name = {}
    for inst in block.getInsts():
        by_name[inst.getName().replace("\\", "")] = inst
    missing = [name for name in table if name not in by_name]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the database, first {missing[0]}")
    for name, (cell, _) in table.items():
        if by_name[name].getMaster().getName() != cell:
            fail(f"{name} is {cell} in the power table but {by_name[name].getMaster().getName()} in the database")
    listed = {by_name[name].getName() for name in table}
    unlisted = [inst for inst in block.getInsts() if inst.getName() not in listed]
    logic = [inst for inst in unlisted if not inst.getMaster().isBlock()
             and not PHYSICAL.match(inst.getMaster().getName()) and inst.getMaster().getType() not in PHYSICAL_TYPES]
    if logic:
        fail(f"{len(logic)} cells have no row in the power table, first {logic[0].getName()}")
    say(f"every instance of the table found, {len(unlisted)} tap, fill and decap cells without a row")

    # Find the partitions and their power
    partitions = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        master = inst.getMaster().getName()
        row = table.get(name.replace("\\", ""), (master, 0.0))[1]
        if name in overrides:
            power, source = overrides.pop(name)
        elif master in overrides:
            power, source = overrides[master]
        elif row > 0.0:
            power, source = row, "power table"
        else:
            fail(f"no power for partition {name} ({master}): the table gives 0, give --partition-power")
        partitions.append((inst, power, source))
        say(f"partition {name} ({master}) {power * 1000:.3f} mW from the {source}")
    for name in overrides:
        if not any(inst.getMaster().getName() == name for inst, _, _ in partitions):
            fail(f"--partition-power names {name}, which is no partition")
    if not partitions:
        fail("no partition in the database")

    # Check the supply pins that feed each net
    nets = {}
    top_layer = None
    for name in NETS:
        net = block.findNet(name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            fail(f"no supply net {name}")
        pins = []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                pins += [box.getTechLayer() for box in bpin.getBoxes()]
        if not pins:
            fail(f"net {name} has no supply pin")
        highest = max(pins, key=lambda layer: layer.getRoutingLevel())
        count = sum(1 for layer in pins if layer == highest)
        top_layer = highest if top_layer is None or highest.getRoutingLevel() > top_layer.getRoutingLevel() else top_layer
        say(f"net {name} fed at its {count} pins on {highest.getName()}")
        nets[name] = net

    # Set the resistances from the kit
    from_lef, per_micron, per_cut = kit_resistances(platform)
    say(f"technology LEF gives a resistance for {len(from_lef)} layers{': ' + ', '.join(sorted(from_lef)) if from_lef else ''}")
    levels = range(1, top_layer.getRoutingLevel() + 1)
    for level in levels:
        layer = tech.findRoutingLayer(level)
        name = layer.getName()
        if name in from_lef:
            value, source = from_lef[name], "technology LEF"
        elif name in per_micron:
            value = per_micron[name][0] * 1000.0 * layer.getWidth() / dbu
            source = f"{per_micron[name][0]:g} kohm/um, {per_micron[name][1]}"
        else:
            fail(f"the kit gives no resistance for {name}")
        layer.setResistance(value)
        say(f"{name} {value:.4f} ohm/sq ({source})")
        cut = layer.getUpperLayer()
        if level == levels[-1] or cut is None:
            continue
        name = cut.getName()
        if name in from_lef:
            value, source = from_lef[name], "technology LEF"
        elif name in per_cut:
            value = per_cut[name][0] * 1000.0
            source = per_cut[name][1]
        else:
            fail(f"the kit gives no resistance for {name}")
        cut.setResistance(value)
        say(f"{name} {value:.2f} ohm a cut ({source})")

    # Place the sinks and centre probes in a scratch copy of the database. The solver must read the
    # copy afresh, because a master added to a design that OpenROAD has loaded crashes analyze_power_grid.
    size = int(round(0.064 * dbu))
    library = odb.dbLib.create(db, "ir_spread", tech)
    sinks = {name: [] for name in NETS}
    probes = {}
    for inst, power, _ in partitions:
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        for name, net in nets.items():
            shapes = pin_boxes(inst, net)
            if not shapes:
                fail(f"partition {inst.getName()} has no pin on {name}")
            layers = {layer for layer, _ in shapes}
            if len(layers) != 1:
                fail(f"partition {inst.getName()} has {name} pins on {sorted(layers)}, one layer expected")
            layer = layers.pop()
            master = block.getDb().findMaster(f"IR_SINK_{name}") or sink_master(db, library, net, layer, size)

            # Take every via that lands on the partition's pins
            vias = []
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia():
                        continue
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via.getBottomLayer().getName() != layer:
                        continue
                    x = (sbox.xMin() + sbox.xMax()) // 2
                    y = (sbox.yMin() + sbox.yMax()) // 2
                    if any(pin.xMin() <= x <= pin.xMax() and pin.yMin() <= y <= pin.yMax() for _, pin in shapes):
                        vias.append((x, y))
            if not vias:
                fail(f"no via reaches the {name} pins of {inst.getName()}")

            # Put the probe on the pin nearest the centre
            nearest = min(shapes, key=lambda shape: math.dist(centre, (clamp(centre[0], shape[1].xMin(), shape[1].xMax()),
                                                                        clamp(centre[1], shape[1].yMin(), shape[1].yMax()))))[1]
            point = (int(clamp(centre[0], nearest.xMin() + size, nearest.xMax() - size)), (nearest.yMin() + nearest.yMax()) // 2)
            probe = add_sink(block, master, net, f"ir_probe_{inst.getName()}_{name}", *point, size)
            probes[(inst.getName(), name)] = (probe.getName(), point)

            if args.draw == "spread":
                for number, (x, y) in enumerate(vias):
                    sink = add_sink(block, master, net, f"ir_sink_{inst.getName()}_{name}_{number}", x, y, size)
                    sinks[name].append((inst.getName(), sink.getName(), power / len(vias)))
            elif args.draw == "centre":
                sinks[name].append((inst.getName(), probe.getName(), power))
            say(f"{inst.getName()} {name}: {len(vias)} vias on {len(shapes)} {layer} pins, probe at "
                f"({point[0] / dbu:.3f}, {point[1] / dbu:.3f})")
    scratch = os.path.join(out, "scratch.odb")
    odb.write_db(db, scratch)
    del db, block

    # Load the scratch copy, keeping the Tech referenced because the Design does not own it
    solver_tech = openroad.Tech()
    design = openroad.Design(solver_tech)
    design.readDb(scratch)
    if not args.keep:
        os.remove(scratch)
    design.evalTclString("proc ir_run {script} { if {[catch {uplevel #0 $script} message]} { return \"ERROR $message\" }; return \"OK\" }")

    def run(script):
        result = design.evalTclString("ir_run {" + script + "}")
        if not result.startswith("OK"):
            fail(f"{script.splitlines()[0][:80]}: {result}")

    # Set every cell's power from the table
    commands = os.path.join(out, "power.tcl")
    with open(commands, "w") as handle:
        for name, (_, power) in table.items():
            if not by_name[name].getMaster().isBlock():
                handle.write(f"set_pdnsim_inst_power -inst {tcl_name(by_name[name].getName())} -power {power!r}\n")
        for inst, power, _ in partitions:
            handle.write(f"set_pdnsim_inst_power -inst {tcl_name(inst.getName())} -power {power if args.draw == 'terminal' else 0.0!r}\n")
        for probe, _ in probes.values():
            handle.write(f"set_pdnsim_inst_power -inst {tcl_name(probe)} -power 0.0\n")
    run(f"source {commands}")
    say(f"cell powers set from {commands}")

    results = {}
    for name in NETS:
        # Draw the partitions' current on this net's sinks alone
        lines = [f"set_pdnsim_inst_power -inst {tcl_name(sink)} -power {share!r}" for _, sink, share in sinks[name]]
        for other in NETS:
            if other != name:
                lines += [f"set_pdnsim_inst_power -inst {tcl_name(sink)} -power 0.0" for _, sink, _ in sinks[other]]
        run("\n".join(lines) if lines else "list")
        voltage = SUPPLY_V if nets[name].getSigType() == "POWER" else 0.0
        run(f"set_pdnsim_net_voltage -net {name} -voltage {voltage}")

        # Solve the net
        voltages = os.path.join(out, f"{name}.voltage.csv")
        currents = os.path.join(out, f"{name}.current.csv")
        for path in (voltages, currents):
            if os.path.exists(path):
                os.remove(path)
        em = f" -enable_em -em_outfile {currents}" if args.currents else ""
        say(f"solving {name}")
        begun = time.time()
        run(f"analyze_power_grid -net {name} -voltage_file {voltages}{em}")
        say(f"{name} solved in {time.time() - begun:.0f} s")
        if args.currents and not os.path.isfile(currents):
            fail(f"the solver wrote no current file {currents}")
        rows = read_voltages(voltages)
        drop = (lambda volts: SUPPLY_V - volts) if voltage > 0.0 else (lambda volts: volts)
        worst = max(rows, key=lambda row: drop(row[3]))
        found = {row[0]: row for row in rows}
        centres = {}
        for (partition, net), (probe, point) in probes.items():
            if net != name:
                continue
            if probe not in found:
                fail(f"{voltages} has no voltage for the probe {probe}")
            centres[partition] = [drop(found[probe][3]), None]

        # Find the worst sink on each partition's pins
        for partition, sink, _ in sinks[name]:
            if sink not in found:
                fail(f"{voltages} has no voltage for the sink {sink}")
            row = found[sink]
            if centres[partition][1] is None or drop(row[3]) > centres[partition][1][0]:
                centres[partition][1] = (drop(row[3]), row[1], row[2])
        results[name] = (worst, drop(worst[3]), centres)

    # Report each net against the limit
    lines = [f"database {args.odb}", f"power table {args.power}", f"partition current drawn: {args.draw}",
             f"limit {limit:g}% of {SUPPLY_V} V"]
    passed = True
    for name, (worst, worst_drop, centres) in results.items():
        percent = 100.0 * worst_drop / SUPPLY_V
        passed = passed and percent <= limit
        lines.append(f"{name} worst {worst_drop * 1000:.2f} mV ({percent:.2f}%) at {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f})")
        for partition, (centre, pins) in centres.items():
            line = f"{name} {partition} centre {centre * 1000:.2f} mV ({100.0 * centre / SUPPLY_V:.2f}%)"
            if pins is not None and args.draw == "spread":
                line += f", pins worst {pins[0] * 1000:.2f} mV ({100.0 * pins[0] / SUPPLY_V:.2f}%) at ({pins[1]:.3f}, {pins[2]:.3f})"
            lines.append(line)
    for line in lines:
        say(line)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + f"\n{'PASS' if passed else 'FAIL'}\n")
    say(f"finished in {time.time() - started:.0f} s")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
    sys.exit(code)
