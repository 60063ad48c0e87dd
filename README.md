# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions, `crt_slice` (four copies, ten 64x64
SRAMs each) and `crt_order` (one copy, four 128x64 SRAMs).

![Routed top](runs/crt_top_final_18.png)

The routed top (run top-18): the four slices and the ordering partition along the
north edge, the band's logic below the ordering partition, and the root ports' pins
on the south edge. Fillers, decaps and taps are left out of the picture.

![Routed slice partition](runs/crt_slice_final_18.png)

The routed slice partition (run slice-18): the mask and payload register files at
the west end, the eight data register files in a row across the middle, and the
crossbar and fabric pins on the south and north edges. Fillers are left out of the
picture.

## Status

**Not signed off.** Every level has been routed to GDS and signed off whole, drc
included. The figures below come from the slice whose ECO stage counts the port budgets as
sign-off does and repairs setup with a 45 ps margin (slice-18, flow of commit 11f5e76,
record slice-18), the ordering partition (order-6, SIGNOFF PASS, record order-6) and
the top with fewer clock repeaters and slew repair after its tree (top-18, flow of commit
446d2e3, record top-18). Top-18 was built on slice-16's views and signed off with
slice-18's, which differ from slice-16's in the slice's ECO changes only (the same abstract);
its GDS was streamed again with slice-18's layout for the drc and LVS checks. The flat figures
across the hierarchy (flat timing, clock report, spread IR drop, power ratio) are those of
slice-18, order-6 and top-18.

Slice-18's sign-off is OPEN with only its slew misses open (101 pins at SS, 2 at TT): setup
is met at SS (+4.8 ps), the revoke outputs included, and hold at FF (+9.6 ps). Since commit
951cd13 the ECO and final stages read the constraints again once the extracted parasitics are
loaded, because the port budgets count from the register nearest the layout's mean clock
arrival, and read before the parasitics they had counted from another register than
sign-off's: slice-16's revoke outputs read +25.3 ps in the flow and -11.0 ps at sign-off.

Top-18's sign-off took port skew from 91.0 to 56.6 ps at SS against 55.6 ps (2 registers over;
TT and FF now pass), the slew misses from 551 to 37 pins at SS (72 to 16 at TT, 62 to 5 at FF),
and the hold buffers to 9.72% of the cell area, with the clock slew at TT still met (30.3 ps).
Since commit 446d2e3 the top's tree stage puts repeaters only into clock wires longer than 100
um, because routed, the three repeaters that had stood ahead of top-17's late leaf cost about
60 ps more than the 120 um of wire that they split; since commit 15d7edd it repairs slew and
capacitance after the tree with half the kit's limits as the margin, because routed, the band's
long nets carried about twice their estimated capacitance. The repair's small buffers on long
wires also slowed paths once routed: setup at SS is -112.1 ps on 153 endpoints (crossbar grants
into `u_slice0`; top-17: -87.9 ps on 159). Hold at the root ports is -24.2 ps at FF (top-17: -26.4
ps).

The customer's requirements place the scan ports on the west edge, and the plan gives them 40%
of the core period outside the top and the slices 600 ps of input delay on their scan inputs.
That leaves about 155 ps for the route from the west edge to `u_slice3`'s scan pins, which takes
about 348 ps, so the far slices' scan paths miss in functional mode (Physical flow, Top-level
budgets). These misses stay open.

**RTL freeze:** the RTL is frozen at commit 203a364. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained inbound rate, four slices | at least 230 GB/s | 230.4 GB/s | top bench `+test=workload` |
| Snoop response, slice pins to pins | at most 5 cycles | 4 cycles | slice bench, sign-off figure of slice-5 |
| Conflict check | one cycle, sees the entry allocated the cycle before | holds | slice bench `+test=conflict` |
| Setup at 900 MHz, SS, extracted | slack at least 0 | slice +4.8 ps (output setup met), ordering +6.6 ps, top -112.1 ps (output setup -85.9 ps); flat -234.4 ps, on the slices' crossbar inputs | slice-18, order-6, top-18; `scripts/flat_timing.py` on slice-18, order-6, top-18 |
| Hold, FF, extracted | slack at least 0 | slice +9.6 ps, ordering +7.9 ps, top -24.2 ps (and -30.5 ps at SS); flat -12.0 ps (and -28.5 ps at SS) | slice-18, order-6, top-18; `scripts/flat_timing.py` on slice-18, order-6, top-18 |
| Core insertion delay | at most 595 ps | 778.3 ps at SS, 620.1 ps at TT, 545.4 ps at FF, flat; slices 715.9 to 732.2 ps mean, top flip-flops 717.0 ps mean, at SS | `scripts/clock_report.py` on slice-18, order-6, top-18 |
| Skew across the hierarchy | at most 100 ps | 112.2 ps at SS, 105.9 ps at TT, 114.5 ps at FF, flat | `scripts/clock_report.py` on slice-18, order-6, top-18 |
| Hold buffers | at most 10% of cell area | slice 5.62%, ordering 2.08%, top 9.72% | `scripts/hold_buffer_area.py` on slice-18, order-6, top-18 |
| SLVT share, per level | at most 28% | slice 6.22%, ordering 7.25%, top 5.19% | `scripts/slvt_share.py` on slice-18, order-6, top-18 |
| Static IR drop | 3% (1% a partition, 2% top) | slice 0.69% (VDD) and 0.70% (VSS), ordering 0.66%; top 1.83% (VDD) and 1.27% (VSS), at the band's cells below the ordering partition; with the partitions' power spread over their supply vias the same, 1.83% and 1.27% | slice-18, order-6, top-18 (sign-off runs); `scripts/ir_spread.py` on top-18 |
| Idle over workload power | at most 15% | 5.4% at TT | `scripts/power_ratio.py` on slice-18, order-6, top-18 |
| Starting utilization | 53% slices, 54% ordering | 52.9%, 53.8% | floorplans of slice-5, order-4 |
| Top outline | about 3:1 | 631.2 x 224.6 um (2.8:1), the `die_area_um2` goal | floorplan of top-4 |
| Channels between partitions | at most 12 um | 10.8 um | floorplan of top-4 |
| Mixed writes and reads, no conflicts | about 230 GB/s | 230.4 GB/s | top bench `+test=mixed` |
| Random-address rate | reported against 220 GB/s | 147.3 GB/s | top bench `+test=random +seed=1` |
| Cells, planned 115,000 | slice 20,000, ordering 18,000, top 17,000 | slice 26,716, ordering 6,345, top 23,408 synthesized | sign-off figures of slice-5, order-4; top synthesis |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.6% to 100% | `signoff --only coverage` |
| Four-state: no control output unknown after reset | | pass at every level | `scripts/fourstate_sim.py` |
| Scan shift through every chain | | pass: 14 chains a slice, 4 ordering, 18 top, on the routed netlists of slice-18, order-6 and top-18 (with flip-flop output delays, see Verification) | `scripts/scan_shift_sim.py` |
| DRC and LVS | no error | pass at every level: slice, ordering, and the top with both partitions merged in (routing, drc and LVS; the top's drc and LVS on its GDS streamed again with slice-18's layout) | slice-18, order-6, top-18 (sign-off runs) |

## What is closed and what is open

Closed:

- The ordering partition: SIGNOFF PASS, lock included (run order-6, flow of commit d8eda4f).
  Its ECO stage repairs setup with a margin of 10 ps, and its setup went from -2.9 ps
  (order-5) to +6.6 ps at SS, hold +7.9 ps at FF. Top-18 is built on its views.
- The specification (Terceira-CRT specification, Interface) and the Design review with every finding's fix and covering run.
- The Murphi message and pipeline models (`make model`, outside CI), whose four
  findings are in the specification (Protocol models).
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
  top-10, top-11, slice-13, order-6, slice-14, top-13, slice-15, top-16, top-17, slice-16,
  slice-18 and top-18, with the project's own scripts on them (records of the same names).
- The top's static drop: 1.83% on VDD and 1.27% on VSS against 2% at sign-off (run top-18;
  top-17: 1.02% and 1.12%; top-16: 7.05% and 6.05%), since the grid of commit 96172de.
- The top's clock slew: 30.3 ps at TT against 60 ps (run top-18; top-17: 28.1 ps; top-16:
  61.0 ps).
- The top's hold buffers: 9.72% of the cell area against 10% (run top-18; top-16: 10.30%).
- Setup in the slice, the revoke outputs included: +4.8 ps at SS (run slice-18; slice-16:
  -11.0 ps on the revoke outputs), since the ECO and final stages count the port budgets as
  sign-off does (commit 951cd13) and the ECO stage repairs setup with a 45 ps margin (commit
  11f5e76).
- The slice's clock slew: 35.9 ps at TT against 60 ps on slice-15 (84.2 ps on slice-14),
  since its tree stage splits long leaves (commit 2e52143).
- Detailed routing at every level: runs top-8 to top-18 routed clean in five to nine
  rounds, after the fixes found in the studies of the top-8 record; slice-13 in 14
  rounds, and the slice's ECO stages in 7 to 13 rounds (slice-18: 10).
- Hold inside the slice: +9.6 ps at FF (slice-18), and its hold buffers take 5.62% of the
  cell area (slice-10: 10.00%, over the limit), since its tree stage's hold repair may use
  the kit's hold buffers.

Open, each miss with its figure in `signoff/pending` and `runs/`:

- The top (run top-18): setup -112.1 ps at SS on 153 endpoints (crossbar grants into
  `u_slice0`'s data inputs, through the slew repair's buffers), output setup -85.9 ps on
  `scan_out` at SS, hold -24.2 ps at FF on 114 endpoints and -30.5 ps at SS on 109 (root-port
  inputs into the ingress buffers), 37 slew misses at SS, 16 at TT and 5 at FF. A study of the tree
  stage with its setup repair on every failing endpoint instead of 5% ended worse on the
  stage's estimates (-2.84 against -2.42 ns of TNS, record top-18); the grant path loses its
  slack once routed, on the slew repair's small buffers.
  The top's ECO stage repairs no timing: with all repairs (study E4 on top-8a) it changed 10,803
  nets, and with hold repair alone on top-15's route its router held 250 violations from round 7
  to round 63 (top-15 record).
- The far slices' scan paths in functional mode: the plan's scan budgets (40% of the core
  period outside the top, 600 ps of input delay on the slices' scan inputs) leave about 155 ps
  for a route of about 520 um from the west edge, where the requirements place the scan ports
  (`scan_in[45]` -87.9 ps in top-17; in top-18 `scan_out[51]` at -85.9 ps). A fix needs tighter
  slice budgets on the scan pins, pipeline flip-flops in the band, or budgets that time the scan
  ports at the shift period alone; none is made.
- Top clocks: port skew 56.6 ps at SS against 55.6 ps on 2 registers of one write clock leaf
  of `g_ingress[2]` (run top-18; TT and FF pass); insertion delay 778.3 ps at SS and 620.1 ps
  at TT, skew 112.2, 105.9 and 114.5 ps at SS, TT and FF, flat (clock report), against 595 and
  100 ps.
- Flat timing across the hierarchy (slice-18, order-6, top-18): setup misses at SS at most
  partition boundaries, worst -234.4 ps into `u_slice0`'s crossbar inputs, and hold -12.0 ps
  at FF (-28.5 ps at SS).
- The slice (run slice-18): 101 slew misses at SS and 2 at TT. The slew repair that the top's
  tree stage runs since commit 15d7edd would reach all 101 pins on the slice's tree-stage
  estimates (study in the slice-18 record); the slice's tree stage does not run it yet.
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
`scripts/check_floorplan.py` on the placed slice. The last dry run, of commit a9faceb in a fresh clone with an empty HOME, passed all 9 steps in 15 minutes.
