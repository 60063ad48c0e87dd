#!/usr/bin/env python3
# Idle over workload power of the standard cells
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["crt_slice", "crt_order", "crt_top"]
RUNS = ["idle", "workload"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MEMORIES = ["fakeregfile_64x64", "fakeregfile_128x64"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}
LIMIT_PCT = 15.0

MAIN_CPP = r"""
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>
#include "Vcrt_top_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Trace the switching activity of one window of the run, given in ps
int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vcrt_top_tb>(context.get());
  const std::string start_arg = context->commandArgsPlusMatch("window_start_ps=");
  const std::string end_arg = context->commandArgsPlusMatch("window_end_ps=");
  const std::string file_arg = context->commandArgsPlusMatch("saif=");
  if (start_arg.empty() || end_arg.empty() || file_arg.empty()) {
    VL_PRINTF("power window: +window_start_ps, +window_end_ps and +saif are needed\n");
    return 2;
  }
  const uint64_t start = std::stoull(start_arg.substr(start_arg.find('=') + 1));
  const uint64_t end = std::stoull(end_arg.substr(end_arg.find('=') + 1));
  const std::string file = file_arg.substr(file_arg.find('=') + 1);
  VerilatedSaifC* trace = nullptr;
  bool traced = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (!trace && !traced && now >= start) {
      trace = new VerilatedSaifC;
      top->trace(trace, 99);
      trace->open(file.c_str());
      VL_PRINTF("power window: tracing from %llu ps\n", static_cast<unsigned long long>(now));
    }
    if (trace) {
      trace->dump(now);
      if (now >= end) {
        trace->close();
        delete trace;
        trace = nullptr;
        traced = true;
        VL_PRINTF("power window: traced until %llu ps\n", static_cast<unsigned long long>(now));
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (trace) {
    trace->close();
    delete trace;
  }
  top->final();
  return traced ? 0 : 3;
}
"""


def say(text):
    print(f"power_ratio: {text}", flush=True)


def fail(text):
    say(f"error: {text}")
    say("FAIL")
    sys.exit(1)


def run(command, log, timeout, cwd=None, env=None):
    say(f"running {' '.join(command[:4])} ... (log {log})")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    stdin=subprocess.DEVNULL, cwd=cwd, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    say(f"{command[0]} took {time.time() - start:.0f} s")
    return result.returncode


def figures(log):
    found = {}
    for line in open(log, errors="replace"):
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def bench_passed(log):
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    text = "\n".join(lines)
    return "BENCH PASS" in lines and "BENCH FAIL" not in text


# Behavioural flip-flops. The kit's models start with every flop set, where the RTL's registers
# start at 0, so the outputs would differ before the resets have acted.
SEQUENTIAL = [
    (re.compile(r"^DFFHQNx\d+_"), "QN, D, CLK", ["input D, CLK", "output QN"],
     ["always @(posedge CLK) state <= D;", "assign QN = ~state;"]),
    (re.compile(r"^DFFLQNx\d+_"), "QN, D, CLK", ["input D, CLK", "output QN"],
     ["always @(negedge CLK) state <= D;", "assign QN = ~state;"]),
    (re.compile(r"^SDFHx\d+_"), "QN, D, SE, SI, CLK", ["input D, SE, SI, CLK", "output QN"],
     ["always @(posedge CLK) state <= SE ? SI : D;", "assign QN = ~state;"]),
    (re.compile(r"^SDFLx\d+_"), "QN, D, SE, SI, CLK", ["input D, SE, SI, CLK", "output QN"],
     ["always @(negedge CLK) state <= SE ? SI : D;", "assign QN = ~state;"]),
]


# Write stand-ins for the flip-flops, the other flavours and the physical cells, and check that
# every master has a model
def write_stand_ins(masters, kit_text, path):
    kit = {}
    for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", kit_text, re.M | re.S):
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", found.group(3), re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        order = [port.strip() for port in found.group(2).split(",") if port.strip()]
        kit[found.group(1)] = [(directions.get(port, "input"), port) for port in order]
    lines = ["// Stand-ins for cells without a kit model of their own"]
    for master in sorted(masters):
        if master in kit or master in MEMORIES or master in LEVELS:
            continue
        if PHYSICAL.match(master):
            lines += [f"module {master};", "endmodule"]
            continue
        behaviour = [entry for entry in SEQUENTIAL if entry[0].match(master)]
        if behaviour:
            _, ports, declarations, body = behaviour[0]
            lines.append(f"module {master} ({ports});")
            lines += [f"  {declaration};" for declaration in declarations]
            lines.append("  logic state = 1'b0;")
            lines += [f"  {statement}" for statement in body]
            lines.append("endmodule")
            continue
        # Another flavour of a cell that has a model (the clock gates and latches of the RVT
        # sequential file included) is that model under its own name
        found = FLAVOUR.match(master)
        twin = found.group(1) + "R" if found else None
        if twin not in kit:
            if re.match(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)", master):
                fail(f"no sequential model for cell {master}")
            fail(f"no simulation model for cell {master}")
        ports = kit[twin]
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        lines += [f"  {direction} {port};" for direction, port in ports]
        lines.append(f"  {twin} u_cell ({', '.join(f'.{port}({port})' for _, port in ports)});")
        lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# Verilator's SAIF writer counts the time before the trace was opened as low time and into the
# duration. Take it off both, so that the file describes the window alone.
def window_saif(path, log, window_ns):
    opened = re.search(r"^power window: tracing from (\d+) ps$", open(log, errors="replace").read(), re.M)
    if opened is None:
        fail(f"{log} does not say when the trace was opened")
    start = int(opened.group(1))
    text = open(path).read()
    found = re.search(r"\(DURATION (\d+)\)", text)
    if found is None or "(TIMESCALE 1ps)" not in text:
        fail(f"{path} has no duration in ps")
    duration = int(found.group(1)) - start
    if abs(duration - window_ns * 1000) > 0.01 * window_ns * 1000:
        fail(f"{path} covers {duration} ps, the window {window_ns * 1000:.0f} ps")
    negative = []

    def shift(match):
        value = int(match.group(1)) - start
        if value < 0:
            negative.append(value)
        return f"(T0 {value})"
    text = text[:found.start()] + f"(DURATION {duration})" + re.sub(r"\(T0 (\d+)\)", shift, text[found.end():])
    if negative:
        fail(f"{path}: {len(negative)} nets were low for less than the time before the window")
    open(path, "w").write(text)
    say(f"{os.path.basename(path)}: {duration} ps from {start} ps")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle over that of the sustained workload, "
                                                 "on the final netlists with extracted parasitics.")
    parser.add_argument("--root", default=os.path.join(ROOT, "build/signoff"),
                        help="sign-off results, one folder a level (default: build/signoff)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level (default: ROOT/LEVEL/layout/final.v)")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="parasitics of a level at the corner (default: ROOT/LEVEL/parasitics/CORNER.spef)")
    parser.add_argument("--corner", default="TT", choices=["SS", "TT", "FF"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power_ratio"), help="work folder")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest ratio in percent")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of Verilator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Check the tools and inputs
    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    netlists = {level: os.path.join(args.root, level, "layout/final.v") for level in LEVELS}
    spefs = {level: os.path.join(args.root, level, "parasitics", f"{args.corner}.spef") for level in LEVELS}
    for table, given in ((netlists, args.netlist), (spefs, args.spef)):
        for item in given:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                fail(f"expected LEVEL=FILE with a level of {', '.join(LEVELS)}, got {item}")
            table[level] = path
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kit_files = [os.path.join(kit_dir, name) for name in KIT_MODELS]
    models = [os.path.join(ROOT, "tb/models", f"{name}.sv") for name in MEMORIES]
    design = json.load(open(os.path.join(ROOT, "designs/crt_top.json")))
    bench = design["bench"]
    package = [path for path in design["files"] if path.endswith("_pkg.sv")]
    for path in list(netlists.values()) + list(spefs.values()) + kit_files + models + package + bench["files"]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    for run_name in RUNS:
        if f"+test={run_name}" not in bench["plusargs"]:
            fail(f"the top bench has no run +test={run_name}")
    period_ns = design["clocks"][0]["period_ns"]
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    say(f"netlists {', '.join(netlists[level] for level in LEVELS)}; corner {args.corner}")

    # Find each window on the RTL, whose cycles the netlist repeats
    rtl_dir = os.path.join(work, "rtl")
    rtl_log = os.path.join(work, "rtl_build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--top-module", bench["top"], "--Mdir", rtl_dir, "-o", "bench", "--timescale", "1ns/1ps"]
    command += design["files"] + bench["files"] + models + kit_files
    if run(command, rtl_log, args.timeout) != 0:
        fail(f"the RTL bench did not build, see {rtl_log}")
    windows = {}
    for run_name in RUNS:
        log = os.path.join(work, f"rtl_{run_name}.log")
        run([os.path.join(rtl_dir, "bench"), f"+test={run_name}", f"+period_ns={period_ns}"], log, args.timeout)
        if not bench_passed(log):
            fail(f"the RTL run +test={run_name} did not pass, see {log}")
        found = figures(log)
        start_name, end_name = WINDOWS[run_name]
        if start_name not in found or end_name not in found:
            fail(f"the RTL run +test={run_name} printed no {start_name} and {end_name}")
        windows[run_name] = (found[start_name], found[end_name])
        say(f"{run_name} window {found[start_name]:.1f} to {found[end_name]:.1f} ns on the RTL")

    # Write stand-ins and a trace filter, and build the bench on the netlists
    text = "".join(open(netlists[level]).read() for level in LEVELS)
    masters = {cell for cell in INSTANCE.findall(text)} - {"module", "input", "output", "wire", "assign", "inout"}
    stand_ins = os.path.join(work, "stand_ins.v")
    gates = os.path.join(work, "clock_gates_and_latches.v")
    sequential = open([path for path in kit_files if "_SEQ_" in path][0]).read()
    blocks = re.findall(r"^primitive\b.*?^endprimitive\b", sequential, re.M | re.S)
    blocks += re.findall(r"^module\s+(?:ICG|DLL|DHL)x\w+_ASAP7_75t_R\b.*?^endmodule\b", sequential, re.M | re.S)
    open(gates, "w").write("`timescale 1ns/10ps\n" + "\n".join(blocks) + "\n")
    logic_files = [path for path in kit_files if "_SEQ_" not in path] + [gates]
    write_stand_ins(masters, "".join(open(path).read() for path in logic_files), stand_ins)
    main_cpp = os.path.join(work, "power_window.cpp")
    open(main_cpp, "w").write(MAIN_CPP)

    # Trace the cells' pins, which OpenSTA reads the activity of, and leave out the bench and the
    # register files' arrays. Most cell names begin with an underscore, which Verilator leaves out
    # of a trace unless told otherwise.
    config = os.path.join(work, "trace.vlt")
    lines = ["`verilator_config"]
    for path in models + bench["files"] + package:
        lines.append(f'tracing_off -file "{os.path.abspath(path)}"')
    open(config, "w").write("\n".join(lines) + "\n")
    gate_dir = os.path.join(work, "gates")
    gate_log = os.path.join(work, "gate_build.log")
    # Split the netlists' huge evaluation function and compile it without optimization, which
    # takes a few minutes in place of hours, because the windows are short. Verilator 5.046 stops
    # with an internal error in its localize step on this bench, so that step is turned off.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(args.jobs),
               "--output-split", "5000", "--output-split-cfuncs", "5000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "-fno-localize", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", bench["top"],
               "--Mdir", gate_dir, "-o", "bench", "--timescale", "1ns/1ps", config, main_cpp]
    command += package + bench["files"] + [netlists[level] for level in LEVELS] + [stand_ins] + models + logic_files
    if run(command, gate_log, args.timeout) != 0:
        fail(f"the netlist bench did not build, see {gate_log}")

    # Simulate each run on the netlists and trace its window
    for run_name in RUNS:
        start_ns, end_ns = windows[run_name]
        saif = os.path.join(work, f"{run_name}.saif")
        log = os.path.join(work, f"gate_{run_name}.log")
        if os.path.exists(saif):
            os.remove(saif)
        code = run([os.path.join(gate_dir, "bench"), f"+test={run_name}", f"+period_ns={period_ns}",
                    f"+window_start_ps={round(start_ns * 1000)}", f"+window_end_ps={round(end_ns * 1000)}",
                    f"+saif={saif}"], log, args.timeout)
        if code != 0 or not bench_passed(log):
            fail(f"the netlist run +test={run_name} did not pass (exit {code}), see {log}")
        found = figures(log)
        start_name, end_name = WINDOWS[run_name]
        if (found.get(start_name), found.get(end_name)) != (start_ns, end_ns):
            fail(f"the netlist run +test={run_name} moved its window to {found.get(start_name)} to "
                 f"{found.get(end_name)} ns")
        if not os.path.isfile(saif):
            fail(f"no activity written to {saif}")
        window_saif(saif, log, end_ns - start_ns)
        say(f"{run_name}: netlist run passed, window traced to {saif}")

    # Time power on the netlists with their parasitics, one session a run
    sessions = {}
    environment = dict(os.environ)
    for level in LEVELS:
        environment[f"FLAT_NETLIST_{level}"] = os.path.abspath(netlists[level])
        environment[f"FLAT_SPEF_{level}"] = os.path.abspath(spefs[level])
    for run_name in RUNS:
        env = dict(environment, FLAT_ACTION="power", FLAT_CORNER=args.corner, FLAT_MODE="func",
                   FLAT_OUT=os.path.join(work, run_name), FLAT_ACTIVITY=os.path.join(work, f"{run_name}.saif"),
                   FLAT_SCOPE=f"TOP/{bench['top']}/dut")
        log = os.path.join(work, f"sta_{run_name}.log")
        say(f"starting the power session of {run_name} (log {log})")
        sessions[run_name] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit",
                                                os.path.join(ROOT, "scripts/flat_timing.tcl")],
                                               stdout=open(log, "w"), stderr=subprocess.STDOUT,
                                               stdin=subprocess.DEVNULL, env=env), log)
    power = {}
    for run_name, (process, log) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the power session of {run_name} timed out")
        lines = open(log, errors="replace").read().splitlines()
        if code != 0 or not lines or not lines[-1].endswith(": PASS"):
            print("\n".join(lines[-15:]))
            fail(f"the power session of {run_name} failed (exit {code}), see {log}")
        report = json.load(open(os.path.join(work, run_name, "power.json")))
        power[run_name] = report
        for line in lines:
            if "annotated" in line.lower():
                say(f"{run_name}: {line.strip()}")

    # Standard-cell power is the design's less the register files'
    rows = []
    totals = {}
    for run_name in RUNS:
        try:
            design_total = float(power[run_name]["design"]["Total"]["total"])
            memories = float(power[run_name]["register_files"]["total"])
        except (KeyError, TypeError, ValueError) as error:
            fail(f"unparsed power report of {run_name}: {error}")
        cells = design_total - memories
        if cells <= 0:
            fail(f"standard-cell power of {run_name} is {cells:.3e} W, which no ratio can be taken of")
        totals[run_name] = cells
        rows.append((run_name, design_total, memories, cells))
    ratio = 100.0 * totals["idle"] / totals["workload"] if totals["workload"] > 0 else float("inf")
    table = os.path.join(work, "power_ratio.txt")
    with open(table, "w") as handle:
        handle.write(f"Power at {args.corner}, mW\n")
        handle.write(f"{'run':<10} {'design':>10} {'reg files':>10} {'std cells':>10}\n")
        for run_name, design_total, memories, cells in rows:
            handle.write(f"{run_name:<10} {design_total * 1e3:10.3f} {memories * 1e3:10.3f} {cells * 1e3:10.3f}\n")
        handle.write(f"standard-cell idle over workload: {ratio:.1f}% (limit {args.limit:.0f}%)\n")
    print(open(table).read(), end="")
    verdict = ratio <= args.limit
    say(f"standard-cell idle power is {ratio:.1f}% of the workload's, limit {args.limit:.0f}%")
    say("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
