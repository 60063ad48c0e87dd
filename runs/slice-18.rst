slice-18: the slice's ECO stage with a 45 ps setup margin
==========================================================

Run slice-18 is slice-17's flow with the ECO hook of commit 11f5e76, whose setup repair keeps a
margin of 45 ps instead of 25 ps, since in run slice-17 the routed and extracted
``snp_cap_line[22]`` came out 38.1 ps below what the repair had reached on its estimates. It is
``make -f flow/flow.mk FLOW_THREADS_crt_slice=8 flow-crt_slice-abstract`` at commit 11f5e76 in a
worktree build folder that took slice-16's stages; every stage up to the detailed route was up
to date.

.. code-block:: text

   stage         s      figures
   ECO           3,457  setup and hold repair, 45 ps setup margin: 185 cells added, 845
                        resized, 2,438 nets changed; router clean in 10 rounds (16,895 to 0)
                        before: setup -99.8 ps, TNS -8.21 ns, hold -17.6 ps
                        repair: +45.0 ps on its estimates
                        after:  setup +4.8 ps, hold +9.6 ps on the stage's extraction
   final         197    func: setup +4.8 ps, hold +9.6 ps; shift: hold +10.5 ps
   gds, views    9, 37, 28, 30

.. image:: crt_slice_final_18.png

The routed slice of run slice-18 (fillers left out of the picture).

Sign-off
--------

Slice-18's stages were copied into the flow's build folder (slice-16's kept aside) and the
slice was signed off there, lock included:
``signoff run signoff/crt_slice.toml -j 8 --record --out build/signoff/crt_slice`` (whole, 16
minutes), with a pending list from which the output setup row had been taken out (commit
638f3b2), since the final stage, which now reads the constraints as sign-off does, timed every
endpoint at +4.8 ps or more:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
                      fail slew/func/SS: 101 pins over; worst _33522_/C2 0.3981 ns (at most 0.32)
                      fail slew/func/TT: 2 pins over; worst place8180/A 0.3272 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lock, placement, size, grid, structure, design, crossings, equiv, lvs, macros,
         parasitics, corners, bench, coverage, routing, power, rtl, ir, gatesim, drc, mutants,
         exceptions, constrained, sdc, goals
   SIGNOFF OPEN crt_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26716 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5661.8
            wire_length_um=5.1049e+05 power_mw=91.84 period_ns=1.111 setup_slack_ns=0.00483
            hold_slack_ns=0.009575 timed_endpoints=29832

Setup, output setup included, is met at SS (+4.8 ps; slice-16: -11.0 ps on the revoke outputs)
and hold at FF (+9.6 ps). Only the slew misses stay open (101 pins at SS, 2 at TT; slice-16:
107 and 2). On slice-18's tree-stage database, 89 of the 101 pins read over 160 ps on placement
estimates (58 of their nets are driven by ``SDFHx1_ASAP7_75t_R`` flip-flops), The same repair with a 50%
margin that the top's tree stage runs since commit 15d7edd, run as a study on that database (4
threads, 10 s), inserted 602 buffers on 310 nets, resized 393 cells, and left none of the 101
pins over 160 ps, with setup on its estimates from -44.4 to -50.5 ps before the stage's own
setup repair. The slice's tree stage does not run it yet.

The slice's slew row takes slice-18's figures in commit 3c02d05, and the slack and electrical
checks run again on that list (``--only slack,electrical -j 3``) read PASS and OPEN.

Own scripts on slice-18's final database: hold buffers 5.62% of the cell area (PASS), SLVT
6.22% (PASS), floorplan check 0 failed, scan shift PASS (14 chains).

================================ ================ ================
Figure                           slice-16         slice-18
================================ ================ ================
Setup inside the slice, SS       +6.9 ps          +4.8 ps
Output setup, SS                 -11.0 ps (17)    met
Hold, FF                         +6.6 ps          +9.6 ps
Slew misses, SS / TT             107 / 2          101 / 2
Cell area                        5,656.6 um2      5,661.8 um2
Hold buffers                     5.55%            5.62%
SLVT                             5.51%            6.22%
================================ ================ ================
