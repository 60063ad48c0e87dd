# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_24.png)

The routed top (run top-24): the four slices and the ordering partition along the
north edge, the band's logic below the ordering partition, and the root ports' pins
on the south edge. Fillers, decaps and taps are left out of the picture.

![Routed slice partition](runs/crt_slice_final_22.png)

The routed slice partition (run slice-22): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of the
picture.

## Status

**Not signed off.** The layouts are slice-22, order-8 and top-24, built by `make signoff` from
a clean checkout of commit a77028e (record signoff-3). Each row below names the runs that it
was measured on.

- The ordering partition (order-8) is SIGNOFF PASS: setup +5.5 ps at SS, hold +10.3 ps at FF,
  order-7's figures to the digit.
- The slice (slice-22) is SIGNOFF OPEN on one item: 4 slew pins over 0.32 ns at SS (worst
  0.339 ns), on their pending row. Setup is met at every corner (+15.7 ps at SS) and hold at +9.0 ps at FF.
- The top (top-24): built on those views with commit 123fa04's grid (M5 straps at 5.4 um), signed
  off whole in `make signoff`, whose top run had not ended when this README was written; the
  checks that had reported: static drop PASS at 0.79% on VDD and 0.87% on VSS against 2% (a
  clean build of commit e5f1b10 had read 2.27% on VSS beside `u_slice1`'s south-east corner),
  LVS, routing, power, parasitics, equivalence and the other checks that had reported PASS;
  slack and electrical OPEN on their
  pending rows (below). Drc, clocks and levels had not reported. Top-23, the top of the
  previous build on slice-21's and order-7's views, was signed off whole with routing, drc and
  LVS passing (record top-23).

The placement and clock tree stages run `optimize_mirroring` in a session of their own, on the
database that the stage's first session wrote (commit a77028e). In the session that had built
and repaired the slice's tree, its result did not repeat, and every later stage followed it:
that is why slice-21 missed setup by 1.0 ps where slice-20, from the same inputs, had met it by
8.2 ps. The repeat check `flow/studies/repeat_stage.sh` builds a stage twice from one input and
compares the databases and logs line by line: it read DIFFERS on the slice's clock tree stage
before the change, and REPEATS after it on the slice's placement, clock tree, global route and
detailed route stages and on every stage of the ordering partition (record slice-22). The
slice's ECO stage and the top's stages were not run twice.

Top-24's slack check reads -76.1 ps of setup at SS on 115 endpoints (top-19: -106.7 ps on
34), worst on the crossbar grants into `u_slice0`. Output setup is
-86.0 ps on `scan_out[50]` from `u_slice3` (top-19: -131.2 ps; top-23: -60.2 ps). Hold is
-25.0 ps at FF on 307 endpoints and -31.2 ps at SS on 154 (top-19: -35.5 ps and -45.1 ps),
root-port inputs into the ingress buffers' registers, whose clock arrives after the ports'
input delay. The slew misses are 20 at SS, 9 at TT and 8 at FF, the worst `_25196_/A2` and
`place28044/A` at 0.517 ns at SS (top-19: 25, 4 and 2; top-23: 8, 1 and 0): worse than top-19
at TT and FF, and not traced (record top-24).

The top's ECO stage repairs slew and capacitance on the routed database; its setup repair is
out, because on top-20's and top-21's routes it made the worst endpoint worse once routed
(record top-21). When its router stops with DRT-1231, the stage's hook takes the wires off the
nets of the violations left and routes again (`flow/levels/crt_top.eco.tcl`). In top-24's ECO stage the router stopped with DRT-1231 on the SE pin of an ingress register
(`g_ingress[2].u_ingress.g_buffer[1].read_hdr_q[15]`) and held 103 violations in each of its
four starts (record top-24).

The clock tree stage balances the trunk's taps on the lags of a routed top, counting 18 ps a
pad buffer in its first round (commits dbf6442 and 96766c0), and hangs a split buffer that
needs repeaters one level higher in the tree, so that its repeater takes a tree stage's place
(commit 3a5d15c). In top-24 the balance's rounds ended with the taps from 685.4 to 692.9 ps at SS
on the stage's estimates. The clock report on slice-22, order-8 and top-24 (flat, on sign-off's
parasitics) reads an insertion delay of 742.7 ps at SS, 603.5 ps at TT and 539.0 ps at FF
against 595 ps (top-19: 806.7 ps at SS), and skew of 98.1, 100.5 and 120.2 ps at SS, TT and FF
against 100 ps (top-19: 128.5 and 111.9 ps at SS and TT).

The customer's requirements place the scan ports on the west edge, and the plan gives them 40%
of the core period outside the top and the slices 600 ps of input delay on their scan inputs.
That leaves about 155 ps for the route from the west edge to `u_slice3`'s scan pins, which takes
about 348 ps, so the far slices' scan paths miss in functional mode (Physical flow, Top-level
budgets). In top-24's sign-off the worst output path, from `u_slice3`'s scan outputs, reads
-86.0 ps. A change to 850 ps on the partitions' scan pins was reviewed (Design
review, Review of the scan budget change): it needs a stitching rule that starts and ends each
chain nearest its scan pins and a set of its own for the ordering partition, and it is not
built.

**RTL freeze:** the RTL froze at commit 203a364. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message. Two changes since: the slice
reports a dropped completion on each completion lane (its `err_valid` has a bit a lane) and the
APB registers add each one to `ERRORS` (commit 1d9e2ae); the APB registers register the slices'
drop reports where they enter the block, so that the band's crossing from the far slices and
the count's adder or the log's slice selection are in separate cycles, and `ERRORS` and `ERRLOG`
take a drop one core cycle later (commit fdfa2ca; Interface, Registers).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice +15.7 ps (output setup +41.6 ps), ordering +5.5 ps, top -76.1 ps (output setup -86.0 ps); flat -238.7 ps, into `u_slice0` | slice-22, order-8, top-24 (sign-off runs); `scripts/flat_timing.py` on slice-22, order-8, top-24 |
| Hold, FF, extracted | slack at least 0 | slice +9.0 ps, ordering +10.3 ps, top -25.0 ps (and -31.2 ps at SS); flat -19.7 ps (and -26.4 ps at SS) | slice-22, order-8, top-24 (sign-off runs); `scripts/flat_timing.py` on slice-22, order-8, top-24 |
| Core insertion delay | at most 595 ps | 742.7 ps at SS, 603.5 ps at TT, 539.0 ps at FF, flat | `scripts/clock_report.py` on slice-22, order-8, top-24 |
| Skew across the hierarchy | at most 100 ps | 98.1 ps at SS, 100.5 ps at TT, 120.2 ps at FF, flat | `scripts/clock_report.py` on slice-22, order-8, top-24 |
| Hold buffers | at most 10% of cell area | slice 5.65%, ordering 2.13%, top 9.61% | `scripts/hold_buffer_area.py` on slice-22, order-8, top-24 |
| SLVT share, per level | at most 28% | slice 5.95%, ordering 7.36%, top 4.68% | `scripts/slvt_share.py` on slice-22, order-8, top-24 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.69% (VDD) and 0.70% (VSS), ordering 0.47% and 0.66%, top 0.79% and 0.87% | slice-22, order-8 and top-24 (sign-off runs) |
| Idle over workload power | at most 15% | 5.2% at TT | `scripts/power_ratio.py` on slice-22, order-8, top-24 |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,685, ordering 6,345, top 23,468 synthesized | sign-off figures of slice-22, order-8 and top-24 |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | chains connected: 14 a slice, 4 ordering, 18 top, shifted on the routed netlists of slice-22, order-8 and top-24 in a simulation without wire or cell delays (flip-flop output delays only, see Verification), which cannot show a hold miss; sign-off's shift-mode hold misses on top-24 have the worst endpoint and count of functional mode (-25.0 ps at FF on 307 endpoints, root-port inputs into the ingress buffers), and shift at FF is not met while they stand | `scripts/scan_shift_sim.py`; top-24's sign-off |
| DRC and LVS | no error | pass on slice-22 and order-8; top-24: LVS pass, drc had not reported at this commit (top-23: both pass, with both partitions merged in) | slice-22, order-8, top-24, top-23 (sign-off runs) |

## What is closed and what is open

Closed:

- The ordering partition: SIGNOFF PASS (run order-8, flow of commit a77028e, on the RTL of
  commit 1d9e2ae): setup +5.5 ps at SS, hold +10.3 ps at FF, order-7's figures to the digit.
  Its ECO stage repairs setup with a margin of 10 ps and lets its incremental global route
  finish with congestion. Its lock check read N/A in the clean clone of `make signoff`, which
  stood where no lock folder lay beside it, and passes in the working checkout (record
  signoff-3).
- The specification (Terceira-CRT specification, Interface) and the Design review with every finding's fix and covering run.
  The fabric's least credits for full rate are four more than the cycles from a message at the
  slice's output pins to its credit at the input pins, and the top bench's workload and mixed
  runs are measured at that fabric (20 request and 20 data credits returned after 16 cycles):
  230.4 GB/s each (bench of commit 4248ad7).
- `ERRORS` counts every dropped completion, up to eight in one cycle (commit 1d9e2ae), checked by
  the top bench's regs run on one lane, both lanes of a slice and all eight lanes in one cycle.
  No other place was found where one signal stands for two events that are counted. The APB
  registers take the slices' drop reports through registers of their own (commit fdfa2ca), so
  the count and the log no longer sit behind the band's crossing in one cycle.
- The Murphi message and pipeline models (`make model`, outside CI), whose four
  findings are in the specification (Protocol models).
- The RTL of every level at full size, frozen at commit 203a364 and changed twice since
  (commits 1d9e2ae and fdfa2ca), and the benches. Bench, coverage and mutants pass at every level, and CI
  runs all three.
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
- The flow's stages repeat from the same inputs: the placement and clock tree stages mirror
  cells in a session of their own (commit a77028e), and the repeat check read REPEATS on the
  slice's placement, clock tree, global and detailed route stages and on every stage of the
  ordering partition, where it had read DIFFERS on the slice's clock tree stage before
  (record slice-22). The slice's ECO stage and the top's stages were not checked.
- Whole sign-off runs, drc included, on the layouts of slice-10, order-5, top-9,
  top-10, top-11, slice-13, order-6, order-7, slice-14, top-13, slice-15, top-16, top-17, slice-16,
  slice-18, top-18, slice-19, slice-20, top-20, top-21, top-22, slice-21, top-23, slice-22 and
  order-8, with the project's own scripts on them (records of the same
  names). Top-19's two whole runs and top-20's first were ended by the kernel's out-of-memory killer (records top-19 and top-20); top-20's second and the later ones ran whole.
- The top's clock slew: 24.1 ps at TT against 60 ps (sign-off of top-23; top-19: 33.6 ps).
- The top's hold buffers: 9.61% of the cell area against 10% (`scripts/hold_buffer_area.py` on
  top-24; top-23: 9.18%; top-19: 9.72%).
- The top's static drop: 0.79% on VDD and 0.87% on VSS against 2% (sign-off of top-24, with
  commit 123fa04's M5 straps at 5.4 um; top-23: 0.82%; top-19: 2.52% on VDD).
- Setup in the slice, the revoke outputs included: +15.7 ps at SS, output setup +41.6 ps (run
  slice-22; slice-19: +9.6 ps), since the ECO and final stages count the port budgets as
  sign-off does (commit 951cd13) and the ECO stage repairs setup with a 45 ps margin (commit
  11f5e76).
- The slice's clock slew: 35.9 ps at TT against 60 ps on slice-15 (84.2 ps on slice-14),
  since its tree stage splits long leaves (commit 2e52143).
- Detailed routing stage at every level: top-24 routed clean in 8 rounds and slice-22 in 13,
  after the fixes found in the studies of the top-8 record; the slice's ECO stage in 9 rounds
  (slice-22). The top's ECO stage is open (below).
- Hold inside the slice: +9.0 ps at FF (slice-22), and its hold buffers take 5.65% of the
  cell area (slice-22; slice-10: 10.00%, over the limit), since its tree stage's hold repair
  may use the kit's hold buffers.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top's sign-off on the delivered layout (top-24): its whole run in `make signoff` had not
  ended at this commit. Slack and electrical read OPEN on their rows, routing passed (so the ECO
  stage's held violations are not in the database), and drc, clocks
  (port skew) and levels had not reported; the slice's verdict is OPEN, so levels cannot pass.
  The record of the whole run (signoff-3) has the checks that had reported.
- The top (run top-24): setup -76.1 ps at SS on 115 endpoints, worst on the crossbar grants
  into `u_slice0`; output setup -86.0 ps on `scan_out` at SS; hold
  -31.2 ps at SS, -24.9 ps at TT and -25.0 ps at FF (root-port inputs into the ingress buffers'
  registers); 20 slew misses at SS, 9 at TT and 8 at FF, worst 0.517 ns, not traced. The slew
  counts at TT and FF are worse than top-19's (4 and 2), which breaks the rule that no figure
  reads worse than before the ERRORS work. Hold repair stays out of the top's ECO stage,
  because on top-15's route its buffers at the root ports' pins held the router at 250
  violations (top-15 record).
- The top's ECO stage: its router stopped with DRT-1231 (a pin without an access point, the SE
  pin of an ingress register) and, in each later start, came down to a count of violations that
  it then held: 103 in top-24 (`read_hdr_q[15]` of `g_ingress[2]`'s buffer 1), 557 in top-23,
  where sign-off's routing, drc and LVS checks passed on the result (records top-23 and
  top-24).
- The far slices' scan paths in functional mode: the plan's scan budgets (40% of the core
  period outside the top, 600 ps of input delay on the slices' scan inputs) leave about 155 ps
  for a route of about 520 um from the west edge, where the requirements place the scan ports
  (top-24's sign-off: `scan_out[50]` at -86.0 ps). A change to 850 ps on the partitions' scan
  pins with a stitching rule that starts and ends each chain nearest its pins was reviewed
  (Design review, Review of the scan budget change) and is not built.
- Top clocks (clock report on slice-22, order-8, top-24, flat): insertion delay 742.7 ps at SS
  and 603.5 ps at TT against 595 ps; skew 100.5 ps at TT and 120.2 ps at FF against 100 ps
  (98.1 ps at SS). Top-19 read 806.7 ps of insertion at SS and 128.5 and 111.9 ps of skew at SS
  and TT. Port skew on top-24 had not reported at this commit (top-23: 43.4 ps, met).
- Flat timing across the hierarchy (slice-22, order-8, top-24): setup misses at SS at most
  partition boundaries, worst -238.7 ps into `u_slice0` (top-19: -297.6 ps), and hold -19.7 ps
  at FF (-26.4 ps at SS) on the root-port inputs, -9.8 ps at FF into `u_slice3` (top-19:
  -35.5 ps).
- The spread drop had not been run on top-24 at this commit (top-22: 1.30% and 1.39%).
- The slice (run slice-22): 4 slew misses at SS, worst 0.339 ns on `_35969_/B` (slice-19: 5,
  worst 0.353 ns).
- The slice's ECO stage and the top's stages were not run twice by the repeat check. Before
  the mend, global routing had also differed between top-8 and top-8a and between slice-7 and
  slice-6; those runs' databases were not compared, so whether mirroring was their cause is
  not known.
- The top's hold misses run from the root ports' pins straight into the ingress
  registers, whose clock arrives later than the ports' input delay; hold repair at
  the ECO stage cut the hold TNS by 90% but not the worst miss, and left 177
  routing violations at the pins (study in the top-10 record).
- The slice's insertion is over the plan's 300 ps budget, and its register files
  are clocked with the flip-flops rather than 40 ps ahead.
- The size is over the plan's estimate (136,500 against 115,000 cells).
  `TRACKER_ENTRIES` stays at 40, because 32 entries would not carry one write a
  cycle at the stated fabric latencies.
- The random-address rate (147.3 GB/s) is below the 220 GB/s inbound rate.
- Mutants that no test catches, with their reasons, in Verification.
- A read of a root port can overtake an older write of its port in the ingress when the write
  has no entry credit, and then waits only for that write's commit, not its writeback-done. The
  specification (Entry life of a read) allows this; the plan asks a read to wait for older
  same-line writes of the slice to finish their writebacks. The top bench's reference model
  follows the plan, so `+test=random +seed=2` fails with 1, 2 or 4 data credits (read of line
  23d6a30f20 issued before the writeback-done of write 259 of port 2) and passes with 8 or
  more; no bench run uses so few. While the line is held, the fabric's snoop brings the write's
  data to the home first. If the write's releasing writeback is still on its way when the read
  leaves, nothing in the Fabric requirements orders the two at the home. Neither the
  specification nor the design has been changed for it.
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

The study scripts in `flow/studies/` are outside the build and CI. Each names in its header the
database that it reads and how to run it (`make -f flow/flow.mk flow-LEVEL-run
FLOW_SCRIPT=...`). Each was written for the flow and databases of the commit that last changed
it (below), and is not kept in step with later flow changes, so it is run from a checkout of
that commit:

| Script | Commit |
|---|---|
| `partition_views.tcl`, `pdn_top_open.tcl`, `top_route_drc.tcl` | 79f713c |
| `slice_grt_steps.tcl` | 1b3d2d1 |
| `top_clock.tcl`, `top_clock_branches.tcl` | b021f12 |
| `top_clock_clones.tcl` | 02ffab2 |
| `top_clock_arrivals.tcl`, `top_grid_drop.tcl` | abbfb55 |
| `top_place.tcl` | 6d4c072 |
| `top_trunk_arrivals.tcl` | dbf6442 |
| `top_slew.tcl` | 143e87a |
| `top_clock_paths.tcl`, `top_port_registers.tcl`, `top_slew_bins.tcl` | a005328 |
| `top_slew_nets.tcl` | deb9a53 |
| `repeat_stage.sh` (a shell script: `flow/studies/repeat_stage.sh LEVEL STAGE STUDY_DIR`) | 9c3d6d5 |
| `top_eco_slew_split.tcl`, the top ECO stage's slew step, which no delivered layout uses (it runs inside `flow/levels/crt_top.eco.tcl`) | 88103bc |

`build/` may be a link to a folder outside the checkout, made by hand (for
example `ln -s /var/cache/terceira-crt/build build`). The flow skips a stage
whose inputs' content has not changed.

The test command is `make test`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at every level, the slice flow through global
placement, scan stitching and detailed placement, `signoff run --early` at
every level on its most advanced database (the placed slice, the other levels'
synthesized netlists), and the floorplan and scan check
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit 9c3d6d5 in a fresh clone with an empty HOME, passed all 9 steps in 22 minutes, beside the top's whole sign-off run (later commits change records, documents, study scripts and pending rows only); coverage takes about 2 minutes of that at each partition and 4 at the top.
