top-9: the top on slice-10's views, its sign-off, and the ECO for its one routing violation
===========================================================================================

Run top-9 is ``make -f flow/flow.mk flow-crt_top`` (7 threads) in the flow's build
folder, with the flow of commit e5ae6d4 (whose flow files are those of commit 0b6f1e4):
the slice's hold-only ECO stage, final stage and views (run slice-10), then the top
from its floorplan to GDS on slice-10's and order-5's views.

.. code-block:: text

   stage        s      figures
   grid         168
   gpl, place   285    setup -89.3 ps after repair, ideal clocks (top-8: -87.4 ps)
   clock tree   647    7,954 hold buffers; setup -136.6 ps, hold -29.0 ps
   global route 555    no overflow; setup -319.8 ps, hold -58.3 ps (top-8: -257.7 and -46.3 ps)
   detail route 2,399  hook: 10 blockages removed, 69 taps put back, 2,037 fill cells placed;
                       violations 20,519, 4,464, 3,283, 199, 14, 0 in rounds 0 to 5
   ECO          1      left out (hook)
   final        188    func: setup -375.2 ps, TNS -25.95 ns, hold -52.6 ps (flow's extraction)
                       shift: hold -113.1 ps, TNS -6.15 ns
   gds          22

The top routed clean in six rounds (top-8: eight). Setup on the global routes read 62 ps
worse than top-8's, which was built on slice-8's views; the slices' views differ only by
the ECO's 221 hold buffers, and global routing does not repeat at the top even on the same
views (top-8a against top-8), so the part of the difference that the views cause was not
separated.

.. image:: crt_top_final_9.png

The routed top of run top-9 (fillers, decaps and taps left out of the picture).

Sign-off of top-9
-----------------

Slice-10 and order-5 had been signed off whole into ``build/signoff`` (both OPEN). The
top's whole run, drc included (``signoff run signoff/crt_top.toml -j 7 --record --out
build/signoff/crt_top``), took 93 minutes:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2906 s
                      rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _02541_ and net7799 at 349.011 69.183 um
   PASS  drc          3 of 3 items passed, 5520 s
   PASS  lvs          7 of 7 items passed, 1247 s
   PASS  placement, size, design, structure, crossings, equiv, grid, rtl, bench, parasitics,
         corners, coverage, macros, gatesim, power, mutants, exceptions, constrained, sdc, goals
   OPEN  slack        setup/func/SS: -0.37522 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[1]; 396 of 23744 endpoints miss, by 23.06 ns in all
                      output_setup/func/SS: -0.2839 ns, u_slice3/scan_out[6] to scan_out[48]; 31 of 3396
                      hold/func/FF: -0.052968 ns, rp0_data[77] to g_ingress[0].u_ingress.g_buffer[1].write_data_q[77]; 953 of 23738 endpoints miss
                      hold/func/SS: -0.063031 ns, rp0_data[45] to g_ingress[0].u_ingress.g_buffer[1].write_data_q[45]; 175 of 23738
   OPEN  electrical   slew/func/SS: 1166 pins over; worst _24303_/Y 0.5743 ns (at most 0.32); 166 at TT, 103 at FF
   OPEN  clocks       port_skew/func/SS/clk: 0.12099 ns (at most 0.05555); 118 of 6882 port registers over
                      slew/func/TT: 142.5 ps (at most 60), g_ingress[3].u_ingress.g_buffer[0].read_slice_q[1]/CLK; 55 of 10066 pins over
   OPEN  ir           drop/VDD: 7.1984 % (at most 2), 50.4 mV at u_slice3 (560.952, 167.217)
                      drop/VSS: 6.174 % (at most 2), 43.2 mV at u_slice2 (420.984, 166.833)
   OPEN  levels       crt_slice, crt_order: their reports say OPEN
   SIGNOFF FAIL crt_top (not signed off): 23 passed; failed: routing; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The drc check passed on the top's full GDS with both partitions merged in, for the first
time since top-5. The only failure is one corner spacing violation on M3 that the
detailed router had not reported. Against top-8: setup -329.2 to -375.2 ps, hold at FF
-53.6 to -53.0 ps on 953 endpoints instead of 1,444, port skew 128.7 to 121.0 ps, clock
slew 143.9 to 142.5 ps on 55 pins instead of 38; the drop is unchanged.

The project's scripts on top-9 and its partitions' sign-off runs (``ir_spread.py`` on a
copy of top-9's final database kept before the ECO below):

.. code-block:: text

   flat_timing func SS: setup: worst slack -377.1 ps, total negative -197775.2 ps, 2902 violating endpoints
   flat_timing func SS: hold: worst slack -81.3 ps, total negative -8891.8 ps, 399 violating endpoints
   flat_timing func FF: hold: worst slack -60.5 ps, total negative -14471.8 ps, 1323 violating endpoints
   flat_timing func SS: setup across the outputs of u_slice3: worst slack -377.1 ps; inputs of u_slice3: -250.2 ps
   flat_timing func FF: hold across the inputs of u_slice3: -60.5 ps; inputs of u_slice2: -24.8 ps; outputs of u_slice0: -4.9 ps
   clock_report SS: insertion max 884.5 ps, min 676.8 ps, skew 207.7 ps (limits 595 ps and 100 ps)
   clock_report TT: 740.4 ps, skew 205.2 ps; FF: 666.0 ps, skew 209.1 ps
   ir_spread VDD worst 19.81 mV (2.83%) at ir_sink_u_slice2_VDD_227 (359.168, 118.617); centres 0.70 to 1.06%
   ir_spread VSS worst 17.09 mV (2.44%) at ir_sink_u_slice3_VSS_18 (617.168, 118.233)
   power_ratio: standard-cell idle power is 4.6% of the workload's, limit 15%: PASS
   hold_buffer_area: crt_top hold buffers 9.51% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 4.30% against 28%: PASS
   check_floorplan: crt_top: 0 failed (channels 10.80 um)
   scan_shift_sim: 18 chains: PASS

The ECO for the routing violation (top-9b)
------------------------------------------

Commit 7559db5 lets a level's ECO hook name nets that lose their wires once the
incremental global route is closed, and the top's hook names the two nets of the
violation, with no timing repair. The top's stage stamp of its global route was lost
when a make of the top was stopped (the change to the global route stage in commit
03b7070 had made that stage run again), so the ECO, final and GDS stages ran through the
flow's run target on top-9's routed database:

.. code-block:: text

   make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/eco.tcl
   make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/final.tcl
   make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/gds.sh \
     OPENROAD="env FLOW_PARTITION_GDS='build/flow/crt_slice/6_final.gds build/flow/crt_order/6_final.gds' sh"

.. code-block:: text

   eco: repairs
   eco: 0 cells added, 0 resized, 0 removed
   eco: net _02541_ loses its wires, and the router connects it again
   eco: net net7799 loses its wires, and the router connects it again
   router rounds 0 to 2: 32, 8, 0
   eco: setup -375.2 to -375.2 ps, hold -52.6 to -52.6 ps, 0 cells added, 0 resized, 0 routing violations, 1548 s

The five checks that the rerouting can change ran on top-9b (``signoff run
signoff/crt_top.toml -j 4 --only lock,placement,routing,lvs,drc --out
build/signoff-runs/top-9b``, 88 minutes, beside other runs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  routing      6 of 6 items passed, 755 s
   PASS  lvs          7 of 7 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 5236 s
   SIGNOFF PARTIAL crt_top (not signed off): 5 passed; not run: design, bench, coverage, ...

The corner spacing violation is gone, and no check of the five fails. The other checks
did not run on top-9b; its netlist is top-9's and the flow's extraction reads the same
slack to the 0.1 ps, but its sign-off figures are top-9's run, not a run of its own.
