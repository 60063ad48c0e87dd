top-16: the top on slice-15's and order-6's views
=================================================

Run top-16 is the top of the RTL at commit 203a364 with the flow of commit 408095c, whose top
and slice tree hooks split the trees' long leaves (``flow/levels/clock_leaves.tcl``), built on
the views of slice-15 (the slice with the leaf split, signed off OPEN) and order-6 (signed off).
It is ``make -f flow/flow.mk FLOW_TOP_ONLY=1 flow-crt_top`` on 7 threads in a worktree build
folder that took top-15's synthesis (up to date) and links to slice-15's and order-6's build
folders; every stage from the floorplan on ran again, since the partitions' views are inputs of
them. Its top files are those of top-15 except for the move of the split into the shared file
(commit 2e52143).

.. code-block:: text

   stage         s      figures
   floorplan     11
   grid          183
   placement     188 + 111 (global, then repair)
   clock tree    681    21 leaves split, 45 leaf buffers; leaf round 0: 16 leaves padded, 80
                        pads; taps padded in three rounds to 701.4 to 712.1 ps at SS;
                        8,548 hold buffers; setup -140.08 ps, TNS -4.15 ns, hold -14.08 ps
   global route  1,067  no overflow, 20.68% of the tracks; setup -63.12 ps, hold -10.66 ps
                        (top-15: -55.36 and -13.94 ps)
   detail route  1,886  violations 22,186, 5,219, 3,710, 187, 13, 0 in rounds 0 to 5
   ECO           1,287  no repair (hook); the router's check stopped on DRT-1231 (no access
                        point on g_ingress[3].u_ingress.g_buffer[1].write_be_q[55]/SE), the
                        stage took that pin's net's wires away and the router reconnected it
                        clean in three rounds (18, 8, 0)
   final         154    func: setup -121.0 ps, TNS -7.60 ns, hold -16.4 ps, TNS -0.65 ns
                        shift: hold -47.1 ps, TNS -0.86 ns
                        (top-15: -124.5 ps, -4.91 ns, -23.9 ps; shift hold -49.9 ps)
   gds           19

.. image:: crt_top_final_16.png

The routed top of run top-16 (fillers, decaps and taps left out of the picture).

The project's clock-pin script (top-15 record) reads one clock pin over 60 ps at TT on the
final layout and its parasitics: 61.0 ps on
``g_ingress[2].u_ingress.g_buffer[0].write_data_q[322]/CLK``; the next is 28.3 ps. That register
hangs on an upper-level net of its write clock's tree, ``clknet_2_0_0_...u_write_gate.gated_clk``,
whose ``BUFx16f_ASAP7_75t_SL`` at (343.9, 44.5) um drives 14 leaf buffers, a dummy load and
this one register at (322.9, 18.9) um, 46 um away, on 111.8 um of wire. The leaf split takes
apart only nets whose sinks are all registers and clock gates, so it left this net as the tree
builder built it. No run has tried a fix yet; one would give such a register a buffer of its
own at the leaf level.

Sign-off
--------

Top-16's stages were copied into the flow's build folder (top-13's kept aside), beside
slice-15's and order-6's, and the top was signed off there, lock included:
``signoff run signoff/crt_top.toml -j 7 --record --out build/signoff/crt_top`` (whole, 64
minutes), with the pending list of commit 2babefd, whose top clock slew row carried top-16's
61.0 ps from the project's clock-pin script:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed
                      port_skew/func/SS/clk: 0.077676 ns (at most 0.05555), g_ingress[2].u_ingress.g_buffer[0].write_slice_q[0]$_DFF_P_/CLK at 0.7477, mean 0.67; 4 of 6883 port registers over
                      port_skew/func/TT/clk: 0.075366 ns; port_skew/func/FF/clk: 0.074479 ns (3 each)
                      slew/func/TT: 61.01 ps (at most 60), g_ingress[2].u_ingress.g_buffer[0].write_data_q[322]$_DFF_P_/CLK; 1 of 10066 pins over (under its row)
   OPEN  slack        setup/func/SS: -0.075384 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[1]$_SDFFE_PN0P_/D; 229 of 23744 endpoints miss, by 5.239 ns in all
                      output_setup/func/SS: -0.12945 ns, u_slice3/scan_out[11] to scan_out[53]; 31 of 3396 endpoints miss, by 1.57 ns in all
                      hold/func/SS: -0.021415 ns, rp0_hdr[80] to g_ingress[0].u_ingress.g_buffer[0].write_hdr_q[80]$_DFF_P_/D; 108 of 23738
                      hold/func/TT: -0.019537 ns, rp3_hdr[13] to g_ingress[3].u_ingress.g_buffer[0].read_hdr_q[13]$_DFF_P_/D; 53 of 23738
                      hold/func/FF: -0.020972 ns, the same path; 191 of 23738 endpoints miss, by 0.9299 ns in all
   OPEN  electrical   slew/func/SS: 640 pins over; worst _24303_/Y 0.5488 ns (at most 0.32); 156 at TT, 144 at FF (worst _24168_/C2 0.4374 and 0.4475 ns)
   OPEN  ir           drop/VDD: 7.0513 % (at most 2), 49.4 mV at u_slice3 (560.952, 167.217); drop/VSS: 6.0479 % at u_slice2
   OPEN  levels       crt_slice: build/signoff/crt_slice/report.json says OPEN
   PASS  lock, drc, lvs, routing, placement, grid, macros, power, gatesim, mutants, coverage, bench,
         equiv, rtl, sdc, constrained, exceptions, crossings, corners, parasitics, design, size, structure, goals
   SIGNOFF FAIL crt_top (not signed off): 24 passed; failed: clocks; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23428 die_area_um2=1.4179e+05 core_area_um2=1.3995e+05 cell_area_um2=8391.7
            wire_length_um=1.6285e+06 power_mw=440.03 period_ns=1.111 setup_slack_ns=-0.12945
            hold_slack_ns=-0.021415 timed_endpoints=54280

The failing item is port skew, which passed on top-13 (36.2 ps at SS) and had no row: four
registers of ``g_ingress[2].u_ingress.g_buffer[0]``'s write-side control (``write_slice_q``,
``write_seq_q``) on one leaf of that buffer's write clock, ``clkbuf_leaf_53``, arrive 77.7 ps
after the mean at SS. That leaf's 9 registers span 28 um; it was neither split nor padded, and
the cause of its late arrival was not traced. The pending list now has a row for it (run
top-16; no sign-off run has read that list yet), and one for the top's hold buffers, which the project's script reads at 10.30% of the
cell area against 10% (8,548 buffers, all from the tree stage's hold repair; top-13: 9.15%).

Own scripts on top-16
---------------------

Run in the flow's build folder on slice-15's, order-6's and top-16's sign-off layouts and
parasitics, beside top-16's sign-off:

.. code-block:: text

   flat_timing func SS: setup: worst slack -247.6 ps, total negative -118276.8 ps, 1719 violating endpoints
   flat_timing func SS: hold: worst slack -14.7 ps, total negative -274.8 ps, 45 violating endpoints
   flat_timing func FF: setup: worst slack 106.9 ps
   flat_timing func FF: hold: worst slack -21.3 ps, total negative -725.0 ps, 142 violating endpoints
   setup across the boundaries at SS: into u_slice0 -183.4, u_slice1 -247.6, u_slice2 -136.6,
       u_slice3 -154.6, u_order -125.3 ps; out of u_slice0 -125.3, u_slice1 -38.7,
       u_slice2 -74.1, u_slice3 -122.7, u_order -165.1 ps
   hold across the boundaries at FF: into u_slice2 -8.8, u_slice3 -21.3 ps; the others met
   flat_timing: FAIL

   clock report (flat extraction), insertion max / min / skew in ps:
   SS  801.0  672.5  128.5     (top-13: 774.0, 666.4, 107.6)
   TT  639.6  517.9  121.7     (top-13: 624.7, 515.6, 109.1)
   FF  557.7  434.3  123.4     (top-13: 547.6, 432.3, 115.3)
   top flip-flops 672.5 to 801.0 ps at SS (mean 717.8), slices 720.8 to 738.9 ps mean,
   ordering 724.2 ps mean
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   hold_buffer_area: crt_top hold buffers 10.30% of the cell area against 10%: FAIL
   slvt_share: crt_top SLVT 4.49% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: PASS (18 chains)
   ir_spread: VDD worst 19.41 mV (2.77%) at u_slice2's south corner pins, VSS 16.75 mV (2.39%)
              at u_slice3's (top-13: 2.77% and 2.39%): FAIL against 2%
   power_ratio: standard-cell idle power is 5.3% of the workload's, limit 15%: PASS (top-13: 5.0%)

================================ ================ ================
Figure                           top-13           top-16
================================ ================ ================
Setup, SS                        -74.2 ps (123)   -75.4 ps (229)
Total negative setup, SS         -2.39 ns         -5.24 ns
Output setup, SS                 -147.6 ps (31)   -129.5 ps (31)
Hold, FF                         -32.1 ps (269)   -21.0 ps (191)
Hold, SS                         -32.4 ps (152)   -21.4 ps (108)
Slew misses, SS / TT / FF        508 / 36 / 11    640 / 156 / 144
Clock slew, TT                   97.4 ps (1 pin)  61.0 ps (1 pin)
Port skew, SS                    36.2 ps          77.7 ps (4)
Static IR drop, VDD / VSS        7.04% / 6.03%    7.05% / 6.05%
Cell area                        8,255 um2        8,392 um2
Hold buffers                     9.15%            10.30%
Flat setup, SS                   -193.7 ps        -247.6 ps
Flat hold, SS / FF               -24.6 / -31.7 ps -14.7 / -21.3 ps
Flat insertion, SS               774.0 ps         801.0 ps
Flat skew, SS / TT / FF          107.6 / 109.1 /  128.5 / 121.7 /
                                 115.3 ps         123.4 ps
================================ ================ ================

Top-16 does not close the top's clock slew item: the read clocks' leaves are fixed (no other
clock pin is over 28.3 ps at TT), but a register on an upper-level net of a write clock's tree
reads 61.0 ps; and port skew, which passed on top-13, fails on one leaf. Its placement is new (top-15
kept top-14's), and setup, slew and the flat figures are worse than top-13's; which of the
differences come from the new placement, from slice-15's views or from the split was not
separated.
