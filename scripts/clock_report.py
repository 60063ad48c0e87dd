#!/usr/bin/env python3
# Clock report of the core clock across the hierarchy
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import ROOT, add_inputs, level_files, run_sessions, say, session_environment  # noqa: E402

NAME = "clock_report"
CLOCK = "clk"
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
PARTITION = re.compile(r"^(u_slice\d+|u_order)/")


def kind_of(cell):
    if cell.startswith("fakeregfile_"):
        return "register files"
    if re.match(r"^(DFF|SDF|ASYNC_DFF)", cell):
        return "flip-flops"
    if re.match(r"^(DLL|DHL|DLH)", cell):
        return "latches"
    if cell.startswith("ICG"):
        return "clock gates"
    return None


def read_pins(path):
    pins = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "cell", "clocks", "late_ps", "early_ps"]:
            return None, f"unexpected header in {path}: {header}"
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                return None, f"unparsed line {number} of {path}: {line.strip()}"
            pins.append(dict(zip(header, fields)))
    return pins, None


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the core clock at every flip-flop and "
                                                 "register file clock pin, flat, on the final netlists and "
                                                 "extracted parasitics.")
    add_inputs(parser)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build/clock_report"), help="report folder")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS, help="ps")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS, help="ps")
    args = parser.parse_args()

    files, problem = level_files(NAME, args, args.corners)
    if problem:
        say(NAME, f"error: {problem}")
        say(NAME, "FAIL")
        return 1

    # Measure the arrival at every clock pin, one functional session a corner
    sessions = []
    for corner in args.corners:
        out = os.path.join(args.out, corner)
        sessions.append((corner, session_environment(files, corner, "func", "clocks", out),
                         os.path.join(out, "sta.log")))
    results = run_sessions(NAME, sessions, args.jobs, args.timeout)
    misses = []
    measured = {}
    for corner in args.corners:
        verdict, text = results[corner]
        if verdict is not True:
            misses.append(f"the {corner} session {'failed' if verdict is False else 'could not run'}: {text}")
            continue
        pins, problem = read_pins(os.path.join(args.out, corner, "clock_pins.tsv"))
        if problem:
            misses.append(problem)
            continue
        measured[corner] = pins
    if misses:
        for miss in misses:
            say(NAME, f"error: {miss}")
        say(NAME, "FAIL")
        return 1

    # Group the core clock's sinks by partition instance and by kind
    lines = [f"Core clock ({CLOCK}) insertion delay from the clock port, late arrival with the constraints' "
             f"derates, in ps", ""]
    header = f"{'group':<28} {'pins':>6}" + "".join(f" {corner + ' max':>8} {corner + ' min':>8} {corner + ' mean':>9}"
                                                  for corner in args.corners)
    lines.append(header)
    table = {}
    others = {}
    for corner, pins in measured.items():
        for pin in pins:
            kind = kind_of(pin["cell"])
            if kind is None:
                misses.append(f"{pin['pin']}: register cell {pin['cell']} of no known kind")
                continue
            clocks = pin["clocks"].split(",") if pin["clocks"] else []
            if CLOCK not in clocks:
                others[(corner, ", ".join(clocks) or "no clock")] = others.get((corner, ", ".join(clocks) or "no clock"), 0) + 1
                continue
            if kind in ("latches", "clock gates"):
                others[(corner, kind)] = others.get((corner, kind), 0) + 1
                continue
            if pin["late_ps"] in ("none", "inf") or pin["early_ps"] in ("none", "inf"):
                misses.append(f"{pin['pin']}: no clock arrival at {corner}")
                continue
            found = PARTITION.match(pin["pin"])
            scope = found.group(1) if found else "top"
            table.setdefault((scope, kind), {}).setdefault(corner, []).append(float(pin["late_ps"]))
    order = sorted(table, key=lambda key: (key[0] != "top", key[0], key[1]))
    for scope, kind in order:
        counts = {len(values) for values in table[(scope, kind)].values()}
        row = f"{scope + ' ' + kind:<28} {'/'.join(str(count) for count in sorted(counts)):>6}"
        for corner in args.corners:
            values = table[(scope, kind)].get(corner, [])
            if values:
                row += f" {max(values):8.1f} {min(values):8.1f} {sum(values) / len(values):9.1f}"
            else:
                row += f" {'-':>8} {'-':>8} {'-':>9}"
        lines.append(row)

    # Judge insertion delay and skew over every sink of the hierarchy
    lines.append("")
    lines.append(f"{'corner':<8} {'sinks':>6} {'insertion max':>14} {'insertion min':>14} {'skew':>8}  "
                 f"(limits {args.insertion_limit:.0f} ps and {args.skew_limit:.0f} ps)")
    for corner in args.corners:
        values = [value for key in table for value in table[key].get(corner, [])]
        if not values:
            misses.append(f"no core clock sink measured at {corner}")
            continue
        latest, earliest = max(values), min(values)
        skew = latest - earliest
        lines.append(f"{corner:<8} {len(values):>6} {latest:14.1f} {earliest:14.1f} {skew:8.1f}")
        if latest > args.insertion_limit:
            misses.append(f"insertion delay {latest:.1f} ps at {corner} is over {args.insertion_limit:.0f} ps")
        if skew > args.skew_limit:
            misses.append(f"skew {skew:.1f} ps at {corner} is over {args.skew_limit:.0f} ps")
    if others:
        lines.append("")
        lines.append("Left out: " + ", ".join(f"{count} {what} at {corner}"
                                              for (corner, what), count in sorted(others.items())))
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "clock_report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(NAME, f"report in {report}")
    for miss in misses[:20]:
        say(NAME, f"miss: {miss}")
    if len(misses) > 20:
        say(NAME, f"and {len(misses) - 20} more misses")
    say(NAME, "FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
