slice-14: the slice's ECO stage with setup and hold repair
==========================================================

.. image:: crt_slice_final_14.png

Run slice-14 is the slice of the RTL at commit 203a364 with the flow of commit a031640, whose
slice ECO hook repairs setup and hold (``set eco_repairs {setup hold}``). It ran in a worktree
build folder that held slice-13's stages up to the detailed route, which the make found up to
date, on the slice's 8 threads, from the ECO stage on. Up to the detailed route it is
slice-13 (its record).

The ECO stage repeated the study of the slice-13 record, run there on 4 threads, to the
digit, in 1,272 s:

.. code-block:: text

   eco: before setup_wns_ps -105.8 setup_tns_ps -8931.1 hold_wns_ps -3.1 hold_tns_ps -3.1
   eco: repairs setup hold
   eco: 74 cells added, 298 resized, 0 removed
   eco: 1103 nets changed, 0 of them still had wires
   router rounds 0 to 6: 11,538, 1,495, 974, 95, 47, 47, 0
   eco: after setup_wns_ps -43.0 setup_tns_ps -519.8 hold_wns_ps 8.5 hold_tns_ps 0.0
   eco: setup -105.8 to -43.0 ps, hold -3.1 to 8.5 ps, 74 cells added, 298 resized, 0 routing violations, 1272 s

The final stage took 103 s and the views 27 to 28 s each; ``flow-crt_slice`` then made the
GDS.

Sign-off
--------

``signoff run signoff/crt_slice.toml -j 3 --record --out build/signoff/crt_slice`` in the
worktree (whole, 30 minutes beside the top's flow), with the pending list of commit a031640,
whose slice rows carry slice-13's figures. The worktree's checkout has no lock beside it, so
the lock check did not apply (N/A); everything else ran:

.. code-block:: text

   FAIL  slack        35 of 37 items passed
                      pending/output_setup/*: nothing fails under the pending row crt_slice:slack:output_setup/*: remove the row
                      setup/func/SS: -0.043002 ns (at least 0), wb_head[2]$_DFF_P_/QN to snp_cap_line[37]$_DFF_P_/D; 37 of 14000 endpoints miss, by 0.5199 ns in all
   OPEN  electrical   slew/func/SS: 97 pins over; worst _33267_/B2 0.4207 ns (at most 0.32); 3 at TT, 1 at FF (place8522/A, 0.3508 and 0.3331 ns)
   OPEN  clocks       slew/func/TT: 84.182 ps (at most 60), g_entry[13].resv_q$_DFF_P_/CLK; 3 of 6252 pins over
   PASS  drc, lvs, routing, ir, placement, grid, macros, power, gatesim, mutants, coverage,
         bench, equiv, rtl, sdc, constrained, exceptions, crossings, corners, parasitics, goals, ...
   SIGNOFF FAIL crt_slice (not signed off): 24 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26716 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5622.1
            wire_length_um=5.0956e+05 power_mw=91.585 period_ns=1.111 setup_slack_ns=-0.043002
            hold_slack_ns=0.008493 timed_endpoints=29832

The one failing item is the output setup row, which no longer covers a miss: the setup repair
closed the revoke outputs. The row is gone from the pending list, and the slice's setup row
carries slice-14's figure.

================================ ================ ================
Figure                           slice-13         slice-14
================================ ================ ================
Setup, SS                        -105.9 ps (302)  -43.0 ps (37)
Total negative setup, SS         -8.90 ns         -0.52 ns
Output setup, SS                 -8.3 ps (7)      met
Hold, FF                         +8.5 ps          +8.5 ps
Slew misses, SS / TT / FF        102 / 3 / 1      97 / 3 / 1
Clock slew, TT                   84.3 ps (3)      84.2 ps (3)
Clock skew                       73.0 ps          73.1 ps
Cell area                        5,617.7 um2      5,622.1 um2
Power (workload, TT)             91.6 mW          91.6 mW
Static IR drop                   0.70%            0.70%
Hold buffers                     5.47%            5.48% (3,054 buffers, 308.02 um2)
SLVT share                       4.13%            4.75%
Floorplan and scan               0 failed         0 failed; scan shift PASS (14 chains)
================================ ================ ================

Once top-13's sign-off and own scripts were done, slice-14's stages were copied into the
flow's build folder (slice-13's kept aside), where the make finds every stage of the slice up
to date at commit a031640, and the slice was signed off again there with the pending list of
commit 4283882 (``-j 6``, 20 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  slack, clocks, electrical: the figures above, each under its pending row
   SIGNOFF OPEN crt_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

No top is built on slice-14's views yet: top-13 was built on slice-13's.
