top-12: padded leaves keep 40 ps of early arrival
==================================================

Run top-11 closed port skew (43.4 ps at SS against 55.6 ps) by padding the leaf buffers
whose registers the tree had clocked about 105 ps early, but padded them to their tap's
mean, and the crossbar's grant registers among them lost their early launch into the
slices' crossbar inputs: the top's setup went from -73.6 ps (top-10) to -110.1 ps, worst
path ``g_xbar[0].u_arbiter.grant_q[3]`` to ``u_slice0/xb_data[123]`` (top-11 record).
Commit d6857b5 lets a padded leaf keep 40 ps of its early arrival at SS on placement
estimates (``trunk_leaf_keep_ps``), inside the port skew window. On top-10's tree the
early group stood 120 to 140 ps before the mean on these estimates and about 105 ps at
sign-off, so 40 ps there should be about 30 ps at sign-off.

Run top-12 is ``make -f flow/flow.mk flow-crt_top FLOW_TOP_ONLY=1`` (7 threads, at nice
10 beside top-11's sign-off and slice-11's ECO stage) with the flow of commit d6857b5, in
a worktree build folder that held copies of top-11's stages up to placement (their stamps
up to date) and of slice-10's and order-5's views:

.. code-block:: text

   stage         s      figures
   clock tree    540    leaf round 0: 16 leaves 112 to 115 ps early, 5 pads each; round 1: none;
                        80 leaf pads (top-11: 379 on 142 leaves); taps as in top-11
                        setup -151.24 ps, TNS -4.22 ns, hold -36.30 ps; 7,763 hold buffers
   global route  1,157  no overflow; setup -51.79 ps, hold -15.57 ps (top-11: -38.02 and -29.53 ps)
   detail route  1,869  violations 22,803, 5,736, 4,194, 263, 3, 2, 2, 0 in rounds 0 to 7
   ECO           680    no repair (hook); extraction and the router's check only
   final         183    func: setup -127.7 ps, TNS -5.85 ns, hold -30.2 ps, TNS -0.96 ns
                        shift: hold -60.2 ps, TNS -0.31 ns
   gds           21

On the flow's extraction, against top-10 and top-11:

.. code-block:: text

                    top-10              top-11              top-12
   setup            -122.3 ps, -4.65 ns -147.9 ps, -7.19 ns -127.7 ps, -5.85 ns
   hold             -30.0 ps, -0.68 ns  -38.4 ps, -1.73 ns  -30.2 ps, -0.96 ns
   shift hold       -93.6 ps, -6.37 ns  -53.5 ps, -0.17 ns  -60.2 ps, -0.31 ns

.. image:: crt_top_final_12.png

The routed top of run top-12 (fillers, decaps and taps left out of the picture); the
placement is top-9's, as in top-10 and top-11.

Own scripts on top-12
---------------------

Run in the worktree on slice-10's, order-5's and top-12's sign-off layouts and parasitics,
while top-12's sign-off run went on (the power ratio and the spread IR drop were not run
on top-12; its placement and grid are top-11's):

.. code-block:: text

   flat_timing func SS: setup: worst slack -256.0 ps, total negative -149307.7 ps, 2671 violating endpoints
   flat_timing func SS: hold: worst slack -30.7 ps, total negative -849.0 ps, 87 violating endpoints
   flat_timing func FF: setup: worst slack 82.2 ps
   flat_timing func FF: hold: worst slack -37.2 ps, total negative -1455.2 ps, 152 violating endpoints
   setup across the boundaries at SS: into u_slice0 -125.4, u_slice1 -114.8, u_slice2 -107.6,
       u_slice3 -96.0, u_order -115.1 ps; out of u_slice0 -96.0, u_slice1 -37.6, u_slice2 -64.8,
       u_slice3 -137.9, u_order -77.2 ps
   hold across the boundaries: into u_slice3 -15.7 ps at SS and -37.2 ps at FF, into u_slice2 -13.7 ps at FF
   clock_report: insertion 824.4 / 680.0 / 605.3 ps at SS / TT / FF (limit 595 ps);
       skew 132.2 / 146.7 / 156.4 ps (limit 100 ps); top flip-flops 693.5 to 789.7 ps at SS
   hold_buffer_area: crt_top hold buffers 9.30% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 4.42% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: 18 chains, 1706 bits compared at the scan outputs, 0 wrong: PASS

Against top-11, the boundary setup into the slices went from -137.7 to -177.8 ps back to
-96.0 to -125.4 ps; flat hold is -30.7 ps at SS (top-11: -30.8) and -37.2 ps at FF
(-34.0); skew across the hierarchy rose from 128.6 to 132.2 ps at SS, still below
top-10's 193.6 ps.

Sign-off of top-12
------------------

The whole run, drc included, in the worktree (``signoff run signoff/crt_top.toml -j 7
--record --out build/signoff/crt_top``, with copies of slice-10's and order-5's sign-off
folders, and the pending list of commit 9dd1658, whose rows carry top-11's figures), 65
minutes:

.. code-block:: text

   PASS  size, placement, design, structure, crossings, grid, rtl, equiv, bench, parasitics,
         corners, coverage, macros, power, gatesim, lvs, routing, mutants, exceptions,
         constrained, sdc, drc, goals
   FAIL  clocks       14 of 16 items passed, 3640 s
                      fail slew/func/TT: 60.767 ps (at most 60), g_ingress[2].u_ingress.g_buffer[1].read_barrier_q[6]$_DFF_P_/CLK; 10 of 10066 pins over
                      fail slew/shift/TT: the same
   OPEN  slack        setup/func/SS: -0.10082 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[1]; 192 of 23744 endpoints miss, by 3.94 ns in all
                      output_setup/func/SS: -0.13607 ns, u_slice3/scan_out[13] to scan_out[55]; 30 of 3396
                      output_setup/func/TT: -0.00773 ns, u_slice3/scan_out[6] to scan_out[48]; 1 of 3396
                      hold/func/FF: -0.035569 ns, fab3_snp_valid to u_slice3/fab_snp_valid; 201 of 23738
                      hold/func/SS: -0.036023 ns, rp3_hdr[12] to g_ingress[3].u_ingress.g_buffer[1].write_hdr_q[12]; 115 of 23738
                      hold/func/TT: -0.030402 ns, same path; 79 of 23738
   OPEN  electrical   slew/func/SS: 691 pins over; worst _24339_/Y 0.5334 ns (at most 0.32); 159 at TT, 129 at FF
   OPEN  ir           drop/VDD: 7.1984 % (at most 2); drop/VSS: 6.174 %
   OPEN  levels       crt_slice, crt_order: their reports say OPEN
   SIGNOFF FAIL crt_top (not signed off): 23 passed; failed: clocks; open: ir, slack, electrical, levels

Port skew passes at 49.6 ps (limit 55.6 ps; top-11: 43.4 ps), but the clock slew at TT
fails by 0.8 ps on 10 of 10,066 clock pins, all in the ingress buffers (top-11: 59.6 ps,
passing by 0.4 ps). Against top-11:

.. code-block:: text

                            top-11              top-12
   setup, SS                -110.1 ps (254)     -100.8 ps (192), TNS -5.62 to -3.94 ns
   output setup, SS         -143.8 ps (29)      -136.1 ps (30)
   hold, FF                 -36.7 ps (210)      -35.6 ps (201)
   hold, SS                 -36.5 ps (149)      -36.0 ps (115)
   slew pins over, SS       562                 691 (TT 93 to 159, FF 62 to 129)
   port skew, SS            43.4 ps             49.6 ps
   clock slew, TT           59.6 ps             60.8 ps, fails on 10 pins
   clock skew (figure)      69.9 ps             85.7 ps

The worst setup path is again ``u_slice3``'s error outputs into the APB error log, as in
top-10 (-73.6 ps there): keeping 40 ps of early arrival took the crossbar's grant
registers out of the worst paths, but the route differs from top-10's and that path
lost 27 ps. The clock slew miss lies on the ingress buffers' leaf nets, which this change
did not pad; its cause was not looked into in this session. Top-12 is built in a worktree
and is not the flow build's top; the README and the pending list keep top-11's figures.
