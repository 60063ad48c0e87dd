order-3: first detailed route of the ordering partition
=======================================================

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
