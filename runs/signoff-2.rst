signoff-2: the second ``make signoff`` from a clean checkout (ended by the OOM killer)
======================================================================================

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

How it ended
------------

The top's detailed route was ended by the kernel's out-of-memory killer 643 s in
(exit -9), while the top-9b ECO (17 GB) and slice-11's router ran beside it:

.. code-block:: text

   Out of memory: Killed process 11635 (openroad.bin) total-vm:13540244kB, anon-rss:12907500kB, ... oom_score_adj:1000

So the top's sign-off run and every top script failed for want of the top's layout
(11 steps failed). A second start in the same clone, which reused the built stages,
was ended the same way 621 s into the top's detailed route (``anon-rss:12392448kB``),
while slice-11's router, the top-9b checks and a CI dry run ran beside it.
A third start was left running at the end of this pass. The project's own scripts
that ran on the partitions gave:

.. code-block:: text

   floorplan, slvt, scan-shift, fourstate: pass on crt_slice and crt_order
   hold-buffers-crt_slice: FAIL (10.00%, as slice-10)
   hold-buffers-crt_order: pass
   fourstate-crt_top: pass
