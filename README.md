# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_17.png)

The routed top (run top-17): the four slices and the ordering partition along the
north edge, the band's logic below the ordering partition, and the root ports' pins
on the south edge. Fillers, decaps and taps are left out of the picture.

![Routed slice partition](runs/crt_slice_final_16.png)

The routed slice partition (run slice-16): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of the
picture.

## Status

**Not signed off.** Every level has been routed to GDS and signed off whole, drc
included. The figures below come from the slice whose ECO stage repairs setup with a 25 ps
margin (slice-16, flow of commit 59374a1, `runs/slice-16.rst`), the ordering partition
(order-6, SIGNOFF PASS, `runs/order-6.rst`) and the top built on slice-15's and order-6's
views with a denser grid and repeaters in its clock tree (top-17, flow of commit 6831b80,
`runs/top-17.rst`). The top is not yet built on slice-16's views. The flat figures across
the hierarchy (flat timing, clock report, spread IR drop, power ratio) are those of
slice-15, order-6 and top-17. Hold is closed inside both partitions, and the top's drc,
LVS and routing checks pass on the full GDS.

Top-17's sign-off ended FAIL on two pending rows under which nothing failed any more, the
top's static drop (1.02% on VDD and 1.12% on VSS against 2%; top-16: 7.05% and 6.05%) and
its clock slew at TT (28.1 ps against 60 ps; top-16: 61.0 ps); both rows are gone, and the
drop check alone passes on the new list. Its hold buffers take 9.84% of the cell area (top-16:
10.30%), so that row is gone too. Port skew still fails (91.0 ps against 55.6 ps), as a
pending row. Slice-16's sign-off ended FAIL on its revoke outputs' setup (-11.0 ps), whose row
had been taken out ahead of the run on the ECO stage's own figure (+25.3 ps); the row is back,
and the slack check on it reads OPEN. Setup inside the slice is met (+6.9 ps; slice-15: -16.5
ps).

Since commit 96172de the top's M8 and M9 straps stand at 5.4 um instead of 21.6 um and its M7
straps over the partitions at 2.7 um instead of 10.8 um (M8 and M9 carry no signal at the top;
the drop check draws each partition's current where its M6 pins cross its centre line), and
the top's tree stage puts repeaters ahead of clock buffers and gates more than 40 um from their
drivers and gives far registers on upper-level tree nets leaf buffers of their own. A grid
study on top-16's floorplan gave 47.9 mV for the old grid and 5.4 mV for the new one at the
slices' centres; on top-16's placement the tree study took the latest register from 964.6 to
886.1 ps and the worst clock-pin slew at SS from 87.4 to 33.2 ps on placement estimates.
Routed, one far leaf behind three of the repeaters arrives later than before, and port skew
grew from 77.7 to 91.0 ps (top-17 record). The same commit's slew repair on the top's global
routes stopped on GRT-0183 (heap underflow in the incremental route) in the run and in two
studies, and commit 6831b80 takes it out again.

Since commits 0031ce8 and 2e52143 the tree stages of the top and the slice split the
trees' long leaves: the tree builder builds H-trees over gated clocks with few sinks
without clustering them, and their leaves reached 84 to 131 um (top) and 69 to 118 um
(slice) with the leaf buffer up to 60 um from its registers. On the top's own run on
slice-14's views (top-15, `runs/top-15.rst`) the worst clock-pin slew at TT fell from
97.4 ps (top-13, sign-off) to 32.0 ps (the project's clock-pin script; top-15 was not
signed off); on slice-15 from 84.2 to 35.9 ps (sign-off), which closes the slice's
clock slew miss. On top-16 one register that the tree builder hangs on an upper-level
net of a write clock's tree, not on a leaf, reads 61.0 ps against 60 ps; since commit
96172de such registers get leaf buffers of their own, and top-17 reads 28.1 ps.

The top's clock tree now pads the leaf buffers that it had clocked about 105 ps
before the gated registers: the free control registers of the ingress and crossbar
logic. On top-9's placement this took port skew at SS from 109.3 ps (110 registers
over) to 43.4 ps (limit 55.6 ps), the clock skew figure from 153.7 to 69.9 ps, and
flat skew across the hierarchy from 193.6 to 128.6 ps (run top-11). It also moved
the crossbar's grant registers' launch into the slices 105 ps later, and top setup
went from -73.6 to -110.1 ps. Commit d6857b5 lets a padded leaf keep 40 ps of its
early arrival: run top-12, built in a worktree on the same views, reached setup
-100.8 ps with port skew still passing (49.6 ps), but its clock slew at TT failed by
0.8 ps on 10 ingress clock pins (`runs/top-12.rst`). Run top-13 (the same 40 ps, on a new
placement with slice-13's and order-6's views) reached setup -74.2 ps on 123 endpoints,
port skew 36.2 ps, and its clock slew at TT failed on one pin of the same ingress read
clock's tree (`runs/top-13.rst`).

The top's global route now routes the most critical tenth of the nets first and
keeps long nets on the less resistive layers. On top-9's placement and clock tree
this alone took the top's sign-off setup from -375.2 ps (396 endpoints) to -73.6 ps
(173), hold at FF from -53.0 ps (953 endpoints) to -32.2 ps (124), the slew misses
at SS from 1,166 to 646 pins, and cleared the clock slew misses (run top-10).

The slice's setup miss was traced to detours: the global route stage's repairs
reach +0.2 ps, and its incremental route then sends critical nets of the slice's
full upper band round under the register files (283 um of wire between cells 64 um
apart), which loses 231 ps. Since commit 03b7070 the slice's global routes take the
most critical tenth of the nets first and keep long nets on the less resistive
layers. Its first slice (slice-11) did not route clean: 341 of its 342 violations lay
in one patch of 18 by 8 um at the control pins of the south edge, where the tree
stage's hold repair had filled 92% of the rows (record slice-12). Since commits
07c171a and 09dff30 the slice's tree stage pads the patch's placed cells before the
tree and frees the kit's hold buffers for its hold repair: run slice-13 holds 2,929
hold buffers after that stage instead of 7,487 (183 in the patch instead of 552),
routed clean in 14 rounds, and signed off at setup -105.9 ps (slice-10: -260.2 ps),
output setup -8.3 ps (-40.5 ps), 102 slew misses at SS (268), clock slew 84.3 ps on 3
pins (251.1 ps on 23), hold +8.5 ps, and hold buffers at 5.47% of the cell area
(10.00%). On that route the ECO stage's setup repair, which had not routed again on
slice-7's, now routes clean: since commit a031640 the slice's ECO stage repairs setup
and hold, and run slice-14 signed off at setup -43.0 ps on 37 endpoints with output
setup met, in a worktree and again in the flow's build folder, lock included (OPEN, no
check failing). Since commit 2e52143 the slice's tree stage also splits the tree's long
leaves, as the top's does: run slice-15 signed off OPEN (no check failing) at setup -16.5
ps on 9 endpoints, output setup -20.9 ps on 19, hold +4.7 ps, and clock slew 35.9 ps at
TT (84.2 ps on slice-14), which closes the slice's clock slew miss.

**RTL freeze:** the RTL is frozen at commit 203a364. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice +6.9 ps (output setup -11.0 ps on 17 revoke outputs), ordering +6.6 ps, top -87.9 ps (output setup -144.4 ps); flat -215.6 ps, on the slices' crossbar inputs | slice-16, order-6, top-17; `scripts/flat_timing.py` on slice-15, order-6, top-17 |
| Hold, FF, extracted | slack at least 0 | slice +6.6 ps, ordering +7.9 ps, top -26.4 ps (and -32.9 ps at SS); flat -20.3 ps (and -24.9 ps at SS) | slice-16, order-6, top-17; `scripts/flat_timing.py` on slice-15, order-6, top-17 |
| Core insertion delay | at most 595 ps | 813.5 ps at SS, 635.5 ps at TT, 553.6 ps at FF, flat; slices 719.6 to 735.5 ps mean, top flip-flops 716.2 ps mean, at SS | `scripts/clock_report.py` on slice-15, order-6, top-17 |
| Skew across the hierarchy | at most 100 ps | 143.1 ps at SS, 118.3 ps at TT, 119.7 ps at FF, flat | `scripts/clock_report.py` on slice-15, order-6, top-17 |
| Hold buffers | at most 10% of cell area | slice 5.55%, ordering 2.08%, top 9.84% | `scripts/hold_buffer_area.py` on slice-16, order-6, top-17 |
| SLVT share, per level | at most 28% | slice 5.51%, ordering 7.25%, top 5.04% | `scripts/slvt_share.py` on slice-16, order-6, top-17 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.71%, ordering 0.66%; top 1.02% (VDD) and 1.12% (VSS), at the band's cells; with the partitions' power spread over their supply vias the same, 1.02% and 1.12% | slice-16, order-6, top-17 (sign-off runs); `scripts/ir_spread.py` on top-17 |
| Idle over workload power | at most 15% | 5.3% at TT | `scripts/power_ratio.py` on slice-15, order-6, top-17 |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,408 synthesized | sign-off figures of slice-5, order-4; top synthesis |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | pass: 14 chains a slice, 4 ordering, 18 top, on the routed netlists of slice-16, order-6 and top-17 (with flip-flop output delays, see doc/verification.rst) | `scripts/scan_shift_sim.py` |
| DRC and LVS | no error | pass at every level: slice, ordering, and the top with both partitions merged in (routing, drc and LVS) | slice-16, order-6, top-17 (sign-off runs) |

## What is closed and what is open

Closed:

- The ordering partition: SIGNOFF PASS, lock included (run order-6, flow of commit d8eda4f).
  Its ECO stage repairs setup with a margin of 10 ps, and its setup went from -2.9 ps
  (order-5) to +6.6 ps at SS, hold +7.9 ps at FF. Top-13 is built on its views.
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
  the idle power ratio included. Its figures are those of top-5's era.
- A second `make signoff` from a clean checkout, of commit e5ae6d4 (signoff-2):
  the kernel's out-of-memory killer ended its top's detailed route in the first
  two starts, while other runs held the memory, and the end of a working session
  cut off the third in the top's sign-off run; the fourth start in the same clone
  found every flow stage built, signed off all three levels whole, drc included,
  and ran every own script. Its figures in `runs/signoff.csv` equal those of
  slice-10, order-5 and top-9, and its five failed steps (the top's routing
  check, slice hold buffers, flat timing, clock report, spread IR drop) are
  misses of the pending list.
- Whole sign-off runs, drc included, on the layouts of slice-10, order-5, top-9,
  top-10, top-11, slice-13, order-6, slice-14, top-13, slice-15, top-16, top-17 and
  slice-16, with the project's own scripts on them (records slice-10, top-9, top-10,
  top-11, slice-13, order-6, slice-14, top-13, slice-15, top-16, top-17 and slice-16). On
  top-17 the drc, LVS and routing checks pass on the full GDS with both partitions merged in.
- The top's static drop: 1.02% on VDD and 1.12% on VSS against 2% at sign-off (run top-17;
  top-16: 7.05% and 6.05%), and the same with the partitions' power spread
  (`scripts/ir_spread.py`; top-16: 2.77% and 2.39%), since the grid of commit 96172de.
- The top's clock slew: 28.1 ps at TT against 60 ps (run top-17; top-16: 61.0 ps).
- The top's hold buffers: 9.84% of the cell area against 10% (run top-17; top-16: 10.30%).
- Setup inside the slice: +6.9 ps at SS (run slice-16; slice-15: -16.5 ps), since its ECO
  stage repairs setup with a 25 ps margin (commit e768d84).
- The slice's clock slew: 35.9 ps at TT against 60 ps on slice-15 (84.2 ps on slice-14),
  since its tree stage splits long leaves (commit 2e52143).
- Detailed routing at every level: runs top-8 to top-17 routed clean in five to nine
  rounds, after the fixes found in the studies of the top-8 record; slice-13 in 14
  rounds, slice-14's ECO stage with setup and hold repair in 7, slice-15 in 15
  rounds and its ECO stage in 10, and slice-16's ECO stage in 13.
- Hold inside the slice: its ECO stage routes clean with hold repair (+4.7 ps at FF,
  slice-15; +6.6 ps, slice-16), and its hold buffers take 5.55% of the cell area (slice-16; slice-10:
  10.00%, over the limit), since its tree stage's hold repair may use the kit's hold
  buffers.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top (run top-17): setup -87.9 ps at SS on 159 endpoints (`scan_in[45]` into
  `u_slice3`), output setup -144.4 ps on `scan_out` at SS, hold -26.4 ps at FF on 167
  endpoints and -32.9 ps at SS on 215 (root-port inputs into the ingress buffers), 551 slew
  misses at SS, 72 at TT and 62 at FF; flat timing: setup misses at every partition
  boundary at SS, worst -215.6 ps into `u_slice2`'s crossbar inputs, whose first cells are
  the slice's hold buffers, hold -20.3 ps at FF into `u_slice3`. The top's ECO stage repairs
  no timing: with all repairs (study E4 on top-8a) it changed 10,803 nets, and with hold
  repair alone on top-15's route (975 cells, 1,918 nets) its router held 250 violations from
  round 7 to round 63 (top-15 record). The slew repair on the top's global routes stopped on
  GRT-0183 in run top-17 and in two studies (top-17 record). One hold miss,
  `fab3_snp_valid` into `u_slice3` (top-13), misses setup as well at SS, so it is a budget
  of the slice's input, not a repair at the top.
- Top clocks (top-17): insertion delay 813.5 ps at SS and 635.5 ps at TT, skew 143.1,
  118.3 and 119.7 ps at SS, TT and FF, flat (clock report), against 595 and 100 ps. Port
  skew 91.0 ps at SS against 55.6 ps on 11 registers of one write clock leaf of
  `g_ingress[2]` (top-16: 77.7 ps), whose leaf buffer hangs behind three of the tree
  stage's repeaters; the leaf pads bring only early leaves up.
- Global routing did not repeat on the same tree-stage database and thread count
  (top-8 against top-8a, slice-7 against slice-6); the cause was not found. A fresh
  build from a clean checkout (signoff-2) did repeat slice-7's route, slice-10's ECO
  and top-9's global route to the digit.
- The slice (run slice-16): output setup -11.0 ps on 17 revoke outputs (slice-15: -20.9
  ps on 19), which the ECO stage's own constraints read at +25.3 ps; 107 slew misses at SS
  and 2 at TT. The top is not yet built on slice-16's views. A second ECO pass with slew
  repair routed clean but took setup to -777.3 ps through its long-wire buffers (study
  in the slice-15 record). The slice's clock slew closed with the leaf split (35.9 ps
  at TT against 60 ps; slice-14: 84.2 ps on 3 pins).
- The top's hold misses run from the root ports' pins straight into the ingress
  registers, whose clock arrives later than the ports' input delay; hold repair at
  the ECO stage cut the hold TNS by 90% but not the worst miss, and left 177
  routing violations at the pins (study in the top-10 record).
- The tree stage at the top needs 8,194 hold buffers (9.84% of the cell area, run
  top-17); most hold misses run from the root ports into the ingress buffers and between
  ingress registers of different ports (top-6 record).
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
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit 3bff94f in a fresh clone with an empty HOME, passed all 9 steps in 15 minutes.
