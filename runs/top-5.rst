top-5: the top placed without the routability mode, on the slice's views of slice-6
====================================================================================

.. image:: crt_top_final_5.png

The run took the top of the RTL at commit 203a364 through every stage to GDS
(``make flow-crt_top``) on the partitions' views of runs slice-6 and order-4,
with the flow of commit 6d4c072, on the top's pinned 7 threads. Every partition
stage was up to date. The only change to the top's flow against run top-4 is its
global placement script (``flow/levels/crt_top.gpl.tcl``): timing driven at a
density of 0.40, without the routability mode.

Placement study
---------------

Before the run, ``flow/studies/top_place.tcl`` placed a copy of top-4's power grid
stage twice (``make flow-crt_top-run FLOW_SCRIPT=flow/studies/top_place.tcl``):

- without the routability mode, on 3 threads: HPWL 1.366e9 dbu, setup -61.9 ps
  with ideal clocks after detailed placement, and 236 overflows after five global
  routing rounds (M4 128, M6 107), all of one or two tracks at the block's east
  and west edges; setup -235.3 ps on those global routes;
- with the routability mode taking its congestion from the global router
  (``-routability_use_grt``), on 4 threads: the placer gave up on its target
  (GPL-0089) and OpenROAD then stopped with a floating point exception.

The run's own placement on 7 threads reached the same HPWL (1,366,119,741 dbu)
as the study's on 3, and kept the band's logic in one block below the ordering
partition:

.. image:: crt_top_place_5.png

Stages
------

.. code-block:: text

   place        setup -67.8 ps after repair, ideal clocks (top-4: -562.2 ps)
   clock tree   trunk taps from 710.4 to 726.0 ps (SS, placement estimates)
                setup repair -254.2 to -167.4 ps over 1,016 iterations
                hold: 12,741 endpoints missed; 10,175 hold buffers, then RSZ-0060 (cap) at -160.6 ps
   global route 0 overflow, 1,819,739 um (top-4: 2,883,993 um); setup -375.7 ps, hold -283.8 ps
   detailed     0 violations after its last round
   final        func setup -429.7 ps (TNS -426.4 ns), hold -288.5 ps; shift setup +916.8 ps, hold -168.9 ps

Stage times on 7 threads: global placement 4 minutes, placement 2, clock tree
99 (setup repair alone sat over ten minutes in its first iteration, on the clock
gate enables of the ingress write buffers), global route 11, detailed route 64,
final 3, GDS 0.4.

Against top-4, the compact placement took setup at the final stage from -1,141.4
to -429.7 ps and total negative setup by a factor of five, and cut the wire by a
third. Hold did not change (-288.5 against -294.5 ps), and the tree stage again
reached the hold buffer cap. The worst setup path still runs from the top's
registers (the crossbar arbiter's grants at 820 ps of clock latency) into a slice
pin whose clock arrives at about 300 ps at the pin: the gated ingress and
crossbar branches end about 100 ps behind the trunk's register tap, and the
partitions' internal latency is counted in their views.

Sign-off
--------

A partial sign-off run (``signoff run signoff/crt_top.toml --only
slack,electrical,clocks,structure,crossings,parasitics,placement -j 8``) was
started on this layout. Its clocks check had not ended after 33 minutes and the
run was stopped before landing, so that check gave no result; the others stand
below. DRC, LVS, IR drop, gate simulation, mutants and the level
checks were left out for time: they have run in no whole sign-off run of the top
to the end yet.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s (18 unread APB inputs listed)
   PASS  crossings    8 of 8 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 185 s
   FAIL  electrical   0 of 13 items passed
           slew/func/SS: 2090 pins over; worst g_ingress[0].u_ingress.g_buffer[1].u_read_gate.u_cell/CLK 0.9606 ns (at most 0.32)
           capacitance/func/SS: 1 pins over; worst _24303_/Y 46.93 fF (at most 46.08)
   FAIL  slack        10 of 30 items passed
           setup/func/SS: -0.42966 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[3]$_SDFFE_PN0P_/D; 4295 of 23744 endpoints miss, by 426 ns in all
           output_setup/func/SS: -0.18595 ns, u_slice3/scan_out[7] to scan_out[49]; 34 of 3396 endpoints miss
           hold/func/FF: -0.2885 ns, g_ingress[1].u_ingress.out_data[294]$_DFF_P_/QN to g_ingress[0].u_ingress.out_data[61]$_DFF_P_/SI; 9607 of 23738 endpoints miss
           output_hold/func/TT: -0.056016 ns, u_slice0/fab_dat_data[116] to fab0_dat_data[116]; 1061 of 3396 endpoints miss
           pulse_width/func/SS: -0.45057 ns, g_ingress[0].u_ingress.ready_q[0]$_SDFF_PN0_/CLK; 148 of 10066 endpoints miss

(The fails were printed as open against the pending rows of top-4, which now
carry this run's figures.) The slew misses and the pulse-width misses point at
the same fault: the clock nets behind the ingress buffers' clock gates reach
their flip-flops with about 0.96 ns of slew, so those branches got no tree of
their own. The worst hold path is a scan path between two ingress registers.

Diagnosis, after the run: the branches behind the clock gates did get trees; the
gates' own clock pins did not. The tree builder had cloned the register tap
buffer and moved the 20 ingress clock gates and 192 registers east of x = 225 um
to the clone's net (``clonenet_1_clk_regs``), which was not in the list of nets
to build, so one ``BUFx16f_ASAP7_75t_SL`` drove 212 clock pins over about 120 um
(CTS-0179 named 192 of them as pins without a path). Run top-6 splits the
register tap by place (``doc/flow.rst``, clock tree).

Own scripts on this layout
--------------------------

.. code-block:: text

   check_floorplan: crt_top: 0 failed (18 chains traced, 18 planned; 10066 of 10066 flops on a chain)
   slvt_share: crt_top SLVT 4.54% against 28%, PASS
   hold_buffer_area: 10175 hold buffers, 741.76 um2 of 8172.47 um2: 9.08% against 10%, PASS
   scan_shift_sim: 1706 bits compared at the scan outputs, 256 wrong: FAIL

The scan shift simulation failed on this netlist, after passing on top-4's:
chains 60 to 75 (589 flip-flops each) give wrong bits from their first bit out,
about half of them, as if a stage were lost or gained; chains 76 and 77 pass. The
simulation runs the kit's models without delays, and in this run the trunk's pad
buffers put 15 and 25 buffers ahead of the two register taps.

Diagnosis, after the run: a race in the simulation, not a broken chain. The kit's
flip-flop models switch in zero time, and each clock buffer adds a delta cycle, not
time, so a flip-flop clocked through more buffers than the one before it in its
chain takes that neighbour's new bit. With a 20 ps delay on every flip-flop output
(the script now writes a wrapper for each sequential cell), the same netlist gives
0 wrong bits of 1,706; cutting chain 60 or flipping chain 61's inversion still
gives 65 wrong bits each. The script now also traces every chain in the netlist
through the buffers that the flow put on it; all 18 chains trace to the listed
lengths. Slice-6 (14 chains) and order-4 (4 chains) pass on their routed netlists
too.

.. code-block:: text

   scan_shift_sim: 10066 flip-flops and latches with a 0.02 ns output delay
   scan_shift_sim: 1706 bits compared at the scan outputs, 0 wrong
   scan_shift_sim: PASS

Flat timing and clock report
----------------------------

``scripts/flat_timing.py`` and ``scripts/clock_report.py`` ran on the slice's
sign-off results of slice-6, the ordering partition's of order-4 (``--netlist``
and ``--spef`` for ``crt_order``) and this run's partial sign-off output for the
top (``--netlist`` and ``--spef`` for ``crt_top``). Both fail:

.. code-block:: text

   flat_timing func SS: miss: setup slack -467.6 ps
   flat_timing func SS: miss: setup slack -467.6 ps across the inputs of u_slice0
   flat_timing func SS: miss: setup slack -428.1 ps across the outputs of u_slice3
   flat_timing func FF: hold: worst slack -306.0 ps, total negative -928872.5 ps, 14276 violating endpoints
   flat_timing func FF: hold across the outputs of u_order: worst slack -175.1 ps at _32139_/B (225 loads)

   corner    sinks  insertion max  insertion min     skew  (limits 595 ps and 100 ps)
   SS        35862         1065.8          663.0    402.8
   TT        35862          920.0          518.7    401.3
   FF        35862          856.4          437.7    418.7

At SS the top's flip-flops range from 663.0 to 1,065.8 ps (mean 877.7 ps), the
slices' flip-flops from 706.9 to 818.7 ps mean and the ordering partition's
787.8 ps. Against top-4, flat setup went from -1,141.4 to -467.6 ps; insertion
delay and skew hardly moved (1,071.8 and 444.0 ps before), since they come from
the trunk's balance point of about 720 ps and the gated branches behind it.

Top mutants with the bench change
---------------------------------

The top bench now starts its fabric and root-port checks and the design's
assertions at the fifth edge of the first core reset (commit 6d4c072). A mutants
run of the top on that bench (``signoff run signoff/crt_top.toml --only mutants
-j 6``) passed, 2 of 2 items, in 448 s; its three survivors are the ones listed
in the verification plan.
