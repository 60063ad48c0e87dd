signoff-1: make signoff from a clean checkout
=============================================

``make signoff`` (``scripts/signoff.sh``) ran in a fresh clone of commit 9b041b6,
with ``FLOW_THREADS=7`` for the top's sign-off run, on a copy of the stage cache
(the build folder of runs slice-6, order-4 and top-5). Every flow stage of every
level was found up to date by content (``stage ...: up to date``), so the run
signed off the layouts of slice-6, order-4 and top-5, then ran the project's own
scripts. It took 2 hours 31 minutes (15:27 to 17:58): the partitions' sign-off
runs side by side, then the top's 74 minutes (DRC, 4,424 s, the longest check),
then the own scripts, of which the power ratio's gate-level build took most.

This is the first whole sign-off run of the top that reached its end.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN crt_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN crt_order (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL crt_top (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The partitions fail only on their pending rows (slice-6 and order-4 figures,
unchanged). The top's lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4424 s
   PASS  lvs          7 of 7 items passed, 1265 s
   PASS  routing      6 of 6 items passed, 1881 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 3067 s
   PASS  power        4 of 4 items passed, 582 s
   FAIL  ir           0 of 2 items passed, 1165 s
           fail drop/VDD: 11.209 % (at most 2), 78.5 mV at place22764 (208.602, 115.83)
           fail drop/VSS: 7.1377 % (at most 2), 50 mV at place22764 (208.602, 116.1)
   FAIL  clocks       9 of 16 items passed, 2907 s
           fail tree/func: pclk: drives 39 registers with no tree between
           fail port_skew/func/SS/clk: 0.19488 ns (at most 0.05555), g_ingress[2].u_ingress.older[7]$_SDFFE_PN0P_/CLK at 0.6178, mean 0.8126; 3525 of 6883 port registers over
           fail slew/func/TT: 964.78 ps (at most 60), g_ingress[0].u_ingress.ready_q[0]$_SDFF_PN0_/CLK; 259 of 10066 pins over
           (and port_skew at TT and FF, and the same tree and slew items in shift mode)
   OPEN  slack        10 of 30 items passed (the top-5 figures of signoff/pending)
   OPEN  electrical   0 of 13 items passed (the top-5 figures of signoff/pending)
   OPEN  levels       0 of 2 items passed (the partitions are OPEN)

Diagnosis
---------

- ``ir``: every point over 2% lies in the two rows just below the partitions'
  south edges (y = 115.29 to 116.10 um), inside the 1 um halo in which the grid
  has no straps around a partition, so those rows reach their straps only past a
  partition's ends, over up to 130 um of M1 and M2 rail. Run top-7 keeps cells out
  of that halo with a placement blockage. Outside those rows the worst points
  are the partitions themselves: u_slice3 reads 0.6496 V on VDD (7.2%) and u_slice2
  0.0432 V on VSS (6.2%), each at its partition's centre, and the currents in
  ``ir/VDD.current.csv`` run along M8 and the M7 strap nearest each partition's
  centre (up to 13.7 mA on one M8 segment at x = 564 um): the check drew each
  partition's power at one point at its centre, where the partition draws it
  over its twenty M6 supply stripes. Whether the top's grid passes once that
  point load is spread over the stripes is not known: no check of the project's
  own has measured it.
- ``clocks``: ``pclk`` got no tree, because the top's tree stage names the nets to
  build and pclk was not among them; fixed for run top-7. The 259 slew misses
  are the clock pins on the register tap's unbuilt clone net (top-5 record);
  fixed in run top-6. The port skew, 195 ps at SS against 55.6 ps, is the spread
  of the clock at the registers on the top's ports: the ingress registers behind
  their gates against the rest.

Own scripts
-----------

.. code-block:: text

   floorplan-crt_slice: pass (check_floorplan: crt_slice: 0 failed)
   floorplan-crt_order: pass (check_floorplan: crt_order: 0 failed)
   floorplan-crt_top: pass (check_floorplan: crt_top: 0 failed)
   slvt_share: crt_slice SLVT 4.33% against 28%    crt_order 5.73%    crt_top 4.54%: PASS
   hold_buffer_area: crt_slice 9.79%, crt_order 2.07%, crt_top 9.08% of the cell area against 10%: PASS
   scan-shift: crt_slice pass, crt_order pass, crt_top FAIL (1706 bits compared at the scan outputs, 256 wrong)
   fourstate: pass at every level
   flat_timing func SS: setup: worst slack -467.6 ps, total negative -646841.7 ps, 5850 violating endpoints
   flat_timing shift FF: hold: worst slack -306.0 ps, total negative -928845.7 ps, 14273 violating endpoints
   clock_report: miss: insertion delay 1065.8 ps at SS is over 595 ps
   clock_report: miss: skew 402.8 ps at SS is over 100 ps
   power_ratio: standard-cell idle power is 4.6% of the workload's, limit 15%: PASS

The scan shift failure at the top was the script's zero-delay race (top-5
record); since commit 5f2099e the script delays every flip-flop output and the
same netlist passes. The flat timing and clock report repeat the figures that
the top-5 record gave from the partial run, since the layouts are the same.

The power ratio ran on one consistent set for the first time (slice-6, order-4
and top-5 netlists with the top-5 flow extraction):

.. code-block:: text

   Power at TT, mW
   idle           13.000      5.676      7.324
   workload      379.000    219.120    159.880
   standard-cell idle over workload: 4.6% (limit 15%)

``scripts/signoff.sh`` ended with ``4 steps failed``: signoff-crt_top,
scan-shift-crt_top, flat-timing and clock-report.
