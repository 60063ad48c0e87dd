order-3: the ordering partition routed to GDS and signed off whole
==================================================================

.. image:: crt_order_final_3.png

The run took the ordering partition of the RTL at commit 203a364 through the new
clock tree, global route and detailed route stages. Detailed routing stopped in
its first pass:

.. code-block:: text

   Failed to find a path between pin g_port\[0\].u_queue.u_memory.u_macro/rdata_out[8] and source aps:
   ( 154 195 3 ) (Idx) / ( 7980 32028 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net g_port\[0\].u_queue.read_data\[8\] in worker of routeBox ( 7980 31920 ) ( 11970 35910 ).
   Error: detail_route.tcl, 6 DRT-0255

Every failing net ended on a pin of a register file, always at its west edge,
on queue 0 in one run and on queues 0 and 2 in the next. Running ``pin_access``
before global routing did not change it, nor did a detailed route without the
filler cells. Via-in-pin on M4 and M5 found no access point at all (DRT-0073).

Cause
-----

The register files were placed on the 0.27 um row grid only. Their signal pins
are 24 nm squares on M4 at 144 nm steps from 60 nm above the macro's origin, and
the M4 tracks run at 12 nm plus multiples of 48 nm. A macro at y = 30.78 um
puts every pin 12 nm off its track, a quarter of the pitch, between two tracks.
Where the next track was taken, the router had no legal way onto the pin.

Fix
---

``put_macro`` now rounds a macro's position to 2.16 um in y, the least common
multiple of the row height and the M4 pitch, and to 48 nm in x. Every pin then
lies on an M4 track and on an M5 track. The slice's register files are placed by
the same procedure, and the top's partitions were already on a 4.32 um grid.

============================================ ================ ================
Figure                                       before           after
============================================ ================ ================
Register-file origin, y (um)                 30.78            on 2.16 um grid
Pins off their M4 track                      208 of 208       0
Detailed route, first pass                   DRT-0255, stop   completes
============================================ ================ ================

Routed result and sign-off
--------------------------

With the fix, the detailed router reached no violation, and the final report
read setup -3.1 ps (TNS -12.7 ps) at SS and hold +8.8 ps at FF in ``func``. This
database was built before the ECO stage joined the flow, so no ECO ran on it.
The whole sign-off run (``signoff run signoff/crt_order.toml --record``) gave:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.000498 ns (at least 0), revoke[99] to ready[57]$_SDFF_PP0_/D; 1 of 1661 endpoints miss, by 0.000498 ns in all
   SIGNOFF FAIL crt_order (not signed off): 26 passed; failed: slack

Every other check passed, DRC, LVS, routing, IR drop (0.66%), power, gate
simulation, coverage and mutants among them. A first sign-off run on a layout
built before the flow added port buffers had also failed ``electrical`` (224 ports with no
buffer) and ``structure`` (an allowance for lockup latches that the partition
does not have). The flow now buffers every port, and the allowance is gone.

================================ ================ =====================
Figure                           Value            Source
================================ ================ =====================
Setup, SS                        -0.5 ps          sign-off
Hold, FF                         +7.1 ps          sign-off
Mean clock arrival, SS           178 ps           sign-off
Clock skew at port registers     19.8 ps          sign-off
Power (workload, TT)             32.9 mW          sign-off, 29.7 mW of it macros
Static IR drop                   0.66%            sign-off
Cell area                        980 um2          sign-off
Hold buffers                     2.06% of cells   ``scripts/hold_buffer_area.py``
SLVT share                       4.98%            ``scripts/slvt_share.py``
Floorplan and scan               0 failed         ``scripts/check_floorplan.py``
Scan shift, 4 chains             pass             ``scripts/scan_shift_sim.py``
Four-state after reset           pass             ``scripts/fourstate_sim.py``
================================ ================ =====================

The ECO stage, run on a copy of this database, took setup to +1.1 ps and hold
to +10.0 ps, and sign-off's slack check read +3.7 ps and +8.3 ps on that copy.
The partition has not yet been rebuilt with the ECO stage in the flow.
