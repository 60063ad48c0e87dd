# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Placed top level](runs/crt_top_place_2.png)

The placed top level (run top-2): the four slices and the ordering partition
in a row along the north edge, the crossbar band below them.

## Status

**Not signed off.** The design is at the trial netlist: full-size RTL, its
benches and models, and every level placed on its floorplan. Clock trees,
routing, GDS, the hand-off views and the whole `signoff` runs are open.

Figures come from commit 9dfacba (RTL) and its placed runs slice-3, order-2 and top-2 in `runs/`, unless a row names another. Placement slack is
at the slow corner with ideal clocks, before the clock tree.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench `+test=workload` |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Placed setup slack, slice | within 5% of 1.111 ns | +4.9 ps | slice-3 |
| Placed setup slack, ordering | within 5% of 1.111 ns | +4.4 ps | order-2 |
| Placed setup slack, top | within 5% of 1.111 ns | +1.4 ps | top-2 |
| SLVT share, per level | at most 28% | slice 0.53%, ordering 0.00%, top 0.37% | `scripts/slvt_share.py` on slice-3, order-2, top-2 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1) | top-2 |
| Channels between partitions | at most 12 um | 10.8 um | top-2 |
| Core insertion delay | at most 595 ps | not measured (no clock tree) | |
| Skew across the hierarchy | at most 100 ps | not measured (no clock tree) | |
| Hold buffers | at most 10% of cell area | not measured: `scripts/hold_buffer_area.py` fails, no hold repair has run | top-2 |
| Idle over workload power | at most 15% | not measured (no routed netlist) | |
| Static IR drop | 3% (1% a partition, 2% top) | not measured | |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,697, ordering 6,335, top 23,408 (136,500 in all) | synthesis of slice-3, order-2, top-2 (logic cells) |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | pass: 14 chains a slice, 4 ordering, 18 top | `scripts/scan_shift_sim.py` |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the design review
  (`doc/design_review.rst`) with every finding's fix and covering run.
- The Murphi message and pipeline models (`make model`, outside CI), whose four
  findings are in the specification (`doc/models.rst`).
- The RTL of every level at full size, and the benches: the top bench with its
  reference model, and one bench for each partition. They pass through
  `signoff run --only lock,design,bench,mutants` at every level (coverage also
  passed when it was last run).
- Every level placed on its floorplan, with scan flops and stitched chains, and
  `signoff run --early` on the placed databases.

Open, with their figures in `signoff/pending` and `runs/`:

- The size is over the plan's estimate (136,500 against 115,000 cells), although
  the ordering partition is well under its own. `TRACKER_ENTRIES` stays at 40,
  because 32 entries would not carry one write a cycle at the stated fabric
  latencies.
- The random-address rate (147.3 GB/s) is below the 220 GB/s inbound rate. The
  design review expected about 151 GB/s for this ingress structure.
- Four mutants that no test catches yet, and those that no test can catch, are listed in `doc/verification.rst`.
- Hold is negative at the fast corner at every level before hold repair (-10.7 ps slice, -14.8 ps ordering, -6.4 ps top, ideal clocks).
- Everything from the clock tree on: trees, routing, GDS, hand-off views, flat
  timing, the clock report, power, IR drop and the targets that need them.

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
| `make flow-crt_slice`, `flow-crt_order`, `flow-crt_top` | one level through placement (the top after the partitions' views) |
| `make bench` | every level's bench through `signoff` |

`build/` may be a link to a folder outside the checkout, made by hand (for
example `ln -s /var/cache/terceira-crt/build build`). The flow skips a stage
whose inputs' content has not changed.

The test command is `make test`. It runs `signoff run --only
lock,design,bench,mutants` at every level, the slice flow through global
placement, scan stitching and detailed placement, `signoff run --early` at
every level on its most advanced database (the placed slice, the other levels'
synthesized netlists), and the floorplan and scan check
`scripts/check_floorplan.py` on the placed slice. It takes about 21 minutes.
