top-7: the halo strips kept free and a tree for the APB clock, stopped in detailed routing
==========================================================================================

.. image:: crt_top_cts_7.png

Stopped in detailed routing, in its tenth round, 87 minutes in, with 5,816
violations left: the rounds fell slowly, and the run was stopped. There is no
routed database, extraction, GDS or sign-off run of this layout.

The run rebuilt the top from its power grid stage (``make flow-crt_top``, 7
threads) on the partitions' views of slice-6 and order-4, with three changes over
run top-6, each from a failure of the whole sign-off run signoff-1 or of top-6:

- a placement blockage over the grid's halo strips, 1.08 um below and above each
  partition, with the 69 tap cells in them removed (``flow/pdn_top.tcl``), for the
  11.2% drop in the row below the slices;
- the APB clock's nets in the tree stage's list, for pclk's missing tree;
- at most 24 detailed routing rounds (``flow/levels/crt_top.route.tcl``).

The first start failed at placement's check (DPL-0033, "Placed in rows check
failed (3675)"): that blockage also covered the side halos and with them the end
caps of the rows cut at the partitions' sides. The blockage now covers only the
strips below and above (commit 6f02ba4), and the run started again. The picture
shows the database after the tree stage.

Stages
------

.. code-block:: text

   grid         69 tap cells removed from the blockages
   place        setup -37.5 ps after repair, ideal clocks (top-5: -67.8 ps); no cell in the halo strips
   clock tree   two register groups as in top-6; pclk: a tree for its 39 registers (CTS-0011, net pclk_regs)
                hold: 10,184 hold buffers, then RSZ-0060 (cap)
                stage: setup -177.4 ps, TNS -4.2 ns, hold -53.8 ps (top-6: -165.9 ps, -5.1 ns, -65.8 ps)
   global route 0 overflow, 1,844,209 um; setup -420.0 ps, hold -86.8 ps (top-6: -351.6 and -113.8 ps)
   detailed     violations after each round: 33,386, 15,281, 14,453, 8,114, 7,163, 6,670, 6,458,
                6,294, 5,816; stopped in the tenth (top-6 after its ninth: 534)

Own scripts on the tree stage's database: hold buffers 8.96% of the cell area
(pass), SLVT 3.80% (pass), floorplan and scan check 0 failed, scan shift 1,706
bits with 0 wrong (pass).

Stage times on 7 threads: grid 4 minutes, placement 2, clock tree 10, global
route 21 (beside a CI dry run for its first 8 minutes), detailed routing rounds
of 9 to 16 minutes each against about 3 in top-6's late rounds.

Why the router converged so much more slowly than in top-6 has not been found.
The global route had no overflow in either run, and the violations of the last
round spread over M2 to M5 (shorts 1,912, end-of-line keep-outs 2,812,
end-of-line and metal spacing 1,116, cut spacing 454), not on one layer. The one change to the placement is the
blockage below and above the partitions, which takes the rows next to the
partitions' south pin edges; the placement reached -37.5 ps against -67.8 ps in
top-5 and the global route -420.0 ps against -351.6 ps in top-6. Reading the
router's violation report by place is the next step; the router writes it only
at the end of its last round.
