top-18: the top on slice-16's views, with fewer clock repeaters and slew repair
===============================================================================

Run top-18 is the top of the RTL at commit 203a364 on the views of slice-16 and order-6, the
first top built on slice-16's views, with two changes to the top's tree stage
(``flow/levels/crt_top.cts.tcl``), each drawn from top-17's sign-off layout and parasitics:

- repeaters only in clock wires longer than 100 um instead of 40 um (commit 446d2e3), for
  top-17's port skew miss;
- slew and capacitance repair after the tree with half the kit's limits as the margin
  (``trunk_repair_design``, commit 15d7edd), for top-17's 551 slew misses at SS.

Studies
-------

Port skew (STA sessions on top-17's final database with sign-off's parasitics at SS). The
clock path to ``g_ingress[2].u_ingress.g_buffer[0].write_slice_q[0]``, one of the registers
over the limit, runs from ``clkbuf_2_2_0`` of that buffer's write clock through three of the
tree stage's repeaters to ``clkbuf_leaf_53``, 120 um away:

.. code-block:: text

   clkbuf_2_2_0_g_ingress[2].u_ingress.g_buffer[0].u_write_gate.gated_clk/Y   12 sinks   30.7 ps
   clk_repeat_buf_110/Y                                                                  42.2 ps
   clk_repeat_buf_111/Y                                                                  22.1 ps
   clk_repeat_buf_112/Y                                                                  21.2 ps
   clkbuf_leaf_53_g_ingress[2].u_ingress.g_buffer[0].u_write_gate.gated_clk/Y 10 sinks   21.5 ps

The kit's M5 values (0.0193 kOhm and 0.172 fF a micron) give about 24 ps of wire delay for
120 um, so the three repeaters cost about 60 ps more than the wire that they split. Top-16, with
no repeaters, had read 61.0 ps of clock slew at TT on 111.8 um of unrepeated wire, so commit
446d2e3 keeps repeaters for wires over 100 um only. Each register's arrival on the tree stage's
placement estimates (with the kit's average clock wire values) against its routed arrival:
means 790.4 and 716.2 ps, correlation 0.86, slope 0.56; 614 registers over 55.6 ps from the
mean on estimates and 39 routed; the latest routed leaf, ``clkbuf_leaf_53``, 96.8 ps after the
mean routed and 87.9 ps on estimates.

Two other remedies were run as studies of the tree stage and not taken:

.. code-block:: text

   tree stage on                      top-17's placement            top-18's placement
   remedy                             a buffer of its own beside    late leaves moved up a level
                                      the driver for each far cell  (14 leaves, 2 rounds)
                                      (208 cells, 14 repeaters)
   latest register, estimates         920.2 ps (mean 807.2 ps)      929.1 ps (mean 796.8 ps)
   registers over 55.6 ps from mean   1,020                         710
   hold buffers                       8,820                         8,423
   same stage without the remedy      top-17: 8,194 hold buffers    top-18: 906.6 ps (mean
                                                                    796.6 ps), 653, 8,396

The first gave every far cell its own buffer, driven from its driver's input net; the upper
nets then carried the far wires of many cells. The second drove each leaf buffer whose
registers' mean arrival lay more than 50 ps after its tap's mean from its driver's input net;
on the stage's own estimates (clock wires on M5) the late leaves read only 50 to 57 ps after
the mean, and the moved leaves hung on longer wires.

Slew (top-17). On top-17's tree-stage database only two pins outside the partitions read over
0.32 ns on placement estimates, but 533 of the 551 routed misses read over 160 ps. Routed, the
band's long nets carried about twice their estimated capacitance:

.. code-block:: text

   net26625, BUFx3 place26625 (261, 97) to place26624/A (400, 97)
   placement estimate   wire 24.3 fF   slew at place26624/A 188.8 ps
   routed, extracted    wire 49.6 fF   slew at place26624/A 610.8 ps (sign-off: 0.6108 ns)

``repair_design`` on that database (4 threads, 16 s):

.. code-block:: text

   margin   slew / cap   buffers on nets   resized   setup on estimates   routed misses still
            violations                                (before -173.12 ps)  over 160 ps (of 551)
   50%      2,649 / 53   2,388 on 1,567    1,161     -159.85 ps           66
   60%      5,875 / 182  6,166 on 3,678    2,440     -200.56 ps           not counted

Commit 15d7edd takes the 50% margin into the top's tree stage, after the balance.

Scan ports. Commit 15d7edd also moved each partition's scan ports to the south edge below the
partition's scan pins, for the top's worst setup (``scan_in[45]``, -87.9 ps) and output setup
(``scan_out[54]``, -144.4 ps). The customer's requirements place scan on the west edge, so
commit 69fab21 took that back; top-18's first start, built with it, was stopped in global
placement. The path of ``scan_in[45]`` in top-17 (same STA session, with the constraints read
after the parasitics):

.. code-block:: text

   reference register's arrival                         715.7 ps
   input delay (40% of the period)                      445.0 ps    1160.7 ps
   port to u_slice3/scan_in[3] (five buffers, ~520 um)  347.7 ps    1508.4 ps
   required at u_slice3/scan_in[3]                                  1420.3 ps
   slack                                                            -88.1 ps (sign-off -87.9)

The plan gives the scan ports 40% of the core period outside the top and the slices 600 ps of
input delay on their scan inputs, which leaves about 155 ps for the route from the west edge,
while the route to ``u_slice3`` takes about 348 ps. These misses stay open (pending list).

The run
-------

``make -f flow/flow.mk FLOW_TOP_ONLY=1 flow-crt_top`` on 7 threads in a worktree build folder
that took top-17's synthesis (up to date) and links to slice-16's and order-6's build folders.
The first start, at commit 15d7edd, was stopped in global placement (scan ports, above); the
second, at commit 69fab21, in global placement again, for commit 446d2e3, at which the run went
on in the same build folder (the floorplan, scan swap and grid stages up to date).

.. code-block:: text

   stage         s      figures
   floorplan     13     (second start)
   grid          255    (second start)
   placement     174 + 124 (global, then repair)
   clock tree    624    16 repeaters ahead of 16 far leaf buffers; 2 leaf buffers for
                        upper-level registers; 86 leaf pads on 16 leaves; slew and capacitance
                        repair 2,682 buffers on 1,712 nets, 665 resized; 8,396 hold buffers;
                        setup -123.56 ps, TNS -2.42 ns, hold -12.02 ps
                        (top-17: -142.69 ps, -2.79 ns, -16.81 ps, 8,194 hold buffers)
   global route  1,166  no overflow, 20.71% of the tracks; setup -36.44 ps, hold -22.33 ps
                        (top-17: -34.12 and -13.57 ps)
   detail route  2,102  violations 21,509, 5,434, 3,833, 133, 12, 0 in rounds 0 to 5
   ECO           805    no repair (hook), no routing violation
   final         310    func: setup -102.4 ps, TNS -4.65 ns, hold -24.5 ps, TNS -0.64 ns
                        shift: hold -28.1 ps, TNS -0.14 ns
                        (the constraints read after the parasitics, commit 951cd13)
   gds           24

On the final database and the flow's own parasitics at SS (the study scripts above), the
latest leaf came 61.2 ps after the mean of the core clock's registers (top-17: 96.8 ps), with
12 registers over 55.6 ps from the mean (top-17: 39), and 38 pins outside the partitions read
over 0.32 ns of slew (top-17 by the same count: 555).

.. image:: crt_top_final_18.png

The routed top of run top-18 (fillers, decaps and taps left out of the picture).

Sign-off
--------

Slice-18 was signed off first (record slice-18). Top-18's stages were then copied into the
flow's build folder beside slice-18's and order-6's (top-17's kept aside), and the top was
signed off there, lock included, with slice-18's views in place of slice-16's:
``signoff run signoff/crt_top.toml -j 7 --record --out build/signoff/crt_top`` (whole, 69
minutes), with the pending list of commit 638f3b2:

.. code-block:: text

   FAIL  drc          2 of 3 items passed
                      fail gds/cells: 1 cells differ between the GDS and the database: crt_slice is not drawn as in its library
   FAIL  lvs          1 of 3 items passed
                      fail gds/cells: 1 cells differ between the GDS and the database: crt_slice is not drawn as in its library
   OPEN  clocks       15 of 16 items passed
                      port_skew/func/SS/clk: 0.05659 ns (at most 0.05555), g_ingress[2].u_ingress.g_buffer[1].write_slice_q[1]$_DFF_P_/CLK at 0.7263, mean 0.6697; 2 of 6883 port registers over
                      port_skew/func/TT/clk: 0.051733 ns, pass; port_skew/func/FF/clk: 0.049238 ns, pass
                      slew/func/TT: 30.343 ps (at most 60), pass
   OPEN  slack        setup/func/SS: -0.11211 ns, g_xbar[0].u_arbiter.grant_q[3]$_SDFF_PN0_/QN to u_slice0/xb_data[9]; 153 of 23744 endpoints miss, by 3.894 ns in all
                      output_setup/func/SS: -0.085941 ns, u_slice3/scan_out[9] to scan_out[51]; 22 of 3396 endpoints miss, by 0.6264 ns in all
                      hold/func/SS: -0.030475 ns, rp0_data[47] to g_ingress[0].u_ingress.g_buffer[0].write_data_q[47]$_DFF_P_/D; 109 of 23738
                      hold/func/TT: -0.022892 ns (56); hold/func/FF: -0.024181 ns (114 endpoints, by 0.6113 ns in all)
   OPEN  electrical   slew/func/SS: 37 pins over; worst place26485/A 0.4066 ns (at most 0.32); 16 at TT and 5 at FF, worst _22045_/A2 0.362 and 0.3557 ns
   OPEN  levels       crt_slice: build/signoff/crt_slice/report.json says OPEN
   PASS  lock, size, structure, design, placement, crossings, equiv, grid, rtl, bench, parasitics, corners,
         coverage, macros, gatesim, power, ir, routing, mutants, exceptions, constrained, sdc, goals
   SIGNOFF FAIL crt_top (not signed off): 23 passed; failed: drc, lvs; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23428 die_area_um2=1.4179e+05 core_area_um2=1.3995e+05 cell_area_um2=8760
            wire_length_um=1.6301e+06 power_mw=440.97 period_ns=1.111 setup_slack_ns=-0.11211
            hold_slack_ns=-0.030475 timed_endpoints=54280

The drc and LVS checks failed because the top's GDS, streamed in the run's own build folder,
held slice-16's layout, while the library of the sign-off build folder was slice-18's. The
GDS stage's script (``flow/gds.sh``) streamed top-18's final DEF again with slice-18's and
order-6's layouts, and the two checks ran again on it:
``signoff run signoff/crt_top.toml --only drc,lvs -j 7 --out build/signoff-only/crt_top_gds``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 986 s
                      note: traced to their pins, and not checked inside: crt_order, crt_slice
   PASS  drc          3 of 3 items passed, 2977 s
                      note: the deck ran on 295 of the die's 1472 windows; --seed draws others
   SIGNOFF PARTIAL crt_top (not signed off): 2 passed; not run: lock, design, bench, ...

With both checks passing on the GDS of slice-18's layout, the whole run's only failures are
gone. Its other checks stand as above: port skew at SS misses by 1.0 ps on two registers of
``g_ingress[2].u_ingress.g_buffer[1]``'s write clock, whose leaf buffers are among the latest
on the flow's own parasitics too (above), and TT and FF pass. The slew misses fall from 551 to
37 at SS. Setup at SS is worse than top-17's (-112.1 against -87.9 ps): the worst path runs
from a crossbar grant register through a chain of small buffers of the slew repair
(``place24255`` to ``place24257``, BUFx5 to BUFx2, 319 ps routed) into ``u_slice0``'s data
inputs. The static drop rose from 1.02% to 1.83%
on VDD at the band's cells below the ordering partition, where the repair placed its buffers;
it passes. The pending rows of the slack, slew, port skew and flat figures take top-18's
figures in commit 3c02d05. The slack and electrical checks run again on that list
(``--only slack,electrical -j 6 --out build/signoff-only/crt_top_rows``, 3 minutes) read OPEN
on both (SIGNOFF PARTIAL); no whole run has read it.

Own scripts on top-18
---------------------

Run in the flow's build folder on slice-18's, order-6's and top-18's sign-off layouts and
parasitics, beside top-18's sign-off:

.. code-block:: text

   flat_timing func SS: setup: worst slack -234.4 ps, total negative -96370.2 ps, 1549 violating endpoints
   flat_timing func SS: hold: worst slack -28.5 ps, total negative -740.8 ps, 96 violating endpoints
   flat_timing func FF: setup: worst slack 113.9 ps
   flat_timing func FF: hold: worst slack -12.0 ps, total negative -213.0 ps, 65 violating endpoints
   setup across the boundaries at SS: into u_slice0 -234.4, u_slice1 -191.4, u_slice2 -178.3,
       u_slice3 -213.2, u_order -100.7 ps; out of u_slice0 -100.7, u_slice1 +1.2,
       u_slice2 -65.5, u_slice3 -82.1, u_order -138.3 ps
   hold across the boundaries at FF: into u_slice2 -6.1, u_slice3 -11.1 ps; the others met
   flat_timing: FAIL

   clock report (flat extraction), insertion max / min / skew in ps:
   SS  778.3  666.1  112.2     (top-17: 813.5, 670.4, 143.1)
   TT  620.1  514.2  105.9     (top-17: 635.5, 517.2, 118.3)
   FF  545.4  430.9  114.5     (top-17: 553.6, 433.9, 119.7)
   top flip-flops 666.1 to 778.3 ps at SS (mean 717.0), slices 715.9 to 732.2 ps mean,
   ordering 729.5 ps mean
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   hold_buffer_area: crt_top hold buffers 9.72% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 5.19% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: PASS (18 chains)
   ir_spread: VDD worst 12.78 mV (1.83%) at FILLER_429_5076, VSS 8.89 mV (1.27%) at place29176;
              at the partitions' pins 0.28 mV at most: PASS
   power_ratio: standard-cell idle power is 5.4% of the workload's, limit 15%: PASS (top-17: 5.3%)

================================ ================ ================
Figure                           top-17           top-18
================================ ================ ================
Setup, SS                        -87.9 ps (159)   -112.1 ps (153)
Total negative setup, SS         -3.27 ns         -3.89 ns
Output setup, SS                 -144.4 ps (35)   -85.9 ps (22)
Hold, FF                         -26.4 ps (167)   -24.2 ps (114)
Hold, SS                         -32.9 ps (215)   -30.5 ps (109)
Slew misses, SS / TT / FF        551 / 72 / 62    37 / 16 / 5
Clock slew, TT                   28.1 ps          30.3 ps
Port skew, SS / TT / FF          91.0 / 75.0 /    56.6 / 51.7 /
                                 67.3 ps          49.2 ps
Static IR drop, VDD / VSS        1.02% / 1.12%    1.83% / 1.27%
Cell area                        8,431 um2        8,760 um2
Hold buffers                     9.84%            9.72%
Flat setup, SS                   -215.6 ps        -234.4 ps
Flat hold, SS / FF               -24.9 / -20.3 ps -28.5 / -12.0 ps
Flat insertion, SS               813.5 ps         778.3 ps
Flat skew, SS / TT / FF          143.1 / 118.3 /  112.2 / 105.9 /
                                 119.7 ps         114.5 ps
================================ ================ ================

Top-18 takes port skew from 91.0 to 56.6 ps at SS (TT and FF now pass), the slew misses from
551 to 37 at SS, and the flat skew and insertion down, but it does not close port skew, and
setup at SS is worse through the slew repair's buffers. After the run, the tree stage on
top-18's placement was run again as a study with its setup repair working on every failing
endpoint (``FLOW_REPAIR_TNS_PCT_crt_top=100``, 7 threads): it worked on 197 endpoints and left
81 failing on its estimates, against 66 with 5%, and the stage ended at -124.16 ps of setup and
-2.84 ns of TNS, against -123.56 ps and -2.42 ns, so the share is not the remedy; the grant
path into ``u_slice0`` loses its slack once routed, on the repair's small buffers. Port skew
needs a remedy for the late write-clock leaves that does not rest on the tree stage's own
estimates, which read those leaves about 40 ps earlier than routed.
