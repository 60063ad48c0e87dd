slice-2: slice placement after the retiming
===========================================

.. image:: crt_slice_place_2.png

The retimed slice RTL placed at 128.7 x 103.7 um and met setup at the slow corner
with 3.8 ps to spare. The eight data SRAMs stand in one row across the middle in
bit order, and the mask and payload SRAMs sit on the west side beside the
control logic, each with its pin channel on its left edge.

Report lines (``build/flow/crt_slice/3_place_timing.txt``)::

   func setup_wns_ps 3.8 setup_tns_ps 0.0 hold_wns_ps -10.7
   shift setup_wns_ps 4751.6 setup_tns_ps 0.0 hold_wns_ps -8.6
   slvt_pct 0.6 lvt_pct 70.2 cells 34374

   [INFO IFP-0102] Core area:                        12849.996 um^2

Stage times on 8 threads: synthesis 18 s, floorplan 13 s, scan swap 1 s, taps
and grid 29 s, global placement 214 s, stitching 2 s, repair and detailed
placement 118 s.

What failed or went unchecked
-----------------------------

- The run was stitched with eight chains of about 774 flip-flops, before the
  slice's scan ports were widened to 14. The floorplan check fails it on chain
  length (at most 600). The next run stitches 14 chains.
- Hold is -10.7 ps at the fast corner with ideal clocks and no hold repair yet.
- Clock tree, routing and sign-off timing have not been run.
