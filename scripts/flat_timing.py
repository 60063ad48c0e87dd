#!/usr/bin/env python3
# Flat timing of the top with both partitions, every mode and corner
import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts/flat_timing.tcl")
LEVELS = ["crt_slice", "crt_order", "crt_top"]


def say(name, text):
    print(f"{name}: {text}", flush=True)


def add_inputs(parser):
    parser.add_argument("--root", default=os.path.join(ROOT, "build/signoff"),
                        help="sign-off results, one folder a level (default: build/signoff)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level (default: ROOT/LEVEL/layout/final.v)")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="parasitics of a level, {corner} standing for the corner "
                             "(default: ROOT/LEVEL/parasitics/{corner}.spef)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each session")


# Netlist and parasitics of each level, checked before any session starts
def level_files(name, args, corners):
    netlists = {level: os.path.join(args.root, level, "layout/final.v") for level in LEVELS}
    spefs = {level: os.path.join(args.root, level, "parasitics/{corner}.spef") for level in LEVELS}
    for table, given in ((netlists, args.netlist), (spefs, args.spef)):
        for item in given:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                return None, f"expected LEVEL=FILE with a level of {', '.join(LEVELS)}, got {item}"
            table[level] = path
    missing = [netlists[level] for level in LEVELS if not os.path.isfile(netlists[level])]
    missing += [spefs[level].format(corner=corner) for level in LEVELS for corner in corners
                if not os.path.isfile(spefs[level].format(corner=corner))]
    if missing:
        return None, "missing " + ", ".join(missing)
    for level in LEVELS:
        say(name, f"{level}: {netlists[level]}, {spefs[level]}")
    return (netlists, spefs), None


def session_environment(files, corner, mode, action, out, extra=None):
    netlists, spefs = files
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_ACTION=action, FLAT_OUT=os.path.abspath(out),
               FLAT_THREADS="1")
    for level in LEVELS:
        env[f"FLAT_NETLIST_{level}"] = os.path.abspath(netlists[level])
        env[f"FLAT_SPEF_{level}"] = os.path.abspath(spefs[level].format(corner=corner))
    env.update(extra or {})
    return env


# Run sta sessions, a few at once, and pass on their progress lines
def run_sessions(name, sessions, jobs, timeout):
    if shutil.which("sta") is None:
        return {label: (None, "sta not found on PATH") for label, _, _ in sessions}
    waiting = list(sessions)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            label, env, log = waiting.pop(0)
            os.makedirs(os.path.dirname(log), exist_ok=True)
            handle = open(log, "w")
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], stdout=handle,
                                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=env, cwd=ROOT)
            running[label] = (process, handle, log, time.time(), 0)
            say(name, f"{label}: started, log {log}")
        time.sleep(5)
        for label in list(running):
            process, handle, log, started, shown = running[label]
            lines = open(log, errors="replace").read().splitlines()
            for line in lines[shown:]:
                if line.startswith("flat_timing "):
                    print(line, flush=True)
            running[label] = (process, handle, log, started, len(lines))
            if process.poll() is None and time.time() - started > timeout:
                process.kill()
                process.wait()
                results[label] = (None, f"timed out after {timeout} s")
                handle.close()
                del running[label]
                continue
            if process.poll() is not None:
                handle.close()
                lines = open(log, errors="replace").read().splitlines()
                for line in lines[running[label][4]:]:
                    if line.startswith("flat_timing "):
                        print(line, flush=True)
                errors = [line for line in lines if line.startswith("Error")]
                verdict = lines[-1].rsplit(": ", 1)[-1] if lines else ""
                if errors:
                    results[label] = (False, errors[0])
                elif process.returncode == 0 and verdict == "PASS":
                    results[label] = (True, "PASS")
                elif verdict == "FAIL":
                    results[label] = (False, "misses listed in its log")
                else:
                    results[label] = (None, f"ended with exit {process.returncode} and no verdict")
                del running[label]
    return results


def read_summary(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of crt_top with its partitions, flat, on the final "
                                                 "netlists and extracted parasitics.")
    add_inputs(parser)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--paths", type=int, default=10, help="paths in each report")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flat_timing"), help="report folder")
    args = parser.parse_args()
    name = "flat_timing"

    files, problem = level_files(name, args, args.corners)
    if problem:
        say(name, f"error: {problem}")
        say(name, "FAIL")
        return 1
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            out = os.path.join(args.out, mode, corner)
            env = session_environment(files, corner, mode, "timing", out, {"FLAT_PATHS": str(args.paths)})
            sessions.append((f"{mode} {corner}", env, os.path.join(out, "sta.log")))
    results = run_sessions(name, sessions, args.jobs, args.timeout)

    # Gather the sessions' summaries into one table
    table = [f"{'mode':<6} {'corner':<6} {'scope':<18} {'check':<6} {'worst ps':>12} {'TNS ps':>12} {'violators':>9}"]
    passed = True
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            verdict, text = results[label]
            if verdict is not True:
                passed = False
                say(name, f"{label}: {'FAIL' if verdict is False else 'could not run'}: {text}")
            summary = os.path.join(args.out, mode, corner, "summary.tsv")
            if not os.path.isfile(summary):
                passed = False
                say(name, f"{label}: no summary written")
                continue
            for row in read_summary(summary):
                table.append(f"{mode:<6} {corner:<6} {row['scope']:<18} {row['check']:<6} {row['worst_ps']:>12} "
                             f"{row['total_negative_ps']:>12} {row['violating_endpoints']:>9}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    say(name, "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
