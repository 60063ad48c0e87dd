Verification
============

The top-level testbench ``crt_top_tb`` (``tb/crt_top_tb.sv``) drives
``crt_top`` through its pins only and checks everything it sees against the
reference model ``crt_ref_model`` (``tb/crt_ref_model.sv``). Both are written
from the interface specification. The bench instantiates the design once, as
``dut``, with its default parameters, and needs no DPI and no file. It is
built by Verilator with ``--binary --timing`` and run from the root of the
repository, once for each entry in the run table below. The sign-off tool adds
``+period_ns`` last, and the bench takes the ``clk`` period from it. ``pclk``
runs at 10 ns with an unrelated phase.

The bench is compiled with a time scale of 1 ns / 1 ps. You must give the
sign-off configuration ``"timescale": "1ns/1ps"`` for the bench, because the
clock's half periods are set in picoseconds.

What the bench drives
---------------------

Root ports
~~~~~~~~~~

Each root port has a queue of requests that a run fills. The driver presents
the oldest request of the queue and lets the oldest write go ahead of a read
whose ready bit is low, as PCIe allows a posted write to pass a read. A
request transfers at an edge where ``rpN_valid`` and the ready bit of its kind
are both high. While that bit is low, the driver presents a decoy now and then
instead: a request with line address bit 39 set, which no real request uses.
A decoy that reaches the fabric shows that a request was taken while ready was
low.

Each request carries unique data (a hash of its number), a PCIe tag from its
number and random attributes, so that every fabric message can be traced back
to the request that caused it.

Fabric
~~~~~~

Each slice has its own fabric model, with a home agent and one other caching
agent, a CPU. The home keeps a memory image, the home's view of which lines
the slice holds, and the credits of every channel.

- The home gives each slice 16 request, 16 data and 4 snoop-response credits
  once ``fabN_lnk_up`` has risen, one a cycle on each channel, and returns
  each credit one cycle after its message. The runs workload and mixed get
  instead the least fabric with which the interface specification promises
  full rate: 20 request and 20 data credits, each returned 16 cycles after
  its message. A delay is counted from the edge at which the fabric takes the
  message at the output pins to the edge at which the slice samples the
  credit at its input pins, as for grants and writeback-dones. You can change
  the credits and the delay of any run with ``+request_credits``,
  ``+data_credits`` and ``+credit_return_cycles``.
- An ownership request is granted on completion lane 0 ten cycles after it
  leaves the output pins, and a writeback is answered on lane 1 ten cycles
  later, which are the latencies that the specification states the
  throughput for. Some runs add up to six cycles of random delay, and the
  directed cases hold a line's grant for as long as they need.
- A read request for a line that the home sees held by the slice is served
  by snooping the slice, like a CPU read.
- The CPU reads and writes lines. When the home sees a line held by the
  slice, the CPU snoops it and waits for the response and for the announced
  writebacks. Otherwise the CPU reads or writes the memory image at once. Some
  runs also snoop lines that the slice does not hold.
- The fabric keeps the requirements of the interface specification, section
  Fabric requirements: one snoop of a line at a time, no snoop of a line whose
  grant is still owed, writebacks processed before a later snoop response of
  the same cycle, and no grant while the CPU is busy with the line. When
  ``fabN_lnk_up`` falls, the fabric drops every owed grant, writeback-done and
  CPU access of that slice, forgets its lines and zeroes its credits.

APB
~~~

An APB master on ``pclk`` runs one access at a time. An access that the APB
reset meets is abandoned, as the specification allows.

Checks
------

The reference model holds, for each root port, the writes and reads accepted
since the last core reset, and for each line the home's view. The bench calls
it on every transfer at the pins. Every check prints ``BENCH FAIL`` with the
cycle and the reason. A run ends with ``BENCH PASS`` only when no check failed
and the events that the run exists for were counted, so that a run cannot pass
by doing nothing.

============================ =================================================================
Check                        Rule
============================ =================================================================
Writeback contents           A writeback must carry the oldest open write of the line of one
                             port, alone or merged with that port's next writes to the line
                             (partial writes in consecutive sequence). Its mask must equal
                             the union of their byte enables and its data the newest byte of
                             each. Writebacks of a port's writes to one line therefore come
                             in write order.
Writeback kind               *Keep* and *release* need a line that the home sees held. A
                             release ends the hold. *After a snoop* needs a response that
                             announced it, and exactly as many come as were announced.
Held fields                  The request, data and snoop-response fields of every slice link
                             keep their last value in each cycle in which their valid is low.
Visibility                   A port's write becomes visible when it, or a later write of its
                             port, is written back, or when a later read of its port is
                             issued. A CPU read of a line must find every such write of that
                             line in memory.
Ownership requests           One ownership request for a line at a time, without byte
                             enables, and with the payload of an open write of the stated
                             port. Never for a line that the home sees held, and never
                             before the writeback-done of the line's last release.
Reads                        A read request must match an accepted read of its port (line,
                             byte enables and payload) and a read slot tag. It must come at
                             least two cycles after the writeback-done of every same-line
                             write that was surely live in the slice when the read arrived:
                             its own port's older writes and the writes that the fabric had
                             already seen.
Snoop responses              *Ownership given up* only for a line that the home sees held,
                             *line not held* only for a line that it does not, no
                             writeback count with *line not held*, no more writebacks than
                             open writes, and at most five cycles from pins to pins. The
                             directed cases also require *ownership given up* where the
                             slice surely holds the line.
Credits                      No message without a credit. At most two snoop credits and 16
                             credits a completion lane, and never more snoop credits than
                             snoop-response credits held.
Core reset                   From the fifth edge of ``rst_n`` low, both ready bits of every
                             port and every ``fabN_lnk_up`` are low, and no request is taken.
                             The links rise within eight cycles of the reset's end, and each
                             slice returns two snoop credits and 16 credits on each
                             completion lane.
APB reset                    ``apb_pready`` is low from the third ``pclk`` edge of the reset.
Registers                    ``ID``, the reset value and reserved bits of ``CTRL``, ``pslverr``
                             for unmapped addresses, ``REQS0`` to ``REQS3`` against the
                             accepted requests, ``STATUS`` while busy and idle, ``ERRORS`` and
                             ``ERRLOG`` after completions for idle tags (one lane, both lanes of a
                             slice in one cycle, all eight lanes in one cycle), and 3 to 8 ``pclk``
                             cycles for each access outside a core reset.
End of run                   Every accepted write has reached memory, every read has issued,
                             every announced writeback has come, and ``STATUS`` reads zero.
============================ =================================================================

A committed entry whose writeback has left no longer counts as owned for the
writeback kind, so the last writeback of a line is always a *release* or
follows a snoop. The home's view of a line is therefore exact, and an
ownership request or a *line not held* response for a line that the home sees
held fails.

Where the specification leaves the order free, the bench accepts every
allowed outcome:

- Writes of different ports to one line may be written back in either order.
- A read and a younger write to its line may reach the fabric in either order.
- Reads of one port may issue in any order.
- A partial write that reaches its target near the target's commit may merge
  or stay apart.
- A register write that an APB reset or a core reset meets may or may not
  take effect.

Runs
----

The runs are short, and together they take well under the 40 seconds that
the sign-off tool allows. Each prints its progress with the simulation time.

============= ============================ ================================================= =====================
Run           Plusargs                     What it checks                                    Design-review cases
============= ============================ ================================================= =====================
workload      ``+test=workload``           Four ports at full rate, full-line writes to      DR-2, DR-4
                                           distinct lines, the four ports' oldest requests
                                           in four different slices in every cycle.
                                           Prints ``FIGURE throughput_gbps`` over the
                                           accepted requests 400 to 2600 of 2800 (64 bytes
                                           each), and the window as ``workload_start_ns``
                                           and ``workload_end_ns``.
idle          ``+test=idle``               A short burst, then 2,500 cycles with clocks      DR-5
                                           running and no traffic, in which no fabric
                                           output or credit moves and every ready bit is
                                           high. Prints ``idle_start_ns`` and
                                           ``idle_end_ns``.
random-1      ``+test=random +seed=1``     Hashed random addresses, reads and writes,        DR-2, DR-13
                                           partial writes, a hot set of lines for
                                           conflicts, CPU reads and writes with snoops.
                                           Prints ``FIGURE random_gbps`` against the
                                           220 GB/s inbound rate.
random-2      ``+test=random +seed=2``     As random-1, with random completion delays,       DR-2, DR-7
                                           withheld data credits and snoops of lines that
                                           the slice does not hold.
read          ``+test=read``               Reads only, to random lines, at full rate from    DR-4
                                           four ports. A read holds no tracker entry and
                                           its data returns outside the tracker, so the
                                           memory latency never reaches the tracker's
                                           pins. Prints ``FIGURE read_gbps``.
review        ``+test=review``             A read to a slice with no free read slot while    DR-1, DR-2, DR-3,
                                           its port has no older write. Credit deadlock      DR-6, DR-7, DR-13
                                           A1/B1 with both slices filled by held writes.
                                           W5 X, W6 X, W7 Y with CPU reads of Y and then X.
                                           Three to six consecutive partial writes to one
                                           line and a run of 45 merges, followed by three
                                           slices' worth of writes. A snoop of a line with
                                           one to four committed rows and no data credit.
review2       ``+test=review2``            Writes A (port 0) and B (port 1) to one line      second review
                                           with A behind an older write: B keeps the line,   cases 1 to 4
                                           A releases it. A write arriving at twelve
                                           offsets around a snoop of its line. Writes
                                           flowing while a port's reads wait on their
                                           barrier. A partial write merging near its
                                           target's permit, at nineteen offsets.
reset_core    ``+test=reset_core``         Core reset at 45 offsets after a root-port        DR-5, DR-8, second
                                           transfer, which covers each stage of the          review case 5
                                           request and its fabric messages. A request is
                                           presented for the first cycle with ready high.
                                           Resets in mid-traffic, and a reset while grants
                                           are owed, with the tags reused after it.
reset_apb     ``+test=reset_apb``          APB reset in each of nine ``pclk`` cycles of a    DR-5, DR-8
                                           register write with core traffic running, an
                                           access in the first cycle after each reset,
                                           both resets at their minimum lengths together,
                                           and a core reset in each of eight ``pclk``
                                           cycles of a register read and write.
regs          ``+test=regs``               Every register, reserved bits, unmapped           DR-8
                                           addresses, port enable, merge enable, clock
                                           gates held open, dropped completions. Each
                                           ``CTRL`` write is read back, with
                                           ``gate_enable`` written 0 and then 1. Then
                                           65,600 dropped completions (one a cycle on
                                           lane 1 of every slice), after which ``ERRORS``
                                           must read 0xFFFF and clear to 0.
review3       ``+test=review3``            Four ports writing to one slice, which must       DR-1, DR-2, DR-6
                                           take 12 to 18 of each port's first 60 writes
                                           (round robin). One port filling a slice with
                                           held writes takes exactly 37 entries, and each
                                           other port then gets one on its reservation.
                                           Two ports' interleaved partial writes behind
                                           an older entry, one writeback each. For each
                                           port, a partial write that must not merge into
                                           another port's write in the entry that its
                                           predecessor freed, and two partial writes of
                                           the port to one held line with a write of each
                                           other port between them, which must merge.
                                           Writes waiting for the releases of two lines
                                           wake only on their own line's writeback-done.
                                           Each case runs in all four slices.
mixed         ``+test=mixed``              Four ports at full rate, writes and reads in      DR-4
                                           turn, distinct lines, the four ports' oldest
                                           requests in four different slices in every
                                           cycle. Prints ``FIGURE mixed_gbps`` over the
                                           accepted requests 400 to 3000 of 3200.
============= ============================ ================================================= =====================

Every run starts with both resets at their minimum lengths (16 ``clk`` and 4
``pclk`` cycles) from the power-up state. A run stops 500 cycles after its
first failed check, and a watchdog ends it after 150 us of simulated time.

Results
-------

The table gives the last runs on the RTL of commit 1d9e2ae and the bench
described in this chapter, built with Verilator 5.046 and run with
``+period_ns=1.111`` by the bench check of ``signoff run
signoff/crt_top.toml --only lock,design,bench,mutants,coverage``. Workload and
mixed run at the least fabric (section Fabric), the other runs at the default
fabric.

============= ======== ===========================================================
Run           Result   Figures and notes
============= ======== ===========================================================
workload      pass     ``throughput_gbps`` 230.4 over 2,200 requests (188 to 799 ns),
                       20 request and 20 data credits returned after 16 cycles
idle          pass     idle window 249 to 3,027 ns
random-1      pass     ``random_gbps`` 147.3
random-2      pass     ``random_gbps`` 135.6, with completion delays and withheld
                       data credits
read          pass     ``read_gbps`` 149.6
review        pass
review2       pass
review3       pass
mixed         pass     ``mixed_gbps`` 230.4 over 2,600 requests, half of them reads,
                       at the same fabric as workload
reset_core    pass     grants dropped at the link reset
reset_apb     pass
regs          pass     dropped completions on one lane, on both lanes of a slice in
                       one cycle and on all eight lanes in one cycle, and a lane 1
                       drop of each slice alone in ``ERRLOG``
============= ======== ===========================================================

An earlier build of the RTL failed random-1, random-2 and reset_apb: a snoop
was answered *ownership given up* after the slice's releasing writeback had
already left. The same runs pass on the current build.

The checks were shown to fail on bad input by a fault-injection shell, built
outside the repository, that sits between the bench and ``crt_top`` and
corrupts one output at a time: a data bit of a writeback, a writeback kind, a
snoop response, a writeback count, a dropped writeback after a snoop, a ready
bit that hides a transfer, an extra completion credit, a ready bit high in
reset, an APB read bit, a read's line, a dropped writeback, a link that falls
alone, a request's port and dropped *keep* writebacks. Each one failed at
least one run with the matching message. Since the kind check is strict again, a
*release* turned into *keep* fails as an ownership request or a *line not
held* response for a line that the home sees held.

Partition benches
-----------------

The partition benches ``crt_slice_tb`` and ``crt_order_tb`` drive one
partition through its ports. Both check that every output channel holds its
fields while its valid is low, and both drive random values into the fields
of every input channel whose valid is low, which the partition must ignore.

The slice bench has these directed runs besides its random traffic:

- ``findings`` covers the protocol-model findings. A waiting write in snoop
  cycle 2 leaves the writeback a *release* (F3). Writes that lose a line wait
  for its unfinished release (F2). A permit at the slice pins in snoop cycle 1
  and in cycle 2 is answered *ownership given up* with its writeback *after a
  snoop* and no new ownership request (F4). A write in a reused entry whose
  grant comes 20 cycles late neither reports ready nor writes back before it
  (F1).
- ``reservations`` fills all 40 entries with held grants, the last four on the
  four ports' reservations. It then frees entry 15 alone and sends a write on
  port 0's reservation in the cycle of the writeback-done, so that entry 15
  holds a reserved write whose credit must come back marked with port 0.
  Next it fills all sixteen read slots with reads of one line whose write
  holds no grant, and then sends and finishes a write of another line. No
  read may issue before the held write's writeback-done. Last, it lets 36
  committed writes queue for the data channel and sends six reads of other
  lines among them. Each read must issue within eight cycles of reaching the
  slice, because reads and writebacks take turns on the memory read port
  when both wait (Terceira-CRT specification, section Slice). The reads
  issue after six cycles on the current RTL.

The ordering bench adds to ``offsets`` a ready report that reaches an idle
partition before its slot arrives (the slot must pass within three cycles of
its arrival), and an entry reused right after its permit whose new ready report
comes 20 cycles later (no permit before it).

Coverage
--------

The sign-off coverage check merges the line and branch coverage of all runs
of a level's bench, and the specification requires 90% of each at every level.
You run it one level at a time, each with its own output folder:

.. code-block:: sh

   signoff run signoff/crt_slice.toml --only coverage --out build/signoff/cov_slice
   signoff run signoff/crt_order.toml --only coverage --out build/signoff/cov_order
   signoff run signoff/crt_top.toml --only coverage --out build/signoff/cov_top

``coverage/uncovered.txt`` in the output folder lists what no run reached.
The figures below come from the coverage check on the RTL of commit 1d9e2ae
and the benches described in this chapter (the slice and the ordering
partition in the CI dry run of commit 87625e2, the top in the run named in
Mutant results). No ``[[coverage.exclude]]``
entry is used.

=============== =================== =================== ==========================================
Level           Lines               Branches            Not reached
=============== =================== =================== ==========================================
``crt_slice``   100% (426 of 426)   100% (156 of 156)   nothing
``crt_order``   100% (89 of 89)     100% (30 of 30)     nothing
``crt_top``     100% (704 of 704)   99.6% (245 of 246)  the ``'0`` arm of ``snoop_wait_vec`` in
                                                        ``crt_slice``
=============== =================== =================== ==========================================

The top-level figures count the slice's code once for its four instances. The
arm that the top runs miss is taken when snoop cycle 3 meets the grant or the
releasing writeback-done of the line's leader, and the slice bench reaches it.
Before the saturation case was added to regs, the top reached 703 of 705
lines and 244 of 246 branches, and missed the saturating branch of the
``ERRORS`` counter.

Mutant results
--------------

The mutant check ran on the RTL of commit 1d9e2ae, the slice and the ordering
partition in the CI dry run of commit 87625e2 and the top with the bench of the
commit that added the lane 1 case of regs:

.. code-block:: sh

   signoff run signoff/crt_top.toml --only lock,design,bench,mutants,coverage --out build/signoff-runs/top-mut

Every bench run passed, and every level passes the bars (26 of 30 drawn
mutants and 14 of 20 in control logic). In the CI dry run the top caught 15
of 20 in control logic. Its survivor ``~done_ok`` stuck at 0 in the load of
``u_slice3``'s ``err_tag`` kept the tag of the slice's last lane 0 drop on a
lane 1 drop, which no run logged, and the lane 1 case of regs now catches it.

=============== ==================== ==================== ================================================
Level           All drawn            Control logic        Survivors
=============== ==================== ==================== ================================================
``crt_slice``   28 of 30 caught      18 of 20 caught      ``link_data`` bit 4, the ``slot_wait`` condition
                                                          of slot 15, ``root_enable``, a data memory
                                                          ``write_enable``
``crt_order``   28 of 30 caught      20 of 20 caught      ``|rdy_valid`` in ``busy``, ``ctrl_gate_enable``
                                                          in the gate
``crt_top``     29 of 30 caught, one 16 of 20 caught      ``u_slice3`` data memory ``write_enable``,
                more proved                               ``REQS1`` bit 29, ``u_order.root_enable``,
                equivalent                                ``|err_valid`` in ``u_slice1``'s
                                                          ``root_enable``, the gate of ``g_ingress[2]``'s
                                                          output registers
=============== ==================== ==================== ================================================

The run at commit 9dfacba had left four survivors without a test. They are
answered as follows.

======================================= ==================================================================
Mutant                                  Effect and answer
======================================= ==================================================================
slice ``~read_port`` inverted in the    ``read_port`` never rises, so a read that can issue waits until
update of ``read_port``                 the writeback queue is empty instead of taking every other turn
                                        on the memory read port. In reservations the six reads among 36
                                        queued writebacks then issue 19 to 34 cycles after reaching the
                                        slice, against the limit of eight. Caught.
slice ``s2_valid && !s2_write`` stuck   The drawn mutant sits in the copy of slot 15 and cannot be seen
at 1 in ``slot_wait``                   at the ports, as the table of mutants left alive explains. The
                                        same fault in slot 0 can be seen with all sixteen slots full,
                                        and reservations now covers that case.
top ``u_slice0`` ``last_valid``         The condition is inverted for port 3, so ``last_valid[3]`` stays
condition inverted                      set after the entry of port 3's newest write is freed. A partial
                                        write of port 3 then merges into another port's write that
                                        reuses the entry. The reused-entry case of review3 now runs for
                                        every port and fails at cycle 4292 with a writeback that matches
                                        the next write of no port. Caught.
top ``u_slice2`` ``s2_port == p``       The compare is stuck for port 0, so every write to slice 2
stuck at 1 in ``last_entry``            overwrites port 0's newest-write record. Two partial writes of
                                        port 0 to one line with two other ports' writes between them
                                        then stay apart. The new merge case of review3 fails with two
                                        writebacks for the line where one is required. Caught.
======================================= ==================================================================

Each new check was seen to fail once on a bad design. The mutants above are
the bad designs for three of them. The other two were run on a copy of the
RTL outside the repository, edited and built with the sign-off tool's
Verilator command.

=============================== ================================================ ====================================
Check                           Bad design                                       Result
=============================== ================================================ ====================================
Read turn (reservations)        mutant of ``~read_port``                         six reads issued 19 to 34 cycles
                                                                                 after reaching the slice
No read before the write of its ``slot_wait`` loaded in every cycle in which     read of slot 0 issued 71 cycles
line is freed, all slots full   ``s2_slot`` is 0                                 before the writeback-done of the
(reservations)                                                                   held write
Reused entry for every port     mutant of ``u_slice0`` ``last_valid``            writeback matches no port's next
(review3)                                                                        write
Merge across other ports'       mutant of ``u_slice2`` ``last_entry``            two writebacks where one is required
writes (review3)
``ERRORS`` saturation (regs)    saturating branch of the counter removed         ``ERRORS`` reads 0x40 after 65,600
                                                                                 drops
=============================== ================================================ ====================================

Mutants left alive
------------------

Each mutant below changes nothing that the specification lets a testbench
observe through the ports, so no test is written for it.

============================================ ====================================================
Mutant                                       Reason
============================================ ====================================================
slice ``link_data`` bit 4 stuck at 0         Entry numbers reach only 39, and a permit for a
                                             higher number selects no entry, so the bit is 0.
slice ``root_enable`` stuck at 1             A root clock gate held open changes no output.
slice ``~gate_enable_q`` stuck at 0          The gate then closes when idle although
                                             ``gate_enable`` is clear, which no output shows.
slice ``|revoke`` stuck at 0 in the gate     Each revoke comes with snoop stages that keep the
                                             gate open for the cycles that follow.
slice data memory ``write_enable`` stuck 1   The write mask is the byte enables, so a write
                                             without enabled bytes in the bank changes no bit.
slice ``s2_valid && !s2_write`` stuck at 1   ``s2_slot`` is the slot picked for the next read,
in ``slot_wait`` of slot 15                  which is always free, so it names slot 15 while
                                             that slot holds a read only in the read's own S2
                                             cycle, where the condition is true anyway. A free
                                             slot's mask is never used (``slot_ready`` needs
                                             ``slot_armed``). Only slot 0 differs, because the
                                             pick falls back to 0 when every slot is taken.
order ``|rdy_valid`` stuck at 0 in ``busy``  ``busy`` then rises one cycle later, and the
                                             specification gives no cycle for ``busy``.
order ``ctrl_gate_enable`` stuck in the gate A gate that closes when idle changes no output.
top data memory ``write_enable`` stuck 1     Only the memory's clock gate opens more often.
top ``REQS1`` bit 29 stuck at 0              The counter needs 2\ :sup:`29` requests to set it.
top ``u_order.root_enable`` stuck at 1       A root clock gate held open changes no output.
top ``|err_valid`` inverted in a slice's     ``busy`` follows the capture of the dropped
``root_enable``                              completion, so it holds the gate open in the cycle
                                             in which ``err_valid`` is high, and the term
                                             changes no output.
top ingress ``busy`` stuck at 1 in the       A clock gate held open changes no output.
output registers' gate
============================================ ====================================================

Project checks
--------------

Four scripts in ``scripts/`` cover targets that the sign-off command does not
measure. Each one takes a level name, prints its progress, ends with a line
``PASS`` or ``FAIL`` and exits with 1 on a failure. A missing tool, database,
netlist or model, an unparsed line, a crash or a time-out also ends in ``FAIL``.
You run them from the project root, for example:

.. code-block:: sh

   python3 scripts/scan_shift_sim.py crt_slice

The scripts that read a database start themselves again inside
``openroad -python``. Their work files go to ``build/scripts/``.

================================ ==============================================================
Script                           What it checks
================================ ==============================================================
``scripts/fourstate_sim.py``     A four-state simulation in Icarus Verilog. Both resets are held
                                 for their minimum length (16 ``clk`` and 4 ``pclk`` cycles) with
                                 every other input at 0. From the first falling edge after each
                                 reset ends, every control output must be 0 or 1 on every
                                 falling edge of its clock, for 48 ``clk`` and 8 ``pclk``
                                 cycles. A partition runs twice, with its ``ctrl_*`` inputs at
                                 0 and at 1.
``scripts/scan_shift_sim.py``    Writes the stitched netlist from ``3_3_place.odb`` (else
                                 ``3_2_scan_stitch.odb``, or the database given with
                                 ``--odb``), holds ``scan_en`` high and shifts a
                                 random pattern into every ``scan_in``. Each ``scan_out`` must
                                 give the pattern back after the chain's length, inverted when
                                 ``3_2_scan_chains.txt`` says so, for 64 bits past the
                                 longest chain. Every flip-flop and latch output gets a
                                 20 ps delay, since the kit's models switch in zero time and
                                 a clock tree adds only delta cycles (see below). Each chain
                                 is also traced in the netlist from its ``scan_in`` through
                                 the ``SI`` pins, lockup latches and the buffers that the flow
                                 put on its nets, and its flip-flop and latch counts must
                                 match the chain list.
``scripts/slvt_share.py``        The share of SLVT cells (masters ending in ``_SL``) among the
                                 standard cells of ``3_3_place.odb``, against the
                                 specification's 28%.
``scripts/hold_buffer_area.py``  The area of the hold buffers over the standard-cell area of
                                 the level's most advanced database, against the
                                 specification's 10%.
================================ ==============================================================

Tap, fill and decap cells and macros are left out of every count and area.

Control outputs
~~~~~~~~~~~~~~~

The four-state check covers valids, readies, credits, link state, busy and error
flags. The data fields of each channel are not checked, since they may hold any
value while their valid is low.

============= ==================================================================================
Level         Control outputs
============= ==================================================================================
``crt_top``   ``rpN_ready``, ``fabN_req_valid``, ``fabN_dat_valid``, ``fabN_srsp_valid``,
              ``fabN_snp_crd``, ``fabN_cmp_crd``, ``fabN_lnk_up``, ``apb_pready``,
              ``apb_pslverr``
``crt_slice`` ``crd_wr_valid``, ``crd_rd_valid``, ``arr_valid``, ``rdy_valid``, ``revoke``, the
              fabric valids and credits, ``fab_lnk_up``, ``busy``, ``err_valid``
``crt_order`` ``prm_valid``, ``wr_pointer``, ``busy``
============= ==================================================================================

``wr_pointer`` is checked with the control outputs because the top compares it
with the read barriers in every cycle.

Models
~~~~~~

The simulations read the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` in place, including its
``ICGx1_ASAP7_75t_R``, and take the register files from ``tb/models``. The kit
ships RVT models only, so each LVT and SLVT cell is simulated by a generated
wrapper around its RVT twin in ``build/scripts/``.

Icarus 13.0 does not read the RTL of ``crt_slice`` and ``crt_top``. It rejects
variable indices into packed arrays in ``crt_slice.sv`` and ``crt_ingress.sv``.
``fourstate_sim.py`` then simulates the synthesized netlists ``1_synth.v``,
and at the top it reads the partitions' netlists with it. ``crt_order`` is
simulated from its RTL with the assertions left out (``-gno-assertions``).
Gate-level X propagation is more pessimistic than RTL, so an unknown found in
a netlist still needs a look at its cause. In the top's scan simulation the
partitions stand in as empty modules, because the top's chain list holds only
its own chains.

Hold buffers
~~~~~~~~~~~~

``repair_timing -hold`` names its buffers ``hold`` followed by a number, and
reports them as ``Inserted N hold buffers``. The script fails when no log up to
the measured database shows a hold repair, and when the logs report hold
buffers but none carries the name.

Showing a failure
~~~~~~~~~~~~~~~~~

Each check was run once on a bad input, which you can repeat with these
options.

================================ ================================================ ===============================
Script                           Bad input                                        Result
================================ ================================================ ===============================
``fourstate_sim.py``             ``crt_order --drop-reset busy``: a copy of       ``busy`` unknown for two cycles
                                 ``crt_order.sv`` without the reset of ``busy``   after the reset, FAIL
``fourstate_sim.py``             ``crt_slice --drop-reset fab_lnk_up``: the flop  ``fab_lnk_up`` unknown in every
                                 behind the port takes its own output as D        check, FAIL
``scan_shift_sim.py``            ``crt_order --cut-chain 1``: the ``SI`` pin      65 wrong bits, FAIL
                                 halfway along chain 1 is cut
``scan_shift_sim.py``            ``crt_order --flip-inversion 2``                 65 wrong bits, FAIL
``scan_shift_sim.py``            ``crt_top --odb build/flow/crt_top/6_final.odb   65 wrong bits, FAIL
                                 --cut-chain 60`` (top-5's routed netlist)
``scan_shift_sim.py``            ``crt_top --odb build/flow/crt_top/6_final.odb   65 wrong bits, FAIL
                                 --flip-inversion 61`` (top-5)
``scan_shift_sim.py``            the trace, before it passed through buffer       chains 3 and 4 of the slice
                                 chains deeper than eight (slice-6's routed       traced to 244 and 227 of 446
                                 netlist, whose chains carry hold buffers)        flip-flops, FAIL
``slvt_share.py``                ``crt_slice --limit 0.3``                        FAIL
``hold_buffer_area.py``          every level as it is placed now                  FAIL, no hold repair has run
``hold_buffer_area.py``          a trial hold repair on a copy of the ordering    FAIL
                                 partition with ``--limit 0.2``
================================ ================================================ ===============================

Results
~~~~~~~

The scripts were last run whole by ``make signoff`` from a clean checkout of
commit 9b041b6 (record signoff-1), on the routed databases of runs slice-6,
order-4 and top-5. The scan shift at the top was then run again with the script
of commit 5f2099e.

=============== ============================ ============================ =========================
Script          ``crt_slice``                ``crt_order``                ``crt_top``
=============== ============================ ============================ =========================
four-state      pass                         pass                         pass
scan shift      pass, 14 chains              pass, 4 chains               pass, 18 chains
SLVT share      pass, 4.33%                  pass, 5.73%                  pass, 4.54%
hold buffers    pass, 9.79%                  pass, 2.07%                  pass, 9.08%
=============== ============================ ============================ =========================

The scan shift simulation first failed on the routed netlist of run top-5
(16 of 18 chains, 256 wrong bits of 1,706), after passing on the placed
netlists. The kit's flip-flop models switch in zero time and every clock buffer
adds a delta cycle, so a flip-flop clocked through more buffers than the one
before it in its chain took that neighbour's new bit. Since then every
flip-flop and latch output gets a 20 ps delay in the simulation; the same
netlist then gives 0 wrong bits, and the bad inputs above still fail.

The four-state simulation of the top first failed on the RTL before commit
9dfacba: all four ``rpN_ready`` outputs stayed unknown after the reset, because the
core reset ended before the APB reset had passed its synchronizer and cleared
the APB bridge's ``request`` flop, so the core side took a request of unknown
value and the ``port_enable`` registers an unknown write. In silicon a
``request`` flop that powers up high could have written ``CTRL``. Since commit
9dfacba the core side takes no access while its synchronized APB reset is
asserted, and the simulation passes.

A trial ``repair_timing -hold`` on a copy of the placed ordering partition,
with ideal clocks, inserted 33 ``BUFx2`` hold buffers for 35 endpoints, 0.27%
of the cell area. The figure only shows the script at work. The flow's own
hold repair after the clock tree will decide the real value.

Top static drop with the partitions' power spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop check gives each partition instance one power figure, and its
solver draws that current at one point, the partition's centre (record
signoff-1). ``scripts/ir_spread.py`` solves the top's grid with OpenROAD's
``analyze_power_grid`` once for each supply net, with each partition's power
shared equally over the vias that land on its M6 supply pins (``--draw spread``),
or drawn at the one pin point nearest its centre (``--draw centre``), for
comparison. It adds a small sink cell at each via or point in a scratch copy of
the database, gives every standard cell its power from a power table, sets M8
and M9 to the extraction rules' resistances, since the kit's LEF gives them
none, and reports the worst drop of each net, at each partition's centre and on
its pins, against the specification's 2% at the top
(``signoff/crt_top.limits.toml``, ``ir_drop_pct``). It fails on a missing or
unparsed file, a cell without a power row, a partition without a power, a
partition pin without a via, and a solver that writes no voltages. ``make
signoff`` runs it on the routed top with the power table of the top's sign-off
run and the partitions' sign-off power (step ``ir-spread``); that step has not
run yet, since no top has been routed and signed off since the script was written.

Where no sign-off power table exists for the database, ``scripts/power_table.tcl``
writes one from OpenSTA's default activity on placement estimates
(``make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=scripts/power_table.tcl
POWER_ODB=DB POWER_TABLE=OUT``). That is no workload's power, so a figure from it
says which way the grid leans, not a sign-off value.

============================ ======================================== ==========================
Script                       Bad input                                Result
============================ ======================================== ==========================
``ir_spread.py``             a power table with one unparsed line     FAIL (the line named),
                                                                      exit 1
``ir_spread.py``             a power table of 49 rows                 FAIL, 48,541 cells
                                                                      without a row
``power_table.tcl``          a database that does not exist           ORD-0007, exit 2, no table
============================ ======================================== ==========================

The script ran on the global route of top study E (top-8 record), the same top
grid as the flow's, with that table (92.6 mW of standard cells at the slow corner)
and the partitions' sign-off workload power of slice-6 and order-4 (93.7 and
32.9 mW), 3 threads, about 340 s for each draw:

.. code-block:: text

   draw     net  worst                                         partition centres     partition pins, worst
   centre   VDD  49.09 mV (7.01%), u_slice3's centre point     3.23% to 7.01%
   centre   VSS  41.97 mV (6.00%), u_slice2's centre point     3.48% to 6.00%
   spread   VDD  31.54 mV (4.51%), a cell at (355.4, 116.4)    0.70% to 1.06%        1.97% to 2.83%
   spread   VSS  29.72 mV (4.25%), a cell at (355.4, 116.1)    0.69% to 0.87%        2.30% to 2.44%

Drawn at the centres, the drop there (7.0%) is close to sign-off's 7.2% on top-5.
Spread over the pins, the centres fall to about 1%, but the grid still misses 2%:
the worst pins are at each slice's south corners (y 118.2 to 118.6 um), and the worst
cells sit just west of ``u_slice2``'s south-west corner (x 355.4 um, the slice starts at
356.4 um), inside the 1 um halo in which the core grid has no strap, where the halo
strips' blockage, which spans only each partition's width, leaves the rows open. So the top's drop
is not only the point draw of the check: the row stays a design miss.

On the routed top of run top-8, with the power table of its own sign-off run and
the partitions' sign-off power of slice-8 and order-5 (93.66 and 32.89 mW), 4
threads, the spread draw read:

.. code-block:: text

   draw     net  worst                                              partition centres     partition pins, worst
   spread   VDD  19.81 mV (2.83%), u_slice2's pin at (359.2, 118.6)  0.70% to 1.06%        1.97% to 2.83%
   spread   VSS  17.09 mV (2.44%), u_slice3's pin at (617.2, 118.2)  0.69% to 0.87%        2.30% to 2.44%

The worst point is now a slice's south corner pin rather than a cell in the halo's
corner (study E), but the grid still misses 2% at those pins, and the script fails.
On runs top-9 and top-10 (the same grid, slice-10's sign-off power of 93.69 mW) the
script read the same figures to the hundredth of a millivolt at the worst points.
