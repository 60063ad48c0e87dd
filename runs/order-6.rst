order-6: the ordering partition's ECO stage with a setup margin, signed off
===========================================================================

.. image:: crt_order_final_6.png

Run order-6 is the ordering partition of the RTL at commit 203a364 with the flow of
commit d8eda4f: the ECO stage's setup repair with a margin of 10 ps (the ordering
partition's ECO hook, ``eco_setup_margin_ps``, commit 2eb862f). It ran in a worktree build
folder that held order-5's stages up to the tree stage, on 3 threads. The global route
stage ran again, since its script had changed for the other levels' hooks since order-5,
and it and the detailed route repeated order-5's figures to the digit (global route:
-40.1 ps and then -7.4 ps of setup; router rounds 0 to 6: 3,178, 704, 527, 18, 4, 4, 0).

Why the margin
--------------

In order-4 and order-5 the setup repair reached +0.1 ps on its placement estimates of the
117 nets that it changed, and once those were routed the stage's extraction read -5.7 ps and
sign-off -2.9 ps on 8 endpoints. The repair times changed nets on placement estimates and
leaves the rest on their extracted parasitics, so its result comes out a few ps short once
routed; 10 ps covers the 5.8 ps seen.

First start: the repair stopped
-------------------------------

With the margin the repair worked on 324 endpoints instead of 98, and met RSZ-0074 on a net
whose global route it could not rebuild. The stage marks such a net dont_touch and starts the
repair again; the second pass then resized a cell on that net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_08130_/Y' and net '_03216_' at grid (29355, 21375): found route to 2 pins, expected 7
   eco: RSZ-0074 on net _03216_, left as routed
   [ERROR ODB-0372] Attempt to disconnect iterm _09290_/C of dont_touch net _03216_
   eco: repair stopped: ODB-0372
   eco: no change, build/flow/crt_order/5_2_route.odb goes on as build/flow/crt_order/5_3_eco.odb

Commit d8eda4f marks the net's cells dont_touch as well. The second start ran the stage
again on the same routed database:

.. code-block:: text

   eco: before setup_wns_ps -18.1 setup_tns_ps -654.4 hold_wns_ps 10.3 hold_tns_ps 0.0
   eco: RSZ-0074 on net _03216_, left as routed with its 8 cells
   eco: 2 cells added, 158 resized, 0 removed
   eco: 466 nets changed, 0 of them still had wires
   eco: after setup_wns_ps 4.0 setup_tns_ps 0.0 hold_wns_ps 9.7 hold_tns_ps 0.0
   eco: setup -18.1 to 4.0 ps, hold 10.3 to 9.7 ps, 2 cells added, 158 resized, 0 routing violations, 286 s

Sign-off
--------

The worktree's stages were copied into the flow's build folder, where the make found every
stage of the ordering partition up to date at commit d8eda4f, and the pending row of the
ordering partition's setup was removed. ``signoff run signoff/crt_order.toml -j 3 --record``
(whole, 8 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack, clocks, electrical, drc, lvs, routing, ir, placement, grid, macros, power,
         gatesim, mutants, coverage, bench, equiv, rtl, sdc, constrained, exceptions,
         crossings, corners, parasitics, design, size, structure
   SIGNOFF PASS crt_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   figures: synth_cells=6345 die_area_um2=4033.4 core_area_um2=3763.4 cell_area_um2=980.72
            wire_length_um=51139 power_mw=32.894 period_ns=1.111 setup_slack_ns=0.006632
            hold_slack_ns=0.007888 timed_endpoints=3460

A first sign-off run in the worktree, whose checkout has no lock beside it, found the
slack check failing only on the pending row that no longer covered a miss.

================================ ================ ===============================
Figure                           order-5          order-6
================================ ================ ===============================
Setup, SS                        -2.9 ps          +6.6 ps
Hold, FF                         +8.5 ps          +7.9 ps
Clock skew                       20.6 ps          20.6 ps
Clock slew, TT                   17.1 ps          17.1 ps
Static IR drop                   0.66%            0.66%
Cell area                        980 um2          980.7 um2
Hold buffers                     2.07% of cells   2.08% (``scripts/hold_buffer_area.py``)
SLVT share                       5.73%            7.25% (``scripts/slvt_share.py``)
Floorplan and scan               0 failed         0 failed (``scripts/check_floorplan.py``)
Scan shift                       pass             pass, 4 chains (``scripts/scan_shift_sim.py``)
================================ ================ ===============================

The ordering partition is the first level signed off. No top is built on its views yet.
