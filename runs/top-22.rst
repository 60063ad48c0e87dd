top-22: the top with the trunk balance's first round at 18 ps a pad
===================================================================

Run top-22 is the top on the RTL of commit fdfa2ca, built on the views of slice-20 and order-7
with the flow of commit 10a9e0f (14 threads for the top). Against top-21's flow, its clock tree
stage's trunk balance counts 18.0 ps a pad buffer in its first round (commit 96766c0); every
other stage is top-21's. It is ``make -s -f flow/flow.mk flow-crt_top`` in the flow's build
folder: synthesis to placement were top-21's stages, found by content, and the run built the
clock tree stage and everything after it. A first start of the same run at the end of an
earlier working session was ended in its clock tree stage and left nothing behind.

.. code-block:: text

   stage         s      figures
   synthesis     -      top-21's: 23,448 cells, 10,098 flip-flops
   placement     -      top-21's
   clock tree    781    trunk pads: u_slice3 0, u_slice2 5, u_slice1 11, u_slice0 16, u_order 20,
                        register taps 29, 14 and 23; 92 leaf pads on 16 leaves; slew and
                        capacitance repair 2,765 buffers on 1,738 nets, 649 resized; 7,600 hold
                        buffers; setup -88.4 ps, TNS -1.54 ns, hold -1.3 ps
                        (top-21: -107.7 ps, -1.62 ns, -1.3 ps, 7,833 hold buffers)
   global route  1,398  no overflow, 20.63% of the tracks; setup -32.9 ps, hold -14.3 ps
                        (top-21: -37.3 and -27.0 ps)
   detail route  2,255  violations 21,953, 5,247, 4,049, 167, 0 in rounds 0 to 4
   ECO           1,607  slew and capacitance repair: 65 slew violations, 36 buffers in 64 nets,
                        2 resized, 76 nets changed; router clean in 6 rounds (1,506 to 0)
                        before: setup -92.1 ps, TNS -3.60 ns, hold -32.8 ps, TNS -1.37 ns
                        after:  setup -91.9 ps, TNS -3.53 ns, hold -32.6 ps, TNS -1.24 ns
   final         429    func: setup -93.0 ps, TNS -3.51 ns, hold -33.5 ps, TNS -1.34 ns
                        shift: hold -23.1 ps, TNS -0.21 ns
   gds           33

.. image:: crt_top_final_22.png

The routed top of run top-22 (fillers, decaps and taps left out of the picture).

The clock trunk's balance
-------------------------

The balance adds each partition's routed lag of top-20 to its tap's estimated arrival, as in
top-21. Its rounds, from the stage's log (arrivals at SS with the lag, in ps):

.. code-block:: text

   round 0, 18.0 ps a pad: u_slice3 700.1, u_slice2 607.8, u_slice1 506.9, u_slice0 419.8,
                           u_order 366.6, register taps 204.3, 454.8, 306.2
                           pads added: 0, 5, 10, 15, 18 and 27, 13, 21
   round 1, 16.2 ps a pad: u_slice3 692.3, u_slice2 685.4, u_slice1 670.3, u_slice0 665.9,
                           u_order 657.8, register taps 647.2, 663.8, 646.5
                           pads added: u_slice1 1, u_slice0 1, u_order 2, register taps 2, 1, 2
   round 2, 16.6 ps a pad: u_slice3 692.3, u_slice2 685.3, u_slice1 686.5, u_slice0 682.8,
                           u_order 690.8, register taps 680.6, 680.2, 679.8; no pads added

The first round now ends short of u_slice3 on every tap, and the balance ends at u_slice3's
arrival with the taps within 12.5 ps of each other, as the study of the step in the top-21
record showed (the stage's figures equal the study's: 29, 14 and 23 register-tap pads, 7,600
hold buffers, setup -88.4 ps). Read with flow/studies/top_trunk_arrivals.tcl on the final
database with its extraction, the partitions' clock pins come at 342.7 (u_slice0), 338.4,
343.3 and 338.4 ps (u_slice3) and u_order's at 547.8 ps, and the top's 10,032 register clock
pins from 636.3 to 784.2 ps (mean 688.7 ps); in top-21 they came at 394.0 to 406.3 ps, 599.4
ps, and 704.3 to 846.5 ps (mean 757.2 ps).

The paths that miss setup
-------------------------

The endpoints that miss setup at SS in sign-off's slack check (its ``sta.tsv``), by where they
start and end:

.. code-block:: text

   group                              worst (ps)  failing  worst path
   scan outputs of u_slice3, u_slice2 -93.3, -62.6 13, 14  u_slice3/scan_out[11] to scan_out[53]
   scan inputs into u_slice3          -77.2       11       scan_in[43] to u_slice3/scan_in[1]
   crossbar inputs of u_slice0        -68.9       56       g_xbar[0].u_arbiter.grant_q[2] to
                                                           u_slice0/xb_data[60]
   scan inputs into u_slice2          -56.7       10       scan_in[31] to u_slice2/scan_in[3]
   scan outputs of the top's ingress  -54.2, -22.0 1, 1    g_ingress[3].u_ingress.out_hdr[57] to
                                                           scan_out[76]
   top registers                      -29.2       51       rp3_hdr[0] to g_ingress[3]'s read gate
                                                           (u_read_gate.u_cell/ENA)
   the drop reports' log              -21.7       (in the top registers' 51)
                                                           u_apb_regs.err_valid_q[7] to
                                                           u_apb_regs.errlog_tag[4]

The drop reports' count reads +77.7 ps (``err_valid_q[2]`` to ``errors[3]``; top-21: +81.3 ps)
and the log -21.7 ps (top-21: -11.7 ps), both behind the entry registers. The scan inputs
gained (-98.6 to -77.2 ps) and the scan outputs lost (-71.4 to -93.3 ps). In the clock report
(below) the top's flip-flops' mean at SS moved from 3.7 ps after ``u_slice3``'s flip-flops'
mean (757.2 against 753.5 ps) to 6.6 ps before it (688.7 against 695.3 ps), and the port budgets
count from the register nearest the top's mean arrival (top-21 record); the scan paths were not
traced further. The crossbar grants into ``u_slice0`` went from -97.8 to -68.9 ps.

Sign-off
--------

The whole run, ``signoff run signoff/crt_top.toml -j 7 --record --out build/signoff/crt_top`` in
the flow's build folder with the pending list of top-21's figures (the port skew row included),
beside the project's light own scripts (floorplan, SLVT, hold buffers, scan shift, four-state)
and, for about 24 minutes from its third, a study of the ECO stage with 6 threads at the lowest
priority (below, ended by the kernel's out-of-memory killer), 5,956 s:

.. code-block:: text

   PASS  lock, size, structure, design, placement, crossings, rtl, grid, equiv, parasitics,
         corners, bench, coverage, macros, power, gatesim, lvs, ir, routing, mutants,
         exceptions, constrained, sdc, drc, goals
   OPEN  slack        22 of 30 items passed
                      fail setup/func/SS: -0.077215 ns, scan_in[43] to u_slice3/scan_in[1];
                           130 of 23808 endpoints miss, by 2.549 ns in all
                      fail output_setup/func/SS: -0.09327 ns, u_slice3/scan_out[11] to
                           scan_out[53]; 29 of 3396, by 0.9619 ns
                      fail hold/func/SS, TT, FF: -0.03006, -0.033228 and -0.033198 ns, rp2_hdr[0]
                           to g_ingress[2].u_ingress.g_buffer[0].write_hdr_q[0]; 101, 89 and 202
                           endpoints (0.9472, 0.761 and 1.306 ns in all)
                      fail hold/shift/SS, TT, FF: the same endpoints as in func mode
   OPEN  clocks       13 of 16 items passed
                      fail port_skew/func/SS/clk: 0.088181 ns (at most 0.05555),
                           g_ingress[3].u_ingress.g_buffer[0].write_hdr_q[0] at 0.731, mean
                           0.6428; 3 of 6884 port registers over
                      fail port_skew/func/TT, FF: 0.078114 and 0.07393 ns, the same register;
                           2 of 6884 over
                      slew/func/TT: 24.064 ps (at most 60)
   OPEN  electrical   7 of 13 items passed
                      fail slew/func and shift: 14 pins over at SS, 8 at TT, 6 at FF; worst
                           place24230/A 0.4002, 0.3838 and 0.3755 ns (at most 0.32)
   OPEN  levels       1 of 2 items passed: crt_slice: build/signoff/crt_slice/report.json says OPEN
   ir: drop/VDD 1.30% at place29155, drop/VSS 1.40% at clk_pad_buf_regs_clk_tap_buf_regs_2_22
       (at most 2%)
   drc: the deck ran on 295 of the die's 1,472 windows
   SIGNOFF OPEN crt_top (not signed off): 25 passed; open: slack, clocks, electrical, levels;
         not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23468 cell_area_um2=8696.9 wire_length_um=1.6206e+06 power_mw=441.31
            setup_slack_ns=-0.09327 hold_slack_ns=-0.033228 port_skew_ns=0.0882
            clock_slew_ps=24.064 mutants_percent=96.7

Every miss has its pending row, so the verdict is OPEN (top-21: FAIL on port skew, whose row
came after that run). The pending rows took top-22's figures after the run.

The slew misses at TT and FF:

.. code-block:: text

   pin               SS       TT       FF       (ns, limit 0.32)
   place24230/A      0.4002   0.3838   0.3755
   place24295/A      0.3898   0.3726   0.3639
   place26584/A      0.3721   0.3542   0.3452
   _22203_/A2        0.3599   0.3428   0.3367
   _23561_/C1        0.3598   0.3427   0.3366
   _26279_/C1        0.3594   0.3423   0.3361
   place24428/A      0.3467   0.3264   -
   place26553/A      0.3426   0.3217   -

Own scripts on top-22
---------------------

On top-22's final database and the whole run's extraction, with slice-20's and order-7's
sign-off folders (the light scripts beside the whole run, the flat ones after it):

.. code-block:: text

   check_floorplan: crt_top: 0 failed (10,098 of 10,098 flip-flops on a chain)
   slvt_share: crt_top SLVT 5.04% against 28%: PASS
   hold_buffer_area: hold buffers 8.88% of the cell area against 10%: PASS
   scan_shift_sim: PASS
   fourstate_sim crt_top: PASS (on the RTL)
   flat_timing func SS: setup -269.2 ps (1,497 endpoints, -73.28 ns), hold -24.2 ps (60)
   flat_timing func FF: setup +126.4 ps, hold -20.7 ps (117, -0.54 ns), rp2_hdr[0] to
       g_ingress[2].u_ingress.g_buffer[0].write_hdr_q[0]
   flat_timing shift SS, FF: setup met, hold -24.2 and -20.7 ps (the worst figures of func mode)
   setup across the boundaries at SS: into u_slice0 -269.2 (crossbar grant
       g_xbar[0].u_arbiter.grant_q[1] to u_slice0/cap_be[16]), u_slice1 -209.1, u_slice2 -171.8,
       u_slice3 -158.5, u_order -81.5 ps; out of u_slice0 -81.5, u_slice1 +37.8, u_slice2 -63.9,
       u_slice3 -90.7, u_order -113.9 ps
   hold across the boundaries at FF: into u_slice3 -4.5 ps, every other boundary met
   flat_timing: FAIL

   clock report, insertion max / min / skew in ps:
   SS  784.2  636.3  147.9     (top-21: 846.5, 704.3, 142.2; top-19: 806.7, 678.2, 128.5)
   TT  621.8  493.0  128.8     (666.5, 544.3, 122.2; 637.2, 525.3, 111.9)
   FF  537.1  413.6  123.5     (571.7, 455.7, 116.0; 557.8, 431.9, 125.9)
   top flip-flops 636.3 to 784.2 ps at SS (mean 688.7); the partitions' flip-flops' means
   695.3 (u_slice3) to 714.7 ps (u_order)
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   ir_spread: VDD worst 9.12 mV (1.30%), VSS 9.76 mV (1.39%), against 2%: PASS
   power_ratio: standard cells 8.024 mW idle, 153.880 mW workload at TT: 5.2% against 15%, PASS
       (the same figures as on top-21's layout)

Both ends of the top's spread at SS are the top's own registers: 636.3 ps at the earliest and
784.2 ps at the latest, where the partitions' flip-flops lie between 659.5 and 728.4 ps. The
latest top registers are those that fail port skew (above); the earliest were not traced.

Against top-19, top-20 and top-21
---------------------------------

================================ ================ ================ ================ ================
Figure                           top-19           top-20           top-21           top-22
================================ ================ ================ ================ ================
Setup, SS                        -106.7 ps (34)   -155.3 ps (37)   -98.6 ps (173)   -77.2 ps (130)
Output setup, SS                 -131.2 ps (20)   -147.4 ps (20)   -71.4 ps (29)    -93.3 ps (29)
Hold, FF / SS                    -35.5 / -45.1 ps -31.4 / -35.0 ps -38.4 / -44.2 ps -33.2 / -30.1 ps
Slew misses, SS / TT / FF        25 / 4 / 2       64 / 28 / 42     19 / 13 / 15     14 / 8 / 6
Port skew, SS                    66.6 ps          51.2 ps          82.7 ps          88.2 ps
Clock slew, TT                   33.6 ps          25.2 ps          27.3 ps          24.1 ps
Static IR drop, VDD / VSS        2.52% / met      1.35% / 1.49%    1.30% / 1.47%    1.30% / 1.40%
Cell area                        8,773 um2        8,708 um2        8,724 um2        8,697 um2
Synthesized cells                23,408           23,418           23,468           23,468
Hold buffers                     9.72%            8.89%            9.12%            8.88%
SLVT                             6.03%            5.91%            5.05%            5.04%
Flat setup, SS                   -305.5 ps        -210.8 ps        -265.2 ps        -269.2 ps
Flat hold, FF                    -35.5 ps         -15.9 ps         -27.5 ps         -20.7 ps
Insertion, SS                    806.7 ps         761.4 ps         846.5 ps         784.2 ps
Skew, SS / TT / FF               128.5 / 111.9 /  110.0 / 117.5 /  142.2 / 122.2 /  147.9 / 128.8 /
                                 125.9 ps         131.4 ps         116.0 ps         123.5 ps
Spread drop, VDD / VSS           2.53% / 1.95%    1.35% / 1.49%    1.30% / 1.47%    1.30% / 1.39%
================================ ================ ================ ================ ================

Top-19's flat hold and insertion figures were read on slice-18's views, its others on
slice-19's. Against top-19, top-22 reads better on setup, output setup, hold at FF and SS, slew
at SS, clock slew, insertion at SS, the static and spread drop, flat setup and flat hold, and
skew at FF; it reads worse on slew at TT (8 against 4) and FF (6 against 2), port skew (88.2
against 66.6 ps) and skew at SS and TT (147.9 and 128.8 against 128.5 and 111.9 ps). The causes
read: the slew misses are loads of long nets from placement-stage repeaters and of a few
crossbar nets that the ECO stage's slew repair leaves as routed (a step for them is studied
below); port skew and the latest arrival are the two lone ``write_hdr_q[0]`` registers behind
a repeater (commit 3a5d15c, studied above at the tree stage, is not built). These figures stay
open.

The lone registers of split leaves
----------------------------------

Sign-off's port skew failed in top-21 on the two ``write_hdr_q[0]`` registers of
``g_ingress[3]``, each alone on a split leaf behind a repeater of the tree stage. Top-22's tree
stage built them the same way (``clk_split_buf_20`` and ``clk_split_buf_25``, 127.6 and 126.5 um
from their driver, one repeater each). Read with flow/studies/top_clock_paths.tcl on top-22's
tree-stage database (estimates at SS, clock wires on M5), the one in the first buffer clocks at
744.9 ps: its branch ``clkbuf_2_3__f`` switches at 659.4 ps, the repeater at 714.0 ps and the
split buffer at 744.8 ps, where ``write_hdr_q[1]`` on the branch's leaf ``clkbuf_leaf_9``
clocks at 723.9 ps. flow/studies/top_port_registers.tcl on the same database (the registers at
either end of a setup path from an input or into an output, 6,966 of them, mean 673.0 ps; the
mean takes the APB clock's registers too, so it is a reading near sign-off's port skew, not the
same) puts
the two at +71.9 and +63.0 ps, and the next latest, the other header and byte-enable registers
of ``g_ingress[3]``'s first buffer, at +51.7 ps.

Commit 3a5d15c hangs a split or upper-register buffer that needs repeaters one level higher,
on the input net of the tree builder's buffer that drove it, so that the repeaters take that
buffer's stage. The tree stage with it ran on top-22's placement in a study build folder with
2 threads:

.. code-block:: text

                                        top-22's stage          study (commit 3a5d15c)
   split buffers moved up               -                       7 (clk_split_buf_16 to 20,
                                                                25 and 32)
   repeaters ahead of far buffers       9                       5
   write_hdr_q[0], g_ingress[3]         744.9 and 736.0 ps      687.8 and 687.7 ps
   port-path registers (est.)           mean 673.0, latest      mean 675.3, latest
                                        744.9 ps (+71.9)        724.7 ps (+49.4)
   hold buffers                         7,600                   7,640
   setup, hold at the stage's end       -88.4, -1.3 ps          -84.5, -1.3 ps

The two registers now clock 12.5 ps after the port-path mean on the stage's estimates, against
the siblings' +49.4 ps. No layout is built with the change yet; sign-off's port skew counts
routed arrivals, which in top-21 came out 35 ps later for the lone registers against their
siblings than the stage's estimates.

The slew misses
---------------

Top-21's sign-off slew misses (21 pins), read with flow/studies/top_slew_nets.tcl on top-21's
final database and the sign-off run's extraction: the script listed the nets of 20 of them and
stopped with an error at ``place25940/A``, whose net's pins it looked up in the database by
their timing names. Run again on that pin alone after the fix (commit deb9a53, which maps
them through the timing graph), it gives ``g_xbar[3].u_arbiter.xb_be[43]``, an OAI21x1 driving
that one load over 50.1 um (326.1 ps). Of the other nine nets, eight run from a
placement-stage repeater over 102 to 141 um of half-perimeter to one or two loads
(``place24350`` to ``place24349``: 127.9 um), and ``net29327``, a BUFx10 driving 62 crossbar loads (OA222 B1 pins) within 47.1 um,
23 of them over 288 ps at the worse corner. The ECO stage's slew repair left the one that it
was traced on, ``place24349/A``, unchanged (top-21 record).

A step after the repair buffers each net that still has a load over 288 ps (0.9 of the kit's
320 ps limit) on the stage's parasitics: one buffer at the midpoint between the driver and those
loads' centre, driving every load beyond it, when that centre lies more than 40 um from the
driver, and otherwise one at that centre for those loads. Two studies ran it as a hook of the
ECO stage:

- On top-21's route, counting every input pin (4 threads): the step buffered 1,045 nets, most
  of them band crossings from 100 to 315 um long into the partitions' pins (``revoke``,
  ``arr_entry``, ``rdy_entry``), whose limits are the partitions' views' and which sign-off did
  not flag. The stage then changed 2,162 nets and its router started from 24,915 violations;
  the study was stopped there.
- Counting standard cells' inputs alone (commit 88103bc), on top-22's route: on the stage's
  extraction before the repair, 119 standard-cell inputs on 59 nets read over 288 ps (41 on 24
  over 320 ps; flow/studies/top_slew_bins.tcl). After the stage's repair (65 violations, 36
  buffers in 64 nets), the step buffered 32 nets, the stage added 68 cells and changed 129
  nets. Its first start ran beside top-22's sign-off run with 6 threads at the lowest priority
  and was ended by the kernel's out-of-memory killer in the router's first round (2,435
  violations); the second ran after the sign-off with 12 threads, routed clean in four rounds
  (2,435, 182, 101, 0) and took 1,267 s.

.. code-block:: text

                                      top-22's ECO stage        study (commit 88103bc)
   nets buffered by the step          -                         32
   cells added, nets changed          36, 76                    68, 129
   router                             clean in 6 rounds         clean in 4 rounds
   setup after, SS                    -91.9 ps, TNS -3.53 ns    -92.8 ps, TNS -3.17 ns
   hold after, FF                     -32.6 ps, TNS -1.24 ns    -32.8 ps, TNS -1.26 ns
   standard-cell inputs over 320 ps   12 on 9 nets              none
   over 288 ps                        29 on 22 nets             6 on 2 nets

(slews from flow/studies/top_slew_bins.tcl on each stage's output database and extraction, the
worse of the slow and fast corners). Sign-off's own extraction and corners decide: on top-22's
layout, where the stage's extraction read 12 inputs over 320 ps, sign-off read 14 at SS, 8 at
TT and 6 at FF. The study's layout was not signed off, and no layout is built with the change
yet.
