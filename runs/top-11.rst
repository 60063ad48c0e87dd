top-11: the top's free registers padded to the gated ones' clock arrival
=========================================================================

Where the port skew miss comes from
-----------------------------------

Top-10's sign-off failed port skew at every corner (109.3 ps at SS against 55.6 ps, 110 of
6,882 port registers). The clock arrivals that sign-off lists for the top's registers at
SS (``timing/func/SS/sta.tsv`` of the top-10 run), grouped by name:

.. code-block:: text

   registers                                     count  min     mean    max (ns)
   g_ingress[].u_ingress.g_buffer[] (gated)      6,864  0.670   0.703   0.746
   g_ingress[].u_ingress.out_data[]              2,048  0.688   0.704   0.723
   u_apb_regs                                    158    0.695   0.698   0.700
   g_xbar[]                                      68     0.592   0.595   0.598
   g_ingress[].u_ingress.next_seq[]              28     0.592   0.594   0.595
   g_ingress[].u_ingress.older[]                 48     0.594   0.596   0.597
   g_ingress[].port_reservation[]                16     0.593   0.595   0.598
   read_met, read_valid, ready_q, write_valid    32     0.594   0.596   0.597

The 192 registers below 0.62 ns are the free (ungated) control registers of the ingress
and crossbar logic. All hang on 16 leaf buffers of the second register tap's tree
(``clknet_4_*__leaf_clk_regs_1_regs``), which the tree builder balanced against the gated
branches about 105 ps short (``signoff help closing``, section "Clock gates, trunks and
fences": the tree builder balances gated against free branches coarsely). The worst register of the check,
``g_ingress[2].u_ingress.next_seq[4]``, is one of them.

Tree study
----------

Commit 4f01ffe adds ``trunk_leaf_pads`` to the top's clock tree hook, between the
register taps and the tap balance: each leaf buffer whose registers' mean arrival lies more
than one and a half pad delays before its tap's mean (estimated at SS on placement
parasitics) gets pad buffers (``BUFx2_ASAP7_75t_SL``) ahead of its input, for at most five
rounds. A study copy of the flow ran the tree stage on top-10's placement (2 threads,
beside other runs):

.. code-block:: text

   leaf round 0: 15.0 ps a pad, 112 leaves padded (16 leaves 112 to 115 ps early, 7 or 8 pads;
                 96 leaves 20 to 40 ps early, 2 pads)
   leaf round 1: 17.2 ps a pad, 30 leaves padded (2 pads)
   leaf round 2: 17.7 ps a pad, none; 379 pad buffers on 142 leaves
   taps: regs_1 17 pads (top-10: 18), the rest as in top-10
   after repair:       setup -145.36 ps, TNS -3.05 ns, hold -32.33 ps (flow's estimates)
   top-10's tree stage: setup -136.59 ps, TNS -5.80 ns, hold -28.99 ps

The clock arrivals of the top's 10,000 registers on ``clk`` at SS, on placement
parasitics (an OpenSTA script over both tree-stage databases; top-10's mean here, 814.9
ps, lies 112 ps above the 703 ps that sign-off extracted from its routed layout):

.. code-block:: text

                  min     mean    max (ps)  beyond 55.6 ps of the mean  standard deviation
   top-10         683.9   814.9   950.4     709                         34.1 ps
   study          738.9   805.2   933.6     446                         25.4 ps

The 192 early registers are gone from the low end. On these estimates the ingress
buffers' ``write_data_q`` registers (275) stand 100 to 140 ps above the mean and the APB
registers 60 to 80 ps below it; sign-off's extracted arrivals of top-10 put both within
45 ps of the mean, so only the run's sign-off tells.

Run top-11
----------

Run top-11 is ``make -f flow/flow.mk flow-crt_top FLOW_TOP_ONLY=1`` (7 threads) in the
flow's build folder with the flow of commit 4f01ffe, on slice-10's and order-5's views, as
top-10. The stages up to placement were up to date (top-9's), so top-11 starts at the tree
stage; the tree stage repeated the study to the digit:

.. code-block:: text

   stage         s      figures
   clock tree    604    379 leaf pads on 142 leaves; setup -145.36 ps, TNS -3.05 ns, hold -32.33 ps
   global route  1,154  no overflow; setup -38.02 ps, hold -29.53 ps (top-10: -44.58 and -13.43 ps)
   detail route  1,842  violations 23,156, 5,362, 4,411, 215, 3, 3, 0 in rounds 0 to 6
   ECO           634    no repair (hook); extraction and the router's check only
   final         165    func: setup -147.9 ps, TNS -7.19 ns, hold -38.4 ps, TNS -1.73 ns
                        shift: hold -53.5 ps, TNS -0.17 ns
   gds           20

Against top-10 on the flow's extraction: setup -122.3 to -147.9 ps, TNS -4.65 to -7.19 ns,
hold -30.0 to -38.4 ps, shift-mode hold -93.6 to -53.5 ps (TNS -6.37 to -0.17 ns). The
flow's worst hold path is now the input ``fab3_snp_valid`` into ``u_slice3`` (top-10:
``rp3_hdr[12]`` into the ingress buffers).

The first start of the ECO stage failed after its own end: commit 6f939a7 was written
into the checkout's ``flow/eco.tcl`` while the stage ran, and OpenROAD, which reads its
script as it goes, went on in the new text at the old place and met a ``break`` outside
its loop (``invoked "break" outside of a loop``). The make was started again and the
stage ran whole (634 s); since the top's hook repairs nothing and names no region, the
new commit's changes do not act on the top. Flow files are no longer edited in a
checkout while a run reads them.

.. image:: crt_top_final_11.png

The routed top of run top-11 (fillers, decaps and taps left out of the picture). The
placement is top-9's.

Sign-off of top-11
------------------

Slice-10's and order-5's whole runs were in ``build/signoff`` (both OPEN). The top's whole
run, drc included (``signoff run signoff/crt_top.toml -j 7 --record --out
build/signoff/crt_top``), took 62 minutes beside slice-11's ECO stage:

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings, grid, rtl, equiv, bench,
         parasitics, corners, macros, coverage, power, gatesim, lvs, routing, mutants,
         exceptions, constrained, sdc, drc, goals
   FAIL  clocks       16 of 17 items passed, 3642 s
                      fail pending/*: nothing fails under the pending row crt_top:clocks:*: remove the row
   OPEN  slack        setup/func/SS: -0.11009 ns, g_xbar[0].u_arbiter.grant_q[3]$_SDFF_PN0_/QN to u_slice0/xb_data[123]; 254 of 23744 endpoints miss, by 5.62 ns in all
                      output_setup/func/SS: -0.14385 ns, u_slice3/scan_out[13] to scan_out[55]; 29 of 3396
                      output_setup/func/TT: -0.004069 ns, same path; 1 of 3396
                      hold/func/FF: -0.036684 ns, fab3_snp_valid to u_slice3/fab_snp_valid; 210 of 23738
                      hold/func/SS: -0.036466 ns, rp0_data[48] to g_ingress[0].u_ingress.g_buffer[1].write_data_q[48]; 149 of 23738
                      hold/func/TT: -0.030293 ns, rp0_be[57] to g_ingress[0].u_ingress.g_buffer[1].write_be_q[57]; 106 of 23738
   OPEN  electrical   slew/func/SS: 562 pins over; worst _24339_/Y 0.5829 ns (at most 0.32); 93 at TT, 62 at FF
   OPEN  ir           drop/VDD: 7.1984 % (at most 2); drop/VSS: 6.174 %
   OPEN  levels       crt_slice, crt_order: their reports say OPEN
   SIGNOFF FAIL crt_top (not signed off): 24 passed; failed: clocks; open: ir, slack, electrical, levels

The clocks check failed only on the pending list: every clock item passed, port skew
included, and its pending row was left with nothing to cover. The row is gone from the
pending list since commit 9dd1658, and the check alone, run again with that list
(``signoff run signoff/crt_top.toml --only clocks -j 4 --out build/signoff/top11-clocks``,
60 minutes), passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3566 s

Against top-10:

.. code-block:: text

                            top-10              top-11
   port skew, SS            109.3 ps (110)      43.4 ps, pass (limit 55.6 ps)
   clock skew (figure)      153.7 ps            69.9 ps
   clock slew, TT           passes              passes, 59.6 ps (limit 60)
   setup, SS                -73.6 ps (173)      -110.1 ps (254), TNS -3.17 to -5.62 ns
   setup, TT                met                 met (output setup -4.1 ps, one endpoint)
   output setup, SS         -124.0 ps (30)      -143.8 ps (29)
   hold, FF                 -32.2 ps (124)      -36.7 ps (210)
   hold, SS                 -37.2 ps (105)      -36.5 ps (149)
   slew pins over, SS       646                 562 (TT 141 to 93, FF 114 to 62)
   IR, VDD / VSS            7.20 / 6.17%        7.20 / 6.17%

The leaf pads closed port skew, but the worst setup path now starts at one of the
padded registers, the crossbar's ``grant_q[3]``, which launches into ``u_slice0``'s
crossbar data inputs: 105 ps earlier in top-10, it left that path inside the top-10
figure. Commit d6857b5 therefore lets a padded leaf keep 40 ps of its early arrival
(``trunk_leaf_keep_ps``), inside the 55.6 ps window; run top-12 builds it.

Own scripts on top-11
---------------------

Run in the flow's checkout on slice-10's, order-5's and top-11's sign-off layouts and
parasitics:

.. code-block:: text

   flat_timing func SS: setup: worst slack -256.0 ps, total negative -171087.3 ps, 2927 violating endpoints
   flat_timing func SS: hold: worst slack -30.8 ps, total negative -893.4 ps, 103 violating endpoints
   flat_timing func FF: setup: worst slack 86.1 ps
   flat_timing func FF: hold: worst slack -34.0 ps, total negative -887.7 ps, 95 violating endpoints
   setup across the boundaries at SS: into u_slice0 -176.0, u_slice1 -177.8, u_slice2 -137.7,
       u_slice3 -153.0 ps; out of u_slice0 -110.4, u_slice1 -59.3, u_slice2 -48.1, u_slice3 -141.5 ps
   hold across the boundaries: into u_slice3 -13.1 ps at SS and -34.0 ps at FF, into u_slice2 -11.5 ps at FF
   clock_report: insertion 828.2 / 681.5 / 605.5 ps at SS / TT / FF (limit 595 ps);
       skew 128.6 / 143.1 / 152.8 ps (limit 100 ps); top flip-flops 710.5 to 785.5 ps at SS
   ir_spread: VDD 2.83% at u_slice2's south corner pins, VSS 2.44% (limit 2%)
   hold_buffer_area: crt_top hold buffers 9.17% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 5.13% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: 18 chains, 1706 bits compared at the scan outputs, 0 wrong: PASS
   power_ratio: standard-cell idle power is 4.7% of the workload's at TT, limit 15%: PASS

Against top-10: flat hold -39.7 to -30.8 ps at SS and -35.1 to -34.0 ps at FF; flat setup
is still slice-10's own miss inside each slice (-256.0 ps); the boundary setup into the
slices went from the top-10 range (-20.4 to -126.6 ps over all boundaries) to -137.7 to
-177.8 ps, the crossbar's grant registers' launch; skew across the hierarchy 193.6 to
128.6 ps at SS; insertion unchanged (825.5 to 828.2 ps).
