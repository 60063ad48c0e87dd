top-13: the top on slice-13's and order-6's views
=================================================

Run top-13 is the top of the RTL at commit 203a364 with the flow of commit 86518fa, whose top
files are those of commit d6857b5 (padded leaves keep 40 ps of early arrival, as in top-12),
built on the views of slice-13 (the slice whose tree stage thins out the control pins' patch)
and order-6 (the ordering partition, signed off). It is
``make -f flow/flow.mk FLOW_TOP_ONLY=1 flow-crt_top`` on 7 threads in a worktree build folder
that held top-11's synthesis (up to date) and links to slice-13's and order-6's build folders;
every stage from the floorplan on ran again, since the partitions' views are inputs of them.
A first start stopped at the floorplan on the partitions' missing views: ``flow-crt_slice``
and ``flow-crt_order`` stop at the GDS, and the views were made with the ``-abstract``
targets before the second start.

.. code-block:: text

   stage         s      figures
   floorplan     12
   grid          175
   placement     166 + 118 (global, then repair)
   clock tree    685    leaf round 0: 16 leaves 112 to 115 ps early, 5 pads each; round 1: none;
                        80 leaf pads; trunk pads u_slice3 2, u_slice2 6, u_slice1 12, u_slice0 17,
                        u_order 20, register taps 31 and 16; 7,486 hold buffers;
                        setup -137.03 ps, TNS -2.67 ns, hold -29.14 ps
   global route  1,158  no overflow; setup -42.85 ps, hold -23.56 ps
                        (top-11: -38.02 and -29.53 ps; top-12: -51.79 and -15.57 ps)
   detail route  1,821  violations 22,434, 4,956, 3,797, 265, 10, 5, 4, 4, 0 in rounds 0 to 8
   ECO           638    no repair (hook); extraction and the router's check only
   final         170    func: setup -151.0 ps, TNS -3.94 ns, hold -35.9 ps, TNS -1.93 ns
                        shift: hold -51.8 ps, TNS -0.24 ns
   gds           20

.. image:: crt_top_final_13.png

The routed top of run top-13 (fillers, decaps and taps left out of the picture). Its
placement is new: top-10 to top-12 kept top-9's.

Own scripts on top-13
---------------------

Run in the flow's build folder on slice-13's, order-6's and top-13's sign-off layouts and
parasitics, while top-13's sign-off went on (the spread IR drop and the power ratio after it):

.. code-block:: text

   flat_timing func SS: setup: worst slack -193.7 ps, total negative -123709.8 ps, 2708 violating endpoints
   flat_timing func SS: hold: worst slack -24.6 ps, total negative -255.5 ps, 44 violating endpoints
   flat_timing func FF: setup: worst slack 100.1 ps
   flat_timing func FF: hold: worst slack -31.7 ps, total negative -1171.0 ps, 197 violating endpoints
   setup across the boundaries at SS: into u_slice0 -182.7, u_slice1 -193.7, u_slice2 -188.2,
       u_slice3 -150.3, u_order -102.7 ps; out of u_slice0 -102.7, u_slice1 -40.3,
       u_slice2 -78.4, u_slice3 -137.7, u_order -25.6 ps
   hold across the boundaries at FF: into u_slice2 -8.5, u_slice3 -31.7 ps; the others met
   flat_timing: FAIL

   clock report (flat extraction), insertion max / min / skew in ps:
   SS  774.0  666.4  107.6     (top-11: 828.2, 699.6, 128.6)
   TT  624.7  515.6  109.1     (top-11: 681.5, 538.4, 143.1)
   FF  547.6  432.3  115.3     (top-11: 605.5, 452.7, 152.8)
   top flip-flops 666.4 to 743.4 ps at SS, slices 712.8 to 734.4 ps mean, ordering 704.1 ps mean
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   hold_buffer_area: crt_top hold buffers 9.15% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 4.71% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: PASS (18 chains)
   ir_spread: VDD worst 19.37 mV (2.77%) at u_slice2's south corner pins, VSS 16.71 mV (2.39%)
              at u_slice3's (top-11: 2.83% and 2.44%): FAIL against 2%
   power_ratio: standard-cell idle power is 5.0% of the workload's, limit 15%: PASS

The worst setup across the hierarchy now lies on the slices' crossbar inputs, where the
first cell inside the slice is one of its hold buffers (``u_slice1/hold11653``): with the
kit's hold buffers, which slice-13's tree stage frees, the slices' input paths are slower
at SS than with slice-10's ``BUFx2`` strings (into the slices -137.7 to -177.8 ps on top-11,
-150.3 to -193.7 ps here). This reading comes from the flat report's worst paths; whether
the slices' own input paths meet their budgets was not checked path by path, and no run has
tested a fix yet.

Sign-off
--------

top-13's stages were copied into the flow's build folder (top-11's kept aside), where the
make found every stage of the top up to date at commit 86518fa, beside slice-13's and
order-6's stages. ``signoff run signoff/crt_top.toml -j 7 --record --out
build/signoff/crt_top`` (whole, lock and drc included, 64 minutes), with the pending list of
commit 26e3705, whose top rows carried top-11's figures:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
                      slew/func/TT: 97.431 ps (at most 60), g_ingress[2].u_ingress.g_buffer[1].read_barrier_q[2]$_DFF_P_/CLK; 1 of 10066 pins over
                      (port skew passes at every corner: 36.2 ps at SS, 32.7 ps at TT, 30.9 ps at FF, against 55.6 ps)
   OPEN  slack        setup/func/SS: -0.074227 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[5]$_SDFFE_PN0P_/D; 123 of 23744 endpoints miss, by 2.389 ns in all
                      output_setup/func/SS: -0.14762 ns, u_slice3/scan_out[11] to scan_out[53]; 31 of 3396 endpoints miss, by 1.625 ns in all
                      output_setup/func/TT: -1.9e-05 ns, u_slice3/scan_out[13] to scan_out[55]; 1 of 3396
                      hold/func/SS: -0.0324 ns, rp3_hdr[16] to g_ingress[3].u_ingress.g_buffer[1].read_hdr_q[16]$_DFF_P_/D; 152 of 23738 endpoints miss
                      hold/func/TT: -0.026362 ns, the same path; 84 of 23738
                      hold/func/FF: -0.0321 ns, fab3_snp_valid to u_slice3/fab_snp_valid; 269 of 23738 endpoints miss, by 1.386 ns in all
   OPEN  electrical   slew/func/SS: 508 pins over; worst _24955_/Y 0.5407 ns (at most 0.32); 36 at TT, 11 at FF (worst wire7329/A 0.3576 ns)
   OPEN  ir           drop/VDD: 7.0351 % (at most 2), 49.2 mV at u_slice3 (560.952, 167.217); drop/VSS: 6.0341 % at u_slice2
   OPEN  levels       crt_slice: build/signoff/crt_slice/report.json says OPEN
   PASS  lock, drc, lvs, routing, placement, grid, macros, power, gatesim, mutants, coverage, bench,
         equiv, rtl, sdc, constrained, exceptions, crossings, corners, parasitics, design, size, structure, goals
   SIGNOFF FAIL crt_top (not signed off): 24 passed; failed: clocks; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23428 die_area_um2=1.4179e+05 core_area_um2=1.3995e+05 cell_area_um2=8254.8
            wire_length_um=1.6263e+06 power_mw=438.6 period_ns=1.111 setup_slack_ns=-0.14762
            hold_slack_ns=-0.0324 timed_endpoints=54280

The one failing item is the clock slew at TT on one pin, which has no pending row: a leaf of
``g_ingress[2].u_ingress.g_buffer[1].read_clk``'s tree. The tree builder leaves that gated
clock's 173 sinks unclustered ("Sinks will be clustered based on buffer max cap") and builds an
H-tree over its 86 by 61 um sink region, whose level-4 leaves each drive up to 15 registers; on
top-12's tree the longest such leaves reached 90 to 120 um of half-perimeter with 6 to 11
sinks (an OpenROAD Python script over top-12's tree-stage database), and top-12 failed the
same item at 60.8 ps on 10 pins. The pending list now has a row for it (run top-13), and the
cause is open: no run has tried a smaller leaf for these trees.

================================ ================ ================
Figure                           top-11           top-13
================================ ================ ================
Setup, SS                        -110.1 ps (254)  -74.2 ps (123)
Total negative setup, SS         -5.62 ns         -2.39 ns
Output setup, SS                 -143.8 ps (29)   -147.6 ps (31)
Hold, FF                         -36.7 ps (210)   -32.1 ps (269)
Hold, SS                         -36.5 ps (149)   -32.4 ps (152)
Slew misses, SS / TT / FF        562 / 93 / 62    508 / 36 / 11
Clock slew, TT                   59.6 ps          97.4 ps (1 pin)
Port skew, SS                    43.4 ps          36.2 ps
Clock skew figure                69.9 ps          70.9 ps
Static IR drop, VDD / VSS        7.20% / 6.17%    7.04% / 6.03%
Cell area                        8,430 um2        8,255 um2
Hold buffers                     9.17%            9.15%
Flat setup, SS                   -256.0 ps        -193.7 ps
Flat hold, SS / FF               -30.8 / -34.0 ps -24.6 / -31.7 ps
Flat insertion, SS               828.2 ps         774.0 ps
Flat skew, SS / TT / FF          128.6 / 143.1 /  107.6 / 109.1 /
                                 152.8 ps         115.3 ps
================================ ================ ================
