#!/usr/bin/env python3
# Four-state reset simulation of a level
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MEMORIES = ["tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv"]
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Control outputs of each level; every other output is a data field
CONTROL = {
    "crt_top": [r"rp\d_ready", r"fab\d_(req_valid|dat_valid|srsp_valid|snp_crd|cmp_crd|lnk_up)",
                r"apb_pready", r"apb_pslverr"],
    "crt_slice": [r"crd_wr_valid", r"crd_rd_valid", r"arr_valid", r"rdy_valid", r"revoke",
                  r"fab_(req_valid|dat_valid|srsp_valid|snp_crd|cmp_crd|lnk_up)", r"busy", r"err_valid"],
    "crt_order": [r"prm_valid", r"wr_pointer", r"busy"],
}

# Clocks: port, high and low time in ps, the reset it drives and that reset's minimum length in cycles
CLOCKS = {
    "crt_top": [("clk", 555, 556, "rst_n", 16), ("pclk", 5000, 5000, "presetn", 4)],
    "crt_slice": [("clk", 555, 556, "rst_n", 16)],
    "crt_order": [("clk", 555, 556, "rst_n", 16)],
}
APB_OUTPUTS = ("apb_pready", "apb_pslverr", "apb_prdata")
PARTITIONS = {"crt_top": ["crt_slice", "crt_order"]}


def fail(message):
    print(f"fourstate_sim: {message}")
    print("fourstate_sim: FAIL")
    sys.exit(1)


def run(command, log, timeout, allow_failure=False):
    print(f"fourstate_sim: running {' '.join(command[:2])} ... (log {log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    print(f"fourstate_sim: {command[0]} took {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0 and not allow_failure:
        subprocess.run(["tail", "-20", log])
        fail(f"{command[0]} ended with exit {result.returncode}")
    return result.returncode == 0


# Read the ports of a level from its synthesized netlist
def read_ports(netlist, level):
    text = open(netlist).read()
    found = re.search(r"^module\s+" + level + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        fail(f"{netlist} holds no module {level}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                found.group(2), re.M):
        ports.append((direction, name, int(msb) - int(lsb) + 1 if msb else 1))
    if not ports:
        fail(f"no ports read from {netlist}")
    return ports


# Read the port list of every kit model
def kit_ports(paths):
    ports = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", found.group(3), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in found.group(2).split(",") if port.strip()]
            ports[found.group(1)] = [(directions.get(port, "input"), port) for port in order]
    return ports


# Write stand-ins that wrap the RVT model for the other flavours
def write_flavours(netlists, kit, path):
    masters = set()
    for netlist in netlists:
        masters |= {cell for cell in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M)}
    lines = ["// Stand-ins for the LVT and SLVT cells"]
    for master in sorted(masters - set(kit)):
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
    return len(masters - set(kit))


# Bad input for RTL: drop the reset assignment of one register from a copy of its file
def drop_reset_rtl(files, register, work):
    pattern = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*('0|\d+'[bdh]0+|0)\s*;\s*$")
    for index, path in enumerate(files):
        lines = open(path).readlines()
        for number, line in enumerate(lines):
            if pattern.match(line):
                copy = os.path.join(work, "patched_" + os.path.basename(path))
                open(copy, "w").writelines(lines[:number] + lines[number + 1:])
                print(f"fourstate_sim: bad input: {os.path.relpath(path, ROOT)}:{number + 1} "
                      f"({line.strip()}) left out in {copy}")
                return files[:index] + [copy] + files[index + 1:]
    fail(f"no reset assignment of {register} found in the RTL")


# Bad input for a netlist: feed the flop behind one output from its own output, so it never resets
def drop_reset_netlist(netlist, port, work):
    text = open(netlist).read()
    drivers = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        pins = dict(PIN.findall(body))
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin].strip()] = (cell, name, pins, found)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M):
        drivers.setdefault(left, ("assign", right, {}, None))
    net = port
    for _ in range(8):
        if net not in drivers:
            break
        cell, name, pins, found = drivers[net]
        if cell == "assign":
            net = name
            continue
        if cell.startswith("DFF"):
            flop = found.group(0).replace(f".D({pins['D']})", f".D({pins['QN']})")
            patched = text[:found.start()] + flop + text[found.end():]
            copy = os.path.join(work, "patched_" + os.path.basename(netlist))
            open(copy, "w").write(patched)
            print(f"fourstate_sim: bad input: flop {name.strip()} behind {port} takes its own output as D in {copy}")
            return copy
        if cell.startswith(("BUF", "INV", "HB")) and "A" in pins:
            net = pins["A"].strip()
            continue
        break
    fail(f"no flop found behind output {port}")


def write_bench(level, ports, controls, path):
    clocks = CLOCKS[level]
    clock_names = {clock[0] for clock in clocks}
    resets = {clock[3]: clock for clock in clocks}
    lines = ["`timescale 1ns/1ps", "module fourstate_tb;", "  int unknown_first = 0;", "  int unknown_after = 0;",
             "  int checks = 0;", "  logic control_on = 1'b0;"]
    connections = []
    for direction, name, width in ports:
        if direction == "input":
            if name in clock_names or name in resets:
                lines.append(f"  logic {name} = 1'b0;")
            elif name.startswith("ctrl_"):
                lines.append(f"  logic [{width - 1}:0] {name};")
                lines.append(f"  assign {name} = {{{width}{{control_on}}}};")
            else:
                lines.append(f"  logic [{width - 1}:0] {name} = '0;")
        else:
            lines.append(f"  wire [{width - 1}:0] {name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    # Clocks and resets
    for clock, high, low, reset, length in clocks:
        lines.append(f"  always begin #{low / 1000:.3f} {clock} = 1'b1; #{high / 1000:.3f} {clock} = 1'b0; end")
        lines.append(f"  int {clock}_cycles = 0;")
        lines.append(f"  logic {clock}_checking = 1'b0;")
        lines.append(f"  initial begin")
        lines.append(f"    {reset} = 1'b0;")
        lines.append(f"    repeat ({length}) @(posedge {clock});")
        lines.append(f"    #0.1 {reset} = 1'b1;")
        lines.append(f"    $display(\"{reset} released at %0.3f ns after {length} {clock} cycles\", $realtime);")
        lines.append(f"    @(negedge {clock});")
        lines.append(f"    {clock}_checking = 1'b1;")
        lines.append("  end")

    # Control outputs, checked on the falling edge of their clock
    for name, _ in controls:
        lines.append(f"  int unknown_{name} = 0;")
        lines.append(f"  real last_{name} = 0.0;")
    for clock, _, _, _, _ in clocks:
        members = [(name, width) for name, width in controls if (name in APB_OUTPUTS) == (clock == "pclk")]
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    {clock}_cycles <= {clock}_cycles + 1;")
        for name, width in members:
            lines.append(f"    if ({clock}_cycles == 0 && (^{name}) === 1'bx) unknown_first++;")
            lines.append(f"    if ({clock}_checking) begin")
            lines.append("      checks++;")
            lines.append(f"      if ((^{name}) === 1'bx) begin")
            lines.append("        unknown_after++;")
            lines.append(f"        unknown_{name}++;")
            lines.append(f"        if (unknown_{name} == 1) $display(\"UNKNOWN {name} = %b at %0.3f ns\", {name}, $realtime);")
            lines.append(f"        last_{name} = $realtime;")
            lines.append("      end")
            lines.append("    end")
        lines.append("  end")

    # Run long enough for the slowest clock to settle
    lines.append("  initial begin")
    lines.append("    if ($test$plusargs(\"control_on\")) control_on = 1'b1;")
    lines.append(f"    $display(\"control inputs at %b\", control_on);")
    waits = " ".join(f"wait ({clock}_checking);" for clock, _, _, _, _ in clocks)
    lines.append(f"    {waits}")
    lines.append("    fork")
    for clock, _, _, _, _ in clocks:
        count = 48 if clock == "clk" else 8
        lines.append(f"      repeat ({count}) @(negedge {clock});")
    lines.append("    join")
    lines.append("    #1;")
    lines.append("    $display(\"end of run at %0.3f ns\", $realtime);")
    for name, _ in controls:
        lines.append(f"    if (unknown_{name} > 0) $display(\"TOTAL {name} unknown in %0d checks, last at %0.3f ns\", "
                     f"unknown_{name}, last_{name});")
    lines.append(f"    $display(\"FIRST_CYCLE_UNKNOWN %0d\", unknown_first);")
    lines.append(f"    $display(\"CHECKS %0d UNKNOWN %0d\", checks, unknown_after);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output unknown after reset.")
    parser.add_argument("level", choices=["crt_slice", "crt_order", "crt_top"])
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--source", choices=["auto", "rtl", "netlist"], default="auto",
                        help="auto takes the RTL when Icarus reads it, else the synthesized netlist")
    parser.add_argument("--out", default="build/scripts/fourstate", help="work folder")
    parser.add_argument("--drop-reset", metavar="OUTPUT", help="bad input: remove the reset of the register behind OUTPUT")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    # Check the tools and models
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"fourstate_sim: {shutil.which('iverilog')}: {version[0] if version else 'no version'}")
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kit_files = [os.path.join(kit_dir, name) for name in KIT_MODELS]
    memories = [os.path.join(ROOT, name) for name in MEMORIES]
    for path in kit_files + memories:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
    work = os.path.abspath(os.path.join(args.out, args.level))
    os.makedirs(work, exist_ok=True)

    # Take the ports and control outputs from the synthesized netlist
    netlists = [os.path.join(args.build, args.level, "1_synth.v")]
    netlists += [os.path.join(args.build, part, "1_synth.v") for part in PARTITIONS.get(args.level, [])]
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    ports = read_ports(netlists[0], args.level)
    patterns = [re.compile(f"^({pattern})$") for pattern in CONTROL[args.level]]
    controls = [(name, width) for direction, name, width in ports
                if direction == "output" and any(pattern.match(name) for pattern in patterns)]
    data = [name for direction, name, width in ports
            if direction == "output" and (name, width) not in controls and not name.startswith("scan_")]
    print(f"fourstate_sim: {args.level}: {len(controls)} control outputs "
          f"({sum(width for _, width in controls)} bits): {' '.join(name for name, _ in controls)}")
    print(f"fourstate_sim: {len(data)} data outputs left unchecked, scan outputs aside")
    for pattern in patterns:
        if not any(pattern.match(name) for name, _ in controls):
            fail(f"no output of {args.level} matches {pattern.pattern}")
    bench = os.path.join(work, "fourstate_tb.sv")
    write_bench(args.level, ports, controls, bench)

    # Try the RTL first, as the design file lists it
    design = json.load(open(os.path.join(ROOT, "designs", f"{args.level}.json")))
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    image = os.path.join(work, "fourstate.vvp")
    source = None
    if args.source in ("auto", "rtl"):
        command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "fourstate_tb", bench]
        models = memories + [os.path.join(kit_dir, "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
        log = os.path.join(work, "compile_rtl.log")
        if run(command + rtl + models, log, args.timeout, allow_failure=True):
            source = "rtl"
            if args.drop_reset:
                run(command + drop_reset_rtl(rtl, args.drop_reset, work) + models, log, args.timeout)
        else:
            errors = [line.strip() for line in open(log) if "error" in line]
            print(f"fourstate_sim: Icarus does not read the RTL of {args.level} ({len(errors)} errors), for example:")
            for line in errors[:3]:
                print(f"fourstate_sim:   {line}")
            if args.source == "rtl":
                fail("the RTL does not compile")
    if source is None:
        files = list(netlists)
        if args.drop_reset:
            files[0] = drop_reset_netlist(netlists[0], args.drop_reset, work)
        flavours = os.path.join(work, "flavours.v")
        count = write_flavours(netlists, kit_ports(kit_files), flavours)
        print(f"fourstate_sim: {count} LVT and SLVT cells wrap their RVT models in {flavours}")
        command = ["iverilog", "-g2012", "-o", image, "-s", "fourstate_tb", bench] + files + [flavours]
        command += memories + kit_files
        run(command, os.path.join(work, "compile_netlist.log"), args.timeout)
        source = "netlist"
    print(f"fourstate_sim: simulating the {'RTL' if source == 'rtl' else 'synthesized netlist'} "
          f"({', '.join(os.path.relpath(path, ROOT) for path in (rtl if source == 'rtl' else netlists))})")

    # Run once with the control inputs low and, for a partition, once at their register reset values
    settings = [("inputs at 0", [])]
    if any(name.startswith("ctrl_") for direction, name, _ in ports if direction == "input"):
        settings.append(("ctrl inputs at 1", ["+control_on"]))
    failed = False
    for label, plusargs in settings:
        log = os.path.join(work, f"simulation{len(plusargs)}.log")
        run(["vvp", "-n", image] + plusargs, log, args.timeout)
        checks = unknown = first = None
        shown = 0
        for line in open(log):
            line = line.rstrip()
            if line.startswith("UNKNOWN"):
                shown += 1
            if line.startswith(("rst_n", "presetn", "TOTAL", "end of run")) or (line.startswith("UNKNOWN") and shown <= 10):
                print(f"fourstate_sim: {line}")
            found = re.match(r"CHECKS (\d+) UNKNOWN (\d+)", line)
            if found:
                checks, unknown = int(found.group(1)), int(found.group(2))
            found = re.match(r"FIRST_CYCLE_UNKNOWN (\d+)", line)
            if found:
                first = int(found.group(1))
        if checks is None or first is None:
            fail(f"no result in {log}")
        if checks == 0:
            fail(f"{label}: no output was checked")
        print(f"fourstate_sim: {label}: {first} control outputs unknown in the first cycle of reset, "
              f"{unknown} unknown of {checks} checks after reset")
        failed = failed or unknown > 0
    print(f"fourstate_sim: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
