order-4: the ordering partition rebuilt with the ECO stage in the flow
=======================================================================

.. image:: crt_order_final_4.png

The run took the ordering partition of the RTL at commit 203a364 with the flow of
commit 8268783 through every stage to GDS and its views, on 3 threads, in 22
minutes (``make flow-crt_order-abstract``), and then through the whole sign-off
run (``signoff run signoff/crt_order.toml -j 3 --record``, 13 minutes). Its
floorplan stage ran again, so the placement is not the one of order-3.

The ECO stage on the routed database, on the flow's own extraction:

.. code-block:: text

   eco: before setup_wns_ps -18.1 setup_tns_ps -654.4 hold_wns_ps 10.3 hold_tns_ps 0.0
   eco: 0 cells added, 32 resized, 0 removed
   eco: 117 nets changed, 0 of them still had wires
   eco: 0 routing violations left
   eco: setup -18.1 to -5.7 ps, hold 10.3 to 10.4 ps, 0 cells added, 32 resized, 0 routing violations, 225 s

Sign-off
--------

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 196 s
           fail setup/func/SS: -0.002921 ns (at least 0), revoke[99] to ready[26]$_SDFF_PP0_/D; 8 of 1661 endpoints miss, by 0.01078 ns in all
   SIGNOFF OPEN crt_order (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ ================ ===============================
Figure                           Value            Source
================================ ================ ===============================
Setup, SS                        -2.9 ps          sign-off
Total negative setup, SS         -0.011 ns        sign-off (8 endpoints)
Hold, FF                         +8.5 ps          sign-off
Mean clock arrival, SS           172.6 ps         sign-off
Clock skew                       20.6 ps          sign-off
Clock slew, TT                   17.1 ps          sign-off
Power (workload, TT)             32.9 mW          sign-off
Static IR drop                   0.66%            sign-off
Cell area                        980 um2          sign-off
Hold buffers                     2.07% of cells   ``scripts/hold_buffer_area.py``
SLVT share                       5.73%            ``scripts/slvt_share.py``
Floorplan and scan               0 failed         ``scripts/check_floorplan.py``
================================ ================ ===============================

Diagnosis
---------

The only miss is setup on the revoke inputs into the ready flags, the path of
order-3, now on eight endpoints. One ECO round took the flow's figure from -18.1
to -5.7 ps by resizing 32 cells and added no buffer; sign-off reads -2.9 ps.
The ECO stage runs one round, so what a round leaves stays.

What was not done
-----------------

- No second ECO round.
- Scan shift and four-state simulation were not run again on this netlist.
