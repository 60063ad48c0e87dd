# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed slice partition](runs/crt_slice_final_5.png)

The routed slice partition (run slice-5): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of
the picture.

## Status

**Not signed off.** Both partitions are routed to GDS and have been through the
whole `signoff` run. The top's first pass stopped in global routing (run top-3). The
figures below come from commit cacbd96 (RTL of commit 203a364) and the runs
that each row names.

**RTL freeze:** the RTL is frozen at commit 203a364. The routed runs of this
pass called for no RTL change. A later RTL change needs a reason from a report,
a review or a failing test, written in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice -260.5 ps, ordering -0.5 ps, top not run yet | slice-5, order-3 |
| Hold, FF, extracted | slack at least 0 | slice -54.8 ps, ordering +7.1 ps | slice-5, order-3 |
| Core insertion delay | at most 595 ps | partitions alone: slice 387 ps, ordering 178 ps mean at SS; flat not measured | slice-5, order-3 |
| Skew across the hierarchy | at most 100 ps | partitions alone: slice 92.5 ps, ordering 19.8 ps at port registers; flat not measured | slice-5, order-3 |
| Hold buffers | at most 10% of cell area | slice 9.75%, ordering 2.06% | `scripts/hold_buffer_area.py` on slice-5, order-3 |
| SLVT share, per level | at most 28% | slice 3.80%, ordering 4.98% | `scripts/slvt_share.py` on slice-5, order-3 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.70%, ordering 0.66% | slice-5, order-3 |
| Idle over workload power | at most 15% | not measured (needs the routed top) | |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-3 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of the top |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of the top |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,408 synthesized | sign-off figures of slice-5, order-3; top synthesis |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | pass on the routed netlists: 14 chains a slice, 4 ordering | `scripts/scan_shift_sim.py` on slice-5, order-3 |
| DRC and LVS | no error | pass, slice and ordering | slice-5, order-3 |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the design review
  (`doc/design_review.rst`) with every finding's fix and covering run.
- The Murphi message and pipeline models (`make model`, outside CI), whose four
  findings are in the specification (`doc/models.rst`).
- The RTL of every level at full size, frozen at commit 203a364, and the benches.
  Bench, coverage and mutants pass at every level.
- The flow to GDS: clock tree, global and detailed routing, an ECO stage, fill,
  extraction, GDS, and the partitions' LEF and Liberty views written one corner
  a session. `make signoff` runs it for every level, then `signoff` on each level
  and the project's own scripts.
- Both partitions routed with no DRC marker, and through the whole `signoff` run:
  everything passes but slack (both), slew and clock slew (slice).

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top's first pass (run top-3): its clock tree, balanced to the partitions'
  insertion, clocks the top's registers about 1.1 ns after the port, setup reads
  -582 ps and hold -152 ps after the tree, and hold repair reached its buffer cap
  (RSZ-0060) at 8.9% of the cell area. Global routing left 182 overflows along the
  partitions' south edges, and the incremental route after repair stopped with
  GRT-0232 (congestion too high). Its detailed route, GDS, assembled GDS and whole
  `signoff` run, the flat timing (`scripts/flat_timing.py`), the flat clock report
  (`scripts/clock_report.py`) and the idle power ratio (`scripts/power_ratio.py`)
  have not run yet, so the top's sign-off, insertion delay and skew
  across the hierarchy, and idle power stay unmeasured. `make signoff` has not yet
  completed from a clean checkout.
- Slice timing: setup -260.5 ps over 352 endpoints, hold -54.8 ps on scan inputs,
  257 slew misses and 23 clock pins over the clock slew limit, after the ECO
  stage stopped with RSZ-0074 (run slice-5).
- Ordering setup -0.5 ps on one endpoint, which the ECO stage repaired on a copy
  (run order-3).
- The slice's insertion (387 ps mean) is over the plan's 300 ps budget, and its
  register files are clocked with the flip-flops rather than 40 ps ahead.
- The size is over the plan's estimate (136,500 against 115,000 cells).
  `TRACKER_ENTRIES` stays at 40, because 32 entries would not carry one write a
  cycle at the stated fabric latencies.
- The random-address rate (147.3 GB/s) is below the 220 GB/s inbound rate.
- Mutants that no test catches, with their reasons, in `doc/verification.rst`.
- No locked limit was found to misstate the requirements.

## Tools

The build needs the installed tools of the ASAP7 flow machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3. `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (below) |
| `make model` | the two Murphi protocol models, about 3 minutes |
| `make flow-crt_slice`, `flow-crt_order`, `flow-crt_top` | one level to GDS (the top after the partitions' views) |
| `make signoff` | every level to GDS, `signoff` on each level and the project's own scripts; hours, outside CI |
| `make bench` | every level's bench through `signoff` |

`build/` may be a link to a folder outside the checkout, made by hand (for
example `ln -s /var/cache/terceira-crt/build build`). The flow skips a stage
whose inputs' content has not changed.

The test command is `make test`. It runs `signoff run --only
lock,design,bench,mutants` at every level, the slice flow through global
placement, scan stitching and detailed placement, `signoff run --early` at
every level on its most advanced database (the placed slice, the other levels'
synthesized netlists), and the floorplan and scan check
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit cacbd96 in a fresh clone with an empty HOME and 4 flow threads, passed all 9 steps in 15 minutes.
