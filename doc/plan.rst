Terceira-CRT specification
==========================

Terceira-CRT is the inbound coherency unit of the hub die. It takes DMA reads
and writes from four PCIe root ports, sends each one to one of four
address-interleaved slices through a 4x4 crossbar, tracks every write until
the socket fabric has completed it, answers fabric snoops, and keeps each root
port's posted writes in order across slices. It runs at 900 MHz (1.111 ns) on
ASAP7 at the SS corner (0.63 V, 100 C).

The ports, registers and cycle-level behaviour are given in the interface
chapter. This chapter gives the structure, the sizes and margins and how they
were derived, the clocking and the floorplan.

Levels
------

================== ============= ===================== ====== ========================
Level              Module        Instances             Cells  SRAMs
================== ============= ===================== ====== ========================
Top                ``crt_top``   1                     17,000 none of its own
Slice partition    ``crt_slice`` 4 (``u_slice0`` to 3) 20,000 10 ``fakeregfile_64x64``
Ordering partition ``crt_order`` 1 (``u_order``)       18,000 4 ``fakeregfile_128x64``
================== ============= ===================== ====== ========================

The cell figures are the planned sizes. Both partitions are hardened once and
placed as abstracts at the top, so the four slices share one layout and learn
their index from the ``slice_id`` input.

============ ============== =========================== ========================================
Clock        Port           Period                      Domain
============ ============== =========================== ========================================
``clk``      ``clk``        1.111 ns (``func``),        everything but the APB slave
                            10 ns (``shift``)
``pclk``     ``pclk``       10 ns in both modes         APB slave and the APB side of its crossing
============ ============== =========================== ========================================

Structure
---------

Ingress and crossbar
~~~~~~~~~~~~~~~~~~~~

Each root port has two write buffers and two read buffers next to its pins.
Because posted writes and reads have separate ready bits, a port whose reads
cannot leave still takes writes. The buffers let a port's requests for
different slices pass each other, which keeps one busy slice from blocking the
others. Each port offers one request a cycle to the crossbar, and each slice's
round-robin arbiter picks one port. The pick is registered and the request is
copied into a per-port output register, so the path to a slice is one flip-flop,
one 4:1 multiplexer and the wire across the band.

Slice
~~~~~

A slice holds ``TRACKER_ENTRIES`` write entries and 16 read slots. The
conflict check compares the request's line and the snoop's line with every
live entry in one cycle. Nothing else is on that path: the free entry is picked
in the cycle before, and the merge, ownership and wait decisions are made one
cycle later from the registered compare results. A write entry stores its
data, byte-valid mask and payload at its row of the slice's memories. A read
slot keeps its line and byte enables in rows 48 to 63 of the first data memory
and the mask memory, so reads and writebacks share one memory read port and
take turns when both wait.

Ordering partition
~~~~~~~~~~~~~~~~~~

``crt_order`` keeps one write queue a root port in a 128-row SRAM, indexed by
write sequence number, with the slice and entry of each arrived slot. Ready
bits are held per slice entry, so that a snoop can revoke every ready report
of a line with one entry mask. Each cycle each port's oldest slot is passed
when it is ready, and its permit reaches every slice one cycle later.

Reads do not pass through ``crt_order``. A read issues its fabric read only
after its port's write pointer has passed every write that the port accepted
before it, so a read's completion cannot pass those writes, and a write never
waits for a read. The read waits for that in a read slot of its slice, not in
the ingress, so that reads mixed with writes still move at one a cycle.

Sizes and margins
-----------------

Tracker entries
~~~~~~~~~~~~~~~

A slice takes one request a cycle only while a write's credit comes back to the
crossbar within ``TRACKER_ENTRIES`` cycles of being used. The loop of a write
without conflicts is counted in the table below, from the crossbar's pick to
the cycle in which the freed credit can be used again.

================================================== ========
Step                                               Cycles
================================================== ========
Pick and port output register, wire to the slice   2
Slice capture, compare and allocate, decide        3
Ownership request out (payload read, output flop)  2
Fabric grant latency, pins to pins                 10
Capture, owned, ready report out                   2
``crt_order``: ready set, decision, permit out     3
Permit capture and commit                          2
Writeback queue, data read, output flop            3
Fabric writeback-done latency, pins to pins        10
Capture, free, credit return out, crossbar update  3
Total                                              40
================================================== ========

Forty entries therefore carry one write a cycle when the grant and the
writeback-done each come back within 10 cycles, which is the latency that the
stated throughput assumes. ``TRACKER_ENTRIES`` may be set from 32 to 48. It is
chosen at the first synthesis against the planned size and this loop.

Size at synthesis
~~~~~~~~~~~~~~~~~

The slice was synthesized at three settings of ``TRACKER_ENTRIES`` with the
same recipe (Yosys, ASAP7 SS RVT library, assertions removed), on the slice RTL
of commit ffab61e.

=================== =========== ==========================================
``TRACKER_ENTRIES`` Slice cells Design in all (four slices, ordering, top)
=================== =========== ==========================================
32                  27,515      about 140,000
40                  32,243      about 159,000
48                  36,898      about 177,000
=================== =========== ==========================================

Thirty-two comes nearest the planned 115,000 cells, but it leaves 28
unreserved entries against a credit loop of about 34 to 40 cycles, so a slice
could not take one write a cycle at the stated fabric latencies and the
throughput target would be missed. ``TRACKER_ENTRIES`` therefore stays at 40.
After the slice's storage and selects were reworked, the flow's synthesis of
runs slice-3, order-2 and top-2 gave these logic cells (buffers and ties
aside).

=================== ========== ========= =============
Level               Planned    Built     Flip-flops
=================== ========== ========= =============
``crt_slice``       20,000     26,697    6,238
``crt_order``       18,000     6,335     778
``crt_top``         17,000     23,408    10,066
Design in all       115,000    136,500
=================== ========== ========= =============

The slice and top are over their estimates and the ordering partition is well
under. Most of the slice is storage that the function needs (entry lines,
the three 576-bit data stages, wait masks and links) and its two comparator
banks. The top is mostly the root-port buffers and output registers (about
10,000 flip-flops) and the crossbar multiplexers.

Read slots
~~~~~~~~~~

A read holds its slot until its barrier is met and its fabric read is issued.
When a port alternates writes and reads, each read waits for the write before
it to be passed, about 20 cycles after that write left the ingress. At one
request a cycle half of which are reads, a slice then holds about 10 waiting
reads. Sixteen slots cover that, and fit the payload rows 48 to 63 of the
slice's payload memory.

Write sequence and order queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order queue has 128 rows, and the 7-bit sequence number wraps. A port may
hold at most 127 accepted writes that are not yet passed, so the pointer
comparison that gives the port's free slots never confuses a full queue with an
empty one. The no-conflict workload keeps about 40 writes a port outstanding
(one loop of the table above), well inside the limit.

Ingress buffers
~~~~~~~~~~~~~~~

The ready bits come from flip-flops, so a buffer must be known free one cycle
ahead. With two buffers of a kind, a port that sends one request a cycle keeps
its ready bit high.

Credits
~~~~~~~

=============================== ======== ==================================================
Credit                          Count    Reason
=============================== ======== ==================================================
Tracker entries a slice         40       held by the top, one reserved for each port
Read slots a slice              16       held by the top
Snoop credits a slice           2        at most the snoop-response credits held
Completion credits a lane       16       the slice never holds a completion back
Request, data, snoop response   fabric   returned by the fabric after ``lnk_up`` rises
=============================== ======== ==================================================

One tracker entry a port is reserved for that port's oldest unsent write.
Without it, two ports whose younger writes took the last entries of each
other's slices would wait forever for their older writes, which need those
entries.

Resets
~~~~~~

The core reset must last 16 ``clk`` cycles: two for the synchronizer, one for
the register at each partition's pin, one for the clock-gate latch, one to
clear the pipelines, and the rest so that every fabric message sent before the
fabric saw ``lnk_up`` fall reaches the slice while it is still in reset and is
dropped. The APB reset must last 4 ``pclk`` cycles, which covers its
synchronizer and the acknowledge synchronizer of the crossing.

Clocking
--------

``clk`` enters on the west edge. The top's clock root drives a trunk along the
crossbar band with one tap for each partition's clock pin on its south edge
and one for the top's own registers. Each partition has a root clock gate
(``u_root_gate``) right behind its clock pin, enabled while it holds live
entries, pending outputs or a captured input, and always while its reset is
asserted or ``CTRL.gate_enable`` is clear. The input capture registers, the
reset register and the SRAM clock gates hang on the ungated branch, so a
partition wakes without losing a transfer. Each SRAM has its own clock gate,
enabled by its read or write enable.

============================================= ======== ===========================================
Budget                                        Value    Note
============================================= ======== ===========================================
Insertion, clock port to partition pins       265 ps   nominal
Insertion, inside a partition                 300 ps   nominal
Insertion in all                              565 ps   595 ps with the 5% late derate
Skew among a partition's flip-flops           30 ps
Skew between partitions and the top           30 ps
SRAM clock pins ahead of their flip-flops     40 ps    counts in the skew budget
Skew in all                                   100 ps   the specification's limit
============================================= ======== ===========================================

The SRAM clock pins are clocked about 40 ps ahead of the flip-flops that drive
them. The macros' flat 50 ps hold time would otherwise take several hold
buffers on each of a slice's 1,420 macro inputs, and their read paths have the
slack to pay for it. Hold across a partition boundary has little common clock
path under 5% OCV, so the boundary capture registers get hold margin inside the
partition.

Scan uses the kit's ``SDFH`` flip-flops, swapped in after synthesis and
stitched by location after global placement. Chains stay inside one partition
and one clock domain and hold at most about 600 flip-flops. The first
synthesis gave about 7,900 flip-flops in a slice, 780 in ``crt_order`` and
10,100 in the top, so a slice has 14 chains, ``crt_order`` four and the top 18
(17 on ``clk``, one on ``pclk``), 78 in all at the top's scan ports. A slice
uses bits 14s to 14s+13, ``crt_order`` bits 56 to 59 and the top bits 60 to 77. The clock gates take ``scan_en``
on their test-enable pin.

Floorplan
---------

The die is about 650 um by 215 um. The partitions form one row along the north
edge in the order ``u_slice0``, ``u_slice1``, ``u_order``, ``u_slice2``,
``u_slice3``, with plain channels of at most 12 um. The crossbar band below the
row holds the ingress, crossbar, APB slave and clock root. Root-port pins are
on the south edge in port order from west to east, each group below its
slice's column. Each slice's fabric pins are on the north edge above it. APB,
clocks, resets and scan are on the west edge.

Inside a slice the eight data SRAMs stand in one row across the middle in bit
order, between the crossbar input pins on the south edge and the fabric data
outputs on the north edge. The mask and payload SRAMs sit beside the control
logic. Each macro has its pins on its left edge on M4 and a channel of about
4 um on that side for hold buffers.

Partitions route on M1 to M6 and bring their power pins out on M6. The top
routes signals up to M7 and builds its grid on M7 to M9. The static IR-drop
limit of 3% is shared as 1% inside each partition and 2% at the top, with
2.5 mW assumed for each clocked SRAM.

The partition sizes, utilizations and budgets as built are derived in the flow
chapter from the first synthesis.

The starting utilizations give the outlines below, read from the floorplans of
the RTL at commit 203a364 (runs slice-4, order-3 and top-3). The partitions' areas
add up to 57,602 um2, about 41% of the top's die.

============================= ======================= ============ ===========
Level                         Outline                 Area         Start
============================= ======================= ============ ===========
``crt_top``                   631.206 um x 224.640 um 141,794 um2  .
``crt_slice``, each           129.168 um x 103.680 um 13,392 um2   52.9%
``crt_order``                 60.480 um x 66.690 um   4,033 um2    53.8%
============================= ======================= ============ ===========

The top's die area of 141,794 um2 is a goal of the top's sign-off
configuration (``die_area_um2``), so a larger outline fails the run.
