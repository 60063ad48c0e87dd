top-10: the top's global route with the critical nets first, on slice-10's views
================================================================================

Global route study
------------------

Top-9 lost 183 ps of setup slack in its global route (-136.6 ps after the clock tree,
-319.8 ps on the global routes); at the top the stage runs no repair, so the loss is the
route's own. The slice's global route had lost its repaired slack to detours of critical
nets (slice-10 record), and its hook now routes the most critical tenth of the nets first
and keeps long nets on the less resistive layers. The study script of the slice-10
record (``flow/studies/slice_grt_steps.tcl``), which since commit 1b3d2d1 can end after
the first route (``STUDY_ROUTE_ONLY=1``), ran the top's first global route with these
two arguments on a copy of top-9's tree-stage database, at 4 threads, in a study build
folder that links slice-10's and order-5's views:

.. code-block:: text

   make -f flow/flow.mk FLOW_BUILD=STUDY FLOW_THREADS_crt_top=4 flow-crt_top-run \
     FLOW_SCRIPT=flow/studies/slice_grt_steps.tcl STUDY_ROUTE_ONLY=1 \
     STUDY_GRT_ARGS='-critical_nets_percentage 10 -resistance_aware'

.. code-block:: text

                      top-9 (flow)         study
   worst setup slack  -319.78 ps           -44.6 ps (143 endpoints, TNS -1.66 ns)
   total wire         1,811,117 um         1,773,963 um
   route time         9 min 45 s (7 thr.)  18 min 0 s (4 threads, beside other runs)

The study's worst path is an input path, ``rp0_valid`` (500 ps external delay) through
seven gates into ``g_ingress[0].u_ingress.next_seq[6]``; top-9's worst path at sign-off,
``u_slice3/err_valid`` to ``u_apb_regs.errlog_tag[1]``, is no longer the worst. Commit
1b3d2d1 puts the two arguments in the top's global route hook.

Run top-10
----------

Run top-10 is ``make -f flow/flow.mk flow-crt_top FLOW_TOP_ONLY=1`` (7 threads) in the
flow's build folder with the flow of commit 1b3d2d1, on slice-10's and order-5's views
(the slice's views of the flow of commit 0b6f1e4; the slice of this flow is run
slice-11). The stages up to the clock tree were up to date from top-9 (same inputs), so
top-10 starts from top-9's tree-stage database:

.. code-block:: text

   stage        s      figures
   global route 1,375  no overflow; setup -44.58 ps, hold -13.43 ps (top-9: -319.78 and -58.29 ps)
   detail route 2,233  hook: 10 blockages removed, 69 taps put back, 2,037 fill cells placed;
                       violations 22,289, 5,892, 4,379, 236, 24, 4, 4, 0 in rounds 0 to 7
   ECO          713    no repair, no net named (hook); extraction and the router's check only
   final        195    func: setup -122.3 ps, TNS -4.65 ns, hold -30.0 ps (flow's extraction)
                       shift: hold -93.6 ps, TNS -6.37 ns
   gds          21

Against top-9 on the flow's extraction: setup -375.2 to -122.3 ps, TNS -25.95 to -4.65
ns, hold -52.6 to -30.0 ps. The global route and the detailed route ran beside slice-11's
router and the fourth start of signoff-2, so their times are not comparable with
top-9's.

The flow's worst setup paths now all start in ``u_slice3``: its ``scan_out[6]`` (749.2 ps
from the slice's clock pin in the slice's slow view) through four placement buffers to
the top's ``scan_out[48]`` (-122.3 ps, output delay 445 ps), and its error outputs into
``u_apb_regs.errlog_tag`` (-73.6 ps). The hold misses are input paths from the root
ports' pins into the ingress buffers (``rp3_hdr[12]``, -30.0 ps).

.. image:: crt_top_final_10.png

The routed top of run top-10 (fillers, decaps and taps left out of the picture). The
placement is top-9's.

Sign-off of top-10
------------------

Slice-10's and order-5's whole runs were in ``build/signoff`` (both OPEN). The top's whole
run, drc included (``signoff run signoff/crt_top.toml -j 7 --record --out
build/signoff/crt_top``), took 75 minutes beside slice-11's router and the ECO study
below:

.. code-block:: text

   PASS  lock, size, placement, crossings, structure, design, equiv, rtl, grid, bench,
         parasitics, corners, coverage, power, macros, gatesim, lvs, routing, mutants,
         exceptions, constrained, sdc, drc, goals
   PASS  routing      6 of 6 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 4456 s
   OPEN  slack        setup/func/SS: -0.073557 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[5]; 173 of 23744 endpoints miss, by 3.165 ns in all
                      output_setup/func/SS: -0.12404 ns, u_slice3/scan_out[6] to scan_out[48]; 30 of 3396
                      hold/func/FF: -0.032183 ns, rp3_hdr[12] to g_ingress[3].u_ingress.g_buffer[1].write_hdr_q[12]; 124 of 23738 endpoints miss
                      hold/func/SS: -0.037195 ns, same path; 105 of 23738
   OPEN  electrical   slew/func/SS: 646 pins over; worst _24303_/Y 0.5734 ns (at most 0.32); 141 at TT, 114 at FF
   OPEN  clocks       port_skew/func/SS/clk: 0.10933 ns (at most 0.05555); 110 of 6882 port registers over
                      (clock slew passes at every corner)
   OPEN  ir           drop/VDD: 7.1984 % (at most 2); drop/VSS: 6.174 %
   OPEN  levels       crt_slice, crt_order: their reports say OPEN
   SIGNOFF OPEN crt_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

No check fails: the routing check, which found top-9's corner spacing violation, passes
on top-10's own route, and every open item is on the pending list. Against top-9:

.. code-block:: text

                            top-9               top-10
   setup, SS                -375.2 ps (396)     -73.6 ps (173), TNS -23.06 to -3.17 ns
   setup, TT                -175.4 ps (13)      met
   output setup, SS         -283.9 ps (31)      -124.0 ps (30)
   hold, FF                 -53.0 ps (953)      -32.2 ps (124)
   hold, SS                 -63.0 ps (175)      -37.2 ps (105)
   slew pins over, SS       1,166               646
   port skew, SS            121.0 ps (118)      109.3 ps (110)
   clock slew pins over, TT 55                  0
   IR, VDD / VSS            7.20 / 6.17%        7.20 / 6.17% (each partition's power drawn at one point)

The placement and the clock tree are top-9's; the global route alone changed, so these
gains come from routing critical nets first and on the less resistive layers.

Own scripts on top-10
---------------------

Run in the flow's checkout on slice-10's, order-5's and top-10's sign-off layouts and
parasitics:

.. code-block:: text

   flat_timing func SS: setup: worst slack -256.0 ps, total negative -138840.9 ps, 2445 violating endpoints
   flat_timing func SS: hold: worst slack -39.7 ps, total negative -1392.6 ps, 128 violating endpoints
   flat_timing func FF: setup: worst slack 85.1 ps
   flat_timing func FF: hold: worst slack -35.1 ps, total negative -945.0 ps, 81 violating endpoints
   flat_timing shift SS / FF: setup met; hold -39.7 / -35.1 ps
   hold_buffer_area: crt_top hold buffers 9.51% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 4.30% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: 18 chains, 1706 bits compared at the scan outputs, 0 wrong: PASS

The flat worst setup path is inside each slice, slice-10's own miss (``wb_head[1]`` to
``snp_cap_line[5]``, -256.0 ps flat against -260.2 ps at the slice's sign-off), which
run slice-11 addresses. Across the partition boundaries at SS, setup misses from -20.4
ps (out of ``u_slice1``) to -126.6 ps (out of ``u_slice3``), where top-9 missed from
-26.4 to -377.1 ps; hold misses into ``u_slice2`` (-1.9 ps) and ``u_slice3`` (-12.6 ps)
at SS and -15.2 and -35.1 ps at FF.

Clock report on slice-10, order-5 and top-10 (flat extraction, core clock):

.. code-block:: text

   corner    sinks  insertion max  insertion min     skew  (limits 595 ps and 100 ps)
   SS        35862          825.5          631.9    193.6
   TT        35862          679.5          488.5    191.0
   FF        35862          604.0          411.2    192.8

Against top-9's 884.5 ps and 207.7 ps at SS, on the same clock tree: the clock nets'
new routes carry less delay. Spread IR drop (``scripts/ir_spread.py`` on top-10's power
table): 2.83% on VDD and 2.44% on VSS at the slices' south corner pins, as on top-9.

``scripts/power_ratio.py``: standard-cell idle power 4.6% of the workload's (limit 15%),
PASS, as on top-9.

Study: hold repair alone at the top's ECO stage
-----------------------------------------------

The top's hold misses (124 endpoints at FF) are few enough to try the slice's hold-only
ECO hook at the top. The flow's ECO stage ran on top-10's routed database with a study
copy of the flow whose top hook holds ``set eco_repairs {hold}`` (4 threads, output in
a study folder, ``FLOW_ECO_INPUT`` and ``FLOW_ECO_OUTPUT``):

.. code-block:: text

   eco: before setup_wns_ps -122.3 setup_tns_ps -4645.0 hold_wns_ps -30.0 hold_tns_ps -681.9
   [INFO RSZ-0046] Found 621 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 463 hold buffers.
   eco: 565 cells added, 0 resized, 0 removed
   eco: 1116 nets changed, 0 of them still had wires
   router: 2,875 violations after round 0, 205 after round 1
   [ERROR DRT-1231] Pin g_ingress\[0\].u_ingress.g_buffer\[1\].write_data_q\[497\]$_DFF_P_/D does not have access point

The stage's answer to DRT-1231 (the pin's net loses its wires and the router runs
again) could not find the cell, because the database keeps the escapes of the name's
brackets; commit 725aad2 looks the name up as the router prints it first. Started again
with that fix, the stage took the same path to the same error, destroyed the wires of
``net8675`` and started the router again (3,062 violations after its round 0); that
start was stopped, and a third start, whose study copy also writes the database before
routing, ran to the end in 2,800 s:

.. code-block:: text

   router, first start:  2,875, 205, then DRT-1231 in round 2 (same pin)
   eco: DRT-1231 on pin g_ingress\[0\]...write_data_q\[497\]$_DFF_P_/D, net net8675 loses its wires and the router runs again
   router, second start: 3,062, 387, 348, 179, then 177 in each of its 61 further rounds
   eco: 177 routing violations left
   eco: setup -122.3 to -122.3 ps, hold -30.0 to -29.1 ps, 565 cells added, 0 resized, 177 routing violations, 2800 s
   eco: after ... hold_wns_ps -29.1 hold_tns_ps -68.7   (before: -30.0 and -681.9)

Of the 177 violations, 107 are shorts, most on M2; the first ones lie at the root ports'
pins on the south edge, between a port's net and a new hold buffer's net (``rp0_data[275]``
and ``net39827`` at (128.7, 2.0 um)), and one beside the DRT-1231 flip-flop between
``net8620`` and the new buffer ``hold43491``, 1.1 um west of it in the same row. The
flip-flop itself did not move and its D net kept its wires.

So hold repair alone at the top cut the hold TNS by 90% but not the worst miss (-29.1
ps, RSZ-0064: the repair could not meet the margin on the worst paths), and its
buffers at the root ports' pins left shorts that the router did not clear. The hook
stays without repair. The worst hold paths have no logic: ``rp3_hdr[12]`` arrives 428.4
ps after the clock edge at FF (the port's input delay) and reaches the ingress flip-flop
34 ps later, while that flip-flop's clock arrives at 512.1 ps. The same spread of the
port registers' clock arrivals fails the port skew check (109.3 ps against 55.6 ps), so
the reading here, not yet tested, is that balancing the port registers' clock would
serve both checks better than hold buffers at the pins.
