slice-22: the placement and clock tree stages made to repeat
=============================================================

Run slice-22 is the slice on the RTL of commit 1d9e2ae with the flow of commit a77028e, built
from placement (8 threads) in ``make signoff`` from a clean checkout of that commit (record
signoff-3), beside order-8, the ordering partition built the same way (3 threads). Against
slice-21's flow, the placement and clock tree stages run ``optimize_mirroring``, the placement
check and the stage's reports in a second session (``flow/mirror.tcl``) on the database that
the stage's first session wrote.

Why slice-21 did not repeat slice-20
------------------------------------

Slice-21 and a second build of it in a study folder agreed in every report to the end of the
clock tree stage and differed from the global route on (record slice-21). Their placement
databases were the same to the byte; their clock tree databases were not. Written out as DEF,
the two differed in the orientation of clock delay buffers stacked in columns (``delaybuf_39``
to ``delaybuf_41`` and ``delaybuf_57`` to ``delaybuf_60``), and in nothing else.

The clock tree stage of commit 96b609d, run twice by hand from slice-21's placement database
(8 threads each, the same settings), gave two databases again: every line of the two logs
matched but one, ``optimize_mirroring``'s count (16,359 and 16,358 cells mirrored), and the
DEFs differed in the same orientations. The same step on a database read from disk in a fresh
session, run three times on 1 thread and three times on 8, gave six identical DEFs. The global
route stage of commit 96b609d, run twice from one clock tree database, gave identical DEFs and
logs (run times aside). The step's choices thus depend on the session that ran before it,
which had built, repaired and legalized the tree; the step was not traced further, since the
flow's OpenROAD has no source in the machine's install.

Commit a77028e moves the step into a session of its own at both stages where the flow runs it.

The repeat check
----------------

``flow/studies/repeat_stage.sh LEVEL STAGE STUDY_DIR`` (commit a77028e) runs one stage twice,
side by side in a study folder, from a copy of the same input database, with the command that
the flow's make target gives and the level's pinned thread count, and compares the two DEFs and
logs line by line (paths and run times taken out).

Before the mend, from a worktree of commit 96b609d with the script added, on slice-21's
placement database:

.. code-block:: text

   repeat_stage: crt_slice cts: the two runs' log differs (2 lines):
   < [INFO DPL-0020] Mirrored 16357 instances
   > [INFO DPL-0020] Mirrored 16359 instances
   repeat_stage: crt_slice cts: the two runs' database differs (12 lines):
     orientations of _26794_, cap_data[490]$_DFF_P_, delaybuf_3_clk, delaybuf_39_clk,
     delaybuf_40_clk, delaybuf_41_clk
   repeat_stage: crt_slice cts: DIFFERS

After the mend, at commit a77028e, each stage from the database that slice-22's and order-8's
own builds in ``make signoff`` had written before it:

.. code-block:: text

   crt_slice place   REPEATS (127,537 DEF lines, 247 log lines; 13,111 cells mirrored)
   crt_slice cts     REPEATS (137,191 DEF lines, 5,477 log lines; 16,358 cells mirrored)
   crt_slice grt     REPEATS (173,878 DEF lines, 314 log lines)
   crt_slice route   REPEATS (1,442,864 DEF lines, 1,077 log lines)
   crt_order place   REPEATS (33,387 DEF lines, 242 log lines)
   crt_order cts     REPEATS (34,159 DEF lines, 500 log lines)
   crt_order grt     REPEATS (43,572 DEF lines, 520 log lines)
   crt_order route   REPEATS (229,454 DEF lines, 686 log lines)
   crt_order eco     REPEATS (229,809 DEF lines, 659 log lines)

The ordering partition's ECO stage first read DIFFERS on one log line, the stage's own summary
with its run time (559 s against 552 s), with the same DEF; the script's filter then took out
run times given in seconds (commit of this record), and the second check above repeated.
Slice-22's own placement, clock tree and global route databases, from ``make signoff``, are the
same as the two study runs of each stage (as DEF). Each check ran at the lowest priority beside
the flow's own stages.

The slice's ECO stage and the top's stages were not run twice; the top's placement and clock
tree stages run the same two-session step.

Stages
------

.. code-block:: text

   stage         s      figures
   placement     125    13,111 cells mirrored; setup +2.8 ps (ideal clocks)
   clock tree    520    664 buffers on 346 nets in the slew and capacitance repair, 16,358 cells
                        mirrored; setup -13.1 ps, TNS -0.03 ns, hold +8.5 ps, on the stage's
                        estimates in the mirroring session
   global route  1,091  no overflow; after the first route setup -29.7 ps, hold -18.8 ps; after
                        repair setup -22.4 ps, TNS -0.10 ns, hold -8.9 ps
                        (slice-21: -23.1 ps, -0.18 ns, +3.4 ps; slice-20: -21.5 ps, -0.23 ns, +5.8 ps)
   detail route  2,055  13 rounds, 25,628 to 0 violations
   ECO           2,428  setup and hold repair, 45 ps setup margin: 96 cells added, 575 resized,
                        1,810 nets changed, three nets left as routed after RSZ-0074; router
                        clean in 9 rounds (12,662 to 0)
                        before: setup -107.2 ps, TNS -5.07 ns, hold -12.4 ps
                        after:  setup +15.7 ps, hold +9.0 ps on the stage's extraction
                        (slice-21: -1.1 ps and +9.6 ps; slice-20: +8.2 ps and +8.2 ps)
   final         259    func: setup +15.7 ps, hold +9.0 ps

.. image:: crt_slice_final_22.png

The routed slice of run slice-22 (fillers left out of the picture).

Order-8, the ordering partition on the same flow (3 threads), mirrored 2,757 cells at
placement and 2,919 at the clock tree stage, and its final stage read setup +5.0 ps and hold
+10.3 ps. Its sign-off figures are order-7's to the digit.

Sign-off
--------

In ``make signoff`` (record signoff-3), ``signoff run signoff/crt_slice.toml -j 3 --record --out
build/signoff/crt_slice`` beside the top's flow:

.. code-block:: text

   PASS  slack        36 of 36 items passed
                      setup/func/SS +15.7 ps, prm_cap_slice[1] to fab_srsp_wb_count[4];
                      output_setup/func/SS +41.6 ps; hold/func/FF +9.0 ps,
                      fab_dat_data[502] to entry_line[623]/SI; hold/func/SS +25.4 ps
   OPEN  electrical   11 of 13 items passed
                      fail slew/func/SS: 4 pins over; worst _35969_/B 0.3386 ns (at most 0.32),
                           place8790/A 0.3373 ns; at TT 0.3161 ns and at FF 0.3092 ns on the
                           same pin; slew/shift/SS the same 4 pins
   PASS  placement, grid, size, structure, design, macros, equiv, lvs, power, parasitics,
         corners, crossings, rtl, ir (0.69% VDD, 0.70% VSS), routing, bench, coverage, drc,
         gatesim, mutants, exceptions, clocks, constrained, sdc, goals
   N/A   lock (the clean checkout had no lock folder beside it; see record signoff-3)
   SIGNOFF OPEN crt_slice (not signed off): 26 passed; open: electrical

   figures: cell_area_um2=5766.5 wire_length_um=4.9824e+05 power_mw=91.905
            setup_slack_ns=0.015728 hold_slack_ns=0.009009

The setup row of slice-21 is out of the pending list (commit a77028e), and setup is met at
every corner. The slew row names 3 pins from slice-21; slice-22 has 4 (under the same row, the
item stays open), and the row took slice-22's figures after the run.

``signoff run signoff/crt_order.toml -j 3 --record --out build/signoff/crt_order``, beside it:
SIGNOFF PASS crt_order, 26 passed (lock N/A as above), setup +5.5 ps, hold +10.3 ps.
