# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_8.png)

The routed top (run top-8): the four slices and the ordering partition along the
north edge, the band's logic below the ordering partition, and the root ports'
pins on the south edge. Fillers, decaps and taps are left out of the picture.

![Routed slice partition](runs/crt_slice_final_8.png)

The routed slice partition (run slice-8): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of
the picture.

## Status

**Not signed off.** Every level has been routed to GDS. The figures below come
from the runs of commit 821ea66 (`runs/slice-8.rst`, `runs/top-8.rst`): the slice
without its ECO stage (slice-8, a whole sign-off run, OPEN), the ordering
partition (order-5, its whole sign-off run repeated, OPEN) and the top built on
their views (top-8, a sign-off run of every check but drc, SIGNOFF PARTIAL with
every failure on the pending list). The top now routes clean (eight router
rounds, 38 minutes), and against top-5 its setup miss went from -429.7 to
-329.2 ps, its hold miss from -288.5 to -53.6 ps, and its port skew from 194.9
to 128.7 ps. The top's drc check and a `make signoff` from a clean checkout have
not run on these layouts. Since commit 0b6f1e4 the slice's ECO stage repairs
hold alone, which on slice-7's routed database routed clean and took hold from
-54.8 to +4.3 ps (run slice-9, whose sign-off run closed hold at every corner and
read setup -260.2 ps); no top is built on that slice yet, so the top's figures
stay slice-8's.

**RTL freeze:** the RTL is frozen at commit 203a364. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice -260.5 ps, ordering -2.9 ps, top -329.2 ps; flat -330.3 ps | slice-8, order-5, top-8; `scripts/flat_timing.py` on them |
| Hold, FF, extracted | slack at least 0 | slice -54.8 ps (slice-9: +4.3 ps, the flow's own extraction), ordering +8.5 ps, top -53.6 ps; flat -54.8 ps | slice-8, order-5, top-8; `scripts/flat_timing.py` on them |
| Core insertion delay | at most 595 ps | 880.3 ps at SS, flat; slices 737.4 to 820.8 ps mean, top flip-flops 797.5 ps mean | `scripts/clock_report.py` on slice-8, order-5, top-8 |
| Skew across the hierarchy | at most 100 ps | 222.8 ps at SS, 216.9 ps at TT and FF, flat | `scripts/clock_report.py` on slice-8, order-5, top-8 |
| Hold buffers | at most 10% of cell area | slice 9.75%, ordering 2.07%, top 9.51% | `scripts/hold_buffer_area.py` on slice-8, order-4, top-8 |
| SLVT share, per level | at most 28% | slice 3.80%, ordering 5.73%, top 4.21% | `scripts/slvt_share.py` on slice-8, order-4, top-8 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.70%, ordering 0.66%; top 7.20% (VDD) and 6.17% (VSS) at the partitions' centres, where the check draws each partition's power at one point; with the partitions' power spread over their supply vias, 2.83% (VDD) at the slices' south corner pins | slice-8, order-5, top-8 (sign-off runs); `scripts/ir_spread.py` on top-8 |
| Idle over workload power | at most 15% | 4.6% at TT | `scripts/power_ratio.py` on slice-8, order-5, top-8 |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,408 synthesized | sign-off figures of slice-5, order-4; top synthesis |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | pass: 14 chains a slice, 4 ordering, 18 top, on the routed netlists of slice-8, order-4 and top-8 (with flip-flop output delays, see doc/verification.rst) | `scripts/scan_shift_sim.py` |
| DRC and LVS | no error | slice and ordering pass; top: LVS passes, drc not run on top-8 (top-5's passed) | slice-8, order-5, top-8 (sign-off runs) |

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
  the idle power ratio included. Its figures are those of top-5's era; the
  layouts of slice-8 and top-8 have had their own sign-off runs (the top's without
  drc) but no `make signoff` from a clean checkout yet.
- Detailed routing at the top: run top-8 routed clean in eight rounds (38
  minutes), where top-7 fell only from 33,386 to 5,816 violations in nine rounds,
  after the fixes found in the studies of the top-8 record (the kit's hold
  buffers for the tree stage's hold repair, density 0.30, the halo strips filled
  before routing). Its sign-off run passed placement, routing, LVS, gate simulation and mutants.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top (run top-8, sign-off without drc): setup -329.2 ps at SS on 394
  endpoints, hold -53.6 ps at FF on 1,444 endpoints, output setup -173.4 ps on
  `scan_out`, 1,132 slew misses at SS; flat timing -330.3 ps setup and -54.8 ps
  hold, every partition boundary missing setup at SS (-30.8 to -330.3 ps). The
  top's ECO stage and the repair inside its global route stay out (their hooks):
  tried on top-8a's routed top (study E4), the ECO's repair changed 10,803 nets
  and its router began at 32,227 violations.
- Top clocks (top-8): port skew 128.7 ps at SS against 55.6 ps (112 of 6,885
  port registers), and 38 clock pins over the slew limit at TT (143.9 ps against
  60, at the ingress read buffers); insertion delay 880.3 ps and skew 222.8 ps at
  SS, flat (clock report).
- Top IR drop (top-8): 7.20% on VDD and 6.17% on VSS at sign-off, at the
  partitions' centres, where the check draws each partition's power at one point;
  the 11.2% of top-5 in the halo rows below the slices is gone. The project's own
  check `scripts/ir_spread.py`, which spreads each partition's power over its
  supply vias, reads about 1% at the centres but 2.83% at the slices' south
  corner pins: the grid misses 2% too.
- The top's drc check has not run on top-8 (about 74 minutes at the top); top-5's
  passed.
- The top's global route does not repeat on the same tree-stage database and
  thread count (top-8 against top-8a), as the slice's did not (slice-7 against
  slice-6); the cause was not found.
- The slice (run slice-8, without its ECO stage): setup -260.5 ps on 352
  endpoints, output setup -42.3 ps, hold -54.8 ps at FF on 37 scan inputs, 257
  slew and 23 clock slew misses. With all three repairs the repaired slice did not
  route again (slice-7, slice-8). Since commit 0b6f1e4 its ECO stage repairs hold
  alone, which closed hold in run slice-9 (+4.3 ps on the flow's extraction); the
  slice's setup and slew stay.
- The tree stage at the top needs 7,933 hold buffers (9.51% of the cell area,
  against 10%); most hold misses run from the root ports into the ingress buffers
  and between ingress registers of different ports (top-6 record).
- Ordering setup -2.9 ps on 8 endpoints after one ECO round (runs order-4, order-5).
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
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit a1689ab in a fresh clone with an empty HOME, passed all 9 steps in 14 minutes.
