order-7: the ordering partition rebuilt on a new machine, signed off
====================================================================

.. image:: crt_order_final_7.png

Run order-7 is the ordering partition of the RTL at commit 1d9e2ae (the ordering partition's
RTL is the same as at commit 203a364) with the flow of commit 72cc10d, built from synthesis on
3 threads in an empty build folder on a new machine. The flow's scripts have changed for the
other levels since order-6 (commit d8eda4f), among them the ECO and final stages' second
reading of the constraints once the parasitics are loaded (commit 951cd13), so every stage ran
again and the figures are not order-6's.

First start: the ECO stage stopped
----------------------------------

The ECO stage's repairs changed 489 nets, and the incremental global route of those nets
stopped on congestion:

.. code-block:: text

   eco: before setup_wns_ps -15.9 setup_tns_ps -457.9 hold_wns_ps 8.0 hold_tns_ps 0.0
   eco: 9 cells added, 161 resized, 0 removed
   eco: 489 nets changed, 0 of them still had wires
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   stage 5_3_eco: failed after 154 s (exit 1)

The slice's and the top's ECO hooks already let that route finish with congestion, which the
detailed router then clears (slice-15 and top-19 records). Commit 72cc10d does the same in
the ordering partition's hook (``eco_grt_incremental_args``), and the second start ran the
stage again on the same routed database:

.. code-block:: text

   eco: setup -15.9 to 4.9 ps, hold 8.0 to 10.3 ps, 9 cells added, 161 resized, 0 routing violations, 782 s

The router took the ECO's changes from 1,707 violations to none in five rounds.

Stages
------

.. code-block:: text

   stage         s      figures
   clock tree    198
   global route  430
   detail route  1,412
   ECO           784    as above
   final         150    func: setup +5.0 ps, hold +10.3 ps; shift: hold +26.8 ps
   gds, views    14, 136, 126, 119

Sign-off
--------

``signoff run signoff/crt_order.toml -j 4 --record --out build/signoff/crt_order`` (whole,
16 minutes):

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, equiv, crossings, lvs, parasitics,
         electrical, slack, corners, rtl, routing, macros, bench, power, ir, coverage,
         exceptions, clocks, constrained, sdc, gatesim, mutants, drc
   SIGNOFF PASS crt_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   figures: synth_cells=6345 die_area_um2=4033.4 core_area_um2=3763.4 cell_area_um2=981
            wire_length_um=51169 power_mw=32.894 period_ns=1.111 setup_slack_ns=0.005461
            hold_slack_ns=0.010251 timed_endpoints=3460 exceptions=2 excepted_endpoints=0

   slack setup/func/SS pass 0.005461 ns, revoke[45] to ready[25]$_SDFF_PP0_/D
   slack hold/func/FF  pass 0.010251 ns, prm_slice[3]$_SDFFE_PP0P_/QN to g_port[0].u_queue.reset$_DFF_P_/SI
   ir drop/VDD pass 0.46871 %, drop/VSS pass 0.65843 %

Own scripts on order-7's final database: floorplan check 0 failed, SLVT 7.36%, hold buffers
2.13% of the cell area, scan shift PASS (4 chains), four-state simulation PASS.

================================ ================ ===============================
Figure                           order-6          order-7
================================ ================ ===============================
Setup, SS                        +6.6 ps          +5.5 ps
Hold, FF                         +7.9 ps          +10.3 ps
Clock skew                       20.6 ps          20.6 ps
Clock slew, TT                   17.1 ps          17.1 ps
Static IR drop, VSS              0.66%            0.66%
Cell area                        980.7 um2        981.0 um2
Hold buffers                     2.08%            2.13%
SLVT                             7.25%            7.36%
================================ ================ ===============================
