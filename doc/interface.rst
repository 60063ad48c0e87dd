Interface
=========

This chapter gives everything that you see at the ports and registers of
``crt_top`` and of its two partitions, ``crt_slice`` and ``crt_order``. It is
written so that a testbench can be built from it alone. The package
``crt_pkg`` holds the same widths and codes.

Every port is sampled and driven on the rising edge of its clock. All ports
except the APB group and ``presetn`` belong to ``clk``. A transfer on a
valid/ready pair happens in a cycle in which both are high. A credited channel
moves one message in each cycle in which its valid is high, and the sender may
raise valid only while it holds a credit for that channel. A credit return is a
one-cycle pulse that gives back one credit. The fields of every output channel,
partition outputs included, hold their last value while its valid is low, so
that the long wires across the die do not toggle without a transfer.

Top-level ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``clk``                   in    1       core clock, 1.111 ns (900 MHz)
``rst_n``                 in    1       core reset, active low, asynchronous to ``clk``
``pclk``                  in    1       APB clock, 10 ns, asynchronous to ``clk``
``presetn``               in    1       APB reset, active low, asynchronous to ``pclk``
``scan_en``               in    1       scan shift enable, held low in functional mode
``scan_in``               in    78      scan chain inputs
``scan_out``              out   78      scan chain outputs, driven low before stitching
========================= ===== ======= ==================================================

Root port N (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~

Ports 0 to 2 are x16 and port 3 is x8. All four have the same interface.

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``rpN_valid``             in    1       a request is presented
``rpN_ready``             out   2       bit 0: a write is taken; bit 1: a read is taken
``rpN_hdr``               in    100     request header, below
``rpN_data``              in    512     write data, byte k in bits 8k+7 to 8k
``rpN_be``                in    64      byte enables; bit k enables byte k
========================= ===== ======= ==================================================

A request transfers in a cycle in which ``rpN_valid`` is high and the
``rpN_ready`` bit of its kind is high (bit 0 for a write, bit 1 for a read).
The root port may present a request whose ready bit is low and keep it or
change it in the next cycle. Both ready bits come straight from flip-flops and
never depend on the presented request. Posted writes and reads therefore have
separate flow control, as in PCIe, so a write is never held behind a read.

============ ============ =========================================================
Bits         Field        Use
============ ============ =========================================================
0            write        1 for a posted memory write, 0 for a memory read
1            relaxed      relaxed-ordering attribute, carried to the fabric
2            no_snoop     no-snoop attribute, carried to the fabric
5:3          tc           traffic class, carried to the fabric
45:6         line         line address (byte address bits 45 to 6)
61:46        requester    requester ID, carried to the fabric
71:62        tag          PCIe tag, carried to the fabric
91:72        pasid        process address space ID, carried to the fabric
99:92        steering     steering tag, carried to the fabric
============ ============ =========================================================

The tracker orders every request as if ``relaxed`` were clear. A write with no
byte enable set is taken, tracked and written back with an empty mask. A read's
data field is ignored.

Fabric channels of slice N (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice N sends to and receives from the fabric on these ports. In the tables
the prefix ``fabN_`` is left out.

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``req_valid``             out   1       request channel
``req_op``                out   2       0 ownership (without data), 1 read
``req_tag``               out   6       entry tag that the completion returns
``req_line``              out   40      line address
``req_port``              out   2       root port of the request
``req_payload``           out   64      requester, tag and attributes, below
``req_be``                out   64      byte enables of a read, zero for ownership
``req_crd``               in    1       request credit return
``dat_valid``             out   1       data channel (writebacks)
``dat_kind``              out   2       0 keep ownership, 1 release, 2 after a snoop
``dat_tag``               out   6       entry tag that the writeback-done returns
``dat_line``              out   40      line address
``dat_data``              out   512     line data; bytes outside ``dat_be`` are undefined
``dat_be``                out   64      bytes written since the line was last sent
``dat_crd``               in    1       data credit return
``snp_valid``             in    1       snoop channel
``snp_tag``               in    4       snoop tag, returned in the response; open snoops may share a tag
``snp_line``              in    40      line address
``snp_crd``               out   1       snoop credit return
``srsp_valid``            out   1       snoop response channel
``srsp_tag``              out   4       the snoop's tag
``srsp_rsp``              out   1       0 line not held, 1 ownership given up
``srsp_wb_count``         out   6       writebacks of the line that follow the response
``srsp_crd``              in    1       snoop response credit return
``cmp_valid``             in    2       completion lanes: 0 ownership granted, 1 writeback done
``cmp_tag``               in    12      tag of lane 0 in bits 5:0, lane 1 in bits 11:6
``cmp_crd``               out   2       completion credit return, one bit a lane, one cycle after each completion
``lnk_up``                out   1       low while the link is reset, below
========================= ===== ======= ==================================================

``req_payload`` holds the header fields that the fabric needs: bits 0
``relaxed``, 1 ``no_snoop``, 4:2 ``tc``, 20:5 ``requester``, 30:21 ``tag``,
50:31 ``pasid``, 58:51 ``steering`` and zeros above.

Write tags are the tracker entry numbers (0 to ``TRACKER_ENTRIES``-1). Read
tags are 48 plus the read slot (48 to 63). A read needs no completion here,
since its data goes from the fabric to the root complex's completion path.

APB
~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``apb_psel``              in    1       select
``apb_penable``           in    1       access phase
``apb_pwrite``            in    1       write
``apb_paddr``             in    12      byte address; bits 1:0 are ignored
``apb_pwdata``            in    32      write data
``apb_prdata``            out   32      read data, valid with ``apb_pready``
``apb_pready``            out   1       ends the access phase
``apb_pslverr``           out   1       error, valid with ``apb_pready``
========================= ===== ======= ==================================================

Request flow and ordering
-------------------------

Slice and sequence
~~~~~~~~~~~~~~~~~~

The slice of a request is ``line[1:0] ^ line[9:8] ^ line[17:16]``. Each root
port numbers its accepted writes with a 7-bit write sequence number that starts
at 0 after reset and wraps. A port holds at most 127 writes that are accepted
and not yet passed by the ordering partition, and bit 0 of ``rpN_ready`` is
low while that limit would be reached.

Ingress
~~~~~~~

Each root port has two write buffers and two read buffers. A request is
accepted into a free buffer of its kind. Each cycle a port offers at most one
buffered request to the crossbar and sends it when the slice's arbiter picks
it. The rules are:

- A port offers its oldest buffered request that can be sent now, that is,
  whose slice has a credit for it. A request that cannot be sent never blocks
  one that can.
- Two writes of one port to one slice leave in acceptance order.
- A write may leave before an older read of its port. Reads of one port may
  leave in any order.
- A slice's arbiter picks round robin over the ports that offer to it.

A read's barrier is its port's write sequence number at acceptance, that is,
the number of the next write. The read may issue its fabric read only after
its port's write pointer has reached the barrier, so that every write that the
port accepted before it has been passed. The barrier is tracked from
acceptance on: the top compares it with the write pointer in every cycle up to
the one in which it launches the read to the slice, and sends the result as
``xb_met``. The slice compares it with every later pointer value. The pointer
moves by at most one a cycle, so an equal comparison in any of those cycles
meets the barrier, and a read accepted with no write outstanding has met it at
once.

Bit 0 of ``rpN_ready`` is high when a write buffer will be free in the next
cycle and the port is below its write limit. Bit 1 is high when a read buffer
will be free. Both are low while the port is disabled (``CTRL.port_enable``)
and from the first cycle in which the synchronized core reset is asserted.

Credits between ingress and slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds, for each slice, the number of free tracker entries and free read
slots (16). A read is sent only to a slice with a free read slot. Of the tracker
entries, one for each port is reserved for that port's oldest write not yet
sent. A write is sent when more entries are free than there are unused
reservations, or when it is its port's oldest unsent write and its port's
reservation in that slice is unused. The slice never refuses a request. Each
freed entry returns its credit, marked with whether it held a reservation and
for which port.

Slice pipeline
~~~~~~~~~~~~~~

A request at the slice input pins in cycle 0 is handled as follows.

======= =============================================================================
Cycle   Action
======= =============================================================================
0       The request is captured at the slice input.
1       Its line is compared with every live tracker entry, and in the same cycle a
        write takes the free entry picked in cycle 0 and its line is written into
        the entry. A request in cycle 2 therefore sees this one (the one-cycle
        conflict check). A read takes a free read slot.
2       The merge, ownership and wait decisions are made from the registered compare
        result. The data, byte-valid and payload memories are written at the entry's
        row. The arrival report is launched to ``crt_order``.
======= =============================================================================

Entry life of a write
~~~~~~~~~~~~~~~~~~~~~

A write entry goes through these states. A line is held by the slice while at
least one live write entry of that line is owned and has not sent its
writeback.

1. **Allocate.** If the line is held, the entry is owned at once ("owned too").
   If another entry of the line has an ownership request outstanding, or has
   sent a releasing writeback that is not done yet, the entry waits for that
   entry. Otherwise it sends an ownership request. Only one ownership request
   for a line is outstanding at a time.
2. **Owned.** When ownership is granted (completion lane 0 with the entry's
   tag), the entry and every entry waiting on it are owned. When a releasing
   writeback is done, one write that waits for it (the lowest entry number) sends the line's
   ownership request and the others wait for that one. An owned entry has
   its data written and reports ready to ``crt_order``. A grant at the slice
   pins in cycle g gives a ready report at ``crt_order``'s pins in cycle g+3 at
   the earliest.
3. **Commit.** When the permit for the entry arrives, the entry commits. From
   that cycle its bytes are visible: a snoop of the line waits for its
   writeback. Committed entries enter the writeback queue in commit order.
   Entries that commit in the same cycle enter it in port order.
4. **Writeback.** The writeback carries the entry's bytes with the byte-valid
   mask. Its kind is *keep* while another live write entry of the line is owned
   (owned, or committed and not yet written back), counting a
   write that becomes owned too in cycle 2 of the slice pipeline in that same
   cycle, and *release* otherwise. A write that only waits for the line does
   not make a writeback *keep*. A write of the line that arrives after a
   releasing writeback was sent waits for its writeback-done and then requests
   ownership. After a snoop has taken the line, the kind is *after a snoop*.
5. **Free.** The writeback-done completion (lane 1) frees the entry and returns
   its credit. A lane 0 completion is taken only for an entry with its
   ownership request outstanding, and a lane 1 completion only for an entry
   whose writeback is sent and not done. Any other is dropped and counted in
   ``ERRORS``.

Merge
~~~~~

A partial write (not every byte enable set) merges into a live entry of the
same line when that entry holds the same port's immediately preceding write
(its newest sequence number plus one equals the new one), is not yet committed,
and ``CTRL.merge_enable`` is set. The merged bytes are written into the target
entry's row under the byte-enable mask, and ones are written into its
byte-valid row under the same mask. The entry allocated in cycle 1 is freed in
cycle 2 and its credit is returned. A request in cycle 1 that matched the freed
entry ignores it in cycle 2, since it also matched the target.

A permit that reaches the slice pins in the same cycle as a merge decision
commits the merged bytes with the target. The arrival report of a merged write
carries ``merged`` and the target entry. ``crt_order`` passes a merged slot
without a permit as soon as every older slot of its port has been passed, even
when its report arrives after the target's permit. A merged slot never reports
ready on its own.

Entry life of a read
~~~~~~~~~~~~~~~~~~~~

A read takes one of 16 read slots. It waits until its barrier is met and every
write entry of the same line that was live when it was compared in cycle 1 has
been freed by its writeback-done. It then sends its read request and frees its
slot in the same cycle. A read never holds a write entry, and a write never waits for a read.
A read and a younger write to the same line may reach the fabric in either
order, so the read may return either value (the order is free, as PCIe allows
a posted write to pass a read).

Ordering partition
~~~~~~~~~~~~~~~~~~

``crt_order`` keeps one write queue for each root port, indexed by write
sequence number. An arrival report stores the slice and entry of the slot. A
ready report sets the ready bit of a slice's entry. A revoke clears it, and
wins over a ready report for the same entry in the same cycle. Passing a slot
clears the ready bit of its entry.
Each port's oldest slot that has not been passed is its head. In each cycle,
for each port, the head is passed when it has arrived and either it is merged
or its entry is ready. A passed slot that is not merged launches a permit
(port, slice, entry), which reaches every slice one cycle after it leaves the
output flop of ``crt_order``. At most one slot of a port is passed in a cycle.
The sequence number of each port's head is sent to the top as its write
pointer.

Snoops
~~~~~~

A snoop at the slice pins in cycle 0 is handled as follows.

======= =============================================================================
Cycle   Action
======= =============================================================================
0       The snoop is captured at the slice input.
1       Its line is compared with every live entry. The ready reports of the owned,
        uncommitted writes of the line are revoked at the end of the cycle.
2       ``crt_order`` sees the revoke and launches no later permit for those entries.
        A permit that it launched before reaches the slice in this cycle.
3       The response is chosen. Every permit that ``crt_order`` launched before it saw
        the revoke has committed by now.
4       The response is on ``srsp`` at the slice output pins.
======= =============================================================================

The response is *ownership given up* when the line was held in cycle 3, and
*line not held* otherwise. The decision in cycle 3 takes a permit captured at
the slice input in cycle 2 as committed: its write is counted in
``srsp_wb_count`` and written back with the kind *after a snoop*.
``srsp_wb_count`` is the number of writebacks of the line on the data pins in
cycle 4 or later, those that an earlier response counted included. An entry with
merged writes sends one. The writebacks are sent in commit order with the kind
*after a snoop*, and a writeback on the pins by cycle 3 keeps its kind. The
response never carries data. From cycle 3 on no entry of the line counts as
owned: committed writes keep only their writeback, and uncommitted writes
request ownership again, one ownership request for the line. A write of the line
whose cycle 2 falls in cycles 1 to 3 of the snoop is not owned too, and requests
ownership with them. These writes follow the allocation rule: while the line has
an ownership request outstanding or a releasing writeback that is not done, they
wait for it, and only otherwise the one with the lowest entry number sends the
line's one ownership request. A revoked entry sends no ready report until it is
owned again, and a revoke also cancels a ready report that the slice has not yet
sent. A writeback of kind *after a snoop* may leave in the same cycle as its
response.

The slice returns snoop credits only while it holds a snoop-response credit for
each, so a response never waits for a credit. It holds at most two snoop
credits.

Fabric requirements
~~~~~~~~~~~~~~~~~~~

The tracker relies on the fabric for the following:

- At most one snoop of a line to one slice is outstanding, and the next is sent
  only after its response.
- A snoop of a line is sent only after every ownership grant of that line to
  the slice has been delivered.
- A slice's writebacks of a line reach the home before that slice's later snoop
  response for the line.
- A read from the slice that holds the line is served like any other, by
  snooping that slice.
- The fabric returns no credit while ``lnk_up`` is low, and after it rises it
  returns the full receive credits of each channel exactly once.
- For full rate the fabric gives the request and data channels each at least
  four more credits than the cycles from a message at the slice's output pins
  to its credit at the input pins (20 credits returned within 16 cycles, for
  example).
- The fabric gives at most 255 credits on each of the request, data and
  snoop-response channels.
- After ``fabN_lnk_up`` falls, the fabric discards every message of the link
  in both directions, forgets the lines that the slice held, and resets its
  transmit credits to zero. It sends again only with credits that the slice
  returns after ``fabN_lnk_up`` has risen.

The stated throughput holds while an ownership grant and a writeback-done each
take at most 10 cycles from the request's or writeback's output pins to the
completion's input pins.

Resets
------

Both resets are synchronized (two flip-flops) in the clock root and then act as
synchronous resets. Every clock gate is enabled while its reset is asserted.

============ ========================== =======================================
Reset        Minimum length             Clears
============ ========================== =======================================
``rst_n``    16 ``clk`` cycles          every core-domain register, the fabric
                                        links and the core side of the APB
                                        crossing
``presetn``  4 ``pclk`` cycles          the APB slave and the APB side of its
                                        crossing; ``pclk`` must run while
                                        ``presetn`` is asserted
============ ========================== =======================================

Core reset alone
~~~~~~~~~~~~~~~~

- Both bits of every ``rpN_ready`` are low from the first cycle in which the
  synchronized reset is asserted. Requests taken before are lost.
- ``fabN_lnk_up`` is low from the first cycle in which the slice's reset
  register is asserted, and rises one cycle after it is released, one cycle
  after the ``rpN_ready`` bits first rise.
  Every transmit credit counter is zero after the reset and counts only
  credits returned after it. From the cycle in which ``lnk_up`` is first high,
  each slice returns two snoop credits (as its snoop-response credits allow)
  and 16 credits on each completion lane, one a cycle. No credit is returned
  while ``lnk_up`` is low.
- ``CTRL`` returns to its reset value. An APB access that is in progress when
  the core reset is asserted still completes. If the core domain had already
  taken it, a write is then undone by the reset. Otherwise the access is taken
  in the first cycles after the reset ends.

APB reset alone
~~~~~~~~~~~~~~~

The APB slave returns to idle and ``apb_pready`` is low. The core domain takes
no register access while the APB reset is asserted. An access in progress
is abandoned: a write may or may not have taken effect, and the core domain is
not otherwise disturbed. The first access after ``presetn`` rises completes
normally.

Registers
---------

Registers are 32 bits wide. Reserved bits read as zero and ignore writes. Every
register lives in the core domain, so each access crosses by a request and
acknowledge handshake and takes between 3 and 8 ``pclk`` cycles from the setup
cycle to the cycle in which ``apb_pready`` is high, outside a core reset. An address
without a register completes with ``apb_pslverr`` high and reads zero.

======== ============ ====== ===========================================================
Offset   Name         Access Fields
======== ============ ====== ===========================================================
0x000    ``ID``       RO     constant 0x43525401
0x004    ``CTRL``     RW     3:0 ``port_enable`` (reset 0xF), 4 ``merge_enable`` (reset 1),
                             5 ``gate_enable`` (reset 1)
0x008    ``STATUS``   RO     3:0 slice busy, while the slice holds a live entry or read
                             slot or still handles an input; 4 ordering busy, while a
                             write reported to ``crt_order`` is not passed; 11:8 ingress
                             busy by port, while a request is in the port's buffers
0x010    ``REQS0``    RO     requests accepted from root port 0, wraps
0x014    ``REQS1``    RO     the same for port 1
0x018    ``REQS2``    RO     the same for port 2
0x01C    ``REQS3``    RO     the same for port 3
0x020    ``ERRORS``   RW1C   15:0 completions dropped for an unknown tag (saturates)
0x024    ``ERRLOG``   RO     first dropped completion since the count was last cleared,
                             of several in one cycle, the lowest slice, lane 0 first:
                             1:0 slice, 2 lane, 8:3 tag, 31 valid
======== ============ ====== ===========================================================

``port_enable`` bit N holds both bits of ``rpN_ready`` low. A ``CTRL`` write
acts in the core before ``apb_pready`` rises. ``merge_enable`` allows merges.
``gate_enable`` clear holds every partition's root clock gate open. Writing 1
to any of bits 15:0 of ``ERRORS`` clears the count and ``ERRLOG``. The count and
the log take a drop one core cycle after the slice reports it, since the register
block registers the slices' reports where they enter it; a drop reported in the
cycle before a clearing write acts in the core is counted and logged after the
clear. A write to a read-only register has no effect and completes without an
error.

Partition ports
---------------

The partitions' ports are listed in the RTL (``crt_slice``, ``crt_order``).
Their outputs all come from flip-flops. The slice captures every input in a
flip-flop. The report and revoke inputs of ``crt_order`` feed logic in the
cycle they arrive, so that a revoke stops a permit in that cycle. The budgets
are given in the plan.
