slice-16: the slice's ECO stage with a setup margin
===================================================

Run slice-16 is slice-15 (RTL of commit 203a364, leaf split of commit 2e52143) with the ECO
hook of commit e768d84, whose setup repair keeps a margin of 25 ps (``eco_setup_margin_ps``),
judged first in the slice ECO study of the top-17 record. It is
``make -f flow/flow.mk flow-crt_slice-abstract`` on 8 threads at commit 59374a1 in a worktree
build folder that took slice-15's stages: every stage up to the detailed route was up to date,
and the ECO stage, the final stage, the GDS and the three timing views ran again.

.. code-block:: text

   stage         s      figures
   ECO           2,484  setup and hold repair, 25 ps setup margin: 129 cells added, 552
                        resized, 1,853 nets changed; router clean in 13 rounds (14,531 to 0)
                        before: setup -99.8 ps, TNS -8.18 ns, hold -17.6 ps
                        after:  setup +6.9 ps, hold +9.5 ps on the stage's extraction
   final         124    func: setup +6.9 ps, hold +9.5 ps; shift: hold +6.3 ps
   gds           9
   views         36, 42, 41 (slow, typical, fast, one session each)

The study of the top-17 record gave the same figures to the digit on 6 threads.

.. image:: crt_slice_final_16.png

The routed slice of run slice-16 (fillers left out of the picture).

Sign-off
--------

Slice-16's stages were copied into the flow's build folder (slice-15's kept aside) and the
slice was signed off there, lock included:
``signoff run signoff/crt_slice.toml -j 8 --record --out build/signoff/crt_slice`` (whole, 13
minutes), with a pending list from which the setup and output setup rows had been taken out:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
                      fail output_setup/func/SS: -0.010953 ns (at least 0), revoke[28]$_SDFF_PN0_/QN to revoke[28]; 17 of 916 endpoints miss, by 0.112 ns in all
                      setup/func/SS: 0.006891 ns, wb_head[3]$_DFF_P_/QN to snp_cap_line[22]$_DFF_P_/D
                      hold/func/FF: 0.006595 ns, xb_valid to cap_valid$_SDFF_PN0_/D
   OPEN  electrical   slew/func/SS: 107 pins over; worst _33522_/C2 0.3969 ns (at most 0.32); 2 at TT (place8180/A 0.3318 ns); none at FF
   PASS  clocks       10 of 10 items passed (slew at TT 35.9 ps)
   PASS  lock, drc, lvs, routing, ir, power, gatesim, mutants, coverage, bench, equiv, rtl, ...
   SIGNOFF FAIL crt_slice (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26716 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5656.6
            wire_length_um=5.1027e+05 power_mw=91.813 period_ns=1.111 setup_slack_ns=-0.010953
            hold_slack_ns=0.006595 timed_endpoints=29832

Setup inside the slice is met (+6.9 ps at SS; slice-15: -16.5 ps on 9 endpoints), and that row
is gone. The revoke outputs still miss, by 11.0 ps on 17 of 916 (slice-15: -20.9 ps on 19):
the stage's own constraints read +25.3 ps on them, so sign-off's output budget is tighter than
the flow's by about 36 ps there; the cause was not traced. The output setup row came back with
slice-16's figure, and the slack and electrical checks run again on that list
(``--only slack,electrical -j 4 --out build/signoff-only/crt_slice_slack``) read OPEN on both
(SIGNOFF PARTIAL). No whole run has read that list.

Own scripts on slice-16's final database: hold buffers 5.55% of the cell area (PASS), SLVT
5.51% (PASS), floorplan check 0 failed, scan shift PASS (14 chains). The top is still built on
slice-15's views (run top-17); a top on slice-16's views needs every top stage from the
floorplan on.
