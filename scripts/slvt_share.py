#!/usr/bin/env python3
# SLVT share of a placed level
import argparse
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
        print(f"slvt_share: cannot start openroad: {error}")
        print("slvt_share: FAIL")
        sys.exit(1)
    if result.returncode not in (0, 1):
        print(f"slvt_share: openroad ended with exit {result.returncode}")
        print("slvt_share: FAIL")
    sys.exit(result.returncode)

LIMIT_PCT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "ENDCAP"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"slvt_share: {message}")
    print("slvt_share: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a placed level.")
    parser.add_argument("level", choices=["crt_slice", "crt_order", "crt_top"])
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--odb", help="database, default: the level's 3_3_place.odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    path = args.odb or os.path.join(args.build, args.level, "3_3_place.odb")
    if not os.path.isfile(path):
        fail(f"missing database {path}")
    print(f"slvt_share: reading {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")

    # Count the standard cells by flavour, physical cells and macros aside
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += 1
            continue
        if PHYSICAL.match(name) or master.getType() in PHYSICAL_TYPES:
            physical += 1
            continue
        found = FLAVOUR.search(name)
        if not found:
            fail(f"cell {inst.getName()} has master {name} of no known flavour")
        counts[found.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        fail("no standard cell found")
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} standard cells, {physical} tap, fill and decap cells and {macros} macros left out")
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"slvt_share: {label} {counts[flavour]} ({100.0 * counts[flavour] / total:.2f}%)")
    verdict = share <= args.limit
    print(f"slvt_share: {args.level} SLVT {share:.2f}% against {args.limit:g}%")
    print(f"slvt_share: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
