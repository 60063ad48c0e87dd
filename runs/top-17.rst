top-17: the top with a denser grid and repeaters in its clock tree
===================================================================

Run top-17 is the top of the RTL at commit 203a364 on the views of slice-15 and order-6, as
top-16 was, with three changes to the top's flow, each judged first in a study on top-16's
databases:

- the grid (``flow/pdn_top.tcl``, commit 96172de): M8 and M9 straps at 5.4 um instead of
  21.6 um, and the M7 straps over the partitions at 2.7 um instead of 10.8 um, for the
  drop check's 7.05% on top-16;
- the tree stage (``flow/levels/crt_top.cts.tcl``, commit 96172de): repeaters ahead of far
  clock buffers and gates (``trunk_repeaters``), and leaf buffers for far registers on
  upper-level tree nets (``trunk_upper_registers``), for top-16's port skew (77.7 ps) and
  clock slew (61.0 ps) misses;
- slew and capacitance repair on the top's global routes (commit 96172de), for top-16's 640
  slew misses at SS. It failed in the run (below) and commit 6831b80 takes it out again.

Studies
-------

Grid study (``flow/studies/top_grid_drop.tcl``, on top-16's scan-swap database, 3 threads a
grid): taps and each grid, then the solver with the partitions' sign-off power of top-16 at
their supply terminals (each slice 91.8 mW, the ordering partition 32.9 mW) and no cell power.
On top-16's sign-off layout, the drop check's current file shows where the drop came from: the
solver draws a partition's current where its M6 supply pins cross its centre line (x = 560.952
um on ``u_slice3``, one node on each of its 19 VDD pins, about 6.6 mA each), and the current ran
along the M6 pins (0.288 um wide) to the M7 straps 3.0 and 7.8 um away, then along M7 to the M8
straps, 21.6 um apart.

.. code-block:: text

   grid                                                   VDD       VSS
   top-16 (partitions' M7 10.8 um, M8 and M9 21.6 um)     47.9 mV   40.9 mV
   partitions' M7 at 5.4 um                               36.0 mV   33.8 mV
   and M8 and M9 at 10.8 um                               19.2 mV   18.1 mV
   and M8 and M9 at 5.4 um                                15.5 mV   14.0 mV
   and partitions' M7 at 2.7 um (commit 96172de)           5.4 mV    5.7 mV

Sign-off's own check read 49.4 mV (7.05%) on top-16 with the cells' power as well. The first
and last rows were run again with the committed script (47.9 and 5.4 mV); the three between come
from the same script before it was committed, with the same commands. M8 and M9 carry no
signal at the top (its signals stop at M7), and top-17's global route used 2.28% of M7's
tracks, so the denser straps cost no routing.

Tree study (the tree stage of commit 96172de on top-16's placement, 6 threads;
``flow/studies/top_clock_arrivals.tcl`` reads the core clock's register arrivals and slews at SS
on placement estimates). On top-16's tree stage, the split's new leaf buffers hung up to 118 um
from their input net's driver (input slews 26 to 466 ps at SS), and a leaf buffer of
``g_ingress[2].u_ingress.g_buffer[0]``'s write clock hung 103.5 ps of wire (344 ps of slew)
behind ``clkbuf_2_1_0``; that clock's write-side registers came latest (964.6 ps against the
mean of 801.2 ps), and four of them had set top-16's port skew.

.. code-block:: text

                                          top-16's tree    tree of commit 96172de
   repeaters                              none             237 ahead of 210 cells
   leaf buffers for upper-level registers none             1 (46.3 um from its driver)
   latest register                        964.6 ps         886.1 ps
   mean                                   801.2 ps         790.4 ps
   registers over 55.6 ps from the mean   1,047            614
   worst clock-pin slew at SS             87.4 ps          33.2 ps
   hold buffers                           8,548            8,194
   setup after the stage                  -140.08 ps       -142.69 ps (TNS -4.15 to -2.79 ns)

Global route study (the global route stage of commit 96172de on top-16's tree-stage database,
4 threads, before the slew repair was made the top's own): the route repeated top-16's to the
digit (setup -63.12 ps, hold -10.66 ps); the slew and capacitance repair then inserted 310
buffers on 342 nets (343 slew misses on the global routes) in 8 minutes, and the setup repair
after it stopped the stage in its first pass:

.. code-block:: text

   [ERROR GRT-0183] Net net35537: heap underflow during 3D maze routing.
   Error: global_route.tcl, 49 GRT-0183

so commit 96172de left the setup repair out at the top and kept the slew repair. The same
study with the slew repair alone (the stage of commit 96172de, 30 minutes) ran through, but the
incremental route after it took the estimates from -63.12 to -97.00 ps of setup (TNS -8.19 ns)
and from -10.66 to -39.67 ps of hold.

A third study on top-17's first tree-stage database (the stage of commit 96172de, 4 threads)
ran the slew repair outside an incremental route, to route the whole design again after it:
the repair stopped on the same net as the run, with the same error, since the resizer updates
the global routes of the nets it changes itself when it works on global-route parasitics:

.. code-block:: text

   [ERROR GRT-0183] Net net44230: heap underflow during 3D maze routing.
   Error: grt_full.tcl, 19 GRT-0183

No run has tried the repair on placement estimates after the global route.

The run
-------

``make -f flow/flow.mk FLOW_TOP_ONLY=1 flow-crt_top`` on 7 threads in a worktree build folder
that took top-16's synthesis, floorplan and scan swap (up to date) and links to slice-15's and
order-6's build folders. Its first start, at commit 96172de, stopped in the global route stage:
the slew repair's incremental route failed on one net,

.. code-block:: text

   worst slack max -40.45
   worst slack min -13.79
   [ERROR GRT-0183] Net net44230: heap underflow during 3D maze routing.
   Error: global_route.tcl, 52 GRT-0183

and commit 6831b80 takes the repair out of the top's global route hook again. The second
start, at commit 6831b80, ran the tree stage again (its hook's comment had changed, so its key
had) and every stage after it:

.. code-block:: text

   stage         s      figures
   grid          258    (first start; top-16: 183)
   placement     170 + 108 (global, then repair; first start)
   clock tree    826    21 leaves split, 45 leaf buffers; 1 leaf buffer for an upper-level
                        register; 237 repeaters ahead of 210 far cells; 16 leaves padded, 64
                        pads; taps padded to 701.4 to 713.0 ps at SS; 8,194 hold buffers;
                        setup -142.69 ps, TNS -2.79 ns, hold -16.81 ps (the same figures as
                        the tree study and the first start)
   global route  1,329  no overflow, 20.69% of the tracks (M7 2.28%); setup -34.12 ps, hold
                        -13.57 ps (top-16: -63.12 and -10.66 ps; the first start's route of
                        the same tree read -40.45 ps)
   detail route  2,220  violations 23,124, 5,118, 3,806, 135, 14, 2, 2, 0 in rounds 0 to 7
   ECO           735    no repair (hook), no routing violation
   final         167    func: setup -141.3 ps, TNS -5.00 ns, hold -26.2 ps, TNS -1.02 ns
                        shift: hold -40.7 ps, TNS -0.35 ns
                        (top-16: -121.0 ps, -7.60 ns, -16.4 ps; shift hold -47.1 ps)
   gds           20

.. image:: crt_top_final_17.png

The routed top of run top-17 (fillers, decaps and taps left out of the picture).

Sign-off
--------

Top-17's stages were copied into the flow's build folder (top-16's kept aside), beside
slice-15's and order-6's, and the top was signed off there, lock included:
``signoff run signoff/crt_top.toml -j 7 --record --out build/signoff/crt_top`` (whole, 73
minutes), with the pending list of commit c12b72b:

.. code-block:: text

   FAIL  ir           2 of 3 items passed
                      drop/VDD: 1.0211 % (at most 2), 7.15 mV at clkbuf_leaf_4_g_ingress[2].u_ingress.out_clk (341.55, 80.73)
                      drop/VSS: 1.1247 % (at most 2), 7.87 mV at place29311 (275.724, 117.18)
                      fail pending/*: nothing fails under the pending row crt_top:ir:*: remove the row
   FAIL  clocks       13 of 17 items passed
                      fail pending/slew/*: nothing fails under the pending row crt_top:clocks:slew/*: remove the row
                      slew/func/TT: 28.056 ps (at most 60), g_ingress[2].u_ingress.g_buffer[1].read_hdr_q[84]$_DFF_P_/CLK; 0 of 10066 pins over
                      port_skew/func/SS/clk: 0.090996 ns (at most 0.05555), g_ingress[2].u_ingress.g_buffer[0].write_slice_q[0]$_DFF_P_/CLK at 0.7596, mean 0.6686; 11 of 6883 port registers over
                      port_skew/func/TT/clk: 0.075009 ns (4 over); port_skew/func/FF/clk: 0.06725 ns (2 over)
   OPEN  slack        setup/func/SS: -0.087857 ns, scan_in[45] to u_slice3/scan_in[3]; 159 of 23744 endpoints miss, by 3.272 ns in all
                      output_setup/func/SS: -0.1444 ns, u_slice3/scan_out[12] to scan_out[54]; 35 of 3396 endpoints miss, by 1.686 ns in all
                      hold/func/SS: -0.03294 ns, rp0_be[11] to g_ingress[0].u_ingress.g_buffer[0].write_be_q[11]$_DFF_P_/D; 215 of 23738
                      hold/func/TT: -0.02778 ns, the same path; 125 of 23738
                      hold/func/FF: -0.026443 ns, the same path; 167 of 23738 endpoints miss, by 1.054 ns in all
   OPEN  electrical   slew/func/SS: 551 pins over; worst place26624/A 0.6108 ns (at most 0.32); 72 at TT, 62 at FF (worst the same pin, 0.5745 and 0.557 ns)
   OPEN  levels       crt_slice: build/signoff/crt_slice/report.json says OPEN
   PASS  lock, drc, lvs, routing, placement, grid, macros, power, gatesim, mutants, coverage, bench,
         equiv, rtl, sdc, constrained, exceptions, crossings, corners, parasitics, design, size, structure, goals
   SIGNOFF FAIL crt_top (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23428 die_area_um2=1.4179e+05 core_area_um2=1.3995e+05 cell_area_um2=8430.6
            wire_length_um=1.6285e+06 power_mw=440.63 period_ns=1.111 setup_slack_ns=-0.1444
            hold_slack_ns=-0.03294 timed_endpoints=54280

The static drop and the clock slew at TT pass: the two FAILs are the pending rows of those
items, under which nothing fails now. The commit of this record removes both rows and the
top's hold buffer row (below), the rows of the port skew, the slack, the slew and the flat
figures take top-17's figures, and no whole run of the top has read that list. Port skew still fails, and by more than on top-16: the routed
tree puts ``clkbuf_leaf_53`` of ``g_ingress[2].u_ingress.g_buffer[0]``'s write clock behind
three of the tree stage's repeaters (``clk_repeat_buf_110`` to ``_112``, 62 ps of buffer delay
at SS), which the placement estimates needed for that leaf's 120 um from its driver, but the
routed wire did not: the leaf's registers arrive 91.0 ps after the mean at SS. The leaf pads
bring only early leaves up; a late leaf has no step of its own.

The drop check alone, run again on the list of this record's commit
(``signoff run signoff/crt_top.toml --only ir -j 4 --out build/signoff-only/crt_top_ir``, 15
minutes):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 870 s
           note: static, with ideal supplies: VDD over its 116 pin shapes on M9; VSS over its 116 pin shapes on M9
   SIGNOFF PARTIAL crt_top (not signed off): 1 passed; not run: lock, design, bench, ...

The clocks check (68 minutes in the whole run) was not run again on that list.

Own scripts on top-17
---------------------

Run in the flow's build folder on slice-15's, order-6's and top-17's sign-off layouts and
parasitics, beside top-17's sign-off:

.. code-block:: text

   flat_timing func SS: setup: worst slack -215.6 ps, total negative -105691.6 ps, 1589 violating endpoints
   flat_timing func SS: hold: worst slack -24.9 ps, total negative -624.2 ps, 79 violating endpoints
   flat_timing func FF: setup: worst slack 100.8 ps
   flat_timing func FF: hold: worst slack -20.3 ps, total negative -380.6 ps, 73 violating endpoints
   setup across the boundaries at SS: into u_slice0 -213.1, u_slice1 -190.5, u_slice2 -215.6,
       u_slice3 -147.8, u_order -116.8 ps; out of u_slice0 -116.8, u_slice1 -8.7,
       u_slice2 -61.7, u_slice3 -140.2, u_order -156.2 ps
   hold across the boundaries at FF: into u_slice2 -9.2, u_slice3 -20.3 ps; the others met
   flat_timing: FAIL

   clock report (flat extraction), insertion max / min / skew in ps:
   SS  813.5  670.4  143.1     (top-16: 801.0, 672.5, 128.5)
   TT  635.5  517.2  118.3     (top-16: 639.6, 517.9, 121.7)
   FF  553.6  433.9  119.7     (top-16: 557.7, 434.3, 123.4)
   top flip-flops 670.4 to 813.5 ps at SS (mean 716.2), slices 719.6 to 735.5 ps mean,
   ordering 723.8 ps mean
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   hold_buffer_area: standard cells 8430.55 um2, tap, fill, decap and macros aside
   hold_buffer_area: crt_top hold buffers 9.84% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 5.04% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: PASS (18 chains)
   ir_spread: VDD worst 7.14 mV (1.02%) at clkbuf_leaf_4_g_ingress[2].u_ingress.out_clk, VSS
              7.87 mV (1.12%) at place29311; at the partitions' pins 0.32 mV at most: PASS
              (top-16: 2.77% and 2.39%, FAIL)
   power_ratio: standard-cell idle power is 5.3% of the workload's, limit 15%: PASS (top-16: 5.3%)

================================ ================ ================
Figure                           top-16           top-17
================================ ================ ================
Setup, SS                        -75.4 ps (229)   -87.9 ps (159)
Total negative setup, SS         -5.24 ns         -3.27 ns
Output setup, SS                 -129.5 ps (31)   -144.4 ps (35)
Hold, FF                         -21.0 ps (191)   -26.4 ps (167)
Hold, SS                         -21.4 ps (108)   -32.9 ps (215)
Slew misses, SS / TT / FF        640 / 156 / 144  551 / 72 / 62
Clock slew, TT                   61.0 ps (1 pin)  28.1 ps (none)
Port skew, SS                    77.7 ps (4)      91.0 ps (11)
Static IR drop, VDD / VSS        7.05% / 6.05%    1.02% / 1.12%
Spread IR drop, VDD / VSS        2.77% / 2.39%    1.02% / 1.12%
Cell area                        8,392 um2        8,431 um2
Hold buffers                     10.30%           9.84%
Flat setup, SS                   -247.6 ps        -215.6 ps
Flat hold, SS / FF               -14.7 / -21.3 ps -24.9 / -20.3 ps
Flat insertion, SS               801.0 ps         813.5 ps
Flat skew, SS / TT / FF          128.5 / 121.7 /  143.1 / 118.3 /
                                 123.4 ps         119.7 ps
================================ ================ ================

Top-17 closes three items of the top: the static drop (7.05% to 1.02% at sign-off; the
project's spread check 2.77% to 1.12%), the clock slew at TT (61.0 to 28.1 ps) and the hold
buffer area (10.30% to 9.84%). It does not close port skew, which grew from 77.7 to 91.0 ps:
the repeaters that the placement estimates called for ahead of one far leaf buffer delay that
leaf in the routed tree. Setup moved from a slice output into the APB registers (-75.4 ps) to
the scan input ports into ``u_slice3`` (-87.9 ps) with fewer endpoints and less TNS; hold at the
root ports is worse at SS (-32.9 ps against -21.4 ps). The flat skew at SS grew with the late
leaf (143.1 ps). The top's slew repair on the global routes, which would have served the slew
misses, stopped on GRT-0183 in every start (run and studies above).

Slice ECO study
---------------

Beside top-17, on 6 threads: the slice's ECO stage on slice-15's route (the flow of commit abbfb55 with one line added to the slice's ECO hook, ``set
eco_setup_margin_ps 25``), since slice-15's repair had met every endpoint on its placement
estimates (+0.13 ps) and the routed, extracted endpoints had come out up to 21 ps lower:

.. code-block:: text

   eco: before setup_wns_ps -99.8 setup_tns_ps -8181.3 hold_wns_ps -17.6 hold_tns_ps -77.5
   eco: repairs setup hold
   eco: 129 cells added, 552 resized, 0 removed
   eco: 1853 nets changed, 0 of them still had wires
   eco: 0 routing violations left
   eco: after setup_wns_ps 6.9 setup_tns_ps 0.0 hold_wns_ps 9.5 hold_tns_ps 0.0
   eco: setup -99.8 to 6.9 ps, hold -17.6 to 9.5 ps, 129 cells added, 552 resized, 0 routing violations, 2496 s

On the study's extraction at SS the revoke outputs read +25.3 ps (slice-15: -20.9 ps at
sign-off). Commit e768d84 takes the margin into the slice's ECO hook, and run slice-16 (record
slice-16) is that stage in the flow.
