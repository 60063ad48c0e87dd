# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_23.png)

The routed top (run top-23): the four slices and the ordering partition along the
north edge, the band's logic below the ordering partition, and the root ports' pins
on the south edge. Fillers, decaps and taps are left out of the picture.

![Routed slice partition](runs/crt_slice_final_20.png)

The routed slice partition (run slice-20): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of the
picture.

## Status

**Not signed off.** Figures below are from runs slice-21, order-7 and top-23 (commit 2a5a878)
where the row names them, and from slice-20, order-7 and top-22 otherwise. The ordering
partition (order-7, built again from synthesis with the same figures) is SIGNOFF PASS. The slice
built again from synthesis with slice-20's flow (run slice-21) is OPEN: setup -1.0 ps at SS on one
endpoint and 3 slew misses at SS, both on pending rows. Its global route stage did not repeat
on the same inputs (record slice-21), so a build whose slice meets setup, as slice-20 did at
+8.2 ps, finds that row stale. The top (top-23, M5 straps at 5.4 um, commit 123fa04) was signed
off whole: the drop check passes at 0.82% against 2%, where a clean build of commit e5f1b10 read
2.27% on VSS beside `u_slice1`'s south-east corner; port skew is met at 43.4 ps, so its pending
row was stale and the run read FAIL on it alone. The row is removed. Slack, electrical and
levels are OPEN on their rows, and routing, drc and LVS pass. Flat timing, the clock report,
the power ratio and the spread drop have not been run on top-23.

The APB registers register the slices' drop reports where they enter the block, so the band's
crossing from the far slices and the count's adder or the log's slice selection are in
separate cycles. In top-22 the count's worst setup is +77.7 ps and the log's -21.7 ps, from the
entry registers (`u_apb_regs.err_valid_q`); top-20, without them, read -155.3 ps on that
crossing.

Top-22's slack check reads -77.2 ps of setup at SS on 130 endpoints (top-19: -106.7 ps on 34):
the far slices' scan inputs (`scan_in[43]` into `u_slice3/scan_in[1]`), then the crossbar grants
into `u_slice0` (-68.9 ps). Output setup is -93.3 ps on `scan_out[53]` (top-19: -131.2 ps). Hold
is -33.2 ps at FF on 202 endpoints and -30.1 ps at SS on 101 (top-19: -35.5 ps on 575 and
-45.1 ps on 247), root-port inputs into the ingress buffers' registers. The slew misses are 14
at SS, 8 at TT and 6 at FF (top-19: 25, 4 and 2), the worst `place24230/A` at 0.400 ns at SS:
mostly loads of long nets from placement-stage repeaters, which the router laid on thin layers
and the ECO stage's slew repair leaves as routed (records top-21 and top-22). The top's ECO stage repairs slew and capacitance on the routed database
(commit a9ba763); its setup repair is out, because on top-20's and top-21's routes it made the
worst endpoint worse once routed (record top-21). Commit 88103bc adds a step after the slew
repair: one buffer on each net that still has a standard cell's input over 288 ps. Run as the ECO
stage on top-22's route in a study folder (record top-22), it left no standard-cell input over
320 ps on the stage's extraction, where top-22's own stage left 12, with setup -92.8 ps against
-91.9 ps; no layout is built with it yet.

The clock tree stage balances the trunk's taps on the lags that top-20's routed layout showed
(commit dbf6442), and its first round counts 18 ps a pad buffer (commit 96766c0): in top-22 the
balance ended at u_slice3's arrival, the top's registers clock at 688.7 ps on average at SS
(top-21: 757.2 ps) and the insertion delay is 784.2 ps at SS (top-21: 846.5 ps; top-19:
806.7 ps). Port skew misses (88.2 ps at SS; top-21: 82.7 ps) on the two `write_hdr_q[0]`
registers of `g_ingress[3]`, each alone on a split leaf of the tree stage behind a clock
repeater, which also set the latest arrival. Commit 3a5d15c hangs such a split buffer one level
higher in the tree, so that its repeater takes a tree stage's place; at the tree stage, on its
estimates (study on top-22's placement, record top-22), the two registers came from 63.0 and
71.9 ps after the mean of the registers on port paths to 12.5 ps after it. No layout is built
with it yet.

The customer's requirements place the scan ports on the west edge, and the plan gives them 40%
of the core period outside the top and the slices 600 ps of input delay on their scan inputs.
That leaves about 155 ps for the route from the west edge to `u_slice3`'s scan pins, which takes
about 348 ps, so the far slices' scan paths miss in functional mode (Physical flow, Top-level
budgets). How the miss splits between the scan inputs and outputs follows `u_slice3`'s clock
against the top's registers: top-20 read -38.5 ps on the inputs and -147.4 ps on the outputs,
top-21 -98.6 and -71.4 ps, top-22 -77.2 and -93.3 ps. A change to 850 ps on the partitions' scan pins was
reviewed (Design review, Review of the scan budget change): it needs a stitching rule that starts
and ends each chain nearest its scan pins and a set of its own for the ordering partition, and
it is not built.

**RTL freeze:** the RTL froze at commit 203a364. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit message.
Two changes since. Commit 1d9e2ae: the slice reports a drop on each completion
lane (its `err_valid` has a bit a lane) and the APB registers add each one to
`ERRORS`; on the RTL before it, two completions dropped on both lanes of one
slice in one cycle counted once, which the top bench's regs run shows. The
following RTL commit: the APB registers register the slices' drop reports where
they enter the block, so that the band's crossing from the far slices and the
count's adder or the log's slice selection are no longer in one cycle; `ERRORS`
and `ERRLOG` take a drop one core cycle later (Interface, Registers).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice +8.2 ps (output setup met), ordering +5.5 ps, top -77.2 ps (output setup -93.3 ps); flat -269.2 ps, crossbar grants into `u_slice0` | slice-20, order-7, top-22; `scripts/flat_timing.py` on slice-20, order-7, top-22 |
| Hold, FF, extracted | slack at least 0 | slice +8.2 ps, ordering +10.3 ps, top -33.2 ps (and -30.1 ps at SS); flat -20.7 ps (and -24.2 ps at SS) | slice-20, order-7, top-22; `scripts/flat_timing.py` on slice-20, order-7, top-22 |
| Core insertion delay | at most 595 ps | 784.2 ps at SS, 621.8 ps at TT, 537.1 ps at FF, flat | `scripts/clock_report.py` on slice-20, order-7, top-22 |
| Skew across the hierarchy | at most 100 ps | 147.9 ps at SS, 128.8 ps at TT, 123.5 ps at FF, flat | `scripts/clock_report.py` on slice-20, order-7, top-22 |
| Hold buffers | at most 10% of cell area | slice 5.62%, ordering 2.13%, top 8.88% | `scripts/hold_buffer_area.py` on slice-20, order-7, top-22 |
| SLVT share, per level | at most 28% | slice 5.92%, ordering 7.36%, top 5.04% | `scripts/slvt_share.py` on slice-20, order-7, top-22 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.69% (VDD) and 0.70% (VSS) (slice-20), ordering 0.47% and 0.66% (order-7), top 0.82% on the worse net (top-23; top-22: 1.30% and 1.40%) | slice-20, order-7 and top-23 (sign-off runs) |
| Idle over workload power | at most 15% | 5.2% at TT (slice-20, order-7, top-20: 5.1%) | `scripts/power_ratio.py` on slice-20, order-7, top-21 |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,468 synthesized | sign-off figures of slice-5, order-4; top synthesis of top-21 (top-22 reused it) |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | chains connected: 14 a slice, 4 ordering, 18 top, shifted on the routed netlists of slice-20, order-7 and top-22 in a simulation without wire or cell delays (flip-flop output delays only, see Verification), which cannot show a hold miss; sign-off's shift-mode hold misses on top-22 have the worst endpoint and count of functional mode (-33.2 ps at FF on 202 endpoints, root-port inputs into the ingress buffers), and shift at FF is not met while they stand | `scripts/scan_shift_sim.py`; top-22's sign-off |
| DRC and LVS | no error | pass on slice-20, order-7 and top-22 (the top with both partitions merged in) | slice-20, order-7, top-22 (sign-off runs) |

## What is closed and what is open

Closed:

- The ordering partition: SIGNOFF PASS, lock included (run order-7, flow of commit 72cc10d,
  on the RTL of commit 1d9e2ae): setup +5.5 ps at SS, hold +10.3 ps at FF. Its ECO stage
  repairs setup with a margin of 10 ps and lets its incremental global route finish with
  congestion. Top-19 was built on order-6's views (the same RTL and the flow of commit d8eda4f,
  setup +6.6 ps, hold +7.9 ps).
- The specification (Terceira-CRT specification, Interface) and the Design review with every finding's fix and covering run.
  The fabric's least credits for full rate are four more than the cycles from a message at the
  slice's output pins to its credit at the input pins, and the top bench's workload and mixed
  runs are measured at that fabric (20 request and 20 data credits returned after 16 cycles):
  230.4 GB/s each (bench of commit 4248ad7).
- `ERRORS` counts every dropped completion, up to eight in one cycle (commit 1d9e2ae), checked by
  the top bench's regs run on one lane, both lanes of a slice and all eight lanes in one cycle.
  No other place was found where one signal stands for two events that are counted. The APB
  registers take the slices' drop reports through registers of their own (commit fdfa2ca), so
  the count and the log no longer sit behind the band's crossing in one cycle: +77.7 and
  -21.7 ps at SS in top-22 (top-21: +81.3 and -11.7 ps), against -155.3 ps in top-20.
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
- Whole sign-off runs, drc included, on the layouts of slice-10, order-5, top-9,
  top-10, top-11, slice-13, order-6, order-7, slice-14, top-13, slice-15, top-16, top-17, slice-16,
  slice-18, top-18, slice-19, slice-20, top-20, top-21 and top-22, with the project's own scripts on them (records of the same
  names). Top-19's two whole runs and top-20's first were ended by the kernel's out-of-memory killer (records top-19 and top-20); top-20's second, top-21's and top-22's ran whole.
- The top's clock slew: 24.1 ps at TT against 60 ps (run top-22; top-21: 27.3 ps; top-19: 33.6 ps; top-16: 61.0 ps).
- The top's hold buffers: 8.88% of the cell area against 10% (run top-22; top-21: 9.12%;
  top-19: 9.72%; top-16: 10.30%).
- The top's static drop: 1.30% on VDD and 1.40% on VSS against 2% (run top-22; top-21: 1.30%
  and 1.47%; top-19: 2.52% on VDD), and 1.30% and 1.39% with the partitions' power spread
  over their supply vias.
- Setup in the slice, the revoke outputs included: +8.2 ps at SS (run slice-20; slice-19:
  +9.6 ps; slice-16:
  -11.0 ps on the revoke outputs), since the ECO and final stages count the port budgets as
  sign-off does (commit 951cd13) and the ECO stage repairs setup with a 45 ps margin (commit
  11f5e76).
- The slice's clock slew: 35.9 ps at TT against 60 ps on slice-15 (84.2 ps on slice-14),
  since its tree stage splits long leaves (commit 2e52143).
- Detailed routing at every level: runs top-8 to top-22 routed clean in five to nine
  rounds, after the fixes found in the studies of the top-8 record; slice-13 in 14
  rounds, slice-19 in 17, slice-20 in 11, and the ECO stages in 5 to 19 rounds (slice-19: 10,
  top-19: 9, slice-20: 19, top-20: 5, top-21: 5, top-22: 6). The first start of top-21's ECO stage, with
  setup repair, left 594 violations after the router stopped on DRT-1231 (record top-21); the
  top's ECO stage now routes again the nets of any violation that the router leaves.
- Hold inside the slice: +8.2 ps at FF (slice-20), and its hold buffers take 5.62% of the
  cell area (slice-10: 10.00%, over the limit), since its tree stage's hold repair may use
  the kit's hold buffers.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top (run top-23): setup -80.5 ps at SS on 148 endpoints, the crossbar grants into
  `u_slice0` and the far slices' scan inputs; output setup -60.2 ps on `scan_out` at SS; hold
  -28.2 ps at SS, -23.0 ps at TT and -23.9 ps at FF (root-port inputs into the ingress buffers'
  registers); 8 slew misses at SS and 1 at TT, loads of long nets that the ECO stage's slew
  repair leaves as routed. Hold repair stays out of the top's ECO stage, because on top-15's
  route its buffers at the root ports' pins held the router at 250 violations (top-15 record).
- The top's ECO stage: its router stopped with DRT-1231 (a pin without an access point, under a
  pair of M5 straps) and, in each later start, held the 557 violations that it had at the stop;
  sign-off's routing, drc and LVS checks pass on the result (record top-23). Commit 88103bc's
  slew step is out since commit 2a5a878.
- The slice's global route stage did not repeat on the same inputs (record slice-21): slice-21
  misses setup by 1.0 ps on one endpoint, where slice-20 met it by 8.2 ps, and its pending row
  is stale in a build whose slice meets setup.
- Flat timing, the clock report, the power ratio and the spread drop have not been run on
  top-23; their rows give top-22's figures.
- The far slices' scan paths in functional mode: the plan's scan budgets (40% of the core
  period outside the top, 600 ps of input delay on the slices' scan inputs) leave about 155 ps
  for a route of about 520 um from the west edge, where the requirements place the scan ports
  (top-22: `u_slice3/scan_in[1]` at -77.2 ps, `scan_out[53]` at -93.3 ps). A change to 850 ps on the partitions' scan pins with
  a stitching rule that starts and ends each chain nearest its pins was reviewed (Design review,
  Review of the scan budget change) and is not built.
- Top clocks: port skew met in top-23 (43.4 ps); insertion delay 784.2 ps at SS and 621.8 ps at
  TT, skew 147.9, 128.8 and 123.5 ps at SS, TT and FF, flat (clock report on slice-20, order-7,
  top-22), against 595 and 100 ps.
- Flat timing across the hierarchy (slice-20, order-7, top-22): setup misses at SS at most
  partition boundaries, worst -269.2 ps on the crossbar grants into `u_slice0` (out of the
  ordering partition -113.9 ps), and hold -20.7 ps at FF (-24.2 ps at SS) on the root-port
  inputs, -4.5 ps at FF into `u_slice3`.
- The slice (run slice-20): 5 slew misses at SS, worst 0.331 ns (slice-19: 5, worst 0.353 ns;
  slice-18: 101 at SS and 2 at TT).
- Global routing did not repeat on the same tree-stage database and thread count
  (top-8 against top-8a, slice-7 against slice-6); the cause was not found. A fresh
  build from a clean checkout (signoff-2) did repeat slice-7's route, slice-10's ECO
  and top-9's global route to the digit.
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

`build/` may be a link to a folder outside the checkout, made by hand (for
example `ln -s /var/cache/terceira-crt/build build`). The flow skips a stage
whose inputs' content has not changed.

The test command is `make test`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at every level, the slice flow through global
placement, scan stitching and detailed placement, `signoff run --early` at
every level on its most advanced database (the placed slice, the other levels'
synthesized netlists), and the floorplan and scan check
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit 49fa7e1 in a fresh clone with an empty HOME, passed all 9 steps in 23 minutes, beside the top's whole sign-off run (later commits change records, documents and pending rows only); coverage takes about 2 minutes of that at each partition and 4 at the top.
