slice-3 and top-2: placement with the final scan chains
=======================================================

.. image:: crt_top_place_2.png

Both runs take the RTL of commit 9dfacba, with the APB reset fix at the top,
the slice's registered merge target and held output fields, and the widened
scan ports. The slice stitched 14 chains of 446 flip-flops and the top 17
``clk`` chains and one ``pclk`` chain. The top was floorplanned again on the
new slice abstract, at 631.2 x 224.6 um.

Report lines (``build/flow/LEVEL/3_place_timing.txt``)::

   crt_slice  func setup_wns_ps 4.9 setup_tns_ps 0.0 hold_wns_ps -10.7
   crt_slice  slvt_pct 0.5 lvt_pct 70.1 cells 34278
   crt_top    func setup_wns_ps 1.4 setup_tns_ps 0.0 hold_wns_ps -6.4
   crt_top    slvt_pct 0.3 lvt_pct 46.2 cells 43550

   check_floorplan: crt_slice: 0 failed
   check_floorplan: crt_order: 0 failed
   check_floorplan: crt_top: 0 failed

================================ ========== ==========
Figure                           before     after
================================ ========== ==========
Slice setup WNS (ps)             +3.8       +4.9
Slice chains                     8 x 774    14 x 446
Top setup WNS (ps)               +2.7       +1.4
Top chains on ``clk``            11 x 909   17
Floorplan check failures, top    33         0
================================ ========== ==========

What failed or went unchecked
-----------------------------

- Hold is negative at the fast corner at both levels (-10.7 and -6.4 ps), with
  ideal clocks and before hold repair, so the hold-buffer script fails with
  "no hold repair has run".
- The top's logic still gathers in the middle of the band (see top-1).
- Clock trees, global and detailed routing and sign-off timing have not been
  run.
