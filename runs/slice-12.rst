slice-12: the control pins' patch, two global routes, and slice-11's ECO stage with the patch spread
======================================================================================================

Where slice-11's violations lie
-------------------------------

Slice-11's detailed route (record slice-10) ended at the hook's 40 rounds with 342
violations, and its ECO stage's router held 265 from its eighth round on; the session's
end stopped that stage in its fifteenth round. The router's report of the detailed route
(``5_2_route_drc.rpt``), read by type, layer and place:

.. code-block:: text

   by type and layer:  Lef58EolKeepOut M4 51, M3 45, M5 39, M2 33, M6 6; Metal Spacing M3 26,
                       M4 12, M5 8, M2 6; Short M3 17, M4 9, M2 8, M5 8; Lef58SpacingEndOfLine
                       M4 15, M3 14, M5 9, M2 8; Lef58CutSpacingTable V3 13, V4 8, V5 2
   by place:           341 of 342 in x 12.2 to 29.9 um, y 1.9 to 10.3 um (the slice is
                       129.2 by 103.7 um); one at x 120.2 um
   supply nets among the sources: 16

All but one lie in one patch of 18 by 8 um at the slice's south edge, where the pin
placement (``crt_slice.tcl``) puts the control pins (``clk``, ``rst_n``, ``ctrl_*``,
``scan_*``, ``xb_*``, ``crd_*``, ``arr_*``, ``rdy_*`` and the rest): 261 pins in x 8 to
34 um, on M3 and M5. An OpenROAD Python script over slice-11's routed database, in the
box x 11 to 31 um, y 0 to 12 um:

.. code-block:: text

   cell area over box area (x 11 to 31, y 1.08 to 12 um), fillers, decaps and taps left out:
                          0.92; the slice's core: 0.46; the south rows (y 1.08 to 6 um) are
                          at 0.96 to 0.99 over the slice's whole width, the rows from 6 to 12
                          um at 0.87 to 0.95 in x 8 to 48 um and 0.64 to 0.78 east of it
   cells in the box:      582 hold buffers (42.4 um2), 575 synthesized cells (51.6 um2),
                          120 input and 75 output buffers, 88 placement buffers, flip-flops
   signal nets with a global-route guide there: 2,311; 2,214 of them have a pin inside

and the guide boxes that reach the box, against slice-7's route of the same placement
(the flow's build folder, which holds it):

.. code-block:: text

                  M1     M2     M3     M4     M5     M6     (the whole slice: M4, M5, M6)
   slice-7        4,565  7,069  4,934  2,323  1,239  336    52,907  27,738  6,469
   slice-11       4,556  6,195  5,994  5,255  3,510  998    126,574 100,882 27,640

Slice-11's global route hook (``-critical_nets_percentage 10 -resistance_aware``) sent two
to four times as many guides onto M4 to M6, also in this patch, where 90% of the rows are
cells and almost every net ends: each such net climbs from its pin to M5 or M6 there, and
the via stacks take the M2 to M4 tracks that the pins need. Slice-7's route of the same
placement and tree, without the hook, routed clean in 28 rounds (2,890 s).

The cause of the density (582 hold buffers at the control pins, 7,633 in the slice) lies
in the tree stage's hold repair and is not changed here; it needs a run from the tree
stage on.

ECO studies: the patch's nets routed again
------------------------------------------

Commit 4f01ffe gives the ECO stage reroute regions (``eco_reroute_regions``): every signal
net with a guide in a region loses its wires after the repair, and with
``eco_reroute_region_global 1`` also gets new guides from the incremental global route,
which routes without the global route stage's arguments. Two study copies of the flow with
the slice's hook plus the region {11 0 31 12} ran the ECO stage on slice-11's routed
database (``FLOW_ECO_INPUT``), side by side:

.. code-block:: text

   both:      2,311 nets in the region; hold repair 76 (new guides) and 73 cells
   new guides (8 threads):   router rounds 0 to 9: 9,021, 2,892, 2,328, 1,881, 1,658,
                             1,397, 1,220, 1,146, 1,123, 1,000
   wires only (7 threads):   rounds 0 to 7: 8,772, 2,815, 2,094, 1,731, 1,479, 1,327,
                             1,236, 1,180; stopped to free its cores

The new-guides study was stopped in its 18th round, when the router's own schedule ripped up
regions again (1,669 violations), to free its cores for the ECO stage below; it had not
reached the old stage's 265.

Two global routes: slice-12a and slice-12b
------------------------------------------

Both started in a worktree build folder that held slice-11's stages up to the tree stage,
whose stamps the make found up to date, so that only the global route hook differed.

Slice-12a kept ``-critical_nets_percentage 10`` and dropped ``-resistance_aware``. Its first
route gave setup -169.73 ps and 619,466 um of wire, the same slack as the stage's study
without either argument (-169.7 ps, slice-10 record); with both arguments it was -31.25 ps
(slice-11, 614,513 um); no overflow. The critical nets alone change nothing here, so the
gain is the resistance-aware layers', and slice-12a would repeat slice-7's route: stopped
in its repair.

Slice-12b kept both arguments and gave the patch's upper layers less room
(``set_global_routing_region_adjustment {8 0 34 14}`` on M4, M5 and M6 at 0.6). Its first
route gave setup -164.94 ps, 649,521 um of wire (35,000 um more than slice-11's) and
6,981 overflows (slice-11's: none): nets that end in the patch detoured on M2 and M3, and
the slack went back to that of a route without the arguments. Stopped in its repair.

So the resistance-aware gain and the patch's crowding come from the same nets, and the
route alone cannot keep one without the other; the cells in the patch have to move.

Slice-11's ECO stage with the patch spread
------------------------------------------

Commit 3fed3aa gives the ECO stage spread regions (``eco_spread_regions``): the standard
cells that lie wholly in a region, the clock tree's cells aside, get padding on each side
(``dpl::set_padding_inst``) and are legalized again with every other cell locked, so that
some move into the free rows nearby, and their nets count as changed. The slice's ECO hook
spreads the patch {10 0 32 12} by one site a side and reroutes its nets on new guides.

A first study of this step padded the cells through ``get_cells``, which missed the 185
names with escaped brackets (STA-0349) and still moved 1,325 of the patch's 1,727 cells
(0 placement failures, 9,021 um of displacement in all, at most 27.0 um, HPWL +2%); it was
stopped before its router's end, and the stage pads the database's cells directly since.

Two starts of slice-11's ECO stage with the spread hook, in the worktree build folder of
slice-11 (8 threads, the stamps up to the detailed route up to date):

.. code-block:: text

   commit 3fed3aa: 2,478 nets in the region; hold repair 77 cells; 1,404 of the 1,727 cells
                   moved; 2,198 nets changed
                   router rounds 0 to 3: 28,967, 14,130, 12,181, 11,811 (mostly shorts, M2 to M5)
   commit 6f939a7: the same, and the moved cells' landing box, (7.02, 1.08) to (31.91, 28.35)
                   um, gave 2,372 more nets new guides and wires
                   router rounds 0 to 4: 33,056, 15,205, 12,946, 12,375, 12,097

Both were stopped: the patch's nets had been routed again on new guides to 246
violations in 16 rounds without the spread, and with it the router held twelve thousand.
The cause was not found: the spread puts 1,404 cells, about 5 um from where they were,
under the wires of the rows above, and the rerouted nets' new guides were not examined. Commit 41c0613 keeps the patch's reroute on new guides and drops the spread from
the slice's hook.

The ECO stage of commit 41c0613 then ran in the same build folder (8 threads) and
repeated the new-guides study to the digit, as far as the study went:

.. code-block:: text

   router rounds 0 to 22: 9,021, 2,892, 2,328, 1,881, 1,658, 1,397, 1,220, 1,146, 1,123,
                          1,000, 914, 807, 596, 468, 337, 308, 246, 1,669, 480, 424, 361,
                          287, 287
   rounds 23 to 39:       287, 266, 349, 262, 258, 197, 192, 192, 190, 190, 510, 265, 249,
                          249, 249, 249, 242

It hovered between 190 and 290 from round 21 on, with the router's own rip-up rounds
between. The end of the working session stopped the stage in round 40, 242 violations
after round 39; the slice's final stage, views and sign-off have not run on it, and no top
is built on it. Rerouting the patch's nets has not cleared it. The reading here was that the
cells there have to thin out, which means a run from the tree stage, whose hold repair puts
the 582 hold buffers at the control pins, or a wider pin band: run slice-13 (its record)
takes the first way.
