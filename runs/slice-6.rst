slice-6: the slice rebuilt from its clock tree with the current flow
=====================================================================

The run took the slice of the RTL at commit 203a364 from its placed database (the
placement of slice-5, whose stage was unchanged) through the clock tree, global
and detailed routing and on, with the flow of commit 8268783 and later, on 8
threads. Its purpose was to bring the ECO stage, which stopped on slice-5, into
the slice's build.

Clock tree and global route
---------------------------

The clock tree stage took 11 minutes and ended at -18.4 ps of setup and -22.8 ps
of hold on placement estimates, after 15 hold buffers. Global routing took 25
minutes and left no overflow. On the global routes, setup read -219.7 ps and hold
-109.3 ps before repair. The repair inside the incremental route inserted 87
buffers for 55 slew misses, reached +0.03 ps of setup on its own estimates and
stopped hold repair at -73.1 ps after 12 buffers (RSZ-0064); legalizing moved a
cell by up to 24.8 um, and after the incremental route the stage read -219.1 ps
and -116.0 ps again. The repair inside the incremental route does not hold on
this slice, which is one more reason for the ECO stage after detailed routing.

Detailed route
--------------

The detailed router was down to 7 violations by its 25th round and to one by
its 41st. From round 53 on, one worker held the round at 90% for over 20 minutes
(the log printed nothing more), after 106 minutes of routing in all, and the run
was stopped. The slice's hook ``crt_slice.route.tcl`` now ends detailed routing
after 40 rounds and leaves what remains to the ECO stage's router. The stage
started again with that limit.

ECO
---

With the 40-round limit, detailed routing ended at one violation after 67
minutes. The ECO stage then ran through for the first time on the slice:

.. code-block:: text

   eco: before setup_wns_ps -260.4 setup_tns_ps -9969.2 hold_wns_ps -106.8 hold_tns_ps -504.2
   eco: 246 cells added, 135 resized, 0 removed
   eco: 887 nets changed, 641 of them still had wires
   eco: after setup_wns_ps -236.1 setup_tns_ps -1855.5 hold_wns_ps 2.6 hold_tns_ps 0.0
   eco: setup -260.4 to -236.1 ps, hold -106.8 to 2.6 ps, 246 cells added, 135 resized, 0 routing violations, 5510 s

Its router left no violation, so the one that detailed routing left is gone.
Hold now meets on the flow's extraction, and total negative setup fell by a
factor of five, but the worst path is still 236 ps short, and the round took
92 minutes, most of it in the router.

What was not done
-----------------

The run stopped after the ECO stage (``make flow-crt_slice-eco``): the final
stage, GDS, views and a sign-off run of this database have not run, so the
slice's sign-off figures and the top's views are still those of slice-5.
