top-20: the top on slice-20's and order-7's views
=================================================

Run top-20 is the top on the RTL of commit 1d9e2ae, whose slices report a dropped completion on
each lane and whose APB registers add each one to ``ERRORS``, built on the views of slice-20 and
order-7 with the flow of commit fce751c (14 threads for the top; the stages' scripts are those of
top-19, with the ECO hook of commit 72cc10d). It is ``make -s -f flow/flow.mk flow-crt_top``
from synthesis in the flow's build folder, once the partitions' views were written; its stages
up to the tree stage ran beside the partitions' sign-off runs and CI dry runs, and the global
route and later stages ran in a checkout of commit 0dbba10, whose stage keys are the same.

.. code-block:: text

   stage         s      figures
   synthesis     58     23,418 cells (sign-off's count)
   floorplan     25 + 2 (scan swap)
   grid          558
   placement     453 + 515 (global, then repair)
   clock tree    1,715  8 trunk repeaters, 4 repeaters ahead of 4 far leaf buffers, 16 leaves
                        padded; slew and capacitance repair 2,570 buffers on 1,671 nets, 677
                        resized; 7,623 hold buffers; setup -165.7 ps, TNS -5.67 ns, hold
                        -11.8 ps (top-19: 747 s, -82.2 ps, -11.0 ps, 8,411 hold buffers)
   global route  1,689  no overflow, 20.60% of the tracks; setup -35.1 ps, hold -12.6 ps
                        (top-19: -45.6 and -31.3 ps)
   detail route  2,105  violations 22,622, 4,885, 3,926, 143, 11, 0 in rounds 0 to 5
   ECO           1,795  setup repair with a 45 ps margin: 13 cells added, 484 resized, 1,076
                        nets changed, three nets left as routed after RSZ-0074; router clean
                        in 5 rounds (8,124 to 0)
                        before: setup -123.0 ps, TNS -4.76 ns, hold -31.5 ps, TNS -0.55 ns
                        after:  setup -155.2 ps, TNS -3.93 ns, hold -31.8 ps, TNS -0.56 ns
   final         443    func: setup -155.2 ps, TNS -3.93 ns, hold -31.3 ps, TNS -0.53 ns
                        shift: hold -41.9 ps, TNS -0.68 ns
   gds           36

.. image:: crt_top_final_20.png

The routed top of run top-20 (fillers, decaps and taps left out of the picture).

The paths that miss setup
-------------------------

The endpoints that miss setup at SS were read in an STA session on the tree stage's database
(placement estimates, clock wires on M5 as the stage estimates them), and on the ECO stage's
databases before and after its repair with the stage's own extraction, the constraints read
again after the parasitics (``report_checks -format end``):

.. code-block:: text

   worst slack in ps, by group                  tree stage   route, before ECO   after ECO
   ingress clock gate enables (from rpN_valid)  -177.3       -33.3               -30.2
   other ingress registers                      -128.0       -33.2               met
   u_apb_regs.errors (dropped count, 16)        -109.8       -120.7              -134.9
   u_apb_regs.errlog_tag (error log, 6)         -55.5        -82.3               -155.2
   scan_out (far slices' scan paths)            -82.3        -123.0              -147.1
   crossbar inputs of u_slice0                  above -50    -54.3               -41.6

At the route the worst endpoints are the scan outputs of the far slices (the scan budget, as in
top-19) and the new count of dropped completions. Both error paths start at ``u_slice3``'s
``err_valid`` (the slice's output leaves 563.6 ps after its clock pin), cross the band from the
east end to the register block at the west end through six repeaters (about 290 ps), and then
go through the adder of eight drop bits into the 16-bit saturating count, or through the
selection of the lowest slice into ``errlog_tag``. Top-19 (with slice-19's views) read its worst
setup on the same crossing (``u_slice3/err_valid`` to ``errlog_tag[3]``, -106.7 ps), before the
count took eight bits. The ECO stage's repair, on its estimates, made these paths worse once
routed: after it, the path into ``errlog_tag[5]`` holds three buffers of 85.4, 54.2 and 116.4 ps
between the slice selection and the register.
Registering the drop reports where they enter the register block would take the band's
crossing off the count and the log (one cycle more before ``ERRORS`` and ``ERRLOG`` change, which
the specification does not bound); it is an RTL change and was not made in this run.

Sign-off
--------

The first whole run, ``signoff run signoff/crt_top.toml -j 7 --record --out
build/signoff/crt_top`` in the flow's build folder with the pending list of top-19's figures,
was ended by the kernel's out-of-memory killer after 6,467 s (the run's process held 9.7 GB),
when the project's flat timing, clock report, spread drop and power ratio had been started
beside it on the same machine (47 GB) while its clock and drc checks were still running. The
checks that it finished:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, placement, equiv, rtl, grid, bench,
         parasitics, corners, coverage, gatesim, power, lvs, routing, mutants
   OPEN  slack        21 of 30 items passed
                      fail setup/func/SS: -0.15525 ns, u_slice3/err_valid[0] to
                           u_apb_regs.errlog_tag[5]; 37 of 23744 endpoints miss, by 2.834 ns in all
                      fail output_setup/func/SS: -0.14735 ns, u_slice3/scan_out[11] to
                           scan_out[53]; 20 of 3396, by 1.099 ns; TT: -0.018434 ns (1)
                      fail hold/func/SS, TT, FF: -0.03497, -0.028615, -0.031437 ns,
                           rp0_data[38] to g_ingress[0].u_ingress.g_buffer[1].write_data_q[38];
                           62, 32 and 108 of 23738 endpoints (0.4967, 0.2381, 0.5397 ns in all)
                      fail hold/shift/SS, TT, FF: the same endpoints as in func mode
   OPEN  electrical   7 of 13 items passed
                      fail slew/func and shift: 64 pins over at SS, 28 at TT, 42 at FF;
                           worst _21129_/A2 0.4267, 0.3935 and 0.3784 ns (at most 0.32)
   FAIL  macros       11 of 12 items passed
                      fail pending/lef/crt_slice: nothing fails under the pending row
                           crt_top:macros:lef/crt_slice: remove the row
   FAIL  ir           2 of 3 items passed
                      fail pending/drop/VDD: nothing fails under the pending row
                           crt_top:ir:drop/VDD: remove the row
                      drop: VDD 1.35%, VSS 1.49% (at most 2%)
   not reached: clocks, drc, exceptions, constrained, sdc, levels, goals

The two FAIL verdicts are the pending rows of top-19's misses that top-20 no longer has: the
top is built on slice-20's views, so the slice's LEF is the one it was made with, and the drop on
VDD fell from 2.52% to 1.35%. Both rows went out of the pending list, the rows of slack and
electrical took top-20's figures, and the top was signed off whole again, alone on the
machine apart from the power ratio's simulation, in a folder of its own (``signoff run
signoff/crt_top.toml -j 7 --record --out build/signoff-20/crt_top``):

.. code-block:: text

   PASS  lock, size, structure, design, placement, crossings, equiv, rtl, grid, coverage,
         bench, parasitics, corners, macros, gatesim, power, lvs, ir, routing, mutants, drc,
         exceptions, constrained, sdc, goals
   OPEN  slack        21 of 30 items passed (the same misses as in the first run)
   OPEN  electrical   7 of 13 items passed (the same misses as in the first run)
   OPEN  levels       1 of 2 items passed: crt_slice: build/signoff/crt_slice/report.json says OPEN
   FAIL  clocks       16 of 17 items passed
                      fail pending/port_skew/*: nothing fails under the pending row
                           crt_top:clocks:port_skew/*: remove the row
                      port_skew/func/SS/clk: 0.051234 ns (at most 0.05555),
                           g_ingress[2].u_ingress.g_buffer[0].write_slice_q[1] at 0.7024, mean 0.6511
                      port_skew/func/TT, FF: 0.046147 and 0.043766 ns
                      slew/func/TT: 25.245 ps (at most 60)
   SIGNOFF FAIL crt_top (not signed off): 25 passed; failed: clocks; open: slack, electrical,
         levels; not applicable: frozen, antenna, rebuilt, faults, record

   figures: synth_cells=23418 cell_area_um2=8708.3 wire_length_um=1.62e+06 power_mw=441.2
            setup_slack_ns=-0.15525 hold_slack_ns=-0.03497 timed_endpoints=54280
            exceptions=16 excepted_endpoints=412 (5,659 s)

Port skew, 66.6 ps at SS on top-19, is met on top-20, so the last pending row of top-19's
misses failed in turn. It went out of the list after the run. The clock check, about 95
minutes of the run, has not run again with the list as it now stands, so no run has read the
verdict with that row gone. The drc check ran on 295 of the die's 1,472 windows, as the
command draws them.

The four worst slew misses are the loads of one net, driven across the band by a BUFx3 of the
placement stage's repair (``place28251``) into the crossbar logic of all four slices (two of the
loads drive ``xb_hdr[10]`` of ``g_xbar[3]`` and ``g_xbar[0]``'s arbiters). The other misses come
in groups of four with nearly equal slews and were not traced. The tree stage's slew repair
works on placement estimates, and the ECO stage repairs setup only. The hold misses are root-port inputs into the ingress
buffers' data registers, as in top-19 (their cause, traced in the top-10 record, stands).

Own scripts on top-20
---------------------

On top-20's final database and the first whole run's extraction, with slice-20's and order-7's
sign-off folders:

.. code-block:: text

   check_floorplan: crt_top: 0 failed (18 chains traced, 10,066 of 10,066 flip-flops on a chain)
   slvt_share: crt_top SLVT 5.91% against 28%: PASS
   hold_buffer_area: 7,623 hold buffers, 774.30 um2, 8.89% of 8,708.25 um2 against 10%: PASS
   scan_shift_sim: PASS (18 chains)
   fourstate_sim crt_top: PASS (on the RTL)
   flat_timing func SS: setup -210.8 ps (1,035 endpoints, -31.75 ns), hold -25.9 ps (18)
   flat_timing func FF: setup +72.5 ps, hold -15.9 ps (45, -0.20 ns)
   flat_timing shift SS, FF: setup met, hold -25.9 and -15.9 ps (the worst figures of func mode)
   setup across the boundaries at SS: into u_slice0 -210.8 (crossbar grant
       g_xbar[0].u_arbiter.grant_q[3] to u_slice0/cap_be[3]), u_slice1 -168.7, u_slice2 -126.2,
       u_slice3 -171.6, u_order -52.9 ps; out of u_slice0 -52.9, u_slice1 +12.4, u_slice2 -72.5,
       u_slice3 -155.8, u_order -119.8 ps (u_order/wr_pointer[27] to u_slice0/pointer_q[27])
   hold across the boundaries at FF: into u_slice3 -15.9 ps, every other boundary met
   flat_timing: FAIL

   clock report, insertion max / min / skew in ps:
   SS  761.4  651.4  110.0     (top-19 on slice-18: 806.7, 678.2, 128.5)
   TT  621.1  503.6  117.5     (637.2, 525.3, 111.9)
   FF  550.8  419.4  131.4     (557.8, 431.9, 125.9)
   top flip-flops 651.4 to 753.1 ps at SS (mean 697.5); u_slice3's register files 761.4 ps
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   ir_spread: VDD worst 9.45 mV (1.35%), VSS 10.45 mV (1.49%), both at place29245
       (275.5, 117.2), against 2%: PASS (top-19: 2.53% and 1.95%)
   power_ratio: standard cells 7.824 mW idle, 153.880 mW workload at TT: 5.1% against 15%, PASS (slice-19, order-6, top-19: 5.3%)

================================ ================================ ================================
Figure                           top-19 (slice-19's views)        top-20
================================ ================================ ================================
Setup, SS                        -106.7 ps (34 endpoints)         -155.3 ps (37)
Output setup, SS                 -131.2 ps (20)                   -147.4 ps (20)
Hold, FF / SS                    -35.5 ps (575) / -45.1 ps (247)  -31.4 ps (108) / -35.0 ps (62)
Slew misses, SS / TT / FF        25 / 4 / 2                       64 / 28 / 42
Static IR drop, VDD / VSS        2.52% / met                      1.35% / 1.49%
Cell area                        8,773 um2                        8,708 um2
Synthesized cells                23,408                           23,418
Hold buffers                     9.72%                            8.89%
SLVT                             6.03%                            5.91%
Flat setup, SS                   -305.5 ps                        -210.8 ps
Flat hold, FF                    -35.5 ps (slice-18)              -15.9 ps
Insertion, SS                    806.7 ps (slice-18)              761.4 ps
Skew, SS / TT / FF               128.5 / 111.9 / 125.9 ps         110.0 / 117.5 / 131.4 ps
Spread drop, VDD / VSS           2.53% / 1.95%                    1.35% / 1.49%
================================ ================================ ================================
