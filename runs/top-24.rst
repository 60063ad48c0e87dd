top-24: the top on the repeating flow, on slice-22's and order-8's views
========================================================================

Run top-24 is the top on the RTL of commit fdfa2ca with the flow of commit a77028e, built from
the floorplan (synthesis was top-23's, found by content) on slice-22's and order-8's views, in
``make signoff`` from a clean checkout of that commit (record signoff-3), 14 threads. Against
top-23's flow, the placement and clock tree stages run ``optimize_mirroring`` in a session of
their own (record slice-22); the grid is commit 123fa04's (M5 straps at 5.4 um).

.. code-block:: text

   stage         s      figures
   synthesis     -      23,448 cells, 10,098 flip-flops (top-23's)
   grid          350
   placement     325 + 169   17,741 cells mirrored; setup -93.6 ps (ideal clocks)
   clock tree    817    trunk balance in three rounds, the taps from 685.4 to 692.9 ps at SS;
                        19 leaves split; slew and capacitance repair 2,566 buffers on 1,632
                        nets, 633 resized; 8,261 hold buffers; 25,390 cells mirrored; setup
                        -130.0 ps, TNS -3.20 ns, hold +0.4 ps on the stage's estimates in the
                        mirroring session (top-23, in the tree's own session: -93.8 ps,
                        -1.78 ns, -15.2 ps, 7,889 hold buffers)
   global route  1,282  no overflow, 20.91% of the tracks; setup -53.2 ps, hold -12.6 ps
                        (top-23: -30.8 and -6.5 ps)
   detail route  1,641  violations 25,381, 6,092, 5,074, 191, 12, 2, 2, 0 in rounds 0 to 7
   ECO           3,807  slew and capacitance repair: 45 buffers, 90 nets changed; the router
                        stopped with DRT-1231 and held 103 violations in four starts (below)
                        before: setup -77.5 ps, TNS -3.14 ns, hold -24.7 ps
                        after:  setup -88.1 ps, TNS -3.08 ns, hold -24.6 ps
   final         262    func: setup -88.1 ps, TNS -3.08 ns, hold -24.6 ps;
                        shift: hold -38.4 ps, TNS -1.27 ns
   gds           3

.. image:: crt_top_final_24.png

The routed top of run top-24 (fillers, decaps and taps left out of the picture).

The ECO stage's router
----------------------

In its first round the router stopped with DRT-1231 (a pin without an access point) on
``g_ingress[2].u_ingress.g_buffer[1].read_hdr_q[15]/SE`` at 154 violations; the stage's hook
took the wires off that pin's net and ran the router again. In that start and in each of the
three after it, in which the 78 routable nets of the 80 named by the violations left lost
their wires first, the router came down to 103 violations by its fifth round and held them to
its last. The stage ended with 103 violations in the router's report, as top-23's held 557
and top-21's 594.

Sign-off
--------

``signoff run signoff/crt_top.toml -j 8 --record --out build/signoff/crt_top`` in ``make
signoff`` (record signoff-3), whole, with the pending list of commit a77028e (top-23's top rows).
The checks that had reported when this record was written:

.. code-block:: text

   OPEN  slack        22 of 30 items passed
                      setup/func/SS -76.1 ps, g_xbar[0].u_arbiter.grant_q[0] to
                           u_slice0/xb_data[161], 115 of 23,808 endpoints (2.106 ns in all);
                      output_setup/func/SS -86.0 ps, u_slice3/scan_out[8] to scan_out[50], 27
                           of 3,396 (0.990 ns);
                      hold/func SS, TT, FF -31.2, -24.9 and -25.0 ps, rp0_data[0] to
                           g_ingress[0].u_ingress.g_buffer[1].write_data_q[0]; 154, 112 and 307
                           endpoints; shift mode the same
   OPEN  electrical   7 of 13 items passed
                      slew/func/SS 20 pins over, worst _25196_/A2 and place28044/A 0.5167 ns;
                      slew/func/TT 9 pins, 0.497 ns; slew/func/FF 8 pins, 0.4883 ns (at most
                           0.32); shift mode the same
   PASS  size, structure, placement, crossings, design, grid, equiv, rtl, bench, parasitics,
         macros, corners, coverage, gatesim, power, lvs, ir (0.79% VDD, 0.87% VSS), routing
   N/A   lock (see record signoff-3), rebuilt, frozen, antenna
   drc, clocks, mutants, exceptions, constrained, sdc, levels, goals: not reported when this
   record was written

================================ ================ ================ ================
Figure                           top-19           top-23           top-24
================================ ================ ================ ================
Setup, SS                        -106.7 ps (34)   -80.5 ps (148)   -76.1 ps (115)
Output setup, SS                 -131.2 ps        -60.2 ps (29)    -86.0 ps (27)
Hold, FF / SS                    -35.5 / -45.1 ps -23.9 / -28.2 ps -25.0 / -31.2 ps
Slew misses, SS / TT / FF        25 / 4 / 2       8 / 1 / 0        20 / 9 / 8
Worst slew, SS                   not recorded     0.392 ns         0.517 ns
Hold buffers, share of area      9.72%            9.18%            9.61%
SLVT share                       not recorded     5.68%            4.68%
================================ ================ ================ ================

Against top-19, the last top before the ERRORS work, top-24 is better on setup, output setup
and hold, and worse on slew at TT (9 against 4) and FF (8 against 2): those two figures are
open against the rule that no figure reads worse than top-19's. The worst pins, ``_25196_/A2``
and ``place28044/A`` at 0.517 ns at SS, were not traced at this record; whether their nets are
among the 78 that the ECO stage's hook took the wires off and routed again is not known.
Against top-23 (the same flow but for the mirroring session, on slice-21's views), output setup
and slew are worse, and setup better.

Own scripts on top-24
---------------------

On the final databases of slice-22, order-8 and top-24, run from the working checkout beside
the top's sign-off:

.. code-block:: text

   check_floorplan: crt_slice, crt_order, crt_top: 0 failed
   slvt_share: crt_slice 5.95%, crt_order 7.36%, crt_top 4.68%, against 28%: PASS
   hold_buffer_area: crt_slice 5.65%, crt_order 2.13%, crt_top 9.61% of the cell area, against
       10%: PASS
   scan_shift_sim: PASS at every level
   flat_timing: func SS setup -238.7 ps (1,385 endpoints), worst into u_slice0; hold -26.4 ps
       at SS and -19.7 ps at FF, -9.8 ps at FF into u_slice3: FAIL (misses listed)
   clock_report: insertion 742.7 / 603.5 / 539.0 ps, skew 98.1 / 100.5 / 120.2 ps at SS / TT / FF
       against 595 and 100 ps: FAIL (insertion at SS and TT, skew at TT and FF)
   power_ratio: standard-cell idle power 5.2% of the workload's, against 15%: PASS

Flat timing and the clock report read the top sign-off's netlist and parasitics. The spread
drop was not run when this record was written. Against top-19 (flat setup -297.6 ps, flat hold
-35.5 ps at FF, insertion 806.7 ps at SS, skew 128.5 and 111.9 ps at SS and TT), every one of
these reads better, and skew at SS meets its limit.
