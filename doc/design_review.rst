Design review
=============

The plan was reviewed before any design work, and again after each change to
the architecture, by reviewers who had only the requirements and the plan.
Each row gives a failing case that the review showed, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
by their bench and plusargs, as listed in the verification chapter.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A read was permitted before it reached its slice. With slice 2 out of
       credits, a read became its port's oldest slot, its permit found no entry
       and was lost, and the read never issued.
     - high
     - Reads take no permit. A read waits in a slice read slot for its barrier
       (every older write of its port passed) and then issues. Writes are
       permitted only after their arrival is reported.
     - Top bench ``+test=review``: read to a slice with no free read slot
       while its port has no older write. Message model.
   * - DR-2
     - With FIFO ingress and a ready that cannot look at the request, four
       random heads reach 2.73 slices a cycle, about 151 GB/s.
     - high
     - A port's requests for different slices pass each other in the ingress,
       with one entry a slice reserved for each port's oldest unsent write.
       The 230 GB/s goal is the no-conflict case, and the random-address run
       reports its rate against 220 GB/s.
     - Top bench ``+test=workload`` and ``+test=random``, and the two-port
       credit deadlock case in ``+test=review``.
   * - DR-3
     - A writeback released a line that a younger owned write relied on, so a
       CPU could see the younger write of another line without the older one.
     - high
     - A writeback keeps ownership while any other live write entry of the line
       exists.
     - Message model with a CPU observer. Top bench ``+test=review``: W5 X,
       W6 X unmerged, W7 Y with CPU reads of Y and then X.
   * - DR-4
     - Forty entries carry one request a cycle only if an entry lives at most
       40 cycles, so a read held for memory latency gave 0.44 requests a cycle.
     - high
     - The fabric latencies of the throughput figure are stated (10 cycles for
       a grant and for a writeback-done). A read leaves its slot when it issues.
     - Top bench ``+test=workload`` at those latencies, and ``+test=read``.
       A read's memory latency no longer reaches the tracker.
   * - DR-5
     - The partition reset register sat behind the root clock gate, so a
       partition reset while busy, or from power-up with the gate closed, never
       woke.
     - high
     - The reset register and the ungated logic are on the ungated branch,
       every clock gate is enabled while its reset is asserted, and the
       minimum reset length counts the gate latch.
     - Slice bench ``+test=reset`` with the root gate closed and held open, top
       bench ``+test=idle`` and ``+test=reset_core``. The four-state simulation
       is not written yet.
   * - DR-6
     - A merge in S2 freed the entry allocated in S1 that the next request had
       already matched, leaving a write in a dead row and leaking a credit.
     - high
     - A freed entry is ignored by the request behind it, which also matched
       the merge target, and returns its credit.
     - Slice bench ``+test=merge``, top bench ``+test=review``: three to six
       consecutive partial writes, 45 merges in a row. Pipeline model.
   * - DR-7
     - A snoop response with data missed 5 cycles with three committed rows and
       no data credit.
     - high
     - The response carries no data, only the count of writebacks that follow.
       Snoop credits never exceed snoop-response credits.
     - Slice bench ``+test=snoop_rows`` and ``+test=workload`` (counted in
       ``snoop_response_cycles``), top bench ``+test=review``.
   * - DR-8
     - A core reset alone broke the handshakes: ready stayed high after reset
       began, credit counters restarted full, and old completions met new tags.
     - high
     - Ready falls in the first cycle of the synchronized reset, credit counters
       start at zero, receivers return full credits after reset, unknown tags
       are dropped and counted, and the link reset contract of the interface
       chapter.
     - Top bench ``+test=reset_core`` (core reset at 45 offsets of a transfer,
       access in the first cycle after) and ``+test=reset_apb``.
   * - DR-9
     - The typical-only SRAM view gives a flat 50 ps hold, so each macro input
       needed three to six hold buffers.
     - high
     - SRAM clock pins are scheduled about 40 ps early, within the skew budget.
     - Hold-buffer area script at the first clock tree of each partition (not
       run yet).
   * - DR-10
     - 280 + 300 ps of insertion is 609 ps with the 5% late derate, over 595.
     - medium
     - 265 + 300 = 565 ps nominal. Insertion measured at the slow corner with
       the late derate, skew without derates.
     - Flat clock report script (not run yet).
   * - DR-11
     - The crossbar band had its tracks only by counting M2.
     - medium
     - The band is sized on M4 and M6 at 65% use, and its repeaters count in
       the top's size.
     - Top global-route congestion map at the first top placement.
   * - DR-12
     - The slice did not fit 110 x 88 um at 53% once the scan swap was counted.
     - medium
     - Slice and die sizes are re-derived from the first synthesis, and
       utilization is measured after the scan swap.
     - Floorplan check at each partition floorplan.
   * - DR-13
     - The byte-valid SRAM needed two writes a cycle.
     - medium
     - The first write writes the byte enables under a full mask, and a merge
       writes ones under the byte-enable mask.
     - Slice bench ``+test=merge``, top bench ``+test=random`` and
       ``+test=review``: writeback byte enables after allocation and merges.
   * - DR-14
     - The locked ``cells`` values are twice the planned sizes, so tuning the
       entries against them would push to 48.
     - none
     - No change. ``TRACKER_ENTRIES`` is tuned against the planned sizes.
     - Cell counts at the first synthesis.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - Port 0's write A and port 1's write B to one line were both owned. B was
       passed first and, with no younger entry, its writeback released the
       line while A still relied on it. With only a younger read, the line was
       kept with no write left to release it.
     - high
     - A writeback keeps ownership while any other live write entry of the
       line exists, older or younger. Reads never count.
     - Slice bench ``+test=writeback_kind``. Top bench ``+test=review2``.
   * - SR-2
     - A write that reached S2 while a snoop of its line was being decided was
       owned too, and committed after the slice gave the line up.
     - high
     - A write whose S2 falls in cycles 1 to 3 of a snoop of its line is not
       owned too, and requests ownership with the line's revoked writes.
     - Slice bench ``+test=snoop_arrival``. Top bench ``+test=review2`` (twelve
       offsets around the snoop).
   * - SR-3
     - Reads that could not leave the ingress held writes behind them at the
       same port, so writes depended on read completions.
     - high
     - Separate ready bits and buffers for writes and reads at each root port,
       read slots apart from the tracker entries, and writes permitted past
       older reads.
     - Top bench ``+test=review2``: writes keep flowing while a port's reads
       wait.
   * - SR-4
     - A merge decided after the target's permit had left ``crt_order`` asked
       for the merged slot to be passed with a target that had already gone,
       and the port stopped.
     - high
     - The entry stays under its oldest slot. ``crt_order`` passes a merged
       slot without a permit once every older slot of its port has passed,
       even when the report comes after the target's permit.
     - Order bench ``+test=merge``, slice bench ``+test=merge``, top bench
       ``+test=review2`` (nineteen offsets around the permit).
   * - SR-5
     - After a core reset a late grant for an old request matched a reused tag
       and made a new write owned.
     - high
     - A link reset contract: ``fabN_lnk_up`` falls with the reset, and the
       fabric discards every message of the link and sends again only with
       credits returned after it rises. The reset lasts long enough for every
       message in flight to arrive while the slice is in reset.
     - Top bench ``+test=reset_core``.

Review of the changed plan
--------------------------

The second review changed the plan. The changed plan was reviewed again in the
same way, and these are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-1
     - With reads held in the ingress until their barrier, a port that
       alternates writes and reads took about two reads in 18 cycles.
     - high
     - Reads leave the ingress at once and wait for their barrier in one of 16
       read slots of their slice.
     - Top bench ``+test=random`` with mixed reads and writes. A
       mixed-traffic rate at the no-conflict pattern is not measured yet.
   * - CR-2
     - A writeback sent in the same cycle as a same-line write's S2 chose
       release, while the new write became owned too.
     - high
     - A writeback keeps ownership while any other live write entry of the line
       exists, including one in S1 or S2 of that cycle.
     - Slice bench ``+test=writeback_kind``.
   * - CR-3
     - After a snoop gave a line up, a committed write with its writeback still
       queued kept the line held, so a later write became owned too outside
       the snoop window.
     - high
     - From the snoop decision on, no entry of the line counts as owned.
     - Slice bench ``+test=snoop_arrival``.
   * - CR-4
     - Ready bits were never cleared on a pass, so a reused entry inherited a
       stale ready bit and committed before its grant.
     - high
     - Passing a slot clears the ready bit of its entry.
     - Order bench ``+test=random`` (entries reused after a pass). Both
       protocol models.
   * - CR-5
     - A ready report and a revoke of one entry could meet in one cycle with no
       stated priority.
     - medium
     - The revoke wins, and a revoked entry sends no ready report until it is
       owned again.
     - Order bench ``+test=offsets``. Slice bench ``+test=snoop_rows``.
   * - CR-6
     - A port that kept offering a read with no free read slot never offered
       its older write, which could deadlock.
     - high
     - A port offers its oldest request that can be sent now.
     - Top bench ``+test=random`` and ``+test=review``.
   * - CR-7
     - Four completion credits a lane carry full rate only with a credit loop of
       four cycles, which nothing bounded.
     - medium
     - Sixteen completion credits a lane, and the request and data credits the
       fabric must give are stated.
     - Top bench ``+test=workload`` and ``+test=mixed`` at 20 request and 20
       data credits, each returned 16 cycles after its message, with grants
       and writeback-dones at 10 cycles: 230.4 GB/s each, by ``signoff run
       signoff/crt_top.toml --only lock,design,bench`` on the RTL of commit
       1d9e2ae. With 16 credits of each kind the workload gives 184.7 GB/s.
   * - CR-8
     - The cycle in which ``lnk_up`` rises and the first credit returns were
       loosely stated, which could lose or double a credit.
     - medium
     - ``lnk_up`` rises in the first cycle after the slice's reset register is
       released, credits are returned only while it is high, and the fabric
       returns its credits once after it rises.
     - Slice bench ``+test=reset``.
   * - CR-9
     - The crossbar word had no reservation bit for the credit mark.
     - low
     - None needed. The reservation mark is the separate slice input
       ``xb_resv``.
     - Top bench ``+test=review`` (reservations in the credit deadlock case).
   * - CR-10
     - A writeback launched in the snoop's decision cycle had no stated kind and
       might or might not be counted.
     - low
     - Writebacks on the data pins from cycle 4 on are counted and have the kind
       *after a snoop*.
     - Slice bench ``+test=snoop_rows``.
   * - CR-11
     - A read could issue while its own slice held the line, which the fabric
       requirements did not allow for.
     - low
     - Added as a fabric requirement: such a read is served by snooping the
       slice.
     - Message model.

Review of the scan budget change
--------------------------------

The far slices' scan paths miss in functional mode (runs top-17 and top-18). A change to the
partition budgets was proposed: 850 ps of input delay on every partition's scan inputs and 850 ps
of output delay on its scan outputs, in place of 600 ps and 700 ps, so that a slice keeps 231 ps
inside and the top's route to ``u_slice3`` gets 405 ps against the 348 ps measured in run top-17.
The changed plan was reviewed in the same way as the plan, with the requirements, the plan and
the change alone. The review found the change's arithmetic right, but a budget split alone does not shorten
the flat path, so the change stands only with the stitching rule of SR-2 and its own set for the
ordering partition. The delays and distances in the rows are the review's estimates, scaled from
the measured route (about 0.67 ps a micron), and none of them was run. The change is not built,
and the budgets in force are those of Physical flow, Partition budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - The budget split alone moves the miss into the slice. The flat path from the
       top's scan input to the first flip-flop of chain 3 in ``u_slice3`` still takes
       445 + 348 + 376 = 1,169 ps against 1,081 ps, and every copy of the slice would
       fail its own scan budget by about 145 ps, since the four slices share one
       layout.
     - high
     - The 850 ps budgets go in only with the stitching rule of SR-2, and the slice is
       built with both before the change is accepted.
     - Slice sign-off with the new budgets, then flat timing of every chain of
       ``u_slice3``. Not built yet.
   * - SR-2
     - 231 ps does not reach a chain end anywhere in its strip. The serpentine of 10 um
       bands covers the slice's whole height, so a chain end can lie about 233 um of
       route from the south-west scan pins (about 250 ps out, 230 ps in).
     - high
     - The stitcher starts each chain at the flip-flop of its strip nearest the scan
       input pin and ends it at the one nearest the scan output pin, walking up one
       half of the strip and down the other. The farthest end then lies about 129 um
       from the pins (about 180 ps out, 160 ps in).
     - Scan shift simulation on the stitched netlist, and a check that the first and
       last flip-flop of each chain lie in the southern band of their strip. Not built
       yet.
   * - SR-3
     - The change names no figure for ``u_order``. With the slice's set its internal
       path would fail by about 145 ps, and under today's 600 ps the top's share (155
       ps) is below its route of about 197 ps.
     - high
     - The ordering partition gets its own scan set (700 ps in and out leaves 381 ps
       inside and 255 ps for the route) and the stitching rule of SR-2.
     - Ordering sign-off with its set, and flat timing of its chains. Not built yet.
   * - SR-4
     - ``scan_en`` keeps 600 ps and also reaches the root clock gate's test enable,
       which is clocked about 300 ps ahead of the flip-flops, so no budget split would
       meet it in functional mode.
     - high
     - None needed. The functional constraints of every level hold ``scan_en`` at 0 by
       case analysis, and it is timed in ``shift``.
     - Functional and shift constraints of every level (``set_case_analysis 0`` on
       ``scan_en``).
   * - SR-5
     - ``u_slice2``'s scan pins lie about 382 um of route from the west edge, so its
       chains pass by only 4 to 6 ps on the same estimates, inside the derate.
     - medium
     - The rule of SR-2 gives ``u_slice2`` about 100 ps.
     - Flat timing of every chain of all four slices at SS with the derate. Not built
       yet.
   * - SR-6
     - A bare ``set_input_delay 850`` also sets the minimum, which would hide a hold
       miss at ``u_slice0``'s first flip-flop.
     - medium
     - None needed. Every budget is set with a separate ``-min 0``, in both modes.
     - Hold at FF in the slice's sign-off and in flat timing.
   * - SR-7
     - The figures leave out the 5% derate, which takes the 57 ps margin down to about
       12 ps.
     - medium
     - The margin must come from the rule of SR-2, not from the split.
     - Flat timing with the derate. Not built yet.
   * - SR-8
     - The arithmetic assumes that the top's 445 ps counts from the same arrival as the
       partition budgets.
     - medium
     - None needed. Every port budget of every level counts from the register nearest
       the mean clock arrival of the level's port registers (``-reference_pin``).
     - Functional constraints of every level.
   * - SR-9
     - In ``shift`` the partitions' 4 ns and the top's 4 ns add up to the whole budget
       and leave the top's route none.
     - low
     - None for timing, since flat timing in ``shift`` passes by about 5 ns. Shift
       budgets are held by flat timing.
     - Flat timing in ``shift``.
   * - SR-10
     - A chain that ended on a lockup latch would launch its scan output half a cycle
       late, and one BUFx2 beside the last flip-flop cannot drive up to 129 um of route
       within the slew limit.
     - low
     - Every chain begins and ends with a flip-flop, lockup latches stand only between
       branches, and the scan output net is left to repair.
     - Scan shift simulation and the slew check. Not built yet.
   * - SR-11
     - The top's own chains reach the east end of the band, about 630 um from the west
       ports, and pass by less than 90 ps on estimates.
     - low
     - The rule of SR-2 applies at the top as well.
     - Flat timing of the top's own scan paths. Not built yet.
   * - SR-12
     - The requirements allow the change, because the partition budgets are the
       project's, one set for each partition type, while the top's 40% and the west-
       edge scan ports stay.
     - low
     - None. The change is to the flow and constraints, not to the frozen RTL.
     - None.

Protocol models
---------------

The Murphi models found these cases in the specification as it was written.
Each is a switch in its model that brings the rule back and fails.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - MC-1
     - A ready bit stayed set after its permit, so the next write in that entry
       was permitted before its grant.
     - high
     - Passing a slot clears its entry's ready bit (also CR-4).
     - ``make model`` (both models). Order bench ``+test=random``.
   * - MC-2
     - Writes that lost a line at a snoop requested it again while a releasing
       writeback of the line was not done, so two ownership requests met.
     - high
     - They follow the allocation rule and wait for the release.
     - ``make model`` (message model).
   * - MC-3
     - A write that only waited for the line made a writeback *keep*, followed by
       *line not held*.
     - high
     - Only owned writes, committed ones not yet written back among them, make a
       writeback *keep*.
     - ``make model`` (message model). Slice bench ``+test=writeback_kind``.
   * - MC-4
     - The snoop decision in cycle 3 missed the permit captured in cycle 2, which
       then committed a write after the line was given up.
     - high
     - The decision counts that permit as committed.
     - ``make model`` (pipeline model).
