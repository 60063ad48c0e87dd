slice-1: first slice placement
==============================

The first full-size slice RTL (``TRACKER_ENTRIES`` 40, 7,904 flip-flops, 34,719
logic cells) was taken through synthesis, floorplan, scan swap, grid, global
placement, stitching and repair at 150.1 x 103.7 um. It missed setup by 376 ps.

Report lines (``build/flow/crt_slice/3_place_timing.txt`` of the run)::

   func setup_wns_ps -375.9 setup_tns_ps -125899.0 hold_wns_ps -9.0
   slvt_pct 3.7 lvt_pct 70.1 cells 45744

Cause
-----

The worst paths started at the ``slice_id`` input, which the SDC gave a full
input budget although the top ties it to a constant. With ``slice_id`` timed as
a constant the slice still missed by 167 ps in two groups of paths:

- the writeback queue head through its decode, the same-line owned test and the
  keep decision into the release flags (about 25 cell levels, 40 endpoints at
  -150 to -167 ps);
- the wait-on leader selection of every entry (207 endpoints at -78 to -85 ps).

Fix
---

The slice RTL was changed so that the writeback kind is computed a cycle ahead
on the snoop comparator (free while no snoop is captured), the head is kept as a
registered one-hot vector, and the leader is chosen from registered completions.
The third comparator bank went away, which also took the slice from about
32,000 to 24,000 cells. The SDC gives ``slice_id`` a 10 ps input delay.

======================= ========== ==========
Figure                  slice-1    slice-2
======================= ========== ==========
Setup WNS at SS (ps)    -375.9     +3.8
Setup TNS (ns)          -125.9     0.0
Flip-flops              7,904      6,188
Placed cells            42,308     30,605
Cell area (um2)         6,332      4,783
Die (um)                150.1 x    128.7 x
                        103.7      103.7
======================= ========== ==========

Not checked in this run: clock tree, routing, hold repair, sign-off timing.
