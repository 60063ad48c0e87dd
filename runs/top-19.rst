top-19: setup repair at the top's ECO stage, on slice-18's views
================================================================

Run top-19 is the top of the RTL at commit 203a364 on the views of slice-18 and order-6, the
first top built on slice-18's views, with setup repair in the top's ECO stage
(``flow/levels/crt_top.eco.tcl``, commits f9d3e33 and 9124e46). Up to top-18 the top's ECO stage
repaired no timing, and top-18 signed off at -112.1 ps of setup on 153 endpoints, the crossbar
grants into ``u_slice0`` through the small buffers of the tree stage's slew repair.

Study
-----

Two ECO stages were run on top-18's routed database (``5_2_route.odb``, on slice-16's views),
each with setup repair alone and a 45 ps margin, in study folders with 4 and 3 threads. Study A
allowed every move of the repair, study B sizing and threshold swaps only
(``-skip_buffering -skip_gate_cloning -skip_pin_swap``, through ``eco_setup_args``, commit
59e33c9). Both routed clean (A in six rounds, 11,720 violations in the first). The endpoints
that miss at SS on each stage's extraction, read in an STA session with the constraints read
after the parasitics:

.. code-block:: text

   study                   before (top-18)   A: all moves       B: sizing only
   cells added, resized    .                 11, 643            0, 780
   nets changed            .                 1,284              1,483
   stage time              .                 2,670 s            3,426 s
   setup, worst            -101.7 ps         -131.9 ps          -124.3 ps
                           (scan_out[54])    (scan_out[54])
   failing endpoints       195               62                 54
     on scan paths         51                34                 32
     others                144               28                 22
     others, total         -2.92 ns          -0.95 ns           -0.88 ns
     others, worst         -78.6 ps          -86.6 ps           -92.0 ps
     crossbar inputs       57                0                  0
   hold at FF              -24.5 ps          -31.9 ps           -38.4 ps
   hold total at FF        -0.64 ns          -0.70 ns           -1.14 ns

The repair clears the crossbar inputs and most other misses, but the endpoints that it cannot
fix get worse once routed. On ``scan_out[54]`` it sized ``place28780`` and ``place28779`` up from
BUFx6f to BUFx12f, and routed, those two stages took 62.8 and 102.7 ps against 43.8 and 92.2 ps
before. The worst endpoint outside the scan paths, the enable of
``g_ingress[3].u_ingress.g_buffer[1].u_read_gate``, went from -61.9 to -86.6 ps. Hold lost 7 ps
at a root-port input (``rp2_hdr[22]`` into ``write_hdr_q[22]``) whose wire buffers the repair had
sized up. Study A was taken (commit f9d3e33), since its hold cost is the smaller.

The run
-------

``make -f flow/flow.mk FLOW_TOP_ONLY=1 FLOW_THREADS_crt_top=7 flow-crt_top`` on 7 threads in a
worktree build folder that took top-18's synthesis (up to date) and links to slice-18's and
order-6's build folders. The stages up to the detailed route ran at commit 59e33c9 (their keys
are the same at the later commits), the ECO stage at commit f9d3e33, where it stopped in the
incremental global route of the 1,323 changed nets with GRT-0116 (congestion), and again at
commit 9124e46, whose hook allows congestion there as the slice's does.

.. code-block:: text

   stage         s      figures
   floorplan     12
   grid          229
   placement     192 + 108 (global, then repair)
   clock tree    747    8 trunk repeaters, 7 repeaters ahead of 7 far leaf buffers, 87 leaf
                        pads on 16 leaves; slew and capacitance repair 2,546 buffers on 1,646
                        nets, 687 resized; 8,411 hold buffers; setup -82.20 ps, hold -10.96 ps
                        (top-18: -123.56 ps, -12.02 ps, 8,396 hold buffers)
   global route  1,157  no overflow, 20.71% of the tracks; setup -45.58 ps, hold -31.29 ps
                        (top-18: -36.44 and -22.33 ps)
   detail route  2,315  violations 22,880, 5,213, 4,204, 199, 3, 0 in rounds 0 to 5
   ECO           2,490  setup repair: 7 cells added, 636 resized, 1,323 nets changed; router
                        clean in 9 rounds (13,012 to 0)
                        before: setup -99.3 ps, TNS -4.91 ns, hold -35.3 ps, TNS -5.24 ns
                        after:  setup -87.8 ps, TNS -1.38 ns, hold -35.5 ps, TNS -5.29 ns
   final         363    func: setup -87.8 ps, TNS -1.38 ns, hold -35.5 ps, TNS -5.34 ns
                        shift: hold -37.1 ps, TNS -0.41 ns
   gds           24

Hold at the route was already worse than top-18's (-35.3 ps and -5.24 ns at FF before the ECO
stage, against -24.5 ps and -0.64 ns). On the route's extraction 579 endpoints miss hold at FF:
420 data pins of the ingress registers (``out_data``, ``write_data_q``, ``write_hdr_q``,
``read_be_q``, ``read_hdr_q``), the worst from a root port (``rp0_data[79]``), and 158 scan
inputs of the ingress output registers (``out_data``). Their causes were not traced further.
The tree stage had read -10.96 ps on its estimates.

.. image:: crt_top_final_19.png

The routed top of run top-19 (fillers, decaps and taps left out of the picture).

Checks on the layout
--------------------

Top-19's stages were copied into the flow's build folder beside slice-19's and order-6's
(top-18's kept aside), and its GDS was streamed again there with ``flow/gds.sh`` and slice-19's
and order-6's layouts. The slack, clock and electrical checks were run on it twice, each with
the top's pending rows of top-18's figures: in the flow's build folder with slice-19's views
(``signoff run signoff/crt_top.toml --only slack,clocks,electrical -j 7 --out
build/signoff-only/crt_top_rows19``), and in the run's own build folder with slice-18's views,
on which it was built (``--out build/signoff-only/crt_top_s18``). Both read SIGNOFF PARTIAL, with
slack, clocks and electrical OPEN, and took 70 minutes, most of it in the clock check:

.. code-block:: text

   check                        slice-19's views              slice-18's views
   setup/func/SS                -106.7 ps (34, -1.149 ns)     -87.8 ps (23, -0.925 ns)
                                u_slice3/err_valid to u_apb_regs.errlog_tag[3]
   output_setup/func/SS         -131.2 ps (20, -1.00 ns)      -73.2 ps (14, -0.458 ns)
                                u_slice3/scan_out[13] to      u_slice3/scan_out[12] to
                                scan_out[55]                  scan_out[54]
   output_setup/func/TT         -7.9 ps (1)                   met
   hold/func/SS, TT, FF         -45.1 ps (247), -34.0 ps (239), -35.5 ps (575, -5.56 ns),
                                the same on both; rp0_data[79] into write_data_q[79]
   slew/func/SS, TT, FF         25, 4 and 2 pins over, worst 0.4069, 0.4058 and 0.4085 ns on
                                output35331/A, the same on both
   port_skew/func/SS, TT, FF    66.6 ps (1 register), 58.5 ps (1), 54.6 ps (passes) against
                                55.6 ps, g_ingress[3].u_ingress.g_buffer[1].read_barrier_q[2],
                                the same on both
   slew/func/TT (clock)         33.6 ps against 60 ps, passes

On slice-19's views the slice's error and scan outputs leave later than on slice-18's, and the
top's paths from them to the APB registers and the scan ports, which cross the band from
``u_slice3`` to the west end, lose 19 ps and 58 ps. The pending rows of slack and electrical
took the figures on slice-19's views before the whole run below.

Whole runs
----------

Two whole runs followed: ``signoff run signoff/crt_top.toml -j 7 --record --out
build/signoff/crt_top`` in the flow's build folder with slice-19's views, and the same in the
run's own build folder with slice-18's and order-6's views and sign-off folders. The kernel's
out-of-memory killer ended each after its power check (695 s and 867 s): it took a process of
the run of 11.7 GB and one of 16.7 GB, while the other run and the own scripts' sessions held
memory on the same machine (47 GB). The two runs should not share the machine:

.. code-block:: text

   slice-19's views   PASS lock, size, placement, crossings, structure, design, rtl, equiv,
                           grid, bench, parasitics, corners, coverage, gatesim, power
                      OPEN electrical, slack (as above)
                      FAIL macros: lef/crt_slice: 12 differences from the LEF that the layout was
                           made with: the obstructions on LVTN, the obstructions on LVTP, the
                           obstructions on RVTN, the obstructions on RVTP, the obstructions on
                           SLVTN and 7 more
   slice-18's views   PASS the same, and macros
                      OPEN electrical, slack

Slice-19's repair buffers change the slice's drawn threshold-voltage and other layers, which its
LEF carries as obstructions, so slice-19's abstract is not slice-18's, and a top built on
slice-18's views does not sign off with slice-19. The top must be built again on slice-19's
views. Neither whole run reached the drop, routing, mutant, drc and LVS checks, nor the
constraint checks that share the clock check's session.

The checks that the whole runs did not reach, except the constraint checks, ran alone in the
run's own build folder with slice-18's views and layouts, on the GDS that the run had streamed
with them (``signoff run signoff/crt_top.toml --only ir,routing,drc,lvs,levels,goals -j 7 --out
build/signoff-only/crt_top_parts``):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           1 of 2 items passed
                      fail drop/VDD: 2.5249 % (at most 2), 17.7 mV at place29073 (275.319, 116.91)
   drc: stopped unfinished after 53 minutes, at the landing of the work, so not judged

The drop rose from top-18's 1.83% to 2.52% on VDD at the band's cells below the ordering
partition, where top-18's worst cell stood too; its cause was not traced. The mutant and
constraint checks (exceptions, constrained, sdc) have not run on top-19.

Own scripts on top-19
---------------------

Run in the flow's build folder (slice-19, order-6, top-19) and, for flat timing and the clock
report, also in the run's own build folder (slice-18, order-6, top-19), on the sign-off runs'
extraction:

.. code-block:: text

   flat_timing func SS (slice-18): setup -297.6 ps (1,135 endpoints, -31.9 ns), hold -46.4 ps (256)
   flat_timing func FF (slice-18): hold -35.5 ps (517, -4.54 ns)
   flat_timing func SS (slice-19): setup -305.5 ps (1,274 endpoints, -45.6 ns), hold -50.3 ps (297)
   setup across the boundaries at SS (slice-18): into u_slice0 -297.6, u_slice1 -201.0,
       u_slice2 -144.6, u_slice3 -107.7, u_order -44.8 ps; out of u_slice0 -44.8, u_slice1 +40.1,
       u_slice2 -48.8, u_slice3 -87.8, u_order -297.6 ps
   flat_timing: FAIL (both)

   clock report, insertion max / min / skew in ps (slice-18; slice-19 the same but FF):
   SS  806.7  678.2  128.5     (top-18: 778.3, 666.1, 112.2)
   TT  637.2  525.3  111.9     (top-18: 620.1, 514.2, 105.9)
   FF  557.8  431.9  125.9     (slice-19: 558.3, 431.9, 126.4)
   top flip-flops 678.2 to 806.7 ps at SS (mean 736.2)
   clock_report: FAIL (insertion at SS and TT, skew at every corner)

   hold_buffer_area: crt_top hold buffers 9.72% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 6.03% against 28%: PASS
   check_floorplan: crt_top: 0 failed
   scan_shift_sim: PASS (18 chains)
   ir_spread (slice-19): VDD worst 17.72 mV (2.53%) at FILLER_429_5074, VSS 13.62 mV (1.95%):
       FAIL (top-18: 1.83% and 1.27%)
