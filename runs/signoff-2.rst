signoff-2: the second ``make signoff`` from a clean checkout, of commit e5ae6d4
===============================================================================

``make signoff`` ran in a fresh clone of commit e5ae6d4 under ``/var/cache``, with an
empty build folder, at the lowest CPU priority and with the kernel's out-of-memory
score at its highest, so that this pass's other runs went first. It rebuilt every
level from synthesis.

What it repeated
----------------

The slice's clean build repeated the flow's cached runs to the digit: the detailed
router's rounds were slice-7's (35,604 violations after round 0, 2,565 after round 3,
none after round 27), and the ECO stage's line was slice-10's:

.. code-block:: text

   eco: setup -260.5 to -260.2 ps, hold -54.8 to 4.3 ps, 222 cells added, 0 resized, 0 routing violations, 1306 s
   func setup_wns_ps -260.2 setup_tns_ps -19353.4 hold_wns_ps 4.3 hold_tns_ps 0.0

The top's clock tree and global route stages repeated top-9's (7,954 hold buffers;
setup -136.59 and -319.78 ps, hold -28.99 and -58.29 ps). The partitions' sign-off
runs (``-j 3``, recorded in the clone's own ``runs/signoff.csv``) gave slice-10's and
order-5's figures (setup -0.260205 and -0.002921 ns, hold +0.004303 and +0.00849 ns):

.. code-block:: text

   signoff-crt_order: SIGNOFF OPEN crt_order (not signed off): 25 passed; open: slack; not applicable: lock, ...
   signoff-crt_slice: SIGNOFF OPEN crt_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, ...

In the clone, outside this checkout's folder, the ``lock`` check was not applicable,
where it passes in the flow's checkout.

So the flow rebuilds from committed files to the same slice and the same top up to
global routing. Global routing repeated here on a fresh build, where top-8 against
top-8a and slice-7 against slice-6 had not; the cause of those differences is still
not found.

The first three starts
----------------------

The top's detailed route was ended by the kernel's out-of-memory killer 643 s in
(exit -9), while the top-9b ECO (17 GB) and slice-11's router ran beside it:

.. code-block:: text

   Out of memory: Killed process 11635 (openroad.bin) total-vm:13540244kB, anon-rss:12907500kB, ... oom_score_adj:1000

So the top's sign-off run and every top script failed for want of the top's layout
(11 steps failed). A second start in the same clone, which reused the built stages,
was ended the same way 621 s into the top's detailed route (``anon-rss:12392448kB``),
while slice-11's router, the top-9b checks and a CI dry run ran beside it.
The project's own scripts that ran on the partitions in these starts gave:

.. code-block:: text

   floorplan, slvt, scan-shift, fourstate: pass on crt_slice and crt_order
   hold-buffers-crt_slice: FAIL (10.00%, as slice-10)
   hold-buffers-crt_order: pass
   fourstate-crt_top: pass

A third start in the same clone reached the top's sign-off run, which the end of that
working session cut off ten minutes in.

The fourth start: complete
--------------------------

A fourth start of ``make signoff`` in the same clone, at CPU priority 10 and beside
slice-11's router and the top-10 build, found every flow stage of both partitions and
of the top up to date (their stamps from the earlier starts), ran both partitions'
sign-off runs again, the top's whole sign-off run with drc (70 minutes at ``-j 8``) and
every own script, and ended in 141 minutes with five failed steps. Its summary:

.. code-block:: text

   flow-partitions: pass
   flow-top: pass
   signoff-crt_order: pass (SIGNOFF OPEN crt_order (not signed off): 25 passed; open: slack; ...)
   signoff-crt_slice: pass (SIGNOFF OPEN crt_slice (not signed off): 24 passed; open: slack, clocks, electrical; ...)
   signoff-crt_top: FAIL (SIGNOFF FAIL crt_top (not signed off): 22 passed; failed: routing; open: ir, slack, clocks, electrical, levels; ...)
   floorplan, slvt, scan-shift, fourstate: pass on crt_slice, crt_order and crt_top
   hold-buffers-crt_slice: FAIL (hold_buffer_area: FAIL)
   hold-buffers-crt_order, hold-buffers-crt_top: pass
   flat-timing: FAIL (flat_timing: FAIL)
   clock-report: FAIL (clock_report: FAIL)
   power-ratio: pass (power_ratio: PASS)
   ir-spread: FAIL (ir_spread: FAIL)
   signoff.sh: 5 steps failed, summary in build/signoff-runs/summary.txt

The clone's ``runs/signoff.csv``, written by the three sign-off runs, came out equal to
this checkout's, which holds slice-10's, order-5's and top-9's figures. The top's run
gave top-9's lines (commit e5ae6d4 comes before the ECO hook of top-9b, so the corner spacing violation
between ``_02541_`` and ``net7799`` stands): setup -0.37522 ns on 396 endpoints, output
setup -0.2839 ns, hold -0.052968 ns at FF on 953 endpoints and -0.063031 ns at SS, 1,166
slew pins at SS, port skew 0.12099 ns, clock slew 142.5 ps on 55 pins, IR 7.1984% and
6.174%, drc, LVS, placement, mutants and gate simulation passing. Flat timing: func SS
setup -377.1 ps (2,902 endpoints), hold -81.3 ps at SS and -60.5 ps at FF; clock report
884.5 ps insertion and 207.7 ps skew at SS; spread drop 2.44% on VSS at the slices' south
corner pins; idle power 4.6% of the workload's; slice hold buffers 10.00%.

So ``make signoff`` has rebuilt every level from a clean checkout to GDS and signed each
off whole, with every own script, on the flow of commit e5ae6d4; its five failed steps
are the misses of the pending list. In the clone, outside this checkout's folder, the
``lock`` check was not applicable at every level.
