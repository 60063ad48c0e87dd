slice-15: the slice's leaf split
================================

.. image:: crt_slice_final_15.png

Run slice-15 is the slice of the RTL at commit 203a364 with the flow of commit 2e52143 up to
the detailed route, whose tree hook splits the tree's long leaves as the top's does
(``cts_split_leaves``), and of commit 6f2d7f8 from the ECO stage on. It is
``make -f flow/flow.mk flow-crt_slice-abstract`` on the slice's 8 threads in a worktree build
folder that took slice-14's stages up to the placement, which the make found up to date; every
stage from the tree stage on ran again.

Cause
-----

Slice-14's sign-off read 84.2 ps at TT against 60 ps on three clock pins, worst
``g_entry[13].resv_q/CLK`` (59.0 ps on its tree stage's estimates). As at the top (top-15
record), the tree builder builds H-trees over the entry clocks without clustering their sinks;
on slice-14's tree stage their leaves reached 69 to 118 um of half-perimeter with 9 to 11
registers. Run alone on slice-14's tree-stage database, the split took 33 leaves apart with 94
buffers and brought the worst clock-pin slew at TT on estimates from 59.0 to 34.8 ps.

Stages
------

.. code-block:: text

   stage         s      figures
   clock tree    537    33 leaves split, 94 leaf buffers; setup -15.58 ps, TNS -66.5 ps,
                        hold -8.91 ps (slice-14: -14.63 ps, -69.6 ps, -4.49 ps)
   global route  1,237  no overflow, 54.55% of the tracks; setup -26.69 ps, hold -8.49 ps
                        (slice-13/14: 54.68%, -25.39 ps, +2.11 ps)
   detail route  1,767  clean after 15 rounds (slice-13/14: 14)
   ECO, start 1  495    stopped: the incremental global route of the 1,252 nets that the
                        repair changed ended with GRT-0116 (congestion)
   ECO, start 2  1,300  with -allow_congestion there (commit 6f2d7f8):
                        eco: before setup_wns_ps -99.8 setup_tns_ps -8181.3 hold_wns_ps -17.6
                        eco: 119 cells added, 321 resized, 0 removed; 1252 nets changed
                        router rounds 0 to 9: 10,931, 1,475, 878, 146, 38, 15, 10, 8, 8, 0
                        eco: after setup_wns_ps -16.5 setup_tns_ps -62.0 hold_wns_ps 9.5
   final         97     func: setup -16.5 ps, TNS -0.06 ns, hold +9.5 ps;
                        shift: hold +5.7 ps

The first start of the ECO stage stopped in ``global_route -end_incremental``, which had no
``-allow_congestion`` then; the global route stage's own incremental route has it. The ECO
hook now passes it (``eco_grt_incremental_args``), and the router cleared the overflow in ten
rounds. The second start ran the ECO stage and the rest of the make in the same build folder.

The project's clock-pin script (the top-15 record) reads the worst slew at TT at 35.9 ps on the
final layout and its parasitics, none over 60 ps (slice-14: 84.2 ps on three pins), and a
script of the same kind for every pin reads 109 pins over 0.32 ns at SS, worst 0.396 ns on
``_33522_/C2`` (on slice-14's layout it reads sign-off's 97 pins and 0.421 ns).

Study: a second ECO pass with slew repair
------------------------------------------

The slice's slew misses (109 pins at SS) stand because its ECO stage repairs no slew. A study
ran the flow's ECO stage again on slice-15's ECO output, with the hook's repairs set to
``design setup hold``, on 6 threads in a study folder:

.. code-block:: text

   eco: before setup_wns_ps -16.5 setup_tns_ps -62.0 hold_wns_ps 9.5 hold_tns_ps 0.0
   eco: repairs design setup hold
   eco: 66 cells added, 20 resized, 0 removed; 208 nets changed, 142 of them still had wires
   router rounds 0 to 8: 7,806, 839, 517, 97, 62, 30, 25, 25, 0
   eco: after setup_wns_ps -777.3 setup_tns_ps -40793.3 hold_wns_ps 7.7 hold_tns_ps 0.0
   eco: 1,179 s

It routed clean, but setup fell to -777.3 ps. The worst path (an OpenSTA report on the study's
layout and parasitics, ``snp_cap_line[6]`` to ``wb1_kind[0]``) runs through two of the new
long-wire buffers (``wire13707``, ``wire13697``, ``BUFx16f_ASAP7_75t_R``): the slew into the
first is 306 ps and the step through it 307 ps, and the step from the second's 20-load net
(91.8 fF) through the ``BUFx2`` ``place8284`` takes 605 ps. Why the routed nets around the new
buffers came out so slow was not traced further. Slew repair was not added to the slice's ECO
hook.

Sign-off
--------

Slice-15's stages were copied into the flow's build folder (slice-14's kept aside), where the
slice's stages are up to date at commit 6f2d7f8, and the slice was signed off there, lock
included: ``signoff run signoff/crt_slice.toml -j 8 --record --out build/signoff/crt_slice``,
13 minutes beside top-16's flow. The first run, with the pending list of commit 408095c less
the slice's clock slew row, failed on output setup, which had no row:

.. code-block:: text

   FAIL  slack        output_setup/func/SS: -0.020861 ns (at least 0), revoke[35]$_SDFF_PN0_/QN to revoke[35]; 19 of 916 endpoints miss, by 0.1942 ns in all
                      setup/func/SS: -0.016517 ns, wb_head[4]$_DFF_P_/QN to snp_cap_line[37]$_DFF_P_/D; 9 of 14000 endpoints miss, by 0.05866 ns in all
   OPEN  electrical   slew/func/SS: 109 pins over; worst _33522_/C2 0.396 ns (at most 0.32); slew/func/TT: 6 pins over; worst place8180/A 0.3325 ns
   PASS  clocks       10 of 10 items passed (slew/func/TT: 35.855 ps, entry_line[792]$_DFF_P_/CLK; 0 of 6252 pins over)
   SIGNOFF FAIL crt_slice (not signed off): 26 passed; failed: slack; open: electrical

The ECO stage's setup repair had met every endpoint on its estimates (+0.13 ps), outputs
included; routed and extracted, the revoke outputs came out 20.9 ps short. The pending list
got a row for them, and the second whole run, with that list, ended:

.. code-block:: text

   OPEN  slack        34 of 36 items passed (the two rows above)
   OPEN  electrical   9 of 13 items passed (the slew row)
   PASS  lock, clocks, drc, lvs, routing, ir, placement, grid, macros, power, gatesim, mutants,
         coverage, bench, equiv, rtl, sdc, constrained, exceptions, crossings, corners,
         parasitics, design, size, structure, goals
   SIGNOFF OPEN crt_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26716 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5652.6
            wire_length_um=5.1017e+05 power_mw=91.777 period_ns=1.111 setup_slack_ns=-0.020861
            hold_slack_ns=0.004673 timed_endpoints=29832

================================ ================ ================
Figure                           slice-14         slice-15
================================ ================ ================
Setup, SS                        -43.0 ps (37)    -16.5 ps (9)
Total negative setup, SS         -0.52 ns         -0.06 ns
Output setup, SS                 met              -20.9 ps (19)
Hold, FF                         +8.5 ps          +4.7 ps
Slew misses, SS / TT / FF        97 / 3 / 1       109 / 6 / 0
Clock slew, TT                   84.2 ps (3)      35.9 ps (none over)
Port skew, SS                    30.2 ps          31.1 ps
Cell area                        5,622.1 um2      5,652.6 um2
Power (workload, TT)             91.6 mW          91.8 mW
Static IR drop, VDD / VSS        0.70%            0.69% / 0.70%
Hold buffers                     5.48%            5.54% (3,123 buffers, 313.43 um2)
SLVT share                       4.75%            4.99%
Floorplan and scan               0 failed; PASS   0 failed; scan shift PASS (14 chains)
================================ ================ ================

The own scripts (floorplan, SLVT share, hold buffers, scan shift) ran on slice-15's final
layout in the flow's build folder. Top-16 is built on slice-15's views.
