slice-4: first clock tree and global route of the slice
========================================================

The run took the slice of the RTL at commit 203a364 from placement through the
new clock tree and global route stages, which stopped at the global route.

Clock tree
----------

The first tree, built from LVT buffers with the RTL's ``ICGx1_ASAP7_75t_R`` gates,
reached the register files' clock pins 572 ps after the clock port and some
flip-flops after 232 ps (``report_clock_latency``, SS). The gating checks of the
root gate failed by 143 ps, because the gate is clocked 141 ps after the port while
its enable is launched from flip-flops clocked after 571 ps:

.. code-block:: text

   Clock clk
     571.0 source latency prm_cap_slice[6]$_DFF_P_/CLK ^
    -141.3 target latency u_root_gate.u_cell/CLK ^
   ...
          0* |  ...  | -143.363 |   -13309.6 | ... | _44001_/ENA

The deepest clock path passes two clock gates. Read at SS, the root gate took
77 ps and a fine gate 40 ps, and the tree builder then added chains of up to 20
delay buffers to bring every other branch to the same depth. Studies on copies of
the placed database (``make flow-crt_slice-run``) compared four trees. Latency is
the mean clock arrival at every flip-flop and register-file clock pin, read as
the sign-off command's ``sdc.tcl`` reads it, at SS:

================================================ ======== ======== ========
Tree                                             Least    Most     Mean
================================================ ======== ======== ========
SLVT buffers, RTL's RVT gates                    394 ps   511 ps   431 ps
SLVT buffers, SLVT gates (``ICGx4``, ``ICGx2``)  330 ps   409 ps   362 ps
The same with clusters of 10 within 30 um        339 ps   423 ps   370 ps
================================================ ======== ======== ========

The flow now swaps the gates for SLVT ones and builds the tree from SLVT buffers.
The slice's insertion is still about 60 ps over the plan's 300 ps budget. At
the fast corner the arrivals spread from 216 to 272 ps, and hold then failed by
up to 76 ps on the input capture flip-flops before repair. Hold repair after the
tree took 7.1% of the cell area.

Global route
------------

With 50% of M2, 30% of M3 and 20% of M4 to M6 held back, the global router kept
1,459 overflows after its 50 rounds and stopped after 31 minutes:

.. code-block:: text

   M5              304802        198725           65.20%             1 /  6 / 709
   Total          1368904        965603           70.54%            14 / 14 / 1459
   [ERROR GRT-0116] Global routing finished with congestion.

The overflows lay over the upper half of the data row's first columns and the
control logic above it (x from 40 to 80 um), where the tracker entries' match
logic sits, and along the crossbar pins on the south edge.

The flow now holds back 30% of M2 and 15% of M3 to M6, lets the global router
pass a congested result on to the detailed router, and stops after 20 rounds.
With that, the next run routed with no overflow after 10 rounds, at 58% of the
resources in use.

============================== ============== ==============
Figure                         before         after
============================== ============== ==============
Insertion, mean at SS          431 ps         362 ps
Root gate enable check         -143 ps        -68 ps
Global route overflow          1,459          0
============================== ============== ==============

What failed or went unchecked
-----------------------------

- The slice's insertion is over its 300 ps budget, and the register files are
  clocked with the flip-flops, not 40 ps ahead of them as the plan schedules.
- Hold repair after the tree costs 7% of the cell area on its own, against the
  specification's 10% for all hold buffers.
