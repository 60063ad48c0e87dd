top-21: the top with the drop reports registered, on slice-20's and order-7's views
===================================================================================

Run top-21 is the top on the RTL of commit fdfa2ca, whose APB registers register the slices'
drop reports where they enter the block, built on the views of slice-20 and order-7 with the
flow of commit a9ba763 (14 threads for the top). Against top-20's flow, its clock tree stage
balances the trunk's taps on the lags that top-20's routed layout showed (commit dbf6442), and
its ECO stage repairs slew and capacitance alone, routes the changed nets resistance-aware and
runs the router again on the nets of any violation that it leaves (commits 143e87a and
a9ba763). It is ``make -s -f flow/flow.mk flow-crt_top`` from synthesis in the flow's build
folder, with the partitions' views already built; the ECO stage ran twice (below), and the run
went on from the second start.

.. code-block:: text

   stage         s      figures
   synthesis     17     23,448 cells, 10,098 flip-flops (top-20: 23,418 and 10,066)
   floorplan     16 + 1 (scan swap)
   grid          374
   placement     233 + 154 (global, then repair)
   clock tree    877    trunk pads: u_slice3 3, u_slice2 8, u_slice1 14, u_slice0 20, u_order 23,
                        register taps 33, 18 and 27 (three register groups); 92 leaf pads on 16
                        leaves; slew and capacitance repair 2,765 buffers on 1,738 nets, 649
                        resized; 7,833 hold buffers; setup -107.7 ps, TNS -1.62 ns, hold -1.3 ps
                        (top-20: -165.7 ps, -11.8 ps, 7,623 hold buffers)
   global route  1,390  no overflow, 20.65% of the tracks; setup -37.3 ps, hold -27.0 ps
                        (top-20: -35.1 and -12.6 ps)
   detail route  1,756  violations 22,513, 5,211, 4,028, 177, 0 in rounds 0 to 4
   ECO, 1st      2,596  slew and setup repair (commit 143e87a); 594 violations left (below)
   ECO, 2nd      1,203  slew and capacitance repair (commit a9ba763): 65 slew violations, 38
                        buffers in 63 nets, 2 resized, 80 nets changed; router clean in 5
                        rounds (1,498 to 0)
                        before: setup -98.0 ps, TNS -4.89 ns, hold -37.4 ps, TNS -1.74 ns
                        after:  setup -97.8 ps, TNS -4.85 ns, hold -37.7 ps, TNS -1.78 ns
   final         394    func: setup -97.8 ps, TNS -4.85 ns, hold -37.7 ps, TNS -1.78 ns
                        shift: hold -21.3 ps, TNS -0.31 ns
   gds           31

.. image:: crt_top_final_21.png

The routed top of run top-21 (fillers, decaps and taps left out of the picture).

The drop reports
----------------

At sign-off (the slack check's worst path at each endpoint, SS): the entry registers
``u_apb_regs.err_valid_q`` read from +124.5 ps (``err_valid_q[0]``, from the core reset's
register; ``err_valid_q[6]`` from ``u_slice3/err_valid[0]``: +268.0 ps) and ``err_tag_q`` from
+661.4 ps; behind them the count ``errors`` reads from +81.3 ps and the log ``errlog_tag`` from
-11.7 ps (from ``err_valid_q[4]``). Top-20 read -155.3 ps into ``errlog_tag`` and -134.9 ps into
``errors`` from ``u_slice3/err_valid``. The entry registers take the band's crossing in a cycle
of their own; the log's -11.7 ps is a path inside the top between the entry registers and the
log, among the 87 misses between the top's own registers.

The clock trunk's balance
-------------------------

The balance adds each partition's routed lag of top-20 to its tap's estimated arrival
(u_slice0 +0.8, u_slice1 +14.5, u_slice2 +16.7, u_slice3 +33.3, u_order -4.3 ps). Its rounds,
from the stage's log (arrivals at SS with the lag, in ps):

.. code-block:: text

   round 0, 15.0 ps a pad: u_slice3 700.1, u_slice2 607.8, u_slice1 506.9, u_slice0 419.8,
                           u_order 366.6, register taps 204.3, 454.8, 306.2
                           pads added: 6, 12, 18, 22 and 33, 16, 26
   round 1, 16.2 ps a pad: u_slice3 692.3, u_slice2 701.2, u_slice1 703.1, u_slice0 713.6,
                           u_order 721.9, register taps 746.3, 711.5, 730.0
   round 2, 16.6 ps a pad: u_slice3 744.4, u_slice2 733.4, u_slice1 735.3, u_slice0 746.5,
                           u_order 738.6, register taps 746.3, 744.3, 746.9; no pads added

The first round counts 15 ps a pad, and the pads gave 16.2 ps: the western register tap, 495.8
ps short of u_slice3, took 33 pads and came out 46 ps past it, and the second round padded
every other tap up to that. The taps ended within 13.5 ps of each other with the lags, as
intended, but the whole tree about 46 ps later than a balance that stops at u_slice3's
arrival. Read with flow/studies/top_trunk_arrivals.tcl on the final database with its
extraction, the partitions' clock pins come at 406.3 (u_slice0), 394.0, 398.2 and 396.8 ps
(u_slice3) and u_order's at 599.4 ps, and the top's 10,032 register clock pins from 704.3 to
846.5 ps (mean 757.2 ps); in top-20 they came at 341.6 to 374.1 ps, and 651.4 to 753.1 ps
(mean 697.5 ps).

A study of the first round's step ran the clock tree stage on top-21's placed database
(``3_3_place.odb``) in a study build folder with 4 threads, with the first round counting
18.0 ps a pad and the rest of commit a9ba763's flow:

.. code-block:: text

   first round's step                 15.0 ps (top-21)        18.0 ps (study)
   balance rounds                     3, latest 746.9 ps      3, latest 692.3 ps (u_slice3)
   trunk pads, register taps          33, 18, 27              29, 14, 23
   trunk pads, partitions             3, 8, 14, 20, 23        0, 5, 11, 16, 20
                                      (u_slice3 to u_order)
   hold buffers                       7,833                   7,600
   setup, hold at the stage's end     -107.7, -1.3 ps         -88.4, -1.3 ps
   top's register clock pins (est.)   695.4 to 809.0 ps,      631.2 to 744.9 ps,
                                      mean 742.7 ps           mean 678.6 ps
   u_slice3's clock pin (est.)        382.0 ps                330.0 ps

(register pins and clock pins from flow/studies/top_trunk_arrivals.tcl on each stage's
database, on the stage's estimates). The taps end within 12.5 ps of each other with the lags,
and the tree about 64 ps earlier than top-21's. The change is in commit 96766c0; no layout
has been built with it.

The ECO stage
-------------

Before it was built into the flow, the stage with slew and setup repair (commit 143e87a without
the resistance-aware route) ran on top-20's routed database in a study folder with 4 threads.
The slew repair found 75 violations, inserted 38 buffers in 70 nets and resized 5 cells; the
setup repair added 39 buffers and resized 761 cells; the router finished clean. The study's
slew count (flow/studies/top_slew.tcl, pins over their limit at either corner on the stage's
extraction) read 42 against 78 on top-20's final database, but the stage's own timing read
-301.3 ps of setup against -123.0 ps before it: the drop-report paths of top-20's RTL and
``scan_out[53]`` at -193.0 ps (top-20's stage: -147.1 ps). On that path the net from
``place28881`` to ``place28880``, which no repair changed, read 2,158 ohm and 38.7 fF before the
stage, 3,465 ohm and 36.4 fF after top-20's stage and 6,811 ohm and 36.7 fF after the study's:
the same length on thinner layers. Commit 143e87a gives the stage's incremental global route
the resistance-aware mode of the top's global route stage.

The first start of top-21's ECO stage (slew and setup repair) took the route's setup total from
-4.89 to -1.36 ns, but its worst from -98.0 to -119.4 ps: the worst endpoint went from
``u_slice0/xb_data[72]`` (-98.0 to -83.9 ps) to ``u_slice3/scan_in[4]`` from ``scan_in[46]``
(-96.7 to -119.1 ps), a chain of placement buffers on long wires whose middle net, from
``place30176``, read 3,080 ohm against 2,379 ohm before the stage. Its router stopped with
DRT-1231 (``write_be_q[23]``'s scan-enable pin without an access point) at the start of its
second round, with 594 violations; its second start, after the stage took the wires off that
pin's net, came down from 11,404 to the same 594 in its fourth round and held them to its
64th, each later round under a second. The stage handed on a database with 594 violations
(shorts, end-of-line and spacing on M2 to M7), and the run was stopped in its final stage.

Commit a9ba763 takes the setup repair out of the top's ECO stage and wraps its router: after a
start that leaves violations, the nets that its report names lose their wires and it runs
again on their guides, at most three times. Run with the router stubbed on the first start's
database and report, the wrapper took the wires off 433 of the 435 nets named. The second
start repaired slew and capacitance alone and routed clean in its first start, so the wrapper
did not act.

The slew misses that the second start left were read in a study after the run: an STA session
on top-21's route (``5_2_route.odb``) with the ECO stage's extraction, the constraints read
again after the parasitics, ``est::set_parasitics_src placement`` and the stage's
``repair_design -slew_margin 10 -cap_margin 10``. Before the repair 44 pins read over their
limit on the extraction, ``place24349/A`` at 424.0 ps; the repair reported 64 violations,
inserted 37 buffers in 62 nets and resized 2 cells, and left 22 pins over, ``place24349/A`` at
424.0 ps on its net from ``place24350`` as routed. The repair did not change that net, which
points to a judgement on placement estimates, where its 128 um read as a short net on the
average layer; that was not checked further.

The paths that miss setup
-------------------------

The endpoints that miss setup at SS in sign-off's slack check (its ``sta.tsv``), by where they
start and end:

.. code-block:: text

   group                              worst (ps)  failing  worst path
   scan inputs into u_slice3          -98.6       11       scan_in[46] to u_slice3/scan_in[4]
   crossbar inputs of u_slice0        -97.8       60       g_xbar[0].u_arbiter.grant_q[3] to
                                                           u_slice0/xb_data[72]
   top registers                      -51.7       87       g_ingress[1].port_reservation[0] to
                                                           g_xbar[3].u_credit.free_entries[5]
   scan inputs into u_slice2          -46.6       9        scan_in[33] to u_slice2/scan_in[5]
   scan outputs of u_slice3, u_slice2 -71.4, -69.7 13, 14  u_slice3/scan_out[11] to scan_out[53]
   into u_order, u_slice3             -5.7, -5.3   3, 2
   the drop reports' count and log    -11.7       (in the top registers' 87)
                                                           u_apb_regs.err_valid_q[4] to
                                                           u_apb_regs.errlog_tag

The drop reports no longer set the worst path (above). The worst setup is now
the far slices' scan budget and the crossbar grants into ``u_slice0``, each at about -98 ps.
The scan paths trade with ``u_slice3``'s clock: against top-20, the top's registers now clock
about 37 ps later than ``u_slice3`` (the port budgets count from the register nearest the mean
arrival), so its scan outputs gained (``scan_out[53]``: -147.4 to -71.4 ps) and its scan inputs
lost (``u_slice3/scan_in``: -38.5 to -98.6 ps). At the route, on the ECO stage's extraction, the
worst was ``u_slice0/xb_data[72]`` at -98.0 ps, ``u_slice3/scan_in[4]`` at -96.7 ps and
``scan_out[53]`` at -71.7 ps.

Sign-off
--------

The whole run, ``signoff run signoff/crt_top.toml -j 7 --record --out build/signoff/crt_top`` in
the flow's build folder with the pending list of top-20's figures, alone on the machine apart
from the project's light own scripts (floorplan, SLVT, hold buffers, scan shift, four-state),
5,611 s:

.. code-block:: text

   PASS  lock, size, structure, design, placement, crossings, equiv, grid, rtl, bench, macros,
         parasitics, corners, coverage, power, gatesim, lvs, ir, routing, mutants, exceptions,
         constrained, sdc, drc, goals
   OPEN  slack        22 of 30 items passed
                      fail setup/func/SS: -0.098626 ns, scan_in[46] to u_slice3/scan_in[4];
                           173 of 23808 endpoints miss, by 3.881 ns in all
                      fail output_setup/func/SS: -0.071372 ns, u_slice3/scan_out[11] to
                           scan_out[53]; 29 of 3396, by 0.9858 ns
                      fail hold/func/SS: -0.044199 ns, rp0_data[47] to
                           g_ingress[0].u_ingress.g_buffer[1].write_data_q[47]; 136 of 23802
                           (1.454 ns in all)
                      fail hold/func/TT, FF: -0.036217 and -0.038357 ns, rp2_hdr[0] to
                           g_ingress[2].u_ingress.g_buffer[0].write_hdr_q[0]; 83 and 254
                           (0.7842 and 1.868 ns in all)
                      fail hold/shift/SS, TT, FF: the same endpoints as in func mode
   OPEN  electrical   7 of 13 items passed
                      fail slew/func and shift: 19 pins over at SS, 13 at TT, 15 at FF; worst
                           place24349/A 0.4241, 0.4019 and 0.3905 ns (at most 0.32)
   OPEN  levels       1 of 2 items passed: crt_slice: build/signoff/crt_slice/report.json says OPEN
   FAIL  clocks       13 of 16 items passed
                      fail port_skew/func/SS/clk: 0.082709 ns (at most 0.05555),
                           g_ingress[3].u_ingress.g_buffer[1].write_hdr_q[0] at 0.79, mean 0.7073;
                           2 of 6884 port registers over
                      fail port_skew/func/TT, FF: 0.071951 and 0.067332 ns, the same register
                      slew/func/TT: 27.278 ps (at most 60)
   ir: drop/VDD 1.30% at place29155, drop/VSS 1.47% at clk_pad_buf_regs_clk_tap_buf_regs_2_27
       (at most 2%)
   drc: 0 violations; the deck ran on 295 of the die's 1,472 windows
   SIGNOFF FAIL crt_top (not signed off): 25 passed; failed: clocks; open: slack, electrical,
         levels; not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23468 cell_area_um2=8723.5 wire_length_um=1.6221e+06 power_mw=441.43
            setup_slack_ns=-0.098626 hold_slack_ns=-0.044199 port_skew_ns=0.0827
            clock_slew_ps=27.278 mutants_percent=96.7

Port skew, met in top-20 (51.2 ps at SS), fails again, on two of the 6,884 port registers, the
worst ``write_hdr_q[0]`` of ``g_ingress[3]``'s second buffer, 82.7 ps after the port registers'
mean at SS; their clock paths are read below (Own scripts). It has no pending row, so the clock check
fails; a row with these figures was added to the pending list after the run, and no run has
read the verdict with it. The slack, electrical and hold rows took top-21's figures after the
run.

Own scripts on top-21
---------------------

On top-21's final database and the whole run's extraction, with slice-20's and order-7's
sign-off folders (the light scripts beside the whole run, the flat ones after it):

.. code-block:: text

   check_floorplan: crt_top: 0 failed (18 chains traced, 10,098 of 10,098 flip-flops on a chain)
   slvt_share: crt_top SLVT 5.05% against 28%: PASS
   hold_buffer_area: 7,833 hold buffers, 795.53 um2, 9.12% of the cell area against 10%: PASS
   scan_shift_sim: PASS (18 chains)
   fourstate_sim crt_top: PASS (on the RTL)
   flat_timing func SS: setup -265.2 ps (1,649 endpoints, -77.96 ns), hold -44.0 ps (134)
   flat_timing func FF: setup +120.2 ps, hold -27.5 ps (161, -0.98 ns), rp2_hdr[0] to
       g_ingress[2].u_ingress.g_buffer[0].write_hdr_q[0]
   flat_timing shift SS, FF: setup met, hold -44.0 and -27.5 ps (the worst figures of func mode)
   setup across the boundaries at SS: into u_slice0 -265.2 (crossbar grant
       g_xbar[0].u_arbiter.grant_q[0] to u_slice0/cap_seq[4]), u_slice1 -243.2, u_slice2 -149.3,
       u_slice3 -158.4, u_order -77.2 ps; out of u_slice0 -77.2, u_slice1 +32.1, u_slice2 -80.8,
       u_slice3 -78.0, u_order -144.3 ps
   hold across the boundaries at FF: into u_slice3 -4.9 ps, every other boundary met
   flat_timing: FAIL

   clock report, insertion max / min / skew in ps:
   SS  846.5  704.3  142.2     (top-20: 761.4, 651.4, 110.0; top-19: 806.7, 678.2, 128.5)
   TT  666.5  544.3  122.2     (621.1, 503.6, 117.5; 637.2, 525.3, 111.9)
   FF  571.7  455.7  116.0     (550.8, 419.4, 131.4; 557.8, 431.9, 125.9)
   top flip-flops 704.3 to 846.5 ps at SS (mean 757.2); the partitions' flip-flops' means
   751.1 (u_slice1) to 766.3 ps (u_order); u_slice3's flip-flops 753.5 ps (top-20: 730.8 ps
   against the top's 697.5 ps)
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   ir_spread: VDD worst 9.10 mV (1.30%), VSS 10.29 mV (1.47%), against 2%: PASS
   power_ratio: standard cells 8.024 mW idle, 153.880 mW workload at TT: 5.2% against 15%, PASS
       (slice-20, order-7, top-20: 5.1%)

The balance with the lags brought the partitions' flip-flops' means to within 9.1 ps of the
top's mean at SS (top-20: u_slice3 33.3 ps after it), and at FF u_slice3's flip-flops to 536.4 ps
against the top's 499.0 ps (top-20: 520.2 against 463.2 ps), so skew at FF fell to 116.0 ps.
The latest arrivals are now two of the top's own registers, ``write_hdr_q[0]`` of both
buffers of ``g_ingress[3]`` (846.5 and 836.6 ps at SS; the next, 811.5 ps), which also fail
sign-off's port skew. Read with an STA session on the final database and its extraction, the
one in the second buffer hangs alone on a split leaf (``clk_split_buf_25``) behind a repeater
(``clk_repeat_buf_8``), 70.0 and 26.7 ps after the 16-load branch
``clkbuf_2_3__f_g_ingress[3].u_ingress.g_buffer[1].u_write_gate.gated_clk`` (29.9 ps, 73.8
fF); the one in the first buffer likewise hangs alone on ``clk_split_buf_20`` behind
``clk_repeat_buf_7`` (60.3 and 28.8 ps after its buffer's branch). The earliest top registers (704.3 ps, ``g_ingress[1]``'s read registers) and the whole
tree's 46 ps overshoot (above) set insertion and skew at SS and TT.

Against top-19 and top-20
-------------------------

================================ ================ ================ ================
Figure                           top-19           top-20           top-21
================================ ================ ================ ================
Setup, SS                        -106.7 ps (34)   -155.3 ps (37)   -98.6 ps (173)
Output setup, SS                 -131.2 ps (20)   -147.4 ps (20)   -71.4 ps (29)
Hold, FF / SS                    -35.5 / -45.1 ps -31.4 / -35.0 ps -38.4 / -44.2 ps
Slew misses, SS / TT / FF        25 / 4 / 2       64 / 28 / 42     19 / 13 / 15
Port skew, SS                    66.6 ps          51.2 ps          82.7 ps
Clock slew, TT                   33.6 ps          25.2 ps          27.3 ps
Static IR drop, VDD / VSS        2.52% / met      1.35% / 1.49%    1.30% / 1.47%
Cell area                        8,773 um2        8,708 um2        8,724 um2
Synthesized cells                23,408           23,418           23,468
Hold buffers                     9.72%            8.89%            9.12%
SLVT                             6.03%            5.91%            5.05%
Flat setup, SS                   -305.5 ps        -210.8 ps        -265.2 ps
Flat hold, FF                    -35.5 ps         -15.9 ps         -27.5 ps
Insertion, SS                    806.7 ps         761.4 ps         846.5 ps
Skew, SS / TT / FF               128.5 / 111.9 /  110.0 / 117.5 /  142.2 / 122.2 /
                                 125.9 ps         131.4 ps         116.0 ps
Spread drop, VDD / VSS           2.53% / 1.95%    1.35% / 1.49%    1.30% / 1.47%
================================ ================ ================ ================

Top-19's flat hold and insertion figures were read on slice-18's views, its others on
slice-19's. Against top-19, top-21 reads better on setup, output setup and slew at SS, and on
skew at FF; it reads worse on slew at TT (13 against 4) and FF (15 against 2), skew at SS and TT
(142.2 and 122.2 against 128.5 and 111.9 ps), port skew (82.7 against 66.6 ps), insertion at SS
(846.5 against 806.7 ps) and hold at FF (-38.4 against -35.5 ps). The causes read above: the
worst slew at TT and FF is the same pin as at SS (``place24349/A``, the load of a placement
repeater's net on thin layers that the ECO stage's slew repair did not change), and the other
pins were not traced; the skew at SS and TT, the insertion and the port skew
come from the balance's first-round overshoot and from the two ``write_hdr_q[0]`` registers of
``g_ingress[3]`` on split leaves behind a repeater. The hold misses at FF are the root-port
inputs into the ingress registers, as in every top since top-10; the later tree moved them
from -31.4 ps (top-20) to -38.4 ps, not traced further. These figures stay open.
