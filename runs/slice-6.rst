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

.. image:: crt_slice_final_6.png

Final stage, GDS and views
--------------------------

In the next session the same build went on from the ECO stage's database
(``make flow-crt_slice-abstract``, flow of commit 6d4c072, whose pinned slice
thread count of 8 left every earlier stage up to date): the final stage in 157 s,
the GDS in 9 s, and the three timing views, one corner a session, in 44 to 50 s
each. The final stage's extraction read the same slack as the ECO stage:

.. code-block:: text

   func setup_wns_ps -236.1 setup_tns_ps -1855.5 hold_wns_ps 2.6 hold_tns_ps 0.0
   shift setup_wns_ps 4681.3 setup_tns_ps 0.0 hold_wns_ps 10.4 hold_tns_ps 0.0

Sign-off
--------

The whole run (``signoff run signoff/crt_slice.toml -j 4 --record``, 24 minutes)
ended in SIGNOFF FAIL, with the pending list of slice-5 in force:

.. code-block:: text

   FAIL  slack        33 of 37 items passed, 417 s
           fail pending/hold/*: nothing fails under the pending row crt_slice:slack:hold/*: remove the row
           fail setup/func/SS: -0.2361 ns (at least 0), wb_head[2]$_DFF_P_/QN to snp_cap_line[37]$_DFF_P_/D; 43 of 14000 endpoints miss, by 1.675 ns in all
           fail output_setup/func/SS: -0.033343 ns (at least 0), revoke[22]$_SDFF_PN0_/QN to revoke[22]; 17 of 916 endpoints miss
           fail setup/func/TT: -0.037383 ns (at least 0), fab_snp_valid to snp_cap_line[37]$_DFF_P_/D; 1 of 14000 endpoints miss
   OPEN  electrical   slew 57 pins over at SS, worst _36107_/A2 0.8237 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 395.27 ps (at most 60), entry_port[26]$_DFF_P_/CLK; 19 of 6252 pins over
   PASS  ir           0.692 % on VDD, 0.703 % on VSS (at most 1)
   PASS  drc, lvs, gatesim (24 of 24), mutants, bench, coverage, equiv, rtl, crossings, structure, power, routing and the rest

Hold now passes at sign-off, so the only fail is the pending row that said it
did not; the row has been removed, and the others carry this run's figures.
Against slice-5, setup endpoints that miss fell from 352 to 43 and total negative
slack from -18.25 to -1.675 ns; slew misses from 257 to 57.

The worst path has about twenty levels of logic from the writeback queue's head
pointer to the snoop capture register: 1.18 ns of data path with an AOI22x1 that
takes 228 ps behind a 49 fF wire and an OA222x2 with 179 ps into 10.6 fF. The
clock slew misses are on 19 flip-flop clock pins behind one branch
(``entry_port[26]`` the worst).

What was not done
-----------------

In the first session the run stopped after the ECO stage; the section above
finished it. No second ECO round has run on the slice.
