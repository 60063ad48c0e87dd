Protocol models
===============

Two Murphi models check the tracker's coherence and ordering protocol before
its RTL is written. ``model/crt_messages.m`` models the messages between the
root ports, the slices, ``crt_order`` and the fabric. ``model/crt_pipeline.m``
models one slice cycle by cycle, with its tracker table, its request and snoop
pipelines and the ready, revoke and permit handshake with ``crt_order``. Both
are sized at the smallest point at which requests of two ports collide on one
line.

Running the models
------------------

You run both models with ``make model`` (or ``make -C model``). The Makefile
generates each verifier with ``rumur --threads 4 --deadlock-detection stuck``,
compiles it with ``cc -O2 -mcx16`` in ``build/model/`` and runs it with a limit
of 300 s. ``model/check.sh`` reads the verifier's log and fails on an error, a
deadlock, a time-out or a log that it cannot parse. The models do not run in CI.

``make -C model bad`` builds copies of the models with one switch changed by
``sed`` and expects each copy to fail with an error trace. In each model the
switch ``PLANT_EARLY_RELEASE`` plants a wrong rule, so that you can see that the
check fails. The others put back the specification as it stood
before the findings below, so that each counterexample can be reproduced.

================ ================ ======================== ========== =====================
Model            Slices x entries Requests                 States     Run time (4 threads)
================ ================ ======================== ========== =====================
``crt_messages`` 2 x 3            3 writes, 1 read         4,663,529  21 s
``crt_pipeline`` 1 x 3            4 writes                 14,888,049 130 s
================ ================ ======================== ========== =====================

Properties
----------

Both models check the following. A violation stops the search with a trace.

- Single owner. While a slice holds a line (an owned write entry of the line
  has not sent its writeback), the home records the slice as the owner, and
  while the CPU holds it, the CPU.
- Data. Every committed write reaches memory, and a CPU or other agent that
  takes the line after a write has committed sees that write.
- Order. A write commits only when every older write of its port has
  committed, whether it is in the same slice or another.
- Reads (message model). A read returns data no older than every write that its
  port accepted before it, and it is issued only after those writes committed.
- Unexpected messages. A grant, writeback-done, permit, writeback or snoop
  response that the receiver's state does not expect is an error.
- Deadlock. Every run ends with all writes passed and all entries free. A state
  with work left and no enabled rule is reported as a deadlock.

The pipeline model also checks that the compare result in S2 holds every older
live entry of the line, including the entry allocated one cycle before, that
the snoop response leaves its flop in cycle 4, that a request never finds its
picked entry live, and that every permit finds an owned entry.

Message model
-------------

The message model contains two root ports, two lines, two slices (line 0 in
slice 0, line 1 in slice 1) with three tracker entries and one read slot each,
``crt_order``, a home agent for each line and a CPU that takes lines, writes
one and evicts them. Port 0 sends two writes and one read, port 1 one write.
The lines, the partial flag of port 0's second write and the position of the
read are chosen in the start state, and everything after that is interleaved
freely. The ingress rules (order of one port's writes to one slice, the read
barrier) and the entry reservations of the top are modeled.

The reports from a slice to ``crt_order`` (arrival, ready, revoke) and the
data channel from a slice to the home (writebacks and snoop responses) are
queues in order, as the fabric requirements state. Ownership requests, grants,
snoops and writeback-done completions may be delayed without limit.

Because every permit reaches every slice with the same latency, a permit takes
effect in the step in which ``crt_order`` passes its slot. The race between a
permit and a revoke is kept: a revoke waits in the report queue while
``crt_order`` may still pass the entry, and the slice chooses its snoop
response only after ``crt_order`` has taken the revoke.

Pipeline model
--------------

The pipeline model contains one slice with three entries and two lines,
``crt_order`` with two ports, and a fabric that grants, completes writebacks
and snoops with any delay that the fabric requirements allow. Port 0 sends
three writes (the second and third may be partial), port 1 one write, at any
cycle in which the top holds a credit. Each rule firing is one clock cycle.

The model keeps these registers. The slice captures every input in a flop, and
its outputs come from flops. ``crt_order`` acts on reports and revokes in the
cycle they arrive, and its permit leaves from a flop.

============================== =================================================
Path                           Cycles
============================== =================================================
request at pins to compare     1 (S0 to S1), decision in S2 one cycle later
free-entry pick to allocation  1
ready or arrival report        slice flop, taken by ``crt_order`` the next cycle
revoke                         slice flop, stops a permit the next cycle
permit                         ``crt_order`` flop, slice input flop, takes effect
                               two cycles after the decision
grant, writeback-done          slice input flop, take effect the next cycle
snoop                          compare in cycle 1, decision in cycle 3, response
                               on the pins in cycle 4
credit return to the top       one cycle after the entry is freed
============================== =================================================

Decisions
---------

The models needed the following rules, which the specification did not state.
Each is now in the interface specification or is proposed for it.

- An entry that waits for another entry is woken when that entry is granted or
  its releasing writeback is done. On a writeback-done, the oldest waiter sends
  the ownership request (or waits for one already outstanding), and the other
  waiters wait for it.
- A revoke also cancels a ready report that the slice has not yet sent.
- A partial write can merge into an entry whose permit takes effect in the same
  cycle. Its bytes then commit with the target.
- A writeback *after a snoop* may leave in the same cycle as its snoop response.
  The home must count it against ``srsp_wb_count``.
- ``srsp_wb_count`` counts every writeback of the line on the data pins in
  cycle 4 or later, those that an earlier response counted included.
  The model's home snoops only a slice that owns the line, so the model does
  not reach a second count.
- The home serializes the requests of a line and also snoops the owner before
  it serves a read.

Counterexamples and fixes
-------------------------

Each finding below was found in the specification as written. The switch
named in each heading brings it back, and ``make -C model bad`` shows it.

Ready bit left set after a permit (``CLEAR_READY_ON_PERMIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Port 0 writes line X (sequence 0). It takes entry 0, is granted and reports
   ready. ``crt_order`` passes it, and it commits and writes back.
2. The writeback-done frees entry 0. The ready bit of entry 0 stays set,
   because only a revoke clears it.
3. Port 0 writes line X again (sequence 1). It takes entry 0 and requests
   ownership.
4. Its arrival reaches ``crt_order``. The head has arrived and the stale ready
   bit is set, so ``crt_order`` launches a permit. The permit reaches an entry
   that waits for its grant.

Fix: ``crt_order`` clears an entry's ready bit when it launches the entry's
permit, and an arrival report writes the bit from its ready flag.

Write that loses the line during a release (``LOST_WAITS_FOR_RELEASE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Port 0's write A of line X commits and sends a releasing writeback. Port 0's
   write B of X arrives and waits for A.
2. The CPU asks for X, and the home snoops the slice before it has taken the
   release.
3. Port 1's write C of X reaches S2 in cycle 2 of the snoop, so it is not owned
   too and requests ownership at the response.
4. The home takes the release and the response, gives X to the CPU, and then
   grants C.
5. A's writeback-done wakes B, which requests X while C owns it.

Fix: at the response, the writes of the line that lost it follow the rule of
allocation. They wait for an outstanding request or for a releasing writeback
that is not done, and only otherwise send the one ownership request.

Keep writeback followed by "line not held" (``KEEP_FOR_WAITING_WRITES``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Port 0's write A of line Y is granted, committed and queued for writeback.
2. The home snoops Y. In cycle 1 nothing is owned and uncommitted, so nothing
   is revoked.
3. Port 0's write B of Y reaches S2 in the snoop's window and waits for the
   line.
4. A's writeback leaves with kind *keep*, because B waits for the line.
5. In cycle 3 no entry holds the line, so the response says *line not held*
   with a count of zero. The home has granted Y, received *keep*, and is told
   that the slice does not hold Y.

Fix: the writeback kind is *keep* only while another live write of the line is
owned (owned, or committed and not yet counted by a snoop). Waiting writes do
not count. A then releases the line, and B waits for the release.

Permit captured in the decision cycle (``DECISION_SEES_PERMIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. An owned write of line X has reported ready. A snoop of X is at the pins in
   cycle 0.
2. In cycle 1 ``crt_order`` passes the write, and its permit leaves the output
   flop.
3. In cycle 2 the permit is at the slice pins and is captured, and
   ``crt_order`` sees the revoke.
4. In cycle 3 the permit takes effect. A decision that reads only the entry
   table finds the write uncommitted, revokes it and leaves it out of
   ``srsp_wb_count``, and the same cycle commits it after the line was given
   up.

Fix: the cycle 3 decision takes the permits captured in cycle 2 as committed
(a bypass from the permit input flops), counts them in ``srsp_wb_count`` and
sends their writebacks with kind *after a snoop*.

Planted faults
--------------

In the message model, ``PLANT_EARLY_RELEASE`` sends every writeback with kind
*release*. In the pipeline model, it ignores the owned writes of the other port
when the writeback kind is chosen, so a line is released while an older write of
another port still owns it. Both models then find a slice that holds a line
while the home has no owner for it (the case of the design review finding on
writebacks that release a line too early).

==================================== ============================================= ====== ====
Run of ``make -C model bad``         Error found                                   States Time
==================================== ============================================= ====== ====
messages ``PLANT_EARLY_RELEASE``     single owner of a line                        93 k   1 s
messages ``CLEAR_READY_ON_PERMIT``   permit that the entry does not expect         251 k  1 s
messages ``LOST_WAITS_FOR_RELEASE``  ownership request from the owner              1.85 M 8 s
messages ``KEEP_FOR_WAITING_WRITES`` slice dropped the line without a writeback    577 k  3 s
pipeline ``PLANT_EARLY_RELEASE``     single owner of a line                        216 k  1 s
pipeline ``CLEAR_READY_ON_PERMIT``   permit that the entry does not expect         8.64 M 66 s
pipeline ``DECISION_SEES_PERMIT``    permit commits an entry that gave up the line 112 k  1 s
==================================== ============================================= ====== ====

What the models leave out
-------------------------

- The link reset of ``fabN_lnk_up``. A core reset clears every entry and
  request, so the model would need a separate reset property and a
  larger state space. The bench must test it.
- Reads in the pipeline model, and more than one read slot a slice.
- Four ports and four slices, more than three writes, and the wrap of sequence
  numbers. Port 1 sends only one write in both models, because two writes from
  each port made the message model run past five minutes.
- Entry reservations and the credit split in the pipeline model (the message
  model has them).
- Fabric channel credits, the completion lane credits and the snoop credit
  limit. Every channel is assumed to have room.
- A CPU that shares a line. The CPU holds a line exclusively or not at all and
  writes it once.
- Byte masks. Each write is modeled as a new version of the whole line, and a
  merged write takes its target's version.
