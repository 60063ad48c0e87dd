top-4: the top with its own clock trunk, routed to GDS
=======================================================

.. image:: crt_top_final_4.png

The run took the top of the RTL at commit 203a364 on the partitions' views of
runs slice-5 and order-4 through every stage to GDS (``make flow-crt_top
FLOW_TOP_ONLY=1``). It started with the flow of commit 8268783, and was started
again twice on the way, once for each fault that it showed. The figures below
are from its last start, on 7 threads, with the flow of commit c75ae65 with the two hooks below, unless a
line says otherwise.

First start: the enable's paths into the APB domain
---------------------------------------------------

Setup repair after the tree stopped printing after its 220th iteration and made
no progress for 17 minutes. Its worst endpoints were the scan enables of the
APB registers:

.. code-block:: text

          0* |  ... | -322.372 |   -80523.1 |   -59508.0 |    774 | apb_prdata\[28\]$_SDFFE_PN0P_/SE
        220* |  ... | -191.560 |   -80293.0 |   -52990.3 |    774 | apb_prdata\[28\]$_SDFFE_PN0P_/SE

The flow reads the functional constraints with ``scan_en`` free and gives its
paths nine cycles. The one-period bound of the APB acknowledge crossing
(``set_max_delay 1111 -from clk -to pclk``) took precedence over that multicycle
for the enables of the APB-side registers, so they had 666 ps from the port's
input delay through the enable's buffer tree. The flow's constraints now give
``scan_en`` to ``pclk`` the 10 ns shift period too, as the shift mode does; the
sign-off modes hold ``scan_en`` by case analysis and are unchanged.

Second start: the clock trunk, and the cost of hold repair during global routing
--------------------------------------------------------------------------------

With the 4 threads of this start, the placement kept the band's logic in one
block below the ordering partition at the new density of 0.40, and setup read
-62.3 ps with ideal clocks. The trunk balanced every tap within 11 ps:

.. code-block:: text

   clock trunk: 8 repeaters at y 113.64 um, 5 partition taps, 384 register and gate pins behind 22 nets, register tap at (167.8, 107.2) um
   clock trunk: round 0, 15.0 ps a pad buffer, sinks' arrival at SS in ps: u_slice3 680.5, u_slice2 605.0, u_slice1 510.8, u_slice0 437.5, u_order 365.9, regs_clk_tap_buf_regs 438.7; pads added: u_slice2 5 u_slice1 11 u_slice0 16 u_order 20 regs_clk_tap_buf_regs 16
   clock trunk: round 2, 18.0 ps a pad buffer, sinks' arrival at SS in ps: u_slice3 692.9, u_slice2 699.3, u_slice1 690.4, u_slice0 700.0, u_order 689.6, regs_clk_tap_buf_regs 695.4; pads added:

After the tree and its repair, setup read -224.0 ps (TNS -7.1 ns) and hold
-71.2 ps, against -582 ps and -152 ps in run top-3. Hold repair still reached
its cap (10,214 buffers, RSZ-0060): 9,537 endpoints missed hold before it. Most
are inputs from the root ports into the ingress buffers. Their input delay
counts from a reference register at the mean arrival of about 690 ps at SS, and
the 5% derates then set the reference clock path early and the capture clock path
late, with no common path credited between them: 10% of 690 ps, plus the spread
of the gated ingress branches behind their gates (the capture pin of one path came
180 ps after its reference, with a 71 ps leaf wire).

Global routing then left no overflow after its extra rounds (1,801,320 um of
wire, against 182 overflows in run top-3), and read setup -353.2 ps and hold
-96.6 ps on the global routes. Hold repair inside the incremental route was
still in its first iteration after 25 minutes, and the stage was stopped. The
top now routes globally without that repair (its hook ``crt_top.grt.tcl``), and
leaves out the ECO stage in this pass (``crt_top.eco.tcl``).

Last start: placement spread over the whole band
------------------------------------------------

The partitions' views had changed under the run (order-4), so it started again
from the floorplan, on 7 threads. This time global placement inflated the cells
by 69.6% for routability (32.5% in the study of the same density), took 3,688
iterations instead of about 1,600, and spread the band's logic over the whole
band (picture below) at twice the wire length (HPWL 2.45e9 against 1.36e9 dbu).

.. image:: crt_top_place_4.png

Setup read -562.2 ps after placement with ideal clocks, and -702.0 ps after the
tree and its repair (3,383 endpoints at the end of setup repair), with hold at
-153.4 ps after 6,104 hold buffers. The run went on to GDS with this placement, since this pass is to show
every check on the real layout; the placement setting is the first thing to
read on the next pass.

Routing and final timing
------------------------

Global routing (20 minutes) left no overflow after its extra rounds, with
2,883,993 um of wire, and read setup -1,100.2 ps and hold -333.3 ps on the
global routes. The detailed router reached no violation in its sixth round
(43 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25629.
   [INFO DRT-0199]   Number of violations = 4577.
   [INFO DRT-0199]   Number of violations = 2661.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage passed the routed database on unchanged (the top's hook), and the
final stage's own extraction gave (``6_final_timing.txt``):

.. code-block:: text

   func setup_wns_ps -1141.4 setup_tns_ps -2180198.6 hold_wns_ps -294.5 hold_tns_ps -226309.3
   shift setup_wns_ps 673.0 setup_tns_ps 0.0 hold_wns_ps -261.1 hold_tns_ps -14459.7
   Clock clk
    1059.7 source latency g_xbar[0].u_arbiter.grant_q[3]$_SDFF_PN0_/CLK ^
    -309.7 target latency u_slice0/clk ^

On the routed wires the top's registers come far later than the trunk balanced
them on placement estimates (about 690 ps): the latest, in the crossbar's
arbiter, at 1,060 ps. With the logic spread over the band, the register tree's
leaves run long. The GDS merge with both partitions' layouts took 24 seconds.

Stage times on 7 threads: placement 11 + 9 minutes, clock tree 10, global route
20, detailed route 43, final 4, GDS 0.4.

Sign-off
--------

The whole run (``signoff run signoff/crt_top.toml -j 7 --record``) was still
running when this record was written, in its last checks (DRC, LVS, IR drop,
clocks, mutants and the rest). What it had judged by then, with the slice's
views of slice-5 and the ordering partition's of order-4:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 67 s
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[16], apb_pwdata[17], apb_pwdata[18] and 13 more
           fail listed: 2 [[allow]] names that match no finding: latch scan_lockup_*, constant_output fab*_req_op[1]
   FAIL  crossings    8 of 9 items passed, 94 s
           fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
   FAIL  gatesim      0 of 24 items passed, 542 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: crt_order_queue.sv:193: Assertion failed in crt_top_tb.dut.u_u_order.g_port[2].u_queue
   FAIL  electrical   0 of 13 items passed, 556 s
           fail slew/func/SS: 1411 pins over; worst clkbuf_leaf_12_clk_regs_regs/A 1.201 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst _33504_/Y 67.49 fF (at most 46.08)
   FAIL  slack        14 of 30 items passed, 559 s
           fail setup/func/SS: -1.1414 ns, g_ingress[3].port_reservation[1]$_SDFF_PN0_/QN to g_xbar[2].u_credit.free_entries[2]$_SDFF_PN0_/D; 5737 of 23744 endpoints miss
           fail hold/func/FF: -0.29453 ns, g_ingress[1].u_ingress.g_buffer[1].read_be_q[0]$_DFF_P_/QN to u_apb_regs.requests[95]$_SDFF_PN0_/SI; 4812 of 23738 endpoints miss
           fail output_hold/func/FF: -0.062567 ns, u_slice0/fab_dat_data[302] to fab0_dat_data[302]; 1504 of 3396 endpoints miss
   PASS  lock, size, design, placement, equiv, grid, rtl, bench, macros, parasitics, coverage, corners, power

The session ended before the run did, which ended the run: DRC, LVS, IR drop,
clocks, mutants and the level checks gave no result, and the run wrote no
report.json. The top was rebuilt in run top-5, and no whole run of the top has been started since.

Diagnosis of the fails so far:

- structure and crossings: the top's configuration. The APB bridge keeps only
  the word address and the low 16 data bits that the registers use, so 18 APB
  input bits are unread and need an ``[[allow]]`` entry with that reason; two
  ``[[allow]]`` entries and the shift-mode reset crossing match nothing and are
  to be taken out. Not changed in this run.
- gatesim: every test stops 1 ns in, before reset, on an assertion of the
  ordering partition's queue. In the top's gate-level netlist the reset
  synchronizers start from random or all-one values, so the ordering partition
  sees its reset pin high before any reset and its check enable
  (``rst_n & ~reset``) lets the assertion look at state that no reset has set.
- electrical: the long leaves of the register tree over the spread placement
  (slew up to 1.2 ns on clock buffer inputs), and four overloaded drivers.
- slack: the spread placement and the late register tree above.

Own scripts on this run
-----------------------

================================ ================================= ===============================
Script                           Result                            Figure
================================ ================================= ===============================
``scripts/check_floorplan.py``   pass                              0 failed, 10,066 flops on chains
``scripts/slvt_share.py``        pass                              6.08% against 28%
``scripts/hold_buffer_area.py``  fail                              12.24% against 10% (16,483
                                                                   cells named hold*, 1,201.6 um2)
``scripts/scan_shift_sim.py``    pass                              18 chains
``scripts/fourstate_sim.py``     pass                              0 unknown of 2,622 checks after
                                                                   reset
``scripts/flat_timing.py``       fail                              func SS setup -1,141.4 ps,
                                                                   func FF hold -294.5 ps
``scripts/clock_report.py``      fail                              insertion 1,071.8 ps at SS,
                                                                   skew 444.0 ps
``scripts/power_ratio.py``       could not run: fail               no sequential model for
                                                                   ``ICGx2_ASAP7_75t_SL``
================================ ================================= ===============================

The flat scripts read slice-5's and top-4's sign-off results and order-4's
(``--netlist``/``--spef`` for ``crt_order``): 238,574 cells linked. Flat timing
across the partition boundaries at SS in ``func``: setup into the slices from
-677.6 ps (``u_slice0``) to -369.3 ps, out of them from -864.0 ps (``u_slice3``)
to -448.7 ps, ordering partition -172.9 ps in and -97.4 ps out; at FF hold out
of ``u_slice0`` -274.1 ps. The clock report, mean insertion at SS: top flip-flops
839.1 ps (627.8 to 1,071.8 ps), slices 720.9 to 784.6 ps, ordering partition
749.3 ps. The hold-buffer script counts more hold cells than the tree stage's
log reports (16,483 against 6,104); the difference was not traced. The power
ratio script models only the kit's RVT clock gates, while the flow swaps them
for SLVT ones, so it stops before measuring: a gap in the script, not a figure.
