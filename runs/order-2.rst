order-2: ordering partition placement
=====================================

.. image:: crt_order_place_2.png

``crt_order`` synthesized to 6,335 logic cells with 778 flip-flops and placed at
60.5 x 66.7 um with the four queue SRAMs in a row. Setup met at the slow corner
with 4.4 ps to spare. The revoke input, which feeds the permit decision in the
cycle it arrives, was the path that the RTL estimate flagged (about 650 ps of
logic). Its partition budget is given in the flow chapter.

Report lines (``build/flow/crt_order/3_place_timing.txt``)::

   func setup_wns_ps 4.4 setup_tns_ps 0.0 hold_wns_ps -14.8
   shift setup_wns_ps 5571.3 setup_tns_ps 0.0 hold_wns_ps -1.5
   slvt_pct 0.0 lvt_pct 70.8 cells 8464

Four chains of 193 to 195 flip-flops were stitched.

What failed or went unchecked
-----------------------------

- The partition is about a third of the planned 18,000 cells, so its outline is
  smaller than the plan's 80 x 90 um.
- Hold is -14.8 ps at the fast corner before hold repair. Clock tree, routing and
  sign-off timing have not been run.
