#!/usr/bin/env python3
# Scan shift simulation of a stitched level
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_DELAY_NS = 0.02
HALF_PERIOD_NS = 5
EXTRA_BITS = 64


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("scan_shift_sim: FAIL")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    print(f"scan_shift_sim: running {' '.join(command[:3])} ... (log {log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    stdin=subprocess.DEVNULL, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    print(f"scan_shift_sim: {command[0]} took {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0:
        subprocess.run(["tail", "-20", log])
        fail(f"{command[0]} ended with exit {result.returncode}")


# Read the chain list that scan stitching wrote
def read_chains(path):
    chains = []
    pattern = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) lockups (\d+) output (inverted|true)$")
    for line in open(path):
        if not line.strip():
            continue
        found = pattern.match(line.strip())
        if not found:
            fail(f"unparsed line in {path}: {line.strip()}")
        bit, clock, flops, lockups, output = found.groups()
        chains.append({"bit": int(bit), "clock": clock, "flops": int(flops), "lockups": int(lockups),
                       "inverted": output == "inverted"})
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# Read the port list of every kit model
def kit_ports(paths):
    ports = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, body = found.group(1), found.group(3)
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in found.group(2).split(",") if port.strip()]
            ports[name] = [(directions.get(port, "input"), port) for port in order]
    return ports


# Write stand-ins: other flavours wrap the RVT model, physical cells are empty
def write_stand_ins(masters, kit, blocks, path):
    lines = ["// Stand-ins for cells without a kit model of their own"]
    for master in sorted(masters):
        if master in kit:
            continue
        if master in blocks:
            lines.append(f"module {master} (")
            lines.append(",\n".join(f"  {direction} wire {port}" for direction, port in blocks[master]))
            lines.append(");")
            lines.append("endmodule")
            continue
        if PHYSICAL.match(master):
            lines.append(f"module {master};")
            lines.append("endmodule")
            continue
        found = FLAVOUR.match(master)
        twin = found.group(1) + "R" if found else None
        if twin not in kit:
            fail(f"no kit model for cell {master}")
        ports = kit[twin]
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {twin} u_cell ({', '.join(f'.{port}({port})' for _, port in ports)});")
        lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# Rename each flip-flop and latch to a wrapper that delays its outputs
def delay_sequential_outputs(text, masters, kit, path):
    lines = ["// Wrappers that delay the outputs of the kit's flip-flops and latches", "`timescale 1ns/1ps"]
    count = 0
    for master in sorted(master for master in masters if SEQUENTIAL.match(master)):
        found = FLAVOUR.match(master)
        twin = found.group(1) + "R" if found else None
        if twin not in kit:
            fail(f"no kit model for sequential cell {master}")
        ports = kit[twin]
        outputs = [port for direction, port in ports if direction == "output"]
        if not outputs:
            fail(f"sequential cell {master} has no output in its model")
        lines.append(f"module {master}_qdelay ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        for port in outputs:
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_cell;")
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for _, port in ports)
        lines.append(f"  {master} u_cell ({connections});")
        lines.append("endmodule")
        text, renamed = re.subn(r"^(\s*)" + re.escape(master) + r"(\s)", r"\g<1>" + master + r"_qdelay\g<2>", text,
                                flags=re.M)
        count += renamed
    open(path, "w").write("\n".join(lines) + "\n")
    return text, count


# Follow each chain from its scan input through the SI pins and lockup latches. Buffers and
# inverters that the flow put on a chain's nets (hold and repair buffers) are passed through.
def trace_chains(instances, bit_count):
    loads = {}
    for cell, name, pins in instances:
        if cell.startswith("SDF") and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("stage", name, "SI", pins["SI"], pins.get("QN")))
        elif name.startswith("scan_lockup_") and "D" in pins:
            loads.setdefault(pins["D"], []).append(("stage", name, "D", pins["D"], pins.get("Q")))
        elif REPEATER.match(cell) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append(("repeater", name, "A", pins["A"], pins["Y"]))

    # The next chain stage from a net: its one stage load, else the one stage behind its repeaters
    def next_stage(net, depth=0):
        stages = [load for load in loads.get(net, []) if load[0] == "stage"]
        if len(stages) == 1:
            return stages[0]
        if stages or depth >= 64:
            return None
        found = [hop for load in loads.get(net, []) if load[0] == "repeater"
                 for hop in [next_stage(load[4], depth + 1)] if hop is not None]
        return found[0] if len(found) == 1 else None

    traced = {}
    for bit in bit_count:
        net = f"scan_in[{bit}]"
        path = []
        seen = set()
        while net not in seen:
            seen.add(net)
            stage = next_stage(net)
            if stage is None:
                break
            _, name, pin, input_net, output = stage
            path.append((name, pin, input_net))
            net = output
        traced[bit] = path
    return traced


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched level.")
    parser.add_argument("level", choices=["crt_slice", "crt_order", "crt_top"])
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--odb", help="stitched database, default: 3_3_place.odb, else 3_2_scan_stitch.odb")
    parser.add_argument("--chains", help="chain list, default: the level's 3_2_scan_chains.txt")
    parser.add_argument("--out", default="build/scripts/scan", help="work folder")
    parser.add_argument("--cut-chain", type=int, metavar="BIT", help="bad input: cut the chain of scan bit BIT halfway")
    parser.add_argument("--flip-inversion", type=int, metavar="BIT", help="bad input: flip the stated inversion of BIT")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kit_files = [os.path.join(kit_dir, name) for name in KIT_MODELS]
    memories = [os.path.join(ROOT, "tb/models", name) for name in ("fakeregfile_64x64.sv", "fakeregfile_128x64.sv")]
    for path in kit_files + memories:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
    level_dir = os.path.join(args.build, args.level)
    database = args.odb
    if database is None:
        for name in ("3_3_place.odb", "3_2_scan_stitch.odb"):
            if os.path.isfile(os.path.join(level_dir, name)):
                database = os.path.join(level_dir, name)
                break
    if database is None or not os.path.isfile(database):
        fail(f"no stitched database for {args.level} in {level_dir}")
    chain_file = args.chains or os.path.join(level_dir, "3_2_scan_chains.txt")
    if not os.path.isfile(chain_file):
        fail(f"missing chain list {chain_file}")
    if os.path.getmtime(chain_file) > os.path.getmtime(database) + 1:
        print(f"scan_shift_sim: note: {chain_file} is newer than {database}")
    chains = read_chains(chain_file)
    print(f"scan_shift_sim: {args.level}: {len(chains)} chains from {chain_file}, netlist from {database}", flush=True)

    # Write the stitched netlist
    work = os.path.abspath(os.path.join(args.out, args.level))
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    open(script, "w").write(f"read_db {os.path.abspath(database)}\nwrite_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3", script], os.path.join(work, "write_netlist.log"),
        args.timeout)
    text = open(netlist).read()
    top = re.search(r"^module\s+(\w+)", text, re.M)
    if top is None or top.group(1) != args.level:
        fail(f"{netlist} does not hold module {args.level}")

    # Read the instances and trace the chains
    instances = []
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances.append((cell, name.strip(), {pin: net.strip() for pin, net in PIN.findall(body)}))
    print(f"scan_shift_sim: {len(instances)} instances in the netlist", flush=True)
    traced = trace_chains(instances, [chain["bit"] for chain in chains])
    untraced = []
    for chain in chains:
        path = traced[chain["bit"]]
        flops = sum(1 for _, pin, _ in path if pin == "SI")
        print(f"scan_shift_sim: chain {chain['bit']} traced through {flops} flops and {len(path) - flops} lockup latches")
        if (flops, len(path) - flops) != (chain["flops"], chain["lockups"]):
            untraced.append(f"chain {chain['bit']}: {flops} flops and {len(path) - flops} lockups traced in the netlist, "
                            f"{chain['flops']} and {chain['lockups']} in the chain list")

    # Plant a bad input on request
    if args.cut_chain is not None:
        path = traced.get(args.cut_chain)
        if not path:
            fail(f"no chain on scan bit {args.cut_chain} to cut")
        name, pin, net = path[len(path) // 2]
        block = re.compile(r"(^\s*\w+\s+" + re.escape(name) + r"\s*\((?:.*?)\);)", re.M | re.S)
        found = block.search(text)
        cut = found.group(1).replace(f".{pin}({net})", f".{pin}()")
        text = text[:found.start()] + cut + text[found.end():]
        open(netlist, "w").write(text)
        print(f"scan_shift_sim: bad input: pin {pin} of {name} cut from net {net}")
    if args.flip_inversion is not None:
        flipped = [chain for chain in chains if chain["bit"] == args.flip_inversion]
        if not flipped:
            fail(f"no chain on scan bit {args.flip_inversion} to flip")
        flipped[0]["inverted"] = not flipped[0]["inverted"]
        print(f"scan_shift_sim: bad input: chain {args.flip_inversion} taken as "
              f"{'inverted' if flipped[0]['inverted'] else 'true'}")

    # Write stand-ins for the other flavours, physical cells and partitions
    kit = kit_ports(kit_files)
    masters = {cell for cell, _, _ in instances}
    blocks = {}
    for master in masters:
        if master in kit or FLAVOUR.match(master) or master.startswith("fakeregfile_"):
            continue
        pins = sorted({pin for cell, _, body in instances if cell == master for pin in body})
        blocks[master] = [("input", pin) for pin in pins]
        print(f"scan_shift_sim: {master} stands in as an empty module with {len(pins)} pins")
    stand_ins = os.path.join(work, "stand_ins.v")
    write_stand_ins(masters - {"fakeregfile_64x64", "fakeregfile_128x64"}, kit, blocks, stand_ins)

    # Give every flip-flop and latch output a delay. The kit's models switch in zero time, so a
    # flip-flop behind more clock buffers than the one before it in its chain (a clock tree
    # adds delta cycles, not time) would take its neighbour's new bit and drop a stage.
    text, delayed = delay_sequential_outputs(text, masters, kit, os.path.join(work, "sequential_delays.v"))
    open(netlist, "w").write(text)
    print(f"scan_shift_sim: {delayed} flip-flops and latches with a {OUTPUT_DELAY_NS} ns output delay", flush=True)

    # Write the bench: a random pattern into every chain, compared after each chain's length
    declared = {}
    for direction, msb, port in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M):
        declared[port] = (direction, int(msb) + 1 if msb else 1)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in declared:
            fail(f"{args.level} has no port {port}")
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if clock not in declared:
            fail(f"{args.level} has no clock port {clock}")
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + EXTRA_BITS
    generator = random.Random(7)
    patterns = {chain["bit"]: "".join(generator.choice("01") for _ in range(cycles)) for chain in chains}
    bench = os.path.join(work, "scan_shift_tb.sv")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic shift_clk = 1'b0;", "  int errors = 0;",
             "  int checked = 0;", "  int cycle = 0;"]
    connections = []
    for port, (direction, width) in sorted(declared.items()):
        lines.append(f"  logic [{width - 1}:0] {port}_pin;")
        if direction == "input":
            if port in clocks:
                lines.append(f"  assign {port}_pin = shift_clk;")
            elif port != "scan_in":
                lines.append(f"  assign {port}_pin = {width}'d{1 if port == 'scan_en' else 0};")
        connections.append(f"    .{port}({port}_pin)")
    lines.append(f"  {args.level} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append(f"  always #{HALF_PERIOD_NS} shift_clk = ~shift_clk;")
    for chain in chains:
        lines.append(f"  logic [0:{cycles - 1}] pattern_{chain['bit']} = {cycles}'b{patterns[chain['bit']]};")
    lines.append("  initial begin")
    lines.append(f"    scan_in_pin = '0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      // Drive the next bit away from the rising edge")
    for chain in chains:
        lines.append(f"      scan_in_pin[{chain['bit']}] = pattern_{chain['bit']}[cycle];")
    lines.append("      @(posedge shift_clk);")
    lines.append("      @(negedge shift_clk);")
    for chain in chains:
        bit, flops, invert = chain["bit"], chain["flops"], int(chain["inverted"])
        lines.append(f"      if (cycle + 1 >= {flops}) begin")
        lines.append("        checked++;")
        lines.append(f"        if (scan_out_pin[{bit}] !== (pattern_{bit}[cycle + 1 - {flops}] ^ 1'b{invert})) begin")
        lines.append("          errors++;")
        lines.append(f"          if (errors < 40) $display(\"MISMATCH chain {bit} shift %0d: scan_out %b, expected %b\", "
                     f"cycle + 1, scan_out_pin[{bit}], pattern_{bit}[cycle + 1 - {flops}] ^ 1'b{invert});")
        lines.append("        end")
        lines.append("      end")
    lines.append("      if ((cycle + 1) % 200 == 0) $display(\"shift %0d of %0d at %0d ns\", cycle + 1, "
                 f"{cycles}, $time);")
    lines.append("    end")
    lines.append(f"    $display(\"CHECKED %0d ERRORS %0d\", checked, errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(bench, "w").write("\n".join(lines) + "\n")

    # Compile and run with the kit's cell models read in place
    image = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "compile.log")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, netlist, stand_ins,
                    os.path.join(work, "sequential_delays.v")] + memories + kit_files,
        compile_log, args.timeout)
    for line in open(compile_log):
        if "error" in line.lower():
            fail(f"compile: {line.strip()}")
    simulation_log = os.path.join(work, "simulation.log")
    run(["vvp", "-n", image], simulation_log, args.timeout)

    # Judge the run
    expected = sum(cycles - chain["flops"] + 1 for chain in chains)
    summary = None
    shown = 0
    for line in open(simulation_log):
        line = line.rstrip()
        if line.startswith("MISMATCH"):
            shown += 1
        if line.startswith("shift ") or (line.startswith("MISMATCH") and shown <= 10):
            print(f"scan_shift_sim: {line}")
        found = re.match(r"CHECKED (\d+) ERRORS (\d+)", line)
        if found:
            summary = (int(found.group(1)), int(found.group(2)))
    if summary is None:
        fail(f"no result in {simulation_log}")
    checked, errors = summary
    print(f"scan_shift_sim: {checked} bits compared at the scan outputs, {errors} wrong")
    if checked != expected:
        fail(f"{checked} bits compared, {expected} expected")
    for chain in chains:
        print(f"scan_shift_sim: chain {chain['bit']} on {chain['clock']}: {chain['flops']} flops, "
              f"{chain['lockups']} lockups, output {'inverted' if chain['inverted'] else 'true'}")
    for line in untraced:
        print(f"scan_shift_sim: {line}")
    verdict = errors == 0 and not untraced
    print(f"scan_shift_sim: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
