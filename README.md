# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_21.png)

The routed top (run top-21): the four slices and the ordering partition along the
north edge, the band's logic below the ordering partition, and the root ports' pins
on the south edge. Fillers, decaps and taps are left out of the picture.

![Routed slice partition](runs/crt_slice_final_20.png)

The routed slice partition (run slice-20): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of the
picture.

## Status

**Not signed off.** The RTL changed at commits 1d9e2ae and fdfa2ca (below); the first changes
the slice's ports, so the slice and the top were laid out again on it, and the second changes
the top alone. The ordering partition (order-7, flow of commit 72cc10d, record order-7) is
SIGNOFF PASS. The slice (slice-20, flow of commit 59e33c9, record slice-20) is OPEN with 5 slew
misses at SS alone. The top on their views (top-21, RTL of commit fdfa2ca, flow of commit
a9ba763, record top-21) was signed off whole: SIGNOFF FAIL on the clock check alone (port skew, 82.7 ps at SS against 55.6 ps, on two registers, with no pending row after top-20 had met it); slack, electrical and levels OPEN, every other check PASS, drc and LVS included (record top-21). The figures below are those of
slice-20, order-7 and top-21, the flat figures (flat timing, clock report, spread drop, power
ratio) of the same three layouts.

The APB registers register the slices' drop reports where they enter the block, so the band's
crossing from the far slices and the count's adder or the log's slice selection are in
separate cycles. In top-21 the count's worst setup is +81.3 ps and the log's -11.7 ps, from the
entry registers (`u_apb_regs.err_valid_q`); top-20, without them, read -155.3 ps on that
crossing.

Top-21's slack check reads -98.6 ps of setup at SS on 173 endpoints (top-19: -106.7 ps on 34):
the far slices' scan inputs (`scan_in[46]` into `u_slice3/scan_in[4]`) and the crossbar grants
into `u_slice0` (-97.8 ps), each about -98 ps. Output setup is -71.4 ps on `scan_out[53]`
(top-19: -131.2 ps). Hold is -38.4 ps at FF on 254 endpoints and -44.2 ps at SS on 136 (top-19:
-35.5 ps on 575 and -45.1 ps on 247), root-port inputs into the ingress buffers' registers.
The slew misses are 19 at SS, 13 at TT and 15 at FF (top-19: 25, 4 and 2); the four worst are
loads of nets of about 130 um between placement-stage repeaters, which the router laid on thin
layers (place24350 to place24349: 6.65 kohm, 48.9 fF) and the ECO stage's slew repair left as
they were. The top's ECO stage repairs slew and capacitance on the routed database (commit
a9ba763); its setup repair is out, because on top-20's and top-21's routes it made the worst
endpoint worse once routed (record top-21).

The clock tree stage balances the trunk's taps on the lags that top-20's routed layout showed
(commit dbf6442). In top-21 its first round counted 15 ps a pad buffer where the pads gave
16.2 ps, so the western register tap overshot u_slice3 by 46 ps and every tap was padded up to it:
the top's registers clock at 757.2 ps on average at SS (top-20: 697.5 ps), and the insertion
delay is 846.5 ps at SS (top-20: 761.4 ps). A first round at 18 ps a pad (study on
top-21's placement, record top-21) ends at u_slice3 and brings the registers' mean on the
stage's estimates from 742.7 to 678.6 ps; that change is in commit 96766c0 and not yet built.
Port skew fails again (82.7 ps at SS, top-20: 51.2 ps) on two registers of `g_ingress[3]`, each
alone on a split leaf of the tree stage behind a clock repeater.

The customer's requirements place the scan ports on the west edge, and the plan gives them 40%
of the core period outside the top and the slices 600 ps of input delay on their scan inputs.
That leaves about 155 ps for the route from the west edge to `u_slice3`'s scan pins, which takes
about 348 ps, so the far slices' scan paths miss in functional mode (Physical flow, Top-level
budgets). How the miss splits between the scan inputs and outputs follows `u_slice3`'s clock
against the top's registers: top-20 read -38.5 ps on the inputs and -147.4 ps on the outputs,
top-21 -98.6 and -71.4 ps. A change to 850 ps on the partitions' scan pins was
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
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice +8.2 ps (output setup met), ordering +5.5 ps, top -98.6 ps (output setup -71.4 ps); flat -265.2 ps, crossbar grants into `u_slice0` | slice-20, order-7, top-21; `scripts/flat_timing.py` on slice-20, order-7, top-21 |
| Hold, FF, extracted | slack at least 0 | slice +8.2 ps, ordering +10.3 ps, top -38.4 ps (and -44.2 ps at SS); flat -27.5 ps (and -44.0 ps at SS) | slice-20, order-7, top-21; `scripts/flat_timing.py` on slice-20, order-7, top-21 |
| Core insertion delay | at most 595 ps | 846.5 ps at SS, 666.5 ps at TT, 571.7 ps at FF, flat | `scripts/clock_report.py` on slice-20, order-7, top-21 |
| Skew across the hierarchy | at most 100 ps | 142.2 ps at SS, 122.2 ps at TT, 116.0 ps at FF, flat | `scripts/clock_report.py` on slice-20, order-7, top-21 |
| Hold buffers | at most 10% of cell area | slice 5.62%, ordering 2.13%, top 9.12% | `scripts/hold_buffer_area.py` on slice-20, order-7, top-21 |
| SLVT share, per level | at most 28% | slice 5.92%, ordering 7.36%, top 5.05% | `scripts/slvt_share.py` on slice-20, order-7, top-21 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.69% (VDD) and 0.70% (VSS) (slice-20), ordering 0.47% and 0.66% (order-7), top 1.30% and 1.47% (top-21); with the partitions' power spread over their supply vias, 1.30% and 1.47% at the top | slice-20, order-7 and top-21 (sign-off runs); `scripts/ir_spread.py` on slice-20, order-7, top-21 |
| Idle over workload power | at most 15% | 5.2% at TT (slice-20, order-7, top-20: 5.1%) | `scripts/power_ratio.py` on slice-20, order-7, top-21 |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,468 synthesized | sign-off figures of slice-5, order-4; top synthesis of top-21 |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | chains connected: 14 a slice, 4 ordering, 18 top, shifted on the routed netlists of slice-20, order-7 and top-21 in a simulation without wire or cell delays (flip-flop output delays only, see Verification), which cannot show a hold miss; sign-off's shift-mode hold misses on top-21 have the worst endpoint and count of functional mode (-38.4 ps at FF on 254 endpoints, root-port inputs into the ingress buffers), and shift at FF is not met while they stand | `scripts/scan_shift_sim.py`; top-21's sign-off |
| DRC and LVS | no error | pass on slice-20, order-7 and top-21 (the top with both partitions merged in) | slice-20, order-7, top-21 (sign-off runs) |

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
  the count and the log no longer sit behind the band's crossing in one cycle: +81.3 and
  -11.7 ps at SS in top-21, against -155.3 ps in top-20.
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
  slice-18, top-18, slice-19, slice-20, top-20 and top-21, with the project's own scripts on them (records of the same
  names). Top-19's two whole runs and top-20's first were ended by the kernel's out-of-memory killer (records top-19 and top-20); top-20's second and top-21's ran whole.
- The top's clock slew: 27.3 ps at TT against 60 ps (run top-21; top-20: 25.2 ps; top-19: 33.6 ps; top-16: 61.0 ps).
- The top's hold buffers: 9.12% of the cell area against 10% (run top-21; top-20: 8.89%;
  top-19: 9.72%; top-16: 10.30%).
- The top's static drop: 1.30% on VDD and 1.47% on VSS against 2% (run top-21; top-20: 1.35%
  and 1.49%; top-19: 2.52% on VDD), and the same with the partitions' power spread
  over their supply vias.
- Setup in the slice, the revoke outputs included: +8.2 ps at SS (run slice-20; slice-19:
  +9.6 ps; slice-16:
  -11.0 ps on the revoke outputs), since the ECO and final stages count the port budgets as
  sign-off does (commit 951cd13) and the ECO stage repairs setup with a 45 ps margin (commit
  11f5e76).
- The slice's clock slew: 35.9 ps at TT against 60 ps on slice-15 (84.2 ps on slice-14),
  since its tree stage splits long leaves (commit 2e52143).
- Detailed routing at every level: runs top-8 to top-21 routed clean in five to nine
  rounds, after the fixes found in the studies of the top-8 record; slice-13 in 14
  rounds, slice-19 in 17, slice-20 in 11, and the ECO stages in 5 to 19 rounds (slice-19: 10,
  top-19: 9, slice-20: 19, top-20: 5, top-21: 5). The first start of top-21's ECO stage, with
  setup repair, left 594 violations after the router stopped on DRT-1231 (record top-21); the
  top's ECO stage now routes again the nets of any violation that the router leaves.
- Hold inside the slice: +8.2 ps at FF (slice-20), and its hold buffers take 5.62% of the
  cell area (slice-10: 10.00%, over the limit), since its tree stage's hold repair may use
  the kit's hold buffers.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top (run top-21): setup -98.6 ps at SS on 173 endpoints, the far slices' scan inputs and
  the crossbar grants into `u_slice0`; output setup -71.4 ps on `scan_out` at SS; hold -38.4 ps
  at FF on 254 endpoints and -44.2 ps at SS on 136 (root-port inputs into the ingress buffers'
  registers; top-19: -35.5 ps on 575 at FF); 19 slew misses at SS, 13 at TT and 15 at FF
  (top-19: 25, 4 and 2), the worst on nets between placement-stage repeaters that the router
  laid on thin layers; port skew 82.7 ps at SS against 55.6 ps (top-19: 66.6 ps, top-20: met),
  on two registers of `g_ingress[3]`, each alone on a split leaf behind a clock repeater. Hold
  repair stays out of the top's ECO stage, because on top-15's route its buffers at the root
  ports' pins held the router at 250 violations (top-15 record).
- Against the figures stated before the drop reports' repair (top-19), top-21 is worse on slew
  at TT and FF, skew at SS and TT, port skew, insertion at SS and hold at FF (record top-21,
  Against top-19 and top-20). The tree's first-round overshoot, one cause, has a change in
  commit 96766c0 that no layout has been built with yet.
- Top-21's whole sign-off run read SIGNOFF FAIL on the clock check (port skew, which had no
  pending row after top-20 met it); a row with its figures went into the pending list after
  the run, and no run has read the verdict with it.
- The far slices' scan paths in functional mode: the plan's scan budgets (40% of the core
  period outside the top, 600 ps of input delay on the slices' scan inputs) leave about 155 ps
  for a route of about 520 um from the west edge, where the requirements place the scan ports
  (top-21: `u_slice3/scan_in[4]` at -98.6 ps, `scan_out[53]` at -71.4 ps). A change to 850 ps on the partitions' scan pins with
  a stitching rule that starts and ends each chain nearest its pins was reviewed (Design review,
  Review of the scan budget change) and is not built.
- Top clocks: port skew 82.7 ps at SS (top-21); insertion delay 846.5 ps at SS and 666.5 ps at
  TT, skew 142.2, 122.2 and 116.0 ps at SS, TT and FF, flat (clock report on slice-20, order-7,
  top-21), against 595 and 100 ps.
- Flat timing across the hierarchy (slice-20, order-7, top-21): setup misses at SS at most
  partition boundaries, worst -265.2 ps on the crossbar grants into `u_slice0` (out of the
  ordering partition -144.3 ps), and hold -27.5 ps at FF (-44.0 ps at SS) on the root-port
  inputs, -4.9 ps at FF into `u_slice3`.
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

`build/` may be a link to a folder outside the checkout, made by hand (for
example `ln -s /var/cache/terceira-crt/build build`). The flow skips a stage
whose inputs' content has not changed.

The test command is `make test`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at every level, the slice flow through global
placement, scan stitching and detailed placement, `signoff run --early` at
every level on its most advanced database (the placed slice, the other levels'
synthesized netlists), and the floorplan and scan check
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit 37d8b60 in a fresh clone with an empty HOME, passed all 9 steps in 20 minutes, beside two STA study sessions; coverage takes about 2 minutes of that at each partition and 4 at the top.
