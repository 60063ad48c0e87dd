#!/usr/bin/env python3
# Cell count of a mapped netlist
import collections
import re
import sys

netlist, report = sys.argv[1], sys.argv[2]
masters = collections.Counter()
for line in open(netlist):
    found = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\($", line)
    if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
        masters[found.group(1)] += 1

# Sort the cells into kinds
kinds = collections.Counter()
vts = collections.Counter()
for master, count in masters.items():
    if master.startswith(("BUF", "HB")):
        kind = "buffer"
    elif master.startswith(("TIEHI", "TIELO")):
        kind = "tie"
    elif master.startswith(("DFF", "SDF")):
        kind = "flop"
    elif master.startswith(("DLL", "DHL")):
        kind = "latch"
    elif master.startswith("ICG"):
        kind = "clock_gate"
    elif "_ASAP7_" not in master:
        kind = "macro"
    else:
        kind = "logic"
    kinds[kind] += count
    if "_ASAP7_" in master:
        vts[master.rsplit("_", 1)[1]] += count

# Report logic cells with buffers and ties aside
logic_cells = sum(count for kind, count in kinds.items() if kind not in ("buffer", "tie", "macro"))
standard = sum(vts.values())
lines = [f"netlist {netlist}", f"logic_cells {logic_cells}"]
lines += [f"{kind} {kinds[kind]}" for kind in ("flop", "clock_gate", "latch", "logic", "buffer", "tie", "macro")]
for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    share = 100.0 * vts[vt] / standard if standard else 0.0
    lines.append(f"{name}_pct {share:.1f}")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
