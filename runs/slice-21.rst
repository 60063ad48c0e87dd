slice-21: the slice's flow built again from synthesis
=====================================================

Run slice-21 is the slice on the RTL of commit 1d9e2ae with the flow of slice-20, built from
synthesis in an empty build folder on a new machine (commit 123fa04, 8 threads, beside order-7
built again on 3 threads). Nothing that the slice's stages read has changed since slice-20.
Order-7's rebuild gave order-7's figures to the digit, and its whole sign-off passed again
(setup +5.5 ps, hold +10.3 ps). The slice did not repeat slice-20.

.. code-block:: text

   stage         s      figures
   placement     208 + 92 (global, then repair)
   clock tree    472    slew and capacitance repair: 664 buffers on 346 nets; setup -18.5 ps,
                        TNS -0.07 ns, hold +8.5 ps (the same as slice-20)
   global route  951    no overflow; after the first route setup -38.4 ps, hold -17.1 ps;
                        after repair setup -23.1 ps, TNS -0.18 ns, hold +3.4 ps
                        (slice-20: -21.5 ps, -0.23 ns, +5.8 ps)
   detail route  1,639  17 rounds, 26,209 to 0 violations (slice-20: 11 rounds, 25,730)
   ECO           1,740  setup and hold repair, 45 ps setup margin: 71 cells added, 604
                        resized, 1,888 nets changed, two nets left as routed after RSZ-0074;
                        router clean in 9 rounds (12,211 to 0)
                        before: setup -108.8 ps, TNS -7.51 ns, hold +0.9 ps
                        after:  setup -1.1 ps, hold +9.6 ps on the stage's extraction
                        (slice-20: before -101.2 ps, after +8.2 ps and +8.2 ps)
   final         175    func: setup -1.1 ps, hold +9.6 ps

The stages' reports are the same to the clock tree stage's end, and the global route stage's
first route already differs. That stage ran a second time from synthesis in a study build
folder on the same machine, at the lowest priority beside the top's flow: its clock tree stage
gave the same figures again, its first route read setup -32.0 ps and hold -18.3 ps against
slice-21's -38.4 and -17.1 ps, and the stage ended at setup -28.3 ps, TNS -0.24 ns and hold
-2.1 ps against -23.1 ps, -0.18 ns and +3.4 ps. The two clock tree databases were not the same:
the clock tree stage's mirroring step did not repeat in the session that built the tree, and
the global route stage repeats on one database (record slice-22). So slice-20 signed off at
+8.2 ps and slice-21 at -1.0 ps from the same inputs.

Sign-off
--------

``signoff run signoff/crt_slice.toml -j 3 --record --out build/signoff/crt_slice`` in the
flow's build folder, beside the top's flow:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
                      fail setup/func/SS: -0.001009 ns (at least 0), slice_id[1] to
                           snp_cap_line[32]$_DFF_P_/D; 1 of 14000 endpoints miss
   OPEN  electrical   11 of 13 items passed
                      fail slew/func/SS: 3 pins over; worst _33788_/A 0.3226 ns (at most 0.32),
                           _33851_/A 0.3224 ns
                      fail slew/shift/SS: the same 3 pins
   PASS  lock, placement, grid, size, structure, design, crossings, lvs, macros, equiv,
         coverage, parasitics, corners, routing, power, rtl, bench, ir, drc, gatesim, mutants,
         exceptions, constrained, sdc, goals
   SIGNOFF FAIL crt_slice (not signed off): 26 passed; failed: slack; open: electrical

The setup miss is the snoop line's capture behind the compare with the slice number
(``slice_id``, tied at the top, 10 ps of input delay), through 25 cells. The pending list took a
row for it and slice-21's slew figures, and the whole run was repeated:

.. code-block:: text

   OPEN  slack        35 of 36 items passed (the same miss, under its pending row)
   OPEN  electrical   11 of 13 items passed
   SIGNOFF OPEN crt_slice (not signed off): 26 passed; open: slack, electrical

The top (run top-23) is built on slice-21's views.
