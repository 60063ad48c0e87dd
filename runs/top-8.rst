top-8: why top-7's detailed routing stalled, and the top's flow for run top-8
=============================================================================

The build folder of the earlier runs was gone, so every level was rebuilt from
the committed files: the slice (run slice-7) and the ordering partition (run
order-5) from synthesis. While the slice routed, six top studies (A to F)
ran on study views of the slice, to find why run top-7's detailed routing fell so
slowly, and the fixes went into the top's flow. The next session built the top on
the routed slice's views: run top-8a in a build folder of its own, and run top-8,
the flow's own build, both to GDS, with their sign-off runs (below, after the
studies).

Study views
-----------

The top needs the slice's abstract and timing views, which the flow writes only
from the routed slice. ``flow/studies/partition_views.tcl`` wrote them from the
slice's clock tree database of slice-7 (placement estimates of the wires, one corner
a session), into a study build folder of their own; the ordering partition's views
were order-5's own. The study abstract obstructs M1 to M6 over the slice's whole
outline, as the routed slice's does, with the same pins. Each study ran the top's
flow from synthesis to global routing in its own build folder, on 7 threads, and
``flow/studies/top_route_drc.tcl`` then routed a copy of the global route for a
few rounds with the router's violation report written after each round. The
studies' slack is not comparable with the runs' (the slice's timing view carries
placement estimates).

============ ======================================================================
Study        Change against top-7's flow
============ ======================================================================
A            none (top-7's flow)
B            the placement blockages over the halo strips taken away again
             (``flow/studies/pdn_top_open.tcl``; the tap cells in the strips stay removed)
C            the kit's RVT hold buffers HB1xp67 to HB4xp67 freed for the hold repair
             after the tree (``flow/levels/crt_top.cts.tcl``)
D            C, and every cell padded by one site a side in the legalization after
             hold repair
E            C, and the top placed at a target density of 0.30 instead of 0.40
============ ======================================================================

Results
-------

.. code-block:: text

   study  hold repair after the tree        tree stage        global route                  router
                                            setup   hold      extra   time   setup   hold   round 0  round 1
   A      10,186 BUFx2, cap (RSZ-0060)      -174.0  -62.1     20      16:44  -541.3  -99.8  32,617   14,990
   B      10,113 BUFx2, cap (RSZ-0060)      -193.4  -67.1      9       8:30  -423.3  -91.3  not run
   C      8,211 (7,812 HB4xp67)             -174.5  -58.6     11       8:27  -542.7 -100.9  22,762    4,978
   D      8,211                             -172.8  -56.9     10       7:35  -320.1  -90.8  not run
   E      8,389 (8,011 HB4xp67)             -191.8  -63.7      9       7:05  -333.1  -66.4  20,334    3,829

"extra" counts the global router's extra rounds to remove overflow (all five
ended with none) and "time" is its run time in minutes. Slack is in ps, at the
slow corner for setup and the fast one for hold, on placement estimates after the
tree and on the global routes.

Study A repeats top-7: 32,617 and 14,990 violations after the first two rounds,
against top-7's 33,386 and 15,281, and 20 extra global routing rounds where
top-6 and study B needed 9. Its report after round 1 puts 6,461 of the 14,990
violations (43%) in one 20 um square at the south edge, x 240 to 260 um, y 0 to
20 um, and 3,413 more in the three squares around it and at x 360 um; the rest
lie in the band's logic below the ordering partition, at about the same count as
in study C.

.. image:: crt_top_study_a_drc.png

Study A's global route with the violations after the router's second round (black);
the square at the south edge holds 43% of them.

That square holds the root ports' input pins and the ingress registers behind
them. Counted without fillers, decaps and taps, its cells cover 38% of its area
after placement and 70% after the tree stage, with 6,090 signal pins; in study B
they cover 16% and 47%, with 4,690 pins. The tree stage adds 11,948 cells to the
top in study A, 10,186 of them hold buffers for the hold misses of 9,558
endpoints, which in top-6 ran mostly from the root-port inputs into the ingress
registers (top-6 record). Hold repair strings the smallest buffer (``BUFx2``),
since the platform's ``*xp*`` pattern bars the kit's hold buffers, and the
legalizer puts them next to the ingress registers. The halo strips change the
placement only through the global placer, which placed the ingress logic more
tightly in study A than in study B; the strips and the rows beside them hold few
cells in both (below and above ``u_slice0``, the one partition counted, no row is
more than 35% covered).

With the kit's hold buffers freed (study C), hold repair needed 8,211 buffers,
7,812 of them ``HB4xp67``, for the same endpoints, and stopped short of its cap at
about the same worst hold slack. The square fell to 59% and 4,302 pins, and the
router's round 1 to 4,978 violations, none of the 15 squares with most of them at
the south edge: what is left lies in the band's logic below the ordering
partition (x 260 to 360 um, y 60 to 120 um), mostly end-of-line keep-outs on M2.
Padding every cell in the legalization after hold repair (study D) left the
square at 59%. A target density of 0.30 (study E) spread the ingress logic and the
band's logic: the densest square fell to 52% (x 360 um) and the band's squares from
3,000 to 3,700 pins to 2,200 to 2,800, global routing read -333.1 ps of setup
and -66.4 ps of hold against C's -542.7 and -100.9 ps, and the router's round 1
left 3,829 violations, the most in one square 238. Study D's global route read
-320.1 ps with C's placement, so the global routes' setup moves by some 200 ps
between nearly equal placements, and only the hold figures and the violation
counts are taken as evidence here.

In study E the router's violations after round 1 gather in the band's logic
below the ordering partition, with two columns of about 150 each at x 282 and
358 um, near the middle of the channels on either side of the ordering partition,
mostly end-of-line keep-outs on M2; what draws them there was not found.

.. image:: crt_top_study_e_drc.png

Study E's global route with the violations after the router's second round.

The router was then started again on study E's routed database, for up to 12
rounds on 6 threads (study E2). Its first three rounds left the 2,318 violations
that it found; the next five took them to 60, 15, 10, 10 and 0, and it ended in
20 minutes with none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 01:48:34, elapsed time = 00:20:09, memory = 13259.81 (MB), peak = 14659.67 (MB)

So the top with both changes routes clean on study views of the slice, in about
50 minutes of routing, against top-7's 5,816 violations after 87 minutes.

.. image:: crt_top_study_e_route.png

Study E's routed top (fillers, decaps and taps left out of the picture).

Top-8 therefore takes C and E: the kit's RVT hold buffers for the hold repair after
the tree, and a target density of 0.30 at the top. The halo strips stay.

Static drop with the partitions' power spread (study E)
-------------------------------------------------------

``scripts/ir_spread.py`` solved the top grid of study E's global route (the grid of
the flow, with the halo strips) with the partitions' sign-off workload power
(93.7 mW a slice, 32.9 mW the ordering partition) and OpenSTA's default-activity
power of the top's cells from ``scripts/power_table.tcl`` (92.6 mW at SS, more than
the top's own share of sign-off's 448.2 mW workload figure). Drawn at one point
per partition, the centres read up to 7.01% (VDD) and 6.00% (VSS), as sign-off's
check read 7.2% on top-5. Spread over each partition's supply vias, the centres
read 0.70% to 1.06%, and the worst points moved:

.. code-block:: text

   VDD worst 31.54 mV (4.51%) at place29879 (355.428, 116.370)
   VDD u_slice2 centre 7.41 mV (1.06%), pins worst 19.81 mV (2.83%) at (359.168, 118.617)
   VSS worst 29.72 mV (4.25%) at place26607 (355.374, 116.100)
   VSS u_slice3 centre 5.42 mV (0.77%), pins worst 17.09 mV (2.44%) at (617.168, 118.233)

The worst cells sit in the corner of ``u_slice2``'s halo, west of the slice's
south-west corner, which the strip blockage (over the partition's width only)
leaves open; the worst pins are at the slices' south corners. The top's drop is
therefore also a grid miss, beside the check's point draw, and its pending row
stays a design miss with these figures.

Study F: the strips over the halo's corners, not taken
------------------------------------------------------

Study F extended each strip's blockage 1.08 um past the partition's sides, over the
corners of the halo. With the tap cells in the whole strip removed (109 instead
of 69), the top placed, but sign-off's early run on the placed database failed
its tap check:

.. code-block:: text

   FAIL  placement    1 of 2 items passed, 10 s
           fail taps: 41 cells lie over 30 um from a tap: place23953 at (136.593, 116.37), place23964 at (136.647, 116.1), place23836 at (143.019, 115.83), place23982 at (140.589, 115.83), place24011 at (139.941, 116.1) and 36 more

These lie in the 8.6 um left between the strips of two slices. With the tap cells
in the corners kept, placement's own check failed (DPL-0033) on the end caps
``PHY_EDGE_ROW_812_*`` and ``PHY_EDGE_ROW_813_*`` of the rows cut at the slices'
sides, which then lay inside the blockage. The flow keeps the strips over each
partition's width, and the corners stay open for top-8; covering them needs the
rows there cut, or the taps moved, which was not tried.

Study E3: the ECO stage at the top, on study E's routed database
-----------------------------------------------------------------

The top's ECO hook leaves repair after routing out. To see whether the top can take
it now that it routes, ``flow/eco.tcl`` ran without that hook on study E's routed
database (7 threads):

.. code-block:: text

   eco: before setup_wns_ps -410.4 setup_tns_ps -25541.6 hold_wns_ps -77.5 hold_tns_ps -13209.3
   [INFO RSZ-0094] Found 370 endpoints with setup violations.
   [INFO RSZ-0046] Found 2877 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1921 hold buffers.
   eco: 3949 cells added, 496 resized, 0 removed
   eco: 8608 nets changed, 4659 of them still had wires
   [INFO DRT-0199]   Number of violations = 28424.
   [INFO DRT-0199]   Number of violations = 1147.
   [ERROR DRT-1231] Pin g_ingress\[1\].u_ingress.g_buffer\[0\].read_hdr_q\[79\]$_DFF_P_/D does not have access point

The router fell from 28,424 to 1,147 violations in two rounds and then stopped in
its third on a pin without an access point, about 50 minutes in; the stage writes
no database and no slack after the repair. The sign-off command's closing notes (section "asap7, at 20,000 cells and more")
name the same stop after an ECO and its remedy, destroying the named nets' wires as well and
routing again; the ECO stage does not do that yet, and the top's ECO stays out of
the flow.

Run top-8a: the top's first build, on slice-7's routed views
------------------------------------------------------------

Once slice-7's ECO router was seen not to converge (slice-8 record), the slice's
final stage and views were written from its routed database without the ECO stage
(``flow/final.tcl`` and ``flow/abstract.tcl``, one corner a session, into a build
folder of their own), and the top's flow of commit edb9f95 ran on them and on
order-5's views from synthesis to GDS (``make flow-crt_top FLOW_TOP_ONLY=1`` with
that folder as ``FLOW_BUILD``, 7 threads). These views are byte for byte those that
the flow wrote later, once the slice's hook left the ECO stage out (run slice-8).

.. code-block:: text

   stage        s      figures
   grid         201    69 tap cells removed from the strips' blockages
   gpl, place   290    setup -87.4 ps after repair, ideal clocks
   clock tree   653    7,933 hold buffers (no cap), hold -34.4 ps left (RSZ-0064);
                       stage: setup -145.2 ps, TNS -5.8 ns, hold -34.7 ps
   global route 671    no overflow; setup -268.3 ps, hold -58.2 ps (no repair at the top)
   detail route 2,117  violations 21,717, 4,106, 3,104, 126, 13, 1, 1, 0 in rounds 0 to 7
   final        174    func: setup -323.4 ps, TNS -23.0 ns, hold -76.8 ps (flow's extraction)

.. image:: crt_top_final_8a.png

The routed top of run top-8a (fillers, decaps and taps left out of the picture).

So the top's flow routes clean on the real views, in eight rounds and 35 minutes,
where run top-7 fell only from 33,386 to 5,816 in nine rounds. A sign-off run
without drc (``--only`` with every other check, ``-j 7``, from a copy of the top's
configuration that names this build folder) gave:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 93 s
           fail taps: 139.78 um (at most 30), from FILLER_424_9056 at (490.104, 115.56) to a tap; 109 cells are too far
   FAIL  lvs          6 of 7 items passed, 935 s
           fail wells: 2 n-wells reach no tap (fill every row): 490.968,115.83 um, 139.752,115.83 um
   OPEN  slack        setup/func/SS -0.32341 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[2]; 478 of 23744 endpoints miss
                      hold/func/FF -0.076836 ns; 1525 of 23738 endpoints miss
   OPEN  electrical   slew/func/SS: 1086 pins over; worst _24264_/B1 0.6308 ns
   OPEN  clocks       port_skew/func/SS/clk: 0.11896 ns (at most 0.05555); 112 of 6885 port registers over
                      slew/func/TT: 128.97 ps (at most 60); 35 of 10066 pins over
   PASS  routing, mutants, gatesim, bench, coverage, equiv, crossings, structure, grid, macros, sdc, constrained, exceptions
   FAIL  ir, levels, record   (no sign-off runs of the partitions in the build folder: see below)

Against top-5 (signoff-1), setup went from -429.7 ps on 4,295 endpoints to
-323.4 ps on 478, hold from -288.5 ps on 9,607 endpoints to -76.8 ps on 1,525, port
skew from 194.9 to 119.0 ps, and the clock slew misses from 259 pins at 964.8 ps to
35 at 129.0 ps.

Two failures were new, and both come from the halo strips: the grid stage had
removed the strips' tap cells, and their blockages kept fill out of the strips'
rows as well, so the fill and decap cells in the same rows between two partitions
lay up to 139.8 um from a tap and their n-wells reached none. Keeping the taps in
the strips failed placement's check (DPL-0033 on the 69 taps, run top-8's first
start). Since commit 821ea66 the grid stage keeps the removed taps' places in a
block property, and the top's routing hook removes the blockages, puts the taps
back and fills the strips' rows before the router runs (on this build's global
route: 69 taps and 2,037 fill cells, placement check clean).

The drop check passed here (1.62% on VDD, 1.50% on VSS) only because no sign-off run
of the partitions lay in the build folder: it then draws no power for them
(``u_slice0`` to ``u_slice3`` and ``u_order`` at 0 W in its script), and the
``levels`` and ``record`` checks failed for the same reason. That figure says
nothing about the partitions' share of the drop.

Run top-8
---------

Run top-8 is ``make -f flow/flow.mk flow-crt_top`` (7 threads) in the flow's build
folder on the views of slice-8 (the same bytes as top-8a's) and order-5, with the
flow of commit 821ea66. Its first start, with the strips' tap cells kept through
placement, failed placement's check (DPL-0033 on the 69 taps); the second start
rebuilt the top from its grid stage.

.. code-block:: text

   stage        s      figures
   grid         206    69 tap cells removed from the strips' blockages, kept in flow_strip_taps
   gpl, place   370    setup -87.4 ps after repair, ideal clocks (top-8a: the same)
   clock tree   735    7,933 hold buffers; setup -145.2 ps, TNS -5.8 ns, hold -34.7 ps (top-8a: the same)
   global route 604    no overflow; setup -257.7 ps, hold -46.3 ps (top-8a: -268.3 and -58.2 ps)
   detail route 2,285  hook: 10 blockages removed, 69 taps put back, 2,037 fill cells placed;
                       violations 21,117, 4,446, 3,130, 164, 10, 3, 3, 0 in rounds 0 to 7
   final        184    func: setup -329.2 ps, TNS -18.9 ns, hold -53.6 ps (flow's extraction)
   gds          25

Up to the tree stage top-8 repeated top-8a line for line; global routing, on the same
tree-stage database and thread count, did not, as slice-7's did not repeat slice-6's.
The cause was not found.

.. image:: crt_top_final_8.png

The routed top of run top-8 (fillers, decaps and taps left out of the picture):
the four slices and the ordering partition along the north edge, the band's logic
below the ordering partition, and the root ports' pins on the south edge.

Sign-off of top-8
~~~~~~~~~~~~~~~~~

The partitions were signed off whole first, into ``build/signoff`` (slice-8 and
order-5, both OPEN), so that the top's ``levels``, ``power`` and ``ir`` checks read
their runs. The top's run of every check but drc (``signoff run
signoff/crt_top.toml -j 7 --record --only ...``) was first ended by the kernel's
out-of-memory killer (its 18.6 GB process, while flat timing and the slice-9
sign-off ran beside it) and ran again whole, in 56 minutes, into ``build/signoff-runs/top-8``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 843 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  mutants, gatesim, bench, coverage, equiv, crossings, structure, grid, macros, power, corners, parasitics, sdc, constrained, exceptions, goals
   OPEN  slack        setup/func/SS -0.32915 ns, u_slice3/err_valid to u_apb_regs.errlog_tag[3]; 394 of 23744 endpoints miss
                      output_setup/func/SS -0.17342 ns, u_slice3/scan_out[7] to scan_out[49]; 33 of 3396
                      hold/func/FF -0.053607 ns; 1444 of 23738 endpoints miss
   OPEN  electrical   slew/func/SS: 1132 pins over; worst _22906_/A2 0.6194 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.12871 ns (at most 0.05555); 112 of 6885 port registers over
                      slew/func/TT: 143.86 ps (at most 60); 38 of 10066 pins over
   OPEN  ir           drop/VDD: 7.1956 % (at most 2), 50.4 mV at u_slice3 (560.952, 167.217)
                      drop/VSS: 6.1717 % (at most 2), 43.2 mV at u_slice2 (420.984, 166.833)
   OPEN  levels       crt_slice, crt_order: their reports say OPEN
   SIGNOFF PARTIAL crt_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The tap and well failures of top-8a are gone. The drop's worst is now at the
partitions' centres, where the check draws each partition's power at one point;
the 11.2% of top-5 in the halo rows is gone.

The project's scripts on top-8 and its partitions' sign-off runs (flat timing, the
clock report and the power ratio read the top's netlist and parasitics that the
first, killed run had written into ``build/signoff/crt_top`` from the same
database):

.. code-block:: text

   flat_timing func SS: setup: worst slack -330.3 ps, total negative -163546.0 ps, 2831 violating endpoints
   flat_timing func FF: hold: worst slack -54.8 ps, total negative -16842.9 ps, 1550 violating endpoints
   clock_report SS: insertion max 880.3 ps, min 657.5 ps, skew 222.8 ps (limits 595 ps and 100 ps)
   ir_spread VDD worst 19.81 mV (2.83%) at ir_sink_u_slice2_VDD_227 (359.168, 118.617)
   power_ratio: standard-cell idle power is 4.6% of the workload's, limit 15%: PASS
   hold_buffer_area: crt_top hold buffers 9.51% of the cell area against 10%: PASS
   slvt_share: crt_top SLVT 4.21% against 28%: PASS
   check_floorplan: crt_top: 0 failed (channels 10.80 um)
   scan_shift_sim: 18 chains: PASS

Study E4: the ECO stage at the top with its default repairs
-----------------------------------------------------------

``flow/eco.tcl`` with all three repairs ran on this build's routed database
(4 threads, the top's hook replaced):

.. code-block:: text

   eco: before setup_wns_ps -323.4 setup_tns_ps -22979.0 hold_wns_ps -76.8 hold_tns_ps -20777.8
   [INFO RSZ-0051] Resized 641 instances: 328 up, 4 up match, 0 down, 309 VT
   [INFO RSZ-0046] Found 3142 endpoints with hold violations.
   eco: 5354 cells added, 535 resized, 0 removed
   eco: 10803 nets changed, 5449 of them still had wires
   [INFO DRT-0199]   Number of violations = 32227.   (round 0, 16 minutes, 17.5 GB)

It was stopped after the router's first round, to leave memory and cores to run
top-8 itself. A repair that changes 10,803 nets at the top costs about a whole
detailed route, and the slice's ECO router did not converge on far fewer (slice-8
record), so the top's ECO stays out of the flow.
