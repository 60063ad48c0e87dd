top-3: first clock tree and routing of the top
===============================================

.. image:: crt_top_cts_3.png

The run took the top of the RTL at commit 203a364 on the routed partitions'
views (slice-5, order-3) through the clock tree and on. Its floorplan is the
planned one: 631.206 um x 224.640 um, partitions 10.8 um apart. As in top-1,
the band's logic gathers in the middle below the ordering partition (picture,
after the clock tree), so the crossbar's wires to the outer slices run for up to
about 300 um.

Clock tree
----------

The partitions' timing models carry their clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` (the slice's
at SS: 300 ps and 422 ps). The tree builder reads them, and with them it built a
top tree whose own registers sit far later than the partitions' pins:

.. code-block:: text

   Clock clk
    1127.7 source latency g_ingress[3].u_ingress.out_data[332]$_DFF_P_/CLK ^
    -397.2 target latency u_slice0/clk ^
   [INFO CTS-0036]  inserted 206 delay buffers
   [INFO RSZ-0046] Found 12762 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Studies on copies of the placed top (``make flow-crt_top-run``) gave the
arrival at the partitions' clock pins and the mean arrival at the top's own
registers at SS for three tree settings:

======================================= ============ ============ ============ ==============
Tree                                    ``u_slice0`` ``u_slice3`` ``u_order``  Top registers
======================================= ============ ============ ============ ==============
Clustering, insertion                   650 ps       507 ps       1,067 ps     1,090 ps
No clustering or level balancing        537 ps       543 ps       829 ps       1,006 ps
Clustering, no partition insertion      871 ps       588 ps       455 ps       495 ps
======================================= ============ ============ ============ ==============

The studies used the slice's view from its global route, so the rows show the
trend, not the final figures. Level balancing changed nothing in the first row. In every setting the clock port's own net took about 180 ps (a
``BUFx4`` driving 51 fF over the long path from the west edge) and on the way to one
of the top's registers the builder had put chains of 18 and 24 delay buffers. Without the partitions'
insertion the top's registers come out about 400 ps ahead of the slices'
registers, which hold repair cannot make up. With it, the whole tree runs late.

The flow keeps the insertion-aware tree for this pass. After the tree, setup
repair works on 5% of the violating endpoints, because a full repair of the
first tree ran for over 10 minutes without finishing its first pass, and hold
repair stops at its buffer cap and goes on. After the stage the top read setup
-582 ps (TNS -237 ns) and hold -152 ps, with 10,153 hold buffers added.

The hold buffers of the tree stage take 8.9% of the top's cell area (10,153
cells, 740 um2), with hold still at -152 ps.

Global route
------------

The global router used 21% of the resources but kept 182 overflows after its 20
rounds, along the partitions' south edges where their crossbar and report pins
stand (the same line that a 5-round study on the placed top showed):

.. code-block:: text

   M4             2524457        784588           31.08%             2 /  0 / 55
   Total         13630957       2870332           21.06%             4 /  7 / 182
   [INFO GRT-0018] Total wirelength: 1783663 um

The flow lets the congested route through to the detailed router. On the global
routes the top read setup -659 ps and hold -158 ps. The repair that follows
inside an incremental global route then stopped routing:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 2%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage printed nothing more in the next half hour and was stopped after 41
minutes, so the top has no detailed route, GDS, assembled GDS or sign-off run,
and flat timing, the flat clock report and the idle power ratio have not run.
The congestion that stops the incremental route sits along the partitions' south
edges, where the crossbar pins of each slice meet the band's logic, and it is the
first thing to read on the next pass together with the clock trunk.

Next
----

The plan's clock structure is a trunk along the band with one tap for each
partition and one for the top's registers. The next pass builds that trunk
itself: the partitions' clock pins on early taps, and the top's register tree
behind a delay that equals the partitions' insertion, so that the tree builder
only balances the top's own registers.
