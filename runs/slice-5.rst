slice-5: the slice routed to GDS and signed off whole
=====================================================

.. image:: crt_slice_final_5.png

The run took the slice of the RTL at commit 203a364 through every stage to GDS
and its views, and then through the whole sign-off run
(``signoff run signoff/crt_slice.toml --record``). The global route needed 10
extra rounds and 22.5 minutes to clear its overflow, and the detailed router
reached no violation after 28 iterations and 47.5 minutes on 8 threads.

The routed parasitics were much worse than the global-route estimates, which had
given +0.2 ps of setup and +10 ps of hold after repair. The ECO stage then
stopped in ``repair_timing`` with RSZ-0074 (a net whose global route reached one
pin of two), so the routed database went on unchanged:

.. code-block:: text

   eco: before setup_wns_ps -260.5 setup_tns_ps -18684.6 hold_wns_ps -54.8 hold_tns_ps -336.1
   eco: repair stopped: RSZ-0074
   eco: no change, build/flow/crt_slice/5_2_route.odb goes on as build/flow/crt_slice/5_3_eco.odb

Sign-off
--------

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 257 pins over; worst _28771_/D 0.8249 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.26053 ns, wb_head[1]$_DFF_P_/QN to snp_cap_line[5]$_DFF_P_/D; 352 of 14000 endpoints miss
                      fail output_setup/func/SS: -0.042291 ns, revoke[2]$_SDFF_PN0_/QN to revoke[2]; 27 of 916 endpoints miss
                      fail hold/func/FF: -0.054789 ns, entry_port[41]$_DFF_P_/QN to entry_port[4]$_DFF_P_/SI; 37 of 14000 endpoints miss
   FAIL  clocks       fail slew/func/TT: 250.9 ps (at most 60), g_entry[2].resv_q$_DFF_P_/CLK; 23 of 6252 pins over
   SIGNOFF FAIL crt_slice (not signed off): 25 passed; failed: slack, clocks, electrical

Every other check passed, among them DRC, LVS (traced, as the kit has no LVS
deck), routing, the power grid, IR drop (0.70%), power, equivalence, crossings,
gate simulation, coverage and mutants.

================================ ================ =====================
Figure                           Value            Source
================================ ================ =====================
Setup, SS                        -260.5 ps        sign-off
Total negative setup, SS         -18.25 ns        sign-off
Hold, FF                         -54.8 ps         sign-off
Mean clock arrival, SS           387 ps           sign-off
Clock skew at port registers     92.5 ps          sign-off
Clock slew, TT                   250.9 ps         sign-off
Power (workload, TT)             93.7 mW          sign-off, 71.4 mW of it macros
Static IR drop                   0.70%            sign-off
Cell area                        5,886 um2        sign-off
Hold buffers                     9.75% of cells   ``scripts/hold_buffer_area.py``
SLVT share                       3.80%            ``scripts/slvt_share.py``
Floorplan and scan               0 failed         ``scripts/check_floorplan.py``
Scan shift, 14 chains            pass             ``scripts/scan_shift_sim.py``
Four-state after reset           pass             ``scripts/fourstate_sim.py``
================================ ================ =====================

Diagnosis
---------

The worst setup path runs from the writeback queue's head pointer through about
twenty cells and buffers into the snoop capture register. The slice met setup at
placement with ideal clocks (+2.7 ps) and after repair on the global-route
estimates (+0.2 ps), so the loss lies in the extracted wires of the routed
layout, whose congested upper half (slice-4) this path crosses. The slew misses
are on routed nets that no repair after detailed routing has seen, since the
ECO stopped. Every hold miss ends on a scan input (``SI``).

What failed or went unchecked
-----------------------------

- The ECO stage did not repair anything on the slice (RSZ-0074).
- Flat timing, the clock report and the idle power ratio were not run on this
  result.
- The slice views that the top reads come from this database, and the top's
  paths into the slice are timed by them.
