slice-19: slew repair after the slice's tree
============================================

Run slice-19 is slice-18's flow with the tree stage of commit 59e33c9, which repairs slew and
capacitance after the leaf split with half the kit's limits as the margin, as the top's tree
stage does. Slice-18 signed off with 101 slew misses at SS, and on its tree-stage database 89 of
those pins read over 160 ps on placement estimates (slice-18 record). It is
``make -f flow/flow.mk FLOW_THREADS_crt_slice=8 flow-crt_slice-abstract`` at commit 59e33c9 in
a worktree build folder that took slice-18's stages; every stage up to placement was up to
date.

.. code-block:: text

   stage         s      figures
   clock tree    538    slew and capacitance repair: 705 violations, 706 buffers on 361 nets,
                        365 resized; setup -18.9 ps, TNS -0.06 ns, hold -8.9 ps
                        (slice-18: -15.6 ps, -0.07 ns, -8.9 ps)
   global route  2,518  no overflow; setup -10.3 ps, TNS -0.03 ns, hold -9.9 ps
                        (slice-18: 1,237 s, -26.7 ps, -0.34 ns, -8.5 ps)
   detail route  1,948  17 rounds, 28,534 to 0 violations
   ECO           1,757  setup and hold repair, 45 ps setup margin: 108 cells added, 527
                        resized, 1,630 nets changed; router clean in 10 rounds (13,828 to 0),
                        one DRT-1231 retry (entry_line[309]'s scan enable pin)
                        before: setup -59.9 ps, TNS -1.59 ns, hold -14.3 ps
                        after:  setup +9.6 ps, hold +9.0 ps on the stage's extraction
                        (slice-18: 3,457 s, 185 added, 845 resized, before -99.8 ps)
   final         208    func: setup +9.6 ps, hold +8.2 ps; shift: hold +7.5 ps
   gds, views    9, 42, 37, 31

.. image:: crt_slice_final_19.png

The routed slice of run slice-19 (fillers left out of the picture).

Sign-off
--------

Before the run, the slice's final database was timed at SS on the final stage's parasitics by
a short STA session that counts the pins whose slew exceeds 0.32 ns. It read 101 pins (worst
398.1 ps at ``_33522_/C2``) on slice-18, as sign-off had, and 5 (worst 353.3 ps at
``_35512_/A2``) on slice-19, none at TT. The slew row of the pending list took those figures
(commit 47bb502). Slice-19's stages were then copied into the flow's build folder (slice-18's
kept aside) and the slice was signed off there, lock included:
``signoff run signoff/crt_slice.toml -j 8 --record --out build/signoff/crt_slice`` (whole, 19
minutes):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
                      fail slew/func/SS: 5 pins over; worst _35512_/A2 0.3533 ns (at most 0.32), place8308/A 0.3519 ns
                      fail slew/shift/SS: 5 pins over; worst _35512_/A2 0.3533 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lock, placement, grid, size, structure, design, crossings, equiv, lvs, macros, bench,
         coverage, rtl, parasitics, corners, power, routing, ir, gatesim, drc, mutants,
         exceptions, constrained, sdc, goals
   SIGNOFF OPEN crt_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26716 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5768.9
            wire_length_um=5.149e+05 power_mw=92.033 period_ns=1.111 setup_slack_ns=0.009598
            hold_slack_ns=0.009122 timed_endpoints=29832

The slew misses fall from 101 to 5 at SS and from 2 to none at TT. The five pins left lie on
four nets that the tree stage already held, driven by small cells (``place8309``, a BUFx3, drives
two of them; ``place6894`` and ``place5637`` are BUFx2, ``_24305_`` an INVx1). Their slew on the
tree stage's estimates was not read with the stage's wire values, so whether the repair's
margin missed them there or their routes grew is not known. Setup (+9.6 ps) and hold (+9.1 ps) stay met, and the
cell area grows by 107 um2 (1.9%) for the repair's buffers. Only the slew row stays open.

Own scripts on slice-19's final database: hold buffers 5.66% of the cell area (PASS), SLVT
6.48% (PASS), floorplan check 0 failed, scan shift PASS (14 chains).

================================ ================ ================
Figure                           slice-18         slice-19
================================ ================ ================
Setup inside the slice, SS       +4.8 ps          +9.6 ps
Hold, FF                         +9.6 ps          +9.1 ps
Slew misses, SS / TT             101 / 2          5 / 0
Cell area                        5,661.8 um2      5,768.9 um2
Hold buffers                     5.62%            5.66%
SLVT                             6.22%            6.48%
Global route stage               1,237 s          2,518 s
================================ ================ ================
