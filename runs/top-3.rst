top-3: first clock tree and routing of the top
===============================================

The run takes the top of the RTL at commit 203a364 on the routed partitions'
views (slice-5, order-3) through the clock tree and on. Its floorplan is the
planned one: 631.206 um x 224.640 um, partitions 10.8 um apart.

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

The flow lets the congested route through to the detailed router. The run had
not finished its detailed route when these figures were recorded, so the top has
no GDS, no assembled GDS and no sign-off run yet, and flat timing, the flat clock
report and the idle power ratio have not run.

Next
----

The plan's clock structure is a trunk along the band with one tap for each
partition and one for the top's registers. The next pass builds that trunk
itself: the partitions' clock pins on early taps, and the top's register tree
behind a delay that equals the partitions' insertion, so that the tree builder
only balances the top's own registers.
