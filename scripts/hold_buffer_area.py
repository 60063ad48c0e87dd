#!/usr/bin/env python3
# Hold buffer area of a placed level
import argparse
import glob
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which carries the database bindings
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-python", os.path.abspath(__file__)]
    try:
        result = subprocess.run(command + sys.argv[1:], stdin=subprocess.DEVNULL)
    except OSError as error:
        print(f"hold_buffer_area: cannot start openroad: {error}")
        print("hold_buffer_area: FAIL")
        sys.exit(1)
    if result.returncode not in (0, 1):
        print(f"hold_buffer_area: openroad ended with exit {result.returncode}")
        print("hold_buffer_area: FAIL")
    sys.exit(result.returncode)

LIMIT_PCT = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "ENDCAP"}
STAGE = re.compile(r"^(\d+(?:_\d+)*)_[a-z]\w*\.(odb|log)$")

# Lines that repair_timing -hold prints
HOLD_FOUND = re.compile(r"RSZ-\d+\]\s+Found (\d+) endpoints with hold violations")
HOLD_INSERTED = re.compile(r"RSZ-\d+\]\s+Inserted (\d+) hold buffers")
HOLD_CLEAN = re.compile(r"RSZ-\d+\]\s+No hold violations found")


def fail(message):
    print(f"hold_buffer_area: {message}")
    print("hold_buffer_area: FAIL")
    sys.exit(1)


def stage_key(path):
    found = STAGE.match(os.path.basename(path))
    return tuple(int(part) for part in found.group(1).split("_")) if found else None


# Pick the level's most advanced database
def latest_database(folder):
    staged = [(stage_key(path), path) for path in glob.glob(os.path.join(folder, "*.odb"))]
    staged = [item for item in staged if item[0] is not None]
    return max(staged)[1] if staged else None


# Find hold repair in the flow scripts, comments aside
def flow_hold_commands(flow):
    commands = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl")) + glob.glob(os.path.join(flow, "levels", "*.tcl"))):
        for number, line in enumerate(open(path), 1):
            code = line.split("#")[0]
            if re.search(r"\brepair_timing\b", code) and re.search(r"-hold\b", code):
                commands.append(f"{path}:{number}")
    return commands


# Read what hold repair printed in the logs up to the database's stage
def hold_runs(logs):
    runs = []
    for path in logs:
        found = inserted = 0
        seen = False
        for line in open(path, errors="replace"):
            if HOLD_FOUND.search(line):
                found += int(HOLD_FOUND.search(line).group(1))
                seen = True
            elif HOLD_INSERTED.search(line):
                inserted += int(HOLD_INSERTED.search(line).group(1))
                seen = True
            elif HOLD_CLEAN.search(line):
                seen = True
        if seen:
            runs.append((path, found, inserted))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers over the standard-cell area of a placed level.")
    parser.add_argument("level", choices=["crt_slice", "crt_order", "crt_top"])
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--odb", help="database, default: the level's most advanced stage database")
    parser.add_argument("--log", action="append", default=[], help="another log of the hold repair that made --odb")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold buffers")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    folder = os.path.join(args.build, args.level)
    path = args.odb or latest_database(folder)
    if path is None or not os.path.isfile(path):
        fail(f"missing database {path or folder + '/*.odb'}")
    print(f"hold_buffer_area: database {path}", flush=True)

    # Require a hold repair run behind the database
    commands = flow_hold_commands(args.flow)
    print(f"hold_buffer_area: repair_timing -hold in the flow scripts: {', '.join(commands) or 'none'}")
    key = stage_key(path)
    logs = []
    for log in sorted(glob.glob(os.path.join(folder, "logs", "*.log"))):
        if key is None or (stage_key(log) is not None and stage_key(log) <= key):
            logs.append(log)
    for log in args.log:
        if not os.path.isfile(log):
            fail(f"missing log {log}")
        logs.append(log)
    print(f"hold_buffer_area: reading {len(logs)} logs")
    runs = hold_runs(logs)
    for log, found, inserted in runs:
        print(f"hold_buffer_area: {log}: {found} hold endpoints, {inserted} hold buffers inserted")
    if not runs:
        if commands:
            fail(f"no log up to {os.path.basename(path)} shows hold repair: the database was built before hold repair ran")
        fail("hold repair has not run: no flow script calls repair_timing -hold and no log shows it")
    inserted = sum(run[2] for run in runs)

    # Measure the hold buffers against the standard cells
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    total = held = 0.0
    buffers = 0
    masters = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()) or master.getType() in PHYSICAL_TYPES:
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        total += area
        if inst.getName().startswith(args.prefix):
            if not master.getName().startswith(("BUF", "HB", "INV")) and not master.getName().startswith("DLY"):
                fail(f"instance {inst.getName()} has the hold prefix but master {master.getName()}")
            held += area
            buffers += 1
            masters.add(master.getName())
    if total == 0.0:
        fail("no standard cell found")
    if inserted and buffers == 0:
        fail(f"the logs report {inserted} hold buffers, but no instance is named {args.prefix}*")
    if buffers != inserted:
        print(f"hold_buffer_area: note: {buffers} instances named {args.prefix}*, the logs report {inserted} inserted")

    share = 100.0 * held / total
    print(f"hold_buffer_area: {buffers} hold buffers ({', '.join(sorted(masters)) or 'none'}), {held:.2f} um2")
    print(f"hold_buffer_area: standard cells {total:.2f} um2, tap, fill, decap and macros aside")
    verdict = share <= args.limit
    print(f"hold_buffer_area: {args.level} hold buffers {share:.2f}% of the cell area against {args.limit:g}%")
    print(f"hold_buffer_area: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
