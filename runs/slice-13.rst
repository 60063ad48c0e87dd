slice-13: the control pins' patch thinned out at the tree stage, with the kit's hold buffers
==============================================================================================

.. image:: crt_slice_final_13.png

Run slice-13 is the slice of the RTL at commit 203a364 with the flow of commit 09dff30 up to
its detailed route and of commit 86518fa from its ECO stage on (the two differ only in the ECO
stage's setup margin setting and its RSZ-0074 handling, which a hold-only ECO does not reach).
It ran in a worktree build folder that held slice-11's stages up to the placement, which the
make found up to date, on the slice's 8 threads, from the tree stage on. Against slice-11 it
changes the tree stage only, through the slice's new tree hook (``crt_slice.cts.tcl``), and
goes back to the hold-only ECO hook of slice-10:

- the placed cells that lie wholly in the control pins' patch, {8 0 36 12} um, get one site
  of padding a side before the tree (commit 07c171a). The padding holds through the stage's
  legalizations, after the tree and after the hold repair, so that the hold repair's buffers
  land around the patch rather than in its gaps;
- the kit's RVT hold buffers ``HB1xp67`` to ``HB4xp67`` are freed for the hold repair after
  the tree (commit 09dff30), as the top's hook has done since run top-8 (study C of the top-8
  record: 10,186 buffers there became 8,211, most of them ``HB4xp67``).

Why: slice-11's detailed route left 341 of its 342 violations in the patch, where the tree
stage's hold repair had filled the rows to 92% with 582 hold buffers, most of them on the
paths from the crossbar and permit inputs to their input registers (record slice-12). An
OpenROAD Python script over slice-11's tree-stage database traced each of the slice's 7,487
hold buffers to the start of its chain: 2,177 behind input buffers and 1,536 behind
``xb_data`` ports directly, 2,162 behind flip-flops. The patch's placed cells filled 55% to
70% of its rows before the tree.

A first start with the padding alone was stopped two minutes into its tree stage, to add the
hold buffers to the same run.

The tree stage
--------------

.. code-block:: text

                                 slice-11                   slice-13
   padded cells                  none                       1,373 (197.2 um2) in {8 0 36 12}
   hold repair, worst hold       -71.3 to -18.6 ps          -71.5 to -3.8 ps
   hold repair, cell area        +7.1%                      +3.9%
   hold buffers after the stage  7,487 (552 in the patch)   2,929 (183 in the patch)
   HPWL after legalization       451,872 um                 429,569 um
   worst slack after the stage   setup -18.40, hold -22.79  setup -14.63, hold -4.49 ps
   stage time                    733 s                      492 s

(the patch counted here is {11 0 31 12} um, where slice-11's violations lay). Row use in the
patch after the stage, in bins of 4 um by two rows: 64% to 90% in the rows from y 4.3 to
10.8 um, against 87% to 98% in slice-11; the two pin rows at the south edge stay at 84% to 99%.

Global route
------------

No overflow, as in slice-11, in 1,090 s (slice-11: 1,766 s) and 585,660 um of wire (slice-11:
614,513 um). Setup -29.63 ps at the first route and -25.39 ps after the stage's repair and
incremental route; hold +2.11 ps (slice-11: -31.25, -24.41 and -23.13 ps). Guide boxes that
reach the patch {11 0 31 12}, by layer:

.. code-block:: text

                  M1     M2     M3     M4     M5     M6
   slice-7        4,565  7,069  4,934  2,323  1,239  336
   slice-11       4,556  6,195  5,994  5,255  3,510  998
   slice-13       3,806  4,773  3,911  3,423  2,789  814

Detailed route and ECO stage
----------------------------

The detailed route ended clean in 14 rounds, in 1,751 s:

.. code-block:: text

   router rounds 0 to 13: 27,071, 10,642, 11,262, 1,281, 470, 263, 132, 126, 79, 41, 20, 1, 1, 0
   slice-7 (clean in 28):  35,604, 14,146, 13,788, 2,565, 1,230, 745, 576, 494, 307, 193, ...
   slice-11 (40, 342 left): 35,420, 17,865, 18,912, 5,605, 3,692, 2,797, 2,336, 2,045, ...

The ECO stage (hold repair alone), in 498 s:

.. code-block:: text

   eco: before setup_wns_ps -105.8 setup_tns_ps -8931.1 hold_wns_ps -3.1 hold_tns_ps -3.1
   eco: repairs hold
   eco: 63 cells added, 0 resized, 0 removed
   eco: 126 nets changed, 0 of them still had wires
   router rounds 0 to 4: 199, 25, 12, 1, 0
   eco: after setup_wns_ps -105.9 setup_tns_ps -8929.9 hold_wns_ps 8.5 hold_tns_ps 0.0

The final stage took 104 s, the GDS 7 s and the views 27 to 28 s each. The make target
``flow-crt_slice`` stops at the GDS; the views were made with ``flow-crt_slice-abstract``
afterwards. The worktree's stages were then copied into the flow's build folder, where the
make found every stage of the slice up to date at commit 86518fa.

Own scripts
-----------

.. code-block:: text

   hold_buffer_area: 3045 hold buffers (BUFx2_ASAP7_75t_R, HB4xp67_ASAP7_75t_R), 307.36 um2
   hold_buffer_area: standard cells 5617.62 um2, tap, fill, decap and macros aside
   hold_buffer_area: crt_slice hold buffers 5.47% of the cell area against 10%
   hold_buffer_area: PASS
   slvt_share: crt_slice SLVT 4.13% against 28%
   check_floorplan: crt_slice: 0 failed
   scan_shift_sim: PASS (14 chains)

Slice-10's hold buffers took 10.00% of its cell area (590.20 of 5,901.78 um2), on the limit.

Sign-off
--------

``signoff run signoff/crt_slice.toml -j 3 --record --out build/signoff/crt_slice`` in the
flow's build folder (whole, lock included, 24 minutes), with the pending list of commit
86518fa, whose slice rows still carried slice-10's figures:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
                      setup/func/SS: -0.10585 ns (at least 0), wb_head[2]$_DFF_P_/QN to snp_cap_line[37]$_DFF_P_/D; 302 of 14000 endpoints miss, by 8.9 ns in all
                      output_setup/func/SS: -0.008349 ns (at least 0), revoke[4]$_SDFF_PN0_/QN to revoke[4]; 7 of 916 endpoints miss, by 0.02568 ns in all
   OPEN  electrical   slew/func/SS: 102 pins over; worst _33267_/B2 0.4211 ns (at most 0.32); 3 at TT, 1 at FF (place8522/A, 0.3501 and 0.3323 ns)
   OPEN  clocks       slew/func/TT: 84.277 ps (at most 60), g_entry[13].resv_q$_DFF_P_/CLK; 3 of 6252 pins over
   PASS  lock, drc, lvs, routing, ir, placement, grid, macros, power, gatesim, mutants, coverage,
         bench, equiv, rtl, sdc, constrained, exceptions, crossings, corners, parasitics, goals, ...
   SIGNOFF OPEN crt_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26716 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5617.7
            wire_length_um=5.0927e+05 power_mw=91.568 period_ns=1.111 setup_slack_ns=-0.10585
            hold_slack_ns=0.008504 timed_endpoints=29832

================================ ================ ================
Figure                           slice-10         slice-13
================================ ================ ================
Setup, SS                        -260.2 ps (355)  -105.9 ps (302)
Total negative setup, SS         -18.93 ns        -8.90 ns
Output setup, SS                 -40.5 ps (26)    -8.3 ps (7)
Hold, FF                         +4.3 ps          +8.5 ps
Slew misses, SS / TT / FF        268 / 88 / 83    102 / 3 / 1
Clock slew, TT                   251.1 ps (23)    84.3 ps (3)
Clock skew                       92.6 ps          73.0 ps
Mean clock arrival, SS           387.1 ps         385.3 ps
Cell area                        5,901.8 um2      5,617.7 um2
Wire length                      550,645 um       509,268 um
Power (workload, TT)             93.7 mW          91.6 mW
Static IR drop                   0.70%            0.70%
Hold buffers                     10.00%           5.47%
SLVT share                       3.78%            4.13%
================================ ================ ================

Every slice miss got smaller, and the hold buffer area is no longer a miss. The slice rows of
the pending list now carry slice-13's figures, and the hold buffer row is gone. The setup miss
that is left (wb_head to snp_cap_line, the same class as slice-10's) is what the hold-only ECO
stage leaves of the routed -105.8 ps; the stage does not repair setup (slice-8 record).

Study: setup and hold repair at the ECO stage
---------------------------------------------

Since slice-13's route converged in half of slice-7's rounds, the ECO stage's setup repair,
which had not routed again on slice-7's route, was tried on slice-13's routed database: a
study copy of the flow whose slice hook holds ``set eco_repairs {setup hold}`` (4 threads,
``FLOW_ECO_INPUT`` slice-13's ``5_2_route.odb``, output in a study folder), in 2,112 s:

.. code-block:: text

   eco: before setup_wns_ps -105.8 setup_tns_ps -8931.1 hold_wns_ps -3.1 hold_tns_ps -3.1
   eco: repairs setup hold
   [INFO RSZ-0094] Found 312 endpoints with setup violations.
   setup repair: final WNS +0.084 ps on its estimates; 354 resized (263 of them a faster
                 threshold voltage), 2 cloned, 37 pin swaps; hold repair: 72 buffers
   eco: 74 cells added, 298 resized, 0 removed
   eco: 1103 nets changed, 0 of them still had wires
   router rounds 0 to 6: 11,538, 1,495, 974, 95, 47, 47, 0
   eco: after setup_wns_ps -43.0 setup_tns_ps -519.8 hold_wns_ps 8.5 hold_tns_ps 0.0

It routed clean, and setup went from -105.8 to -43.0 ps, the total from -8.93 to -0.52 ns.
The repair's +0.084 ps on placement estimates came out 43 ps lower once routed and extracted.
Commit a031640 makes this the slice's ECO hook (run slice-14).
