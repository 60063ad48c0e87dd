slice-20: the slice on the RTL that reports a drop on each lane
===============================================================

Run slice-20 is the slice on the RTL of commit 1d9e2ae, whose ``err_valid`` has a bit for each
completion lane (``err_lane`` is gone), with the flow of commit 59e33c9 for the slice's stages
(the same as slice-19's). It is ``make -s -f flow/flow.mk flow-crt_slice-abstract`` from
synthesis in an empty build folder on a new machine, on 8 threads, beside order-7, the CI dry
runs and the benches. Its stages took longer than slice-19's on the last machine, the detailed
route most (5,569 s for 11 rounds against 1,948 s for 17); the cause was not looked into.

.. code-block:: text

   stage         s      figures
   placement     573 + 247 (global, then repair)
   clock tree    1,554  slew and capacitance repair: 714 violations, 664 buffers on 346 nets,
                        399 resized; setup -18.5 ps, TNS -0.07 ns, hold +8.5 ps
                        (slice-19: 538 s, -18.9 ps, -0.06 ns, -8.9 ps)
   global route  2,877  no overflow; setup -21.5 ps, TNS -0.23 ns, hold +5.8 ps
                        (slice-19: 2,518 s, -10.3 ps, -0.03 ns, -9.9 ps)
   detail route  5,569  11 rounds, 25,730 to 0 violations (slice-19: 17 rounds, 28,534)
   ECO           4,709  setup and hold repair, 45 ps setup margin: 70 cells added, 555
                        resized, 1,742 nets changed, three nets left as routed after
                        RSZ-0074; router clean in 19 rounds (12,147 to 0, one violation
                        held from round 8 to round 18)
                        before: setup -101.2 ps, TNS -5.17 ns, hold -1.5 ps
                        after:  setup +8.2 ps, hold +8.2 ps on the stage's extraction
                        (slice-19: 1,757 s, before -59.9 ps, after +9.6 ps and +9.0 ps)
   final         479    func: setup +8.2 ps, hold +8.2 ps; shift: hold +8.2 ps
   gds, views    22, 88, 67, 66

.. image:: crt_slice_final_20.png

The routed slice of run slice-20 (fillers left out of the picture).

Sign-off
--------

``signoff run signoff/crt_slice.toml -j 6 --record --out build/signoff/crt_slice`` in the
flow's build folder (whole, 28 minutes, beside the top's first stages), with the slice's slew
row of the pending list still giving slice-19's figures:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
                      fail slew/func/SS: 5 pins over; worst _33063_/A2 0.3306 ns (at most 0.32), revoke[18]$_SDFF_PN0_/SI 0.3259 ns (at most 0.32)
                      fail slew/shift/SS: the same 5 pins
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lock, placement, grid, size, structure, design, crossings, equiv, lvs, macros, bench,
         coverage, rtl, parasitics, corners, power, routing, ir, gatesim, drc, mutants,
         exceptions, constrained, sdc, goals
   SIGNOFF OPEN crt_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=26685 die_area_um2=13392 core_area_um2=12894 cell_area_um2=5764
            wire_length_um=4.9838e+05 power_mw=91.933 period_ns=1.111 setup_slack_ns=0.00816
            hold_slack_ns=0.008193 timed_endpoints=29832

The slew row then took slice-20's figures. Own scripts on slice-20's final database: floorplan
check 0 failed, SLVT 5.92%, hold buffers 5.62% of the cell area, scan shift PASS (14 chains),
four-state simulation PASS (on the RTL).

================================ ================ ================
Figure                           slice-19         slice-20
================================ ================ ================
Setup inside the slice, SS       +9.6 ps          +8.2 ps
Hold, FF                         +9.1 ps          +8.2 ps
Slew misses, SS / TT             5 / 0            5 / 0
Worst slew, SS                   0.353 ns         0.331 ns
Clock port skew, SS              not recorded     32.4 ps
Clock slew, TT                   not recorded     29.8 ps
Static IR drop, VDD / VSS        0.69% / 0.70%    0.69% / 0.70%
Cell area                        5,768.9 um2      5,764.0 um2
Synthesized cells                26,716           26,685
Hold buffers                     5.66%            5.62%
SLVT                             6.48%            5.92%
================================ ================ ================

The top is built on slice-20's and order-7's views as run top-20 (14 threads, commit fce751c).
Its tree stage read setup -165.7 ps, TNS -5.67 ns and hold -11.8 ps on estimates, with 7,623
hold buffers (top-19: -82.2 ps, -11.0 ps, 8,411), and it was in global routing when this record
was written.
