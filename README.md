# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_5.png)

The routed top (run top-5): the four slices and the ordering partition along the
north edge, and the band's logic in one block below the ordering partition.

![Routed slice partition](runs/crt_slice_final_6.png)

The routed slice partition (run slice-6): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of
the picture.

## Status

**Not signed off.** Every level has been routed to GDS, and `make signoff` ran
from a clean checkout of commit 9b041b6 (record `runs/signoff-1.rst`): it found
every flow stage up to date and signed off slice-6, order-4 and top-5 whole.
The slice and the ordering partition are OPEN (only their pending rows fail); the
top FAILS on IR drop and clocks, beside its pending slack and electrical rows,
with DRC, LVS, routing, gate simulation and mutants passing. Runs top-6 and top-7
were stopped in detailed routing. The cause of top-7's slow routing is found
(`runs/top-8.rst`): the tree stage's hold buffers packed the root ports' ingress
logic at the south edge to 70% of a 20 um square, which held 43% of the router's
violations. Since commit 79f713c the top's hold repair may use the kit's hold
buffers and the top is placed at a density of 0.30; on study views of the slice
that left 3,829 violations after the router's second round against 14,990, and
the study's top then routed clean.
The ordering partition was rebuilt from synthesis as run order-5 and repeated
order-4's sign-off figures; the slice's rebuild (slice-7) differs from slice-6
from global routing on and was still in its ECO stage's router when this was
written, so run top-8 has not started. The routed top is still top-5's, which
rebuilds from commit 9b041b6. The figures below come from that sign-off run
(commit 9b041b6) and the runs that each row names.

**RTL freeze:** the RTL is frozen at commit 203a364. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice -236.1 ps, ordering -2.9 ps, top -429.7 ps; flat -467.6 ps | slice-6, order-4, top-5; `scripts/flat_timing.py` |
| Hold, FF, extracted | slack at least 0 | slice +2.6 ps, ordering +8.5 ps, top -288.5 ps; flat -306.0 ps | slice-6, order-4, top-5; `scripts/flat_timing.py` |
| Core insertion delay | at most 595 ps | 1,065.8 ps at SS, flat; slices 706.9 to 818.7 ps mean, top flip-flops 877.7 ps mean | `scripts/clock_report.py` on slice-6, order-4, top-5 |
| Skew across the hierarchy | at most 100 ps | 402.8 ps at SS, 401.3 ps at TT, 418.7 ps at FF, flat | `scripts/clock_report.py` on slice-6, order-4, top-5 |
| Hold buffers | at most 10% of cell area | slice 9.79%, ordering 2.07%, top 9.08% | `scripts/hold_buffer_area.py` on slice-6, order-4, top-5 |
| SLVT share, per level | at most 28% | slice 4.33%, ordering 5.73%, top 4.54% | `scripts/slvt_share.py` on slice-6, order-4, top-5 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.70%, ordering 0.66%; top 11.2% (VDD) in the rows inside the grid's halo below the slices, 7.2% at the partitions' centres; with the partitions' power spread over their supply vias, 4.5% (VDD) at the halo's corner beside `u_slice2` and 2.8% at the slices' south corner pins | slice-6, order-4, top-5 (signoff-1); `scripts/ir_spread.py` on top study E's global route (top-8 record) |
| Idle over workload power | at most 15% | 4.6% at TT | `scripts/power_ratio.py` on slice-6, order-4, top-5 (signoff-1) |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,408 synthesized | sign-off figures of slice-5, order-4; top synthesis |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | pass: 14 chains a slice, 4 ordering, 18 top, on the routed netlists of slice-6, order-4 and top-5 (with flip-flop output delays, see doc/verification.rst) | `scripts/scan_shift_sim.py` |
| DRC and LVS | no error | pass at every level | slice-6, order-4, top-5 (signoff-1) |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the design review
  (`doc/design_review.rst`) with every finding's fix and covering run.
- The Murphi message and pipeline models (`make model`, outside CI), whose four
  findings are in the specification (`doc/models.rst`).
- The RTL of every level at full size, frozen at commit 203a364, and the benches.
  Bench, coverage and mutants pass at every level.
- The flow to GDS at every level: clock trees (at the top, the plan's trunk with a
  tap for each partition and one for each group of the top's registers), global and detailed
  routing, an ECO stage, fill, extraction, GDS, the partitions' LEF and Liberty
  views written one corner a session, and the top's GDS with both partitions'
  layouts merged in.
- `make signoff` from a clean checkout (signoff-1): a whole `signoff` run of every
  level on its routed layout (slice-6, order-4, top-5), and the project's own
  scripts on every level, flat timing across the hierarchy, the clock report and
  the idle power ratio included.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top (run top-5): setup -429.7 ps and hold -288.5 ps at sign-off's slack
  check, flat -467.6 ps and -306.0 ps, the tree stage at its hold buffer cap,
  insertion delay 1,065.8 ps and skew 402.8 ps at SS. The top's ECO stage and the
  repair inside its global route are left out in this pass (its hooks).
- Top clocks (signoff-1 on top-5): pclk had no tree, port skew 194.9 ps against
  55.6 ps, and 259 clock pins over the slew limit behind the register tap's clone,
  which the tree builder left without a tree. The clone is gone since run top-6
  (register taps split by place); pclk gets a tree from run top-7 on.
- Top IR drop (signoff-1 on top-5): 11.2% on VDD in the rows inside the grid's
  halo below the slices, now kept free by a placement blockage; beyond them 7.2%
  at the partitions' centres, where the check draws each partition's power at
  one point. The project's own check `scripts/ir_spread.py`, which spreads each
  partition's power over its supply vias, read 1.1% at the centres on top study
  E's global route (with default-activity cell power, no sign-off figure), but
  4.5% at cells in the halo's corner beside `u_slice2`, which the blockage leaves
  open, and 2.8% at the slices' south corner pins: the grid misses 2% too. Two
  ways of covering the corners failed (study F, `runs/top-8.rst`).
- Top detailed routing: run top-6 held two violations for about 20 rounds and
  was stopped; the top routes at most 24 rounds. Run top-7 fell only from 33,386
  to 5,816 violations in nine rounds and was stopped. Its cause, the hold buffers
  packed at the root ports, is fixed in the flow since commit 79f713c and
  checked on study views only (studies A to E): the flow's fixes since top-5
  (register taps by place, pclk's tree, the halo blockage, the kit's hold
  buffers, density 0.30) have no routed layout or sign-off run yet. In study E
  the router's second round left 3,829 violations, most in the band's logic below
  the ordering partition, with two columns at x 282 and 358 um whose cause was
  not found, its third 2,537, and the router started again on that database
  ended with none after eight more rounds (20 minutes).
- The top's ECO stage stays out: tried on study E's routed top (study E3), it added
  3,949 cells for 370 setup and 2,877 hold endpoints, and its router fell to 1,147
  violations in two rounds, then stopped on a pin without an access point
  (DRT-1231) before writing a database.
- The slice does not rebuild to slice-6: from global routing on, slice-7 differs
  on the same flow and thread count, and its ECO router fell only to 4,712
  violations in twelve rounds (`runs/slice-7.rst`).
- The tree stage reached its hold buffer cap at the top in every run up to top-7
  (10,184 in top-7; with the kit's hold buffers, 8,211 and no cap in study C, hold
  still -58.6 ps): most hold misses run from the root ports into the ingress buffers and
  between ingress registers of different ports, whose clocks differ by up to
  225 ps at FF (top-6 record).
- Slice setup -236.1 ps on 43 endpoints, output setup -33.3 ps, 57 slew and 19
  clock slew misses (run slice-6, one ECO round).
- Ordering setup -2.9 ps on 8 endpoints after one ECO round (run order-4).
- The slice's insertion is over the plan's 300 ps budget, and its register files
  are clocked with the flip-flops rather than 40 ps ahead.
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
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit ecb35e1 in a fresh clone with an empty HOME, beside the slice's ECO stage on 8 threads and a top study on 7, passed all 9 steps in 16 minutes.
