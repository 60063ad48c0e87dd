slice-7 and order-5: both partitions rebuilt from synthesis
===========================================================

The build folder of the earlier runs was gone, so ``make -f flow/flow.mk
flow-crt_slice-abstract`` (8 threads) and ``flow-crt_order-abstract`` (3 threads)
rebuilt both partitions from synthesis with the flow of commit 2460da8, whose
partition stages are those of slice-6 and order-4. The two builds ran side by side
from 21:57.

Ordering partition (order-5)
----------------------------

Every stage ran through in 22 minutes (synthesis 10 s, placement 24 s, tree 80 s,
global route 186 s, detailed route 585 s, ECO 258 s, final 31 s, views 41 to 52 s
each). The ECO stage repeated order-4's lines to the digit:

.. code-block:: text

   eco: before setup_wns_ps -18.1 setup_tns_ps -654.4 hold_wns_ps 10.3 hold_tns_ps 0.0
   eco: after setup_wns_ps -5.7 setup_tns_ps -49.2 hold_wns_ps 10.4 hold_tns_ps 0.0

and the whole sign-off run (``signoff run signoff/crt_order.toml -j 3 --record``)
gave order-4's verdict and figures:

.. code-block:: text

   figures: synth_cells=6345 die_area_um2=4033.4 core_area_um2=3763.4 cell_area_um2=979.86 wire_length_um=51119 power_mw=32.89 period_ns=1.111 setup_slack_ns=-0.002921 hold_slack_ns=0.00849 timed_endpoints=3460 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN crt_order (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slice (slice-7)
---------------

Synthesis, floorplan (52.9% of the core) and placement ran through in 6 minutes,
the tree stage in 733 s and global routing in 1,460 s. Up to the tree stage the
slice repeated slice-6 (-18.4 ps of setup and -22.8 ps of hold on placement
estimates); from global routing on it did not, on the same flow and thread count:

.. code-block:: text

   stage            slice-6                         slice-7
   global route     -219.7 / -109.3 ps before       -169.7 / -134.0 ps before repair,
                    repair, -219.1 / -116.0 after   -231.2 / -70.9 ps after (94 hold buffers)
   detailed route   one violation after 40 rounds   none after 28 rounds, 2,890 s
                    (the hook's cap), 67 minutes
   ECO before       -260.4 / -106.8 ps              -260.5 / -54.8 ps
   ECO repair       246 cells added, 135 resized,   336 added, 204 resized,
                    887 nets changed                1,334 nets changed, 998 with wires

The global router is the first stage that differs; why it does not repeat on the
same input was not found. The ECO stage's router began with 48,048 violations
and fell slowly (16,361, 12,796, 10,133, 8,838, 8,060, 7,656, 7,296, 7,041, 6,642,
6,118, 5,260 and 4,712 in rounds 1 to 12, about 8 minutes a round; round 11 sat at
90% on two threads for over 20 minutes), so the slice's final stage, views and
sign-off run, and with them the top's run top-8, wait for it.
