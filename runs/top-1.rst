top-1: first top placement
==========================

.. image:: crt_top_place_1.png

The top was floorplanned from the placed partitions' abstracts (LEF and timing
models written one corner a session), with the five partitions in one row along
the north edge in the order ``u_slice0``, ``u_slice1``, ``u_order``,
``u_slice2``, ``u_slice3`` and channels of 10.8 um. The crossbar band below
holds the top's 23,381 logic cells. The top met setup at the slow corner with
2.7 ps to spare.

Report lines (``build/flow/crt_top/3_place_timing.txt`` and the floorplan log)::

   func setup_wns_ps 2.7 setup_tns_ps 0.0 hold_wns_ps -6.5
   shift setup_wns_ps 945.3 setup_tns_ps 0.0 hold_wns_ps 13.1
   slvt_pct 0.1 lvt_pct 46.3 cells 43459
   [INFO IFP-0102] Core area:                       139950.154 um^2

The worst path is the bounded APB crossing into the error counter (a 1.111 ns
``set_max_delay`` from ``request_data`` to ``u_apb_regs.errors``), not a
crossbar path.

Stage times on 8 threads: grid 251 s, global placement 409 s, repair and
detailed placement 128 s.

Reading the picture
-------------------

The band's cells gather in its middle, where the crossbar's four slice
arbiters meet every port's output register, rather than next to each port's
pins on the south edge. Timing still met with ideal clocks, but the crossbar
buses all converge on that area, so the first top global route must check the
congestion map there (design-review finding DR-11) before the ingress is given
its own regions below each slice column.

What failed or went unchecked
-----------------------------

- The run was stitched with eleven ``clk`` chains of 909 flip-flops and one
  ``pclk`` chain, before the top's scan ports were widened to 78. The floorplan
  check fails it on chain length and on the unused chains 48 to 77.
- The RTL of this run predates the APB reset fix of commit 9dfacba.
- Hold is -6.5 ps at the fast corner before hold repair. Clock tree, global
  route and sign-off timing have not been run.
