top-6: the top's register tap split by place, stopped in detailed routing
=========================================================================

.. image:: crt_top_cts_6.png

The run rebuilt the top of run top-5 from its clock tree stage (``make
flow-crt_top``, commit 02ffab2, 7 threads), on the same placement and the
partitions' views of slice-6 and order-4. The one change is the clock tree hook:
the top's registers and clock gates are split into groups by place, each with a
tap of its own (``doc/flow.rst``, clock tree), after top-5's tree builder had
cloned the single register tap and left the clone's net, with 20 clock gates and
192 registers on it, without a tree. The picture shows the database after the
tree stage.

Stages
------

.. code-block:: text

   clock tree   two register groups: 172 pins from x 6.3 to 74.2 um, 212 from 225.1 to 310.6 um
                no clock net drives more than 40 registers and gates (study group1 on the same placement)
                taps after balancing: 744.1 to 755.6 ps (SS, placement estimates)
                setup repair -214.3 to -167.6 ps (top-5: -254.2 to -167.4 ps)
                hold: 9,138 endpoints missed at -92.7 ps; 10,182 hold buffers, then RSZ-0060 (cap) at -66.5 ps
                stage: setup -165.9 ps, TNS -5.1 ns, hold -65.8 ps (top-5: hold -160.6 ps at the cap)
   global route 0 overflow, 1,821,559 um; setup -351.6 ps, hold -113.8 ps (top-5: -375.7 and -283.8 ps)
   detailed     28,273 violations in the first round, 2 by the 22nd; still 2 in the 41st, when the run
                was stopped, 82 minutes in

Stage times on 7 threads: clock tree 10 minutes (top-5: 99, most of it setup
repair stalled on the ingress write gates' enables, whose clock pins had no tree),
global route 12.

Against top-5, the split took the hold figure on global routes from -283.8 to
-113.8 ps and the tree stage's run time from 99 to 10 minutes; the hold buffers
again reached the cap. The detailed router did not converge: it held two
violations for about 20 rounds, and the run was stopped at the 41st of its 64
rounds, so this run has no routed database, extraction or GDS. Run top-7 routes
with at most 24 rounds (``flow/levels/crt_top.route.tcl``).

Hold after the tree
-------------------

On the tree stage's database, 7,868 endpoints missed hold at the fast corner
before routing (placement estimates, functional mode): 4,476 from the root port
inputs into the ingress buffers, 3,231 between ingress registers, the rest at
the fabric and APB inputs. The worst path, between the write data registers of
two ingress ports, ran 504 ps to its launch clock and 729 ps to its capture
clock at FF; on the capture side, one last-level buffer's wire to a leaf buffer
took 191 ps. Padding the early gated branches or leaves within each register
group (studies gates4 and leaves1, ``doc/flow.rst``) hardly moved hold, so the
tree stays as it is in this pass.
