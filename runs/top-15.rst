top-15: the top's leaf split, on slice-14's and order-6's views
================================================================

Run top-15 is the top of the RTL at commit 203a364 with the flow of commit ce4d3bf, whose
clock tree hook splits the tree's long leaves (commit 0031ce8), built on the views of
slice-14 and order-6. It is ``make -f flow/flow.mk FLOW_TOP_ONLY=1 flow-crt_top`` on 7
threads in a worktree build folder, started from the placement of run top-14.

Run top-14 is the same make at commit 528431d (the flow of top-13) on the same views, in a
worktree build folder of its own: synthesis was up to date, and the floorplan, grid and
placement ran again on slice-14's views. It was stopped at the start of its global route,
once its tree stage had given the baseline for the split. Top-15's build folder took
top-14's stages up to the placement, which the make found up to date, and ran from the tree
stage on.

Cause
-----

Top-13's sign-off failed one item, the clock slew at TT: 97.4 ps against 60 ps on
``g_ingress[2].u_ingress.g_buffer[1].read_barrier_q[2]/CLK``. An OpenSTA script of the
project's own (the clock pins' slews at TT, on placement estimates or on a layout's
parasitics) read the same pin at 98.4 ps on top-13's tree-stage estimates and at 97.4 ps on
its final layout, so the tree stage already shows the miss. The pin's leaf net has 10 loads
behind a ``BUFx16f_ASAP7_75t_SL`` whose output switches in 12 ps; the buffer stands at
(343.3, 94.8) um and its registers at x 282 to 293 um, 60 um away. The tree builder built an
H-tree over each ingress read clock (173 sinks) without clustering its sinks; the write
clocks (685 sinks) were clustered. On top-13's tree stage the read clocks' leaves reached 84
to 131 um of half-perimeter.

Fix
---

The tree hook now splits each leaf whose buffer and sinks span more than 50 um into groups
of at most 25 um, gives every group but the one nearest the leaf buffer a buffer of its own,
and moves a leaf buffer that lies more than 25 um from its group (``cts_split_leaves``,
``flow/levels/clock_leaves.tcl`` since commit 2e52143). Run on top-13's tree-stage database
alone, the step split 22 leaves with 46 buffers and took the worst clock-pin slew at TT on
estimates from 98.4 to 32.9 ps.

.. code-block:: text

   tree stage on top-14's placement        top-14 (no split)     top-15 (split)
   leaves split, buffers added             -                     16, 38
   leaf pads, tap pads                     80, 106               80, 106
   hold buffers                            7,919                 8,370
   setup WNS / TNS, SS, estimates          -132.50 ps / -2.80 ns -126.16 ps / -2.60 ns
   hold WNS, FF, estimates                 -23.83 ps             -19.28 ps
   clock-pin slew at TT, estimates         109.2 ps, 40 pins     31.5 ps, none
                                           over 60 ps            over 60 ps
   stage time                              616 s                 692 s

Stages of top-15
----------------

.. code-block:: text

   stage         s      figures
   clock tree    692    as above
   global route  1,107  no overflow; setup -55.36 ps, hold -13.94 ps
                        (top-13: -42.85 and -23.56 ps)
   detail route  1,885  violations 22,615, 5,179, 3,806, 135, 8, 3, 2, 2, 1, 0 in rounds 0 to 9
   ECO           664    no repair (hook); extraction and the router's check only
   final         183    func: setup -124.5 ps, TNS -4.91 ns, hold -23.9 ps, TNS -1.07 ns
                        shift: hold -49.9 ps, TNS -0.77 ns
                        (top-13: -151.0 ps, -3.94 ns, -35.9 ps; shift hold -51.8 ps)
   gds           25

On the final layout and its parasitics the clock-pin script reads the worst slew at TT at
32.0 ps (``g_ingress[2].u_ingress.g_buffer[1].read_hdr_q[36]/CLK``), with no pin over 60 ps
(top-13: 97.4 ps).

.. image:: crt_top_final_15.png

The routed top of run top-15 (fillers, decaps and taps left out of the picture).

Study: hold repair in the top's ECO stage
------------------------------------------

The top's ECO hook does no repair (study E4 of the top-8 record). On top-13's final layout an
OpenSTA script of the project's own sorted the hold misses at FF: 175 endpoints from input
ports into the top's registers (worst -31.2 ps, root ports into the ingress buffers), 159
between the top's registers (worst -14.8 ps) and 2 from input ports into partition pins
(worst -35.9 ps, ``fab3_snp_valid`` into ``u_slice3``). On that last path hold and setup both
miss: the slice's fast view asks 172.6 ps of hold at ``fab_snp_valid`` and its slow view 247.9
ps of setup, the path misses setup by 12.6 ps at SS, and a delay that cures hold at FF adds
about twice as much at SS. That window is the slice's input budget, which the top cannot
repair.

The study ran the flow's ECO stage (``flow/eco.tcl``) on top-15's routed database with the
top's hook set to hold repair alone, on 4 threads, in a study folder:

.. code-block:: text

   eco: before setup_wns_ps -124.5 setup_tns_ps -4906.3 hold_wns_ps -23.9 hold_tns_ps -1068.0
   eco: repairs hold
   eco: 975 cells added, 0 resized, 0 removed; 1918 nets changed
   router rounds 0 to 63: 3,049, 249, 3,315, 499, 484, 258, 252, then 250 in every round to 63
   eco: after setup_wns_ps -124.3 setup_tns_ps -4920.1 hold_wns_ps -18.2 hold_tns_ps -110.7
   eco: 250 routing violations, 2,980 s

The router did not converge: 250 violations were left (140 M2 shorts, 48 end-of-line
keep-outs on M2, the rest spacing on M2 to M4), spread over the ingress region from x 120
to 360 um. Hold went from -23.9 to -18.2 ps and its total from -1.07 to -0.11 ns. The hook
was not changed, and top-16 runs the ECO stage without repair as before.

Sign-off
--------

Top-15 was not signed off: the top's next run, top-16, is built on slice-15's views, whose
tree stage splits the slice's leaves the same way, and took the cores.
