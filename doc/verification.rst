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

- Credits on the request, data and snoop-response channels (16, 16 and 4) are
  returned only after ``fabN_lnk_up`` has risen, one a cycle on each channel,
  and again one cycle after each message.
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
Visibility                   A port's write becomes visible when it, or a later write of its
                             port, is written back, or when a later read of its port is
                             issued. A CPU read of a line must find every such write of that
                             line in memory.
Ownership requests           One ownership request for a line at a time, without byte
                             enables, and with the payload of an open write of the stated
                             port.
Reads                        A read request must match an accepted read of its port (line,
                             byte enables and payload) and a read slot tag. It must come at
                             least two cycles after the writeback-done of every same-line
                             write that was surely live in the slice when the read arrived:
                             its own port's older writes and the writes that the fabric had
                             already seen.
Snoop responses              *Ownership given up* only for a line that the home sees held, no
                             writeback count with *line not held*, no more writebacks than
                             open writes, and at most five cycles from pins to pins. The
                             directed cases also require *ownership given up* where the
                             slice surely holds the line.
Credits                      No message without a credit. At most two snoop credits and four
                             credits a completion lane, and never more snoop credits than
                             snoop-response credits held.
Core reset                   From the fifth edge of ``rst_n`` low, both ready bits of every
                             port and every ``fabN_lnk_up`` are low, and no request is taken.
                             The links rise within eight cycles of the reset's end, and each
                             slice returns two snoop credits and four credits on each
                             completion lane.
APB reset                    ``apb_pready`` is low from the third ``pclk`` edge of the reset.
Registers                    ``ID``, the reset value and reserved bits of ``CTRL``, ``pslverr``
                             for unmapped addresses, ``REQS0`` to ``REQS3`` against the
                             accepted requests, ``STATUS`` while busy and idle, ``ERRORS`` and
                             ``ERRLOG`` after completions for idle tags, and 3 to 8 ``pclk``
                             cycles for each access outside a core reset.
End of run                   Every accepted write has reached memory, every read has issued,
                             every announced writeback has come, and ``STATUS`` reads zero.
============================ =================================================================

The last writeback of a line can be *keep* when an older entry of the line is
still live, committed and waiting for its writeback-done. The home then still
sees the line held while the slice has forgotten it. The bench therefore
accepts an ownership request, or a *line not held* response, for a line that
the home sees held, and counts them. A *keep* or *release* writeback of a line
that the home does not see held always fails.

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
                                           gates held open, dropped completions.
============= ============================ ================================================= =====================

Every run starts with both resets at their minimum lengths (16 ``clk`` and 4
``pclk`` cycles) from the power-up state. A run stops 500 cycles after its
first failed check, and a watchdog ends it after 150 us of simulated time.

Results
-------

The table gives the last runs on the RTL, built with Verilator 5.046 and run
with ``+period_ns=1.111``. All ten runs together took 3.0 seconds.

============= ======== ===========================================================
Run           Result   Figures and notes
============= ======== ===========================================================
workload      pass     ``throughput_gbps`` 230.4 over 2,200 requests (188 to 799 ns)
idle          pass     idle window 249 to 3,027 ns
random-1      pass     ``random_gbps`` 147.1, 461 merged writebacks, 71 snoops given
                       up, 39 writebacks after a snoop
random-2      pass     ``random_gbps`` 131.4, with completion delays and withheld
                       data credits
read          pass     ``read_gbps`` 149.6
review        pass
review2       pass
reset_core    pass     52 core resets, grants dropped at the link reset
reset_apb     pass
regs          pass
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
least one run with the matching message. A *release* turned into *keep* is no
longer caught, because the bench accepts a line left held, as described under
Checks.
