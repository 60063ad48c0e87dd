slice-8: the ECO stage on slice-7's routed database, and the slice without it
==============================================================================

Run slice-8 is slice-7's build (same folder, same stages up to detailed routing,
8 threads) from the ECO stage on. Slice-7's ECO router, which rerouted only the
1,334 nets that the repair changed, was at 4,712 violations after twelve rounds
when that session ended (slice-7 record).

The ECO stage with every net rerouted
-------------------------------------

Commit edb9f95 let a level's hook choose the stage's repairs and which nets lose
their wires, and the slice's hook chose every signal net, so that the router would
route the repaired slice again on its global guides, as the detailed route stage
had routed the slice before repair (35,604 violations after round 0, 2,565 after
round 3, none after round 28).

The first start destroyed every wire before the incremental global route was
closed. That route then worked on one thread for over 17 minutes without an end,
and the run was stopped; the stage now closes the incremental route on the changed
nets first and destroys the other wires after it. The second start repeated
slice-7's repair to the digit and then routed the whole slice:

.. code-block:: text

   eco: before setup_wns_ps -260.5 setup_tns_ps -18684.6 hold_wns_ps -54.8 hold_tns_ps -336.1
   eco: repairs design setup hold
   eco: 336 cells added, 204 resized, 0 removed
   eco: 1334 nets changed, 998 of them still had wires
   eco: wires destroyed on 40225 more nets, which the router routes again on their guides

   router round        0       1       2       3      4      5
   violations     49,281  24,847  23,421  10,961  8,846  7,838
   minutes           8.9     9.3     7.7     8.3    6.8    5.9

   round 5    M1     M2   V2     M3   V3     M4   V4     M5  V5   M6
   CutSpcTbl   0      0    0      0  255      0  177      0  30    0
   EOL         0    301    0    235    0    157    0     48   0   18
   Spacing     6    229    0    367    0    116    0     41   0   18
   Short       0  1,138   81    589   16    514   15    125   9   28
   eolKeepOut  0  1,131    0    790    0    980    0    288   0   81

The router fell no faster than slice-7's (10,133 and 8,838 after rounds 3 and 4
there), and the run was stopped after round 5. So rerouting only the changed nets
was not what held the ECO router back: the repaired slice itself routes much worse
than the slice before repair, from the same guides. Where its violations lie was
not found, because the router writes its report only at its end.

The slice without its ECO stage
-------------------------------

The slice's ECO hook now hands the routed database on unchanged (commit a412906),
as the top's does, and the final stage, the GDS and the three views (one corner a
session) ran on it (141 s, 11 s, 36 to 41 s). The flow's own timing of the final
slice is slice-7's before repair:

.. code-block:: text

   func setup_wns_ps -260.5 setup_tns_ps -18684.6 hold_wns_ps -54.8 hold_tns_ps -336.1
   shift setup_wns_ps 4681.1 setup_tns_ps 0.0 hold_wns_ps 9.1 hold_tns_ps 0.0

The whole sign-off run (``signoff run signoff/crt_slice.toml -j 3 --record --out
build/signoff/crt_slice``, 29 minutes) first failed on hold, which had no pending
row; with the rows of the new figures it gave:

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.054789 ns, entry_port[41]$_DFF_P_/QN to entry_port[4]$_DFF_P_/SI; 37 of 14000 endpoints miss
                 setup/func/SS: -0.26053 ns, wb_head[1]$_DFF_P_/QN to snp_cap_line[5]$_DFF_P_/D; 352 of 14000 endpoints miss
                 output_setup/func/SS: -0.042291 ns, revoke[2]; 27 of 916 endpoints miss
   OPEN  electrical  slew/func/SS: 257 pins over; worst _28771_/D 0.8249 ns (at most 0.32)
   OPEN  clocks      slew/func/TT: 250.9 ps (at most 60), g_entry[2].resv_q$_DFF_P_/CLK; 23 of 6252 pins over
   PASS  drc, lvs, routing, ir, placement, grid, macros, gatesim, mutants, coverage, bench, equiv, sdc, ...
   SIGNOFF OPEN crt_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every hold miss is into an entry register's scan input. The project's own scripts
on the final database: utilization after the scan swap 52.9%, SLVT 3.80%, hold
buffers 9.75% of the cell area, and the scan shift passes on all 14 chains.

.. image:: crt_slice_final_8.png

The routed slice of run slice-8 (slice-7's routed database): the mask and payload
register files at the west end, the eight data register files across the middle.

Study: the ECO stage with hold repair only
------------------------------------------

To see whether a smaller repair routes again, ``flow/eco.tcl`` ran with a hook that
sets only hold repair (``eco_repairs {hold}``) on a copy of slice-7's routed
database (6 threads, a build folder of its own):

.. code-block:: text

   eco: before setup_wns_ps -260.5 setup_tns_ps -18684.6 hold_wns_ps -54.8 hold_tns_ps -336.1
   eco: repairs hold
   [INFO RSZ-0032] Inserted 221 hold buffers.
   eco: 222 cells added, 0 resized, 0 removed
   eco: 426 nets changed, 0 of them still had wires
   router rounds 0 to 11: 6,167, 1,484, 984, 364, 140, 59, 9, 8, 8, 1, 1, 0
   eco: after setup_wns_ps -260.2 setup_tns_ps -19353.4 hold_wns_ps 4.3 hold_tns_ps 0.0
   eco: setup -260.5 to -260.2 ps, hold -54.8 to 4.3 ps, 222 cells added, 0 resized, 0 routing violations, 1411 s

So the slew and setup repairs (83 buffers, 204 resized cells, 29 of them upsized,
and 12 pin swaps) are what the repaired slice did not route with; hold repair alone
routes clean in 24 minutes. The slice's ECO hook was changed to hold repair only
after this study, and run slice-9 is that hook at the flow's 8 threads.

Run slice-9: the hold-only ECO hook at the flow's 8 threads
------------------------------------------------------------

With the hook of commit 0b6f1e4, ``flow/eco.tcl``, ``flow/final.tcl``, the GDS and
the three views ran at 8 threads on a copy of slice-7's routed database, in a build
folder of their own. The ECO stage repeated the study's lines and router rounds to
the digit (1,075 s against 1,411 s on 6 threads):

.. code-block:: text

   eco: setup -260.5 to -260.2 ps, hold -54.8 to 4.3 ps, 222 cells added, 0 resized, 0 routing violations, 1075 s

Its whole sign-off run (from a copy of the slice's configuration that names this
build folder, ``-j 3``, not recorded) closed hold at every corner and otherwise
read as slice-8's:

.. code-block:: text

   FAIL  slack   pending/hold/*: nothing fails under the pending row crt_slice:slack:hold/*: remove the row
                 setup/func/SS: -0.26021 ns, wb_head[1]$_DFF_P_/QN to snp_cap_line[5]$_DFF_P_/D; 355 of 14000 endpoints miss
                 output_setup/func/SS: -0.040499 ns, revoke[2]; 26 of 916 endpoints miss
   OPEN  electrical  slew/func/SS: 268 pins over; worst _28771_/D 0.8124 ns
   OPEN  clocks      slew/func/TT: 251.06 ps (at most 60); 23 of 6252 pins over
   FAIL  record  hold_slack_ns: 0.004303, recorded as -0.054789 (within 0.0222)
   PASS  drc, lvs, routing, ir, placement, gatesim, mutants, ...
   SIGNOFF FAIL crt_slice (not signed off): 25 passed; failed: slack, record; open: clocks, electrical

Both failures say only that this is not the recorded slice-8: the hold row has
nothing left under it, and hold differs from slice-8's recorded figure. The
pending list and ``runs/signoff.csv`` stay slice-8's, because top-8 is built on
slice-8; a top on slice-9's views has not been built.
