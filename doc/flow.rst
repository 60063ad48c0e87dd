Physical flow
=============

Terceira-CRT is built in three levels. The slice partition ``crt_slice`` and the
ordering partition ``crt_order`` are hardened once each, and the top level
``crt_top`` places four copies of the slice and one of the ordering partition as
abstracts in a row along its north edge. The flow is a sequence of Yosys and
OpenROAD scripts in ``flow/``, run by make. Each level goes through the same
stages, from synthesis to a placed and repaired database with a timing report.

Running the flow
----------------

The project Makefile includes ``flow/flow.mk``. You run a level with its make
target, and each stage has a target of its own.

=========================== ==============================================================
Target                      What it builds
=========================== ==============================================================
``flow-crt_slice``          the slice to its routed database, GDS and timing report
``flow-crt_order``          the ordering partition likewise
``flow-crt_top``            the top to GDS, after both partitions and their views
``flow-LEVEL-synth``        one stage: also ``-floorplan``, ``-pdn``, ``-gpl``,
                            ``-stitch``, ``-place``, ``-report``, ``-cts``, ``-grt``,
                            ``-route``, ``-final``
``flow-crt_slice-abstract`` the slice's abstract LEF and its slow, typical and fast
                            timing models (``-abstract`` for ``crt_order`` likewise)
``flow-LEVEL-run``          a script of your own (``FLOW_SCRIPT=``) in the level's
                            environment, for a study on a copy of a stage
``flow-ci``                 the slice through global placement and scan stitching
``signoff``                 every level to GDS, then the sign-off command on each level
                            and the project's own scripts (``scripts/signoff.sh``)
=========================== ==============================================================

A stage runs again only when the content of one of its inputs has changed: its
scripts, its constraints, the RTL, the cell views, the settings that it reads from
the environment, or the result of the stage before it. ``flow/stage.py`` keeps a
SHA-256 digest of these inputs in ``build/flow/LEVEL/stamps/`` and skips the stage
while the digest and the outputs are unchanged. File dates are not used, so a build
folder that is restored beside a fresh checkout stays valid. A stage holds a lock on its
level's folder while it runs, so a second make of the same level waits for it and
then finds the stage done.

A stage repeats: run again from the same inputs with the same thread count, it writes
the same database. ``optimize_mirroring``, which ends the placement and clock tree
stages, therefore runs in a session of its own (``flow/mirror.tcl``) on the database
that the stage's first session wrote (``STAGE_unmirrored.odb``), since in the session
that had repaired the slice's tree its result did not repeat (record slice-22). The
repeat check runs one stage twice, side by side in a study folder, from a copy of the
same input, and compares the two databases (as DEF) and logs line by line; it prints
REPEATS or DIFFERS:

.. code-block:: sh

   flow/studies/repeat_stage.sh crt_slice cts build/study/repeat-cts

Each level runs its OpenROAD sessions on a thread count pinned in ``flow/flow.mk``
(``FLOW_THREADS_LEVEL``: 8 for the slice, 3 for the ordering partition, 14 for the
top), so that the two partitions fit the 15 cores side by side, and the top, which
starts once both are built, takes the cores that they leave. A stage's key holds its command line, thread count
included, and the routability mode of global placement gave different placements
on different counts, so a level built on another count rebuilds from synthesis:
``FLOW_THREADS`` on make's command line serves only a level without a pinned count.
Logs and stage times are written to ``build/flow/LEVEL/logs/``.

After a placement you can hold the level to its floorplan and scan targets:

.. code-block:: sh

   python3 scripts/check_floorplan.py crt_slice

Stages
------

Each stage saves a database in ``build/flow/LEVEL/``. The times are those of the
slice on an 8-thread run with 6,238 flip-flops (run slice-5 from the clock tree on).

============== ==================== ============================================ ====== ==============================================================
Stage          Script               Output                                       Time   Work
============== ==================== ============================================ ====== ==============================================================
1 synthesis    ``synth.tcl``        ``1_synth.v``                                18 s   Yosys with read_slang, mapping at SS
2.1 floorplan  ``floorplan.tcl``    ``2_1_floorplan.odb``                        14 s   outline, register files, pins
2.2 scan swap  ``scan_swap.py``     ``2_2_scan_swap.odb``                        1 s    every flop to its scan twin
2.3 power grid ``pdn.tcl``          ``2_3_pdn.odb``                              32 s   taps, end caps, grid
3.1 placement  ``global_place.tcl`` ``3_1_gpl.odb``                              267 s  timing-driven global placement
3.2 stitching  ``scan_stitch.py``   ``3_2_scan_stitch.odb``                      2 s    chains by location
3.3 repair     ``place.tcl``        ``3_3_place.odb``                            90 s   port buffers, repair_design, detailed placement, repair_timing,
                                                                                        then ``mirror.tcl``
3.4 report     ``report.tcl``       ``3_place_timing.txt``                       35 s   setup at SS, hold at FF, both modes
4 clock tree   ``cts.tcl``          ``4_cts.odb``                                726 s  clock gates to SLVT, tree, setup and hold repair, then
                                                                                        ``mirror.tcl``
5.1 routing    ``global_route.tcl`` ``5_1_grt.odb``                              1352 s global route, repair on its estimates, fill
5.2 routing    ``detail_route.tcl`` ``5_2_route.odb``                            2850 s detailed route, antenna check
5.3 ECO        ``eco.tcl``          ``5_3_eco.odb``                              207 s  repair on extracted parasitics, reroute
6.1 final      ``final.tcl``        ``6_final.odb``, ``.def``, ``.v``, ``.spef`` 114 s  extraction, timing report of both modes
6.2 GDS        ``gds.sh``           ``6_final.gds``                              7 s    KLayout merge of the cells' layouts
7 views        ``abstract.tcl``     ``LEVEL.lef``, ``LEVEL_CORNER.lib``          35 s   one session for each corner, partitions only
============== ==================== ============================================ ====== ==============================================================

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and the cell views of the slow corner
(SS, 0.63 V, 100 C). At the top, ``crt_slice`` and ``crt_order`` are read as black
boxes, and each partition is synthesized on its own. RVT is named first, so the
flip-flops, ties and port buffers are RVT. ABC maps the logic for a delay target
of 1,111 ps with RVT and LVT cells. SLVT is left out of synthesis and may only be
brought in by timing repair, which keeps it far below the specification's 28% of
the cells of each level.

The flip-flops are mapped to ``DFFHQNx1``, which has a scan twin. ``DFFHQx4`` is in
the don't-use list, because it has none. Before the flops are mapped, ``splitnets``
and ``rename -wire`` give each register the name of the signal that it drives, so
that equivalence can pair the registers of the RTL and the netlist.

Clock gating comes from two places. The RTL instantiates the kit's
``ICGx1_ASAP7_75t_R`` in ``crt_clock_gate`` for the root gates and the register
file gates. Yosys ``clockgate`` adds fine gates for each enable that holds at least
four registers. Their test enable is tied low in the netlist, and the scan swap
joins it to ``scan_en``.

The synthesis step prints the cell count of each level in
``build/flow/LEVEL/1_synth_cells.txt``. Logic cells count everything but buffers,
ties and macros.

============= =========== ========== =========== ============ ======
Level         Logic cells Flip-flops Clock gates LVT / RVT    SLVT
============= =========== ========== =========== ============ ======
``crt_slice`` 26,697      6,238      160         76% / 24%    0%
``crt_order`` 6,335       778        5           88% / 12%    0%
``crt_top``   23,408      10,066     22          57% / 43%    0%
============= =========== ========== =========== ============ ======

Constraints
-----------

Each level has one SDC file a mode, ``flow/sdc/LEVEL.func.sdc`` and
``LEVEL.shift.sdc``. They are written in ps and fF and arranged by clock and then
by interface.

============ ============ ============ ===============================================
Clock        ``func``     ``shift``    Domain
============ ============ ============ ===============================================
``clk``      1,111 ps     10,000 ps    everything but the APB slave
``pclk``     10,000 ps    10,000 ps    APB slave and the APB side of its crossing (top)
============ ============ ============ ===============================================

Uncertainty is 30 ps for setup and 8 ps for hold. Cells and nets are derated by 5%
early and late. The register files get 10% instead, because the kit ships them with
a typical view only, so every figure that rests on them is an estimate. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. The clock ports are driven
too, except in the sessions that write the partitions' timing models, which must
not count the driver into every arc.

In ``func`` mode ``scan_en`` is held at 0 by case analysis, and in ``shift`` mode at
1. The flow reads the functional file with ``flow_scan_free`` set, which leaves
``scan_en`` free, so that the shift paths get repaired with the functional ones. To
keep the flow from buffering the enable tree for one core cycle, that branch gives
the paths from ``scan_en`` nine cycles for setup, as the 10 ns shift period does.

Every port budget is set against the mean clock arrival at the level's registers
(``at_mean_arrival`` from the sign-off command's ``sdc.tcl``). Before the clock tree
is built, this is the ideal clock.

Top-level budgets
~~~~~~~~~~~~~~~~~

The top's budgets are the specification's.

==================================== =========== ===========
Port group                           Input       Output
==================================== =========== ===========
Root ports (``rp*``)                 500 ps      555 ps
Fabric channels (``fab*``)           450 ps      555 ps
APB (``apb_*``, against ``pclk``)    4,000 ps    4,000 ps
Scan and the rest (core chains)      445 ps      445 ps
APB scan chain (bit 77, ``pclk``)    4,000 ps    4,000 ps
Every core port in ``shift``         4,000 ps    4,000 ps
==================================== =========== ===========

The scan budgets do not fit the far slices. The scan ports are on the west edge, and a scan
input of ``u_slice3`` crosses about 520 um of the band to the slice's pin. The top's 445 ps
outside and the slices' 600 ps of input delay on their scan inputs leave about 155 ps for
that route, which takes about 348 ps (``scan_in[45]`` in run top-17: -87.9 ps at sign-off).
The scan outputs of ``u_slice3`` and ``u_slice2`` miss in the same way (``scan_out[54]``,
-144.4 ps). These misses are open. A change to 850 ps on the partitions' scan pins was
reviewed (Design review, Review of the scan budget change) and found to need a stitching rule
as well, which starts and ends each chain at the flip-flops nearest its scan pins, and a set of
its own for the ordering partition. It is not built yet.

The resets and the APB register handshake are the only clock crossings. Each one is
bounded to one core period by ``set_max_delay -ignore_clock_latency``, and its hold
check is cut by ``set_false_path -hold``. ``rst_n`` and ``presetn`` meet only the
two-flop synchronizers of the clock root. The APB request meets a synchronizer, and
its write, address and data fields are held from before the request rises until the
acknowledge has returned. The acknowledge meets a synchronizer on the APB side, and
the response data and error are held while it is high.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition budgets split each boundary path of the top between the partitions
and the top. All four slices share one set, and the ordering partition has its own.
The wire delays are estimates for repeated M4 and M6 wires in the band at the slow
corner, about 0.8 ps a micron including the repeaters.

Crossbar into a slice
   The top's ingress flop drives the slice's round-robin mux and a repeated wire
   across the band, up to about 500 um from root port 0 to slice 3. The slice captures
   the request in a flip-flop at its pins. The top gets 650 ps from its clock to the
   slice pin, which leaves 431 ps for the pin buffer, the wire to the capture flop and
   its setup after the 30 ps of uncertainty.

Reports and revokes into the ordering partition
   These leave a slice from flip-flops and feed logic inside ``crt_order`` in the
   cycle they arrive, because a revoke must stop a permit in that cycle. The slice
   gets 281 ps from its clock to its pin (800 ps output delay), the band wire from an
   outer slice to ``u_order`` (about 280 um) gets about 220 ps, and ``crt_order``
   keeps 581 ps for its logic (500 ps input delay).

Permits and write pointers into a slice
   ``crt_order`` launches them from flip-flops and every slice captures them at its
   pins. The ordering partition gets 381 ps to its pin (700 ps output delay), the
   band wire to the farthest slice gets about 240 ps, and the slice keeps 461 ps to
   its capture flop (620 ps input delay).

Fabric ports of a slice
   A slice's fabric pins face the top's fabric ports on the north edge, a few microns
   away, so the slice budgets are the top's plus 50 ps for that wire: 500 ps on
   inputs and 600 ps on outputs.

The rest
   Reset, control and scan inputs come from top registers with 600 ps, and the
   credit, status and scan outputs go to top registers with 700 ps. ``slice_id`` is
   tied to a constant at the top, so it gets 10 ps.

In ``shift`` mode every partition port has 40% of the 10 ns period. The same
figures stand in ``signoff/crt_slice.toml`` and ``signoff/crt_order.toml`` as
``[[timing.port]]`` entries.

===================================== ============= ============= ===============
Port group                            Slice input   Slice output  Ordering
===================================== ============= ============= ===============
``xb_*``                              650 ps        .             .
``prm_*``, ``wr_pointer*``            620 ps        .             700 ps out
``arr_*``, ``rdy_*``, ``revoke*``     .             800 ps        500 ps in
``fab_*``                             500 ps        600 ps        .
``slice_id*``                         10 ps         .             .
Reset, control, scan in               600 ps        .             600 ps in
Credits, status, scan out             .             700 ps        700 ps out
===================================== ============= ============= ===============

Floorplan
---------

The floorplan scripts find every object by query: the register files by their
master and instance names, the pins by port name patterns, and the partitions at
the top by their instance names. ``flow/levels/LEVEL.tcl`` holds each level's plan.

Slice partition
~~~~~~~~~~~~~~~

The slice is 103.68 um high, so that the row of partitions and the 116.64 um
crossbar band below it make a die of about 3:1. Its width follows from the area
after the scan swap. With the current RTL, the standard cells take 4,389 um2 once
every flop is a scan flop, and the ten register files 2,341 um2. Taps and end caps
add about 0.7% of the core. For 53% the core must be 6,729 / 0.523 = 12,867 um2,
which gives a core 126.7 um wide in the 101.52 um core height. With the 1.08 um
margins and the width rounded up to the 0.432 um grid, the outline is
129.17 um x 103.68 um, and the utilization after the swap and the taps is 52.9%.
The height was chosen at the first synthesis, when the slice held 7,900 flip-flops,
and it would otherwise have needed 170 um of width at the planned 90 um.
``flow/levels/crt_slice.tcl`` repeats this computation at every floorplan, so the
width follows the RTL while the height stays fixed.

The eight data register files stand in one row across the middle, in word order
from west to east (``u_data_line`` holds word 0, ``g_data[k]`` word k). Each one
stands upright, with its pins on its west edge on M4, facing a channel of 4.2 um for
hold buffers. Below each column are the crossbar pins of its data word and byte
enables (``xb_data``, ``xb_be``), and above it the fabric pins of the same word
(``fab_dat_data``, ``fab_dat_be``), so the data flows straight up through its
register file. The mask and payload register files stand at the west end, mirrored
so that their pins face east toward the control logic between them and the data
row. The rest of the crossbar, credit, report, permit, clock and control pins are
on the south edge west of the data row, and the rest of the fabric pins on the
north edge. Rows are kept 0.6 um from a register file's sides and 0.54 um from its
ends.

Ordering partition
~~~~~~~~~~~~~~~~~~

The ordering partition is 60.48 um wide, which holds the four queue columns of
12.8 um and the margins. Its height follows from the area: 855 um2 of scan cells and
1,124 um2 of register files, with taps and end caps at about 1.3% of the core, give
a core of 3,754 um2 for 54% and an outline of 60.48 um x 66.69 um. The utilization
after the swap and the taps is 53.8%.

The four queues stand in a row along the north edge, one for each root port in port
order, pins facing west into their channels. The logic sits between the row and the
south edge, where every pin is. The reports of slices 0 and 1 enter west of the
middle, those of slices 2 and 3 east of it, and the permits, write pointers, clock
and control leave in the middle.

Top level
~~~~~~~~~

The top's outline is computed from the partitions' abstracts. The partitions stand
in one row along the north edge in the order ``u_slice0``, ``u_slice1``,
``u_order``, ``u_slice2``, ``u_slice3``, 4.32 um below the edge and 10.8 um apart,
so no plain channel is wider than 12 um. Each one is moved onto a grid of 0.432 um by
4.32 um, which all routing layers and rows share. The crossbar band of 116.64 um is
below the row, and the die height is rounded up to the same 4.32 um grid. With the
current views the die is 631.2 um x 224.64 um, about 2.8:1.

Root-port pins are on the south edge in port order from west to east, each group
below its slice's column. Each slice's fabric pins are on the north edge above it.
APB, clocks, resets and scan are on the west edge.

Layers and power grid
---------------------

The partitions route on M2 to M6 and bring their power pins out on M6
(``flow/pdn_partition.tcl``). Their grid has rails on M1 and M2, straps on M5 and M6
at a 5.4 um pitch, and over each register file M5 straps at 2.7 um that join its M4
rails.

The top routes signals up to M7 (``flow/pdn_top.tcl``). Its grid has rails and band
straps on M1, M2, M5 and M6, and M7, M8 and M9 straps over the whole die. Over each
partition, M7 straps join the partition's M6 pins. The M6 to M7 and M8 to M9 vias
are given cut pitches of 78 nm and 114 nm, because the default arrays break the
deck's via spacing.

Since commit 96172de the M8 and M9 straps (1.6 um wide, VDD and VSS 0.4 um apart)
stand at a pitch of 5.4 um instead of 21.6 um, and the M7 straps over the partitions
at 2.7 um instead of 10.8 um. M8 and M9 carry no signal at the top, and the top's
signals hardly cross the partitions, which lie along the north edge with their pins
on their south edges. Sign-off's drop check feeds the top at its M9 pins and draws
each partition's current where the partition's M6 supply pins cross its centre line:
from there the current ran along the M6 pins to the nearest M7 strap, up to 7.8 um
away, and on through sparse M8 and M9 straps, and the check read 7.05% on VDD at
``u_slice3``'s centre in run top-16 against 2%. A grid study on top-16's floorplan
(``flow/studies/top_grid_drop.tcl``: taps and a candidate grid, then the solver with
the partitions' sign-off power at their terminals and no cell power) gave:

======================================================== ===========================
Grid                                                     worst drop on VDD
======================================================== ===========================
runs top-5 to top-16 (M7 over partitions 10.8 um, M8     47.9 mV
and M9 21.6 um)
M7 over partitions at 5.4 um                             36.0 mV
and M8 and M9 at 10.8 um                                 19.2 mV
and M8 and M9 at 5.4 um                                  15.5 mV
and M7 over partitions at 2.7 um (commit 96172de)        5.4 mV
======================================================== ===========================

The core grid has no strap within 1 um of a partition, so the rows in that halo
below and above a partition reach their straps only past the partition's ends, over
up to 130 um of M1 and M2 rail. In run top-5 the cells placed there read 11.2% of
drop on VDD at sign-off (record signoff-1). Since run top-7 a placement blockage
covers those strips, 1.08 um (four rows) below and above each partition over its
width, and the tap cells in them are removed for placement, whose check fails on a
cell inside a blockage; the grid stage keeps their places in the block property
``flow_strip_taps``, and since run top-8 the top's routing hook removes the
blockages, puts the taps back and fills the strips' rows before the router runs.
Left out, the fill cells in those rows between two partitions lay up to 139.8 um
from a tap and their n-wells reached none (run top-8a). A blockage that also covered the
side halos failed placement's check on the end caps of the rows cut at the
partitions' sides. The corners of the halo, beside a partition's south and north
edges, stay open: the project's own drop check puts its worst cells there (top-8
record, study E), and two ways of covering them failed (study F).

The M5 straps stand at 5.4 um, the partitions' pitch, since run top-23. A cell's current runs
along the M1 and M2 rails to the nearest M2 to M5 via stack, and the rails are the grid's most
resistive part. A band row that ends at a partition's side is fed from its other end only, so
its first strap must stand close to that end. At 10.8 um the rows east of ``u_slice1``'s
south-east corner started at x = 274.97 um and met their first strap at 282.12 um, and
sign-off's drop check put its worst cell at that corner (2.52% on VDD in run top-19). At 5.4 um
their first strap stands at 276.72 um. A grid study on a placed top
(``flow/studies/top_grid_cells.tcl``: each cell's power from the timer at a switching activity
of 0.1, each partition's at its supply terminals, and the same placement under both grids)
gave:

============================================ ============== ==============
Figure                                       M5 at 10.8 um  M5 at 5.4 um
============================================ ============== ==============
worst drop on VDD                            20.6 mV        9.9 mV
worst drop on VSS                            13.1 mV        8.5 mV
End cap at (275.02, 117.45), VDD resistance  233 ohm        81 ohm
============================================ ============== ==============

The end cap stands at the west end of a row beside the corner. Its resistance is the added drop
at that cell when it draws a test current of its own (1 mW). The study's activity is not the
workload's, so its drops are not sign-off's figures.

Scan
----

After the floorplan, ``flow/scan_swap.py`` replaces every ``DFFHQN`` flop by the
``SDFH`` flop of the same drive and threshold voltage, keeps its name and
connections, joins its scan enable to ``scan_en``, and joins the test enable of the
clock gates that synthesis tied low. After global placement, ``flow/scan_stitch.py``
builds the chains that ``flow/levels/LEVEL.scan`` lists:

========== ======== ================ ==========================================
Level      Chains   Scan bits        Clock
========== ======== ================ ==========================================
Slice      14       0 to 13          ``clk``
Ordering   4        0 to 3           ``clk``
Top        18       60 to 77         ``clk`` on 60 to 76, ``pclk`` on 77
========== ======== ================ ==========================================

The flops of each clock are split into strips of equal length from west to east, one
strip a chain. In a strip the chain first takes the flops of the free clock branch
and then those behind each root clock gate, each group in a serpentine of 10 um
bands. A ``DLLx1`` lockup latch, clocked by the launching flop's clock, is put where
the chain passes from one branch to the next. A synchronizer's first stage is always
followed by its own second stage, so no chain ends on a first stage. A buffer drives
each ``scan_out`` port.

``SDFHx1`` has only an inverting output, so every flop inverts the shifted data.
``build/flow/LEVEL/3_2_scan_chains.txt`` gives each chain's length, lockup latches
and whether its output is inverted (an odd number of flops) or true.

Placement and repair
--------------------

Global placement runs timing driven and routability driven at a target density of
0.62. Repair then loads the slow and fast corners together: ``repair_design`` fixes
slew, capacitance and fanout, detailed placement legalizes, ``repair_timing``
repairs setup at the slow corner, and detailed placement runs again. The report
gives the worst setup slack and total negative slack at SS, with OCV and uncertainty,
and the worst hold slack at FF, in both modes. Clocks are still ideal at this stage,
and no hold repair has been run.

============= ============ ========= ============ ============== ======
Level         Setup WNS    TNS       Hold WNS     Shift setup    SLVT
============= ============ ========= ============ ============== ======
``crt_slice`` +4.9 ps      0         -10.7 ps     +4,764 ps      0.5%
``crt_order`` +18.7 ps     0         -15.8 ps     +5,527 ps      0.0%
``crt_top``   +1.4 ps      0         -6.4 ps      +949 ps        0.3%
============= ============ ========= ============ ============== ======

The top is timed with the partitions' timing models, which were written from their
placed databases with ideal clocks, so its figures leave out the paths inside the
partitions. The chains are 446 flops long in the slice, 195 in the ordering partition
and at most 589 at the top, with 66 on the APB chain.

Clock tree
----------

``flow/cts.tcl`` first swaps every ``ICGx1_ASAP7_75t_R`` that the RTL and synthesis
placed: the root gates become ``ICGx4_ASAP7_75t_SL`` and the other gates
``ICGx2_ASAP7_75t_SL``. Most clock paths pass two gates, and the RVT cell took 40 to
80 ps at SS on each. Clock wires are estimated on M5, where the tree is routed,
instead of with the platform's average resistance. ``clock_tree_synthesis`` then
builds the tree from SLVT buffers (``BUFx4`` to ``BUFx16f``) with sink clustering
and level balancing. A clock gate is a sink of the branch above it, and each
register file hangs behind its own gate.

Once the tree is built, the stage sets ``clock_tree_built`` and reads the SDC
again, so that the port budgets count from the mean arrival of the built tree.
It repairs setup at the slow corner and then hold at the fast corner with a
margin of 10 ps, which leaves room for the 4 to 6 ps by which flat timing reads
hold inside a block worse than the block alone. Hold buffers are capped at 20% of
the instances.

The top builds the clock trunk of the plan's clock structure itself
(``flow/levels/crt_top.cts.tcl``, the top's hook of the clock tree stage). The clock
port drives a chain of ``BUFx16f_ASAP7_75t_SL`` repeaters, one every 80 um, 3 um
below the partitions' south edges, from the west edge to the last partition pin.
Each partition's clock pin gets a tap buffer of its own beside the pin, driven by
the repeater west of it. The top's registers and clock gates are split into
groups by place: sorted by x, a new group starts wherever two lie more than 40 um
apart. Each group hangs on a tap at its centre in x, a head buffer on the trunk and
a tap buffer behind it, and only the nets below the taps go to the tree builder
(``-clk_nets``), so the trunk and the partitions' pins are not buffered again.

Up to run top-5 there was one register tap. The tree builder clones the driver of
a listed net whose sinks lie in groups far apart, moves one group to the clone's
net, and builds no tree there, since that net is not in the list: in top-5 the
clone drove 20 clock gates and 192 registers east of x = 225 um on one net, and
sign-off counted 2,090 slew misses (worst 0.96 ns) behind it. A second
``clock_tree_synthesis`` on the clone's net stops on CTS-0065 in the same process
and skips the net (CTS-0105) in a process of its own (studies ``clone1`` and
``clone3``, ``flow/studies/top_clock.tcl`` and ``top_clock_clones.tcl``). With the
split (study ``group1``, two groups: 172 pins from x = 6 to 74 um and 212 from
225 to 311 um) the tree builder cloned nothing, no clock net drives more than 40
registers and gates, and the slew misses before repair fell to 8 data pins. The
stage now stops if a cloned clock net without a tree is left. Since the list names
every net to build, the APB clock's port net and the net behind its gate are in it
too (since run top-7; top-5's pclk drove its 39 registers with no tree).

The tree builder balances each gate's tree but not the gated trees against each
other. Two studies padded early branches within each register group before the
taps are balanced (``flow/studies/top_clock_branches.tcl``), and neither went into
the flow, since hold before repair hardly moved (fast corner, placement
estimates, on top-6's placement):

=============================== ========= ========== =============== ========== ===========
Study                           Pads      Hold WNS   Hold TNS        Endpoints  Setup WNS
=============================== ========= ========== =============== ========== ===========
``group2``: the flow's tree     0         -92.7 ps   -190.3 ns       6,086      -214.3 ps
``gates4``: gates and the       160       -89.7 ps   -191.9 ns       5,557      -215.8 ps
tap tree's leaf buffers
``leaves1``: every leaf buffer  3,655     -88.3 ps   -182.0 ns       4,927      -259.0 ps
=============================== ========= ========== =============== ========== ===========

Within the ingress group the leaves' mean arrivals at SS ran from 330 to 495 ps
before padding and from 494 to 514 ps after, yet hold did not follow: most hold
misses run from the root ports into the ingress buffers, whose budgets count from
the registers' mean arrival, and between ingress flip-flops of different ports.

Since commit 4f01ffe the stage pads early leaves before it balances the taps
(``trunk_leaf_pads``), for port skew rather than hold: each leaf buffer whose
registers' mean arrival at SS lies more than one and a half pad delays before its
tap's mean gets ``BUFx2_ASAP7_75t_SL`` pad buffers ahead of its input, for up to five
rounds. In run top-10 the 192 free control registers of the ingress and crossbar logic
hung on 16 leaves of the second register tap that the tree builder had left about 105
ps before the gated registers, and sign-off's port skew check failed on them (109.3 ps
from the mean against 55.6 ps). On top-10's placement the step added 379 pads on 142
leaves (top-11 record), and top-11's port skew passed at 43.4 ps. Padded to the mean,
the crossbar's grant registers lost the early launch into the slices that the tree had
given them, and set the top's worst setup path; since commit d6857b5 a padded leaf keeps
40 ps of its early arrival (``trunk_leaf_keep_ps``), inside the port skew window, and
only the 16 leaves that were about 113 ps early get pads (80 in all). Run top-12, built
so in a worktree, kept port skew passing (49.6 ps) and took setup from -110.1 to -100.8
ps, but its clock slew at TT failed by 0.8 ps on 10 ingress clock pins (top-12 record).

Since commit 0031ce8 the stage first splits the tree's long leaves
(``trunk_split_leaves``). The tree builder clusters the sinks of a gated clock only on
nets larger than the ingress read clocks (173 sinks; the 685-sink write clocks are
clustered) and builds H-trees over them, whose leaves in top-13's tree stage reached 84
to 131 um of half-perimeter with 6 to 10 registers, some with the leaf buffer 60 um from
its registers. There a ``BUFx16f_ASAP7_75t_SL`` leaf buffer that switches in 12 ps gave
88 to 98 ps at the registers' clock pins at TT on the stage's estimates, and sign-off's
clock slew check failed at TT on one of them (97.4 ps, run top-13). Each leaf whose
buffer and sinks span more than 50 um is cut at the median of its longer side until
every group spans at most 25 um; each group but the one nearest the leaf buffer gets a
buffer of the leaf buffer's kind at its centre, driven from the leaf buffer's input, and
a leaf buffer more than 25 um from its own group moves to it, with the tree builder's
dummy loads. On top-13's tree-stage database (an OpenROAD script that runs the step and
reads the slews at TT on placement estimates) the step split 22 leaves with 46 buffers
and took the worst clock-pin slew from 98.4 to 32.9 ps, with none above 60 ps.

The split feeds each new leaf buffer from the old one's input net, at its group's
centre, so that net reaches out up to 118 um, and the tree builder's own H-trees over
the gated clocks hang buffers and clock gates on long wires as well. On top-16's
tree stage, on placement estimates at SS, the split buffers' inputs switched in 26 to
466 ps, one leaf buffer of ``g_ingress[2]``'s write clock hung 103.5 ps of wire behind
its driver, and the write-side registers of that clock came up to 964.6 ps against
the core clock's mean of 801.2 ps; in sign-off, four of them set port skew (77.7 ps
against 55.6 ps, run top-16). Since commit 96172de each buffer of the tree builder's
or the split's, and each clock gate, that lies more than 40 um from its input net's
driver gets a chain of repeaters, evenly spaced and at most 40 um apart
(``trunk_repeaters``), and registers that the tree builder hangs more than 25 um from
the driver of an upper-level net, one that drives leaf buffers, get leaf buffers of
their own (``trunk_upper_registers``; one register on top-16, 46 um from its driver,
read 61.0 ps at TT against sign-off's 60 ps). On top-16's placement (the tree stage
of commit 96172de run as a study; ``flow/studies/top_clock_arrivals.tcl`` reads the
core clock's register arrivals and slews at SS on placement estimates):

=========================================== ================ ================
Tree stage on top-16's placement            top-16           commit 96172de
=========================================== ================ ================
repeaters                                   none             237 ahead of 210
latest register                             964.6 ps         886.1 ps
mean                                        801.2 ps         790.4 ps
registers over 55.6 ps from the mean        1,047            614
worst clock-pin slew at SS                  87.4 ps          33.2 ps
hold buffers after the tree                 8,548            8,194
setup after the tree                        -140.08 ps       -142.69 ps
=========================================== ================ ================

Routed, repeaters 40 um apart cost more delay than the wire that they split. In run
top-17's sign-off parasitics at SS the three repeaters ahead of ``clkbuf_leaf_53`` of
``g_ingress[2].u_ingress.g_buffer[0]``'s write clock, 120 um from its driver, took 42.2,
22.1 and 21.2 ps, where the kit's M5 values give about 24 ps of wire delay for 120 um,
and that leaf's registers set port skew (91.0 ps). Since commit 446d2e3 repeaters go
only into clock wires longer than 100 um (``trunk_repeat_um``), because on top-16,
which had none, the longest unrepeated wire of an upper-level register (111.8 um) read
61.0 ps at TT. A study of another remedy, a buffer of its own beside the driver for each
far cell, driven from the driver's input net, read worse on placement estimates on
top-17's placement (latest register 920.2 ps against a mean of 807.2 ps, 1,020
registers over 55.6 ps from the mean, 8,820 hold buffers) and was not taken.

A split or upper-register buffer that needs repeaters hangs one level higher in the tree
(commit 3a5d15c, built since run top-23): on the input net of the tree builder's buffer that drove it,
with the repeaters counted from that net's driver, so that they take that buffer's stage. In
top-21 and top-22 the two ``write_hdr_q[0]`` registers of ``g_ingress[3]``, each alone on a
split leaf behind one repeater, set the latest arrival and failed sign-off's port skew (88.2
ps at SS in top-22). On top-22's placement, on the tree stage's estimates, the rule moved
seven split buffers up, left 5 repeaters of 9, and brought the two registers from 71.9 and
63.0 ps after the mean of the registers on port paths to 12.5 ps after it (top-22 record).

After the balance the top's tree stage repairs slew and capacitance on placement
estimates with half the kit's limits as the margin (``trunk_repair_design``, commit
15d7edd), because nothing repairs them at the top after this stage. Run top-17 signed
off with 551 slew misses at SS on the band's long nets. On its tree-stage database only
two pins outside the partitions read over 320 ps on estimates, but 533 of the 551
routed misses read over 160 ps, and the routed wires carried about twice their
estimated capacitance (``net26625``: 49.6 fF routed, 24.3 fF estimated, over 139 um).
On that database the repair inserted 2,388 buffers on 1,567 nets and resized 1,161
cells, and left 66 of the 551 pins over 160 ps.

The stage then balances the taps at the slow corner on placement estimates. A
partition tap's arrival is its pin's arrival plus the partition's internal
insertion, the mean of the ``min_clock_tree_path`` and ``max_clock_tree_path``
rise values in its slow timing model; a register tap's arrival is the mean over
its registers. Each tap that is earlier than the latest one gets as many
``BUFx2_ASAP7_75t_SL`` pad buffers ahead of its tap buffer as fit in the
difference, and the rounds repeat until no tap has room for one more. On the top
placed in run top-3 the first round read from 294 ps (the register clone) to
681 ps (the farthest slice), and two rounds and 93 pad buffers brought every tap
to between 684 and 698 ps. Since commit dbf6442 each partition's tap counts its
arrival with the lag behind the top's registers that the routed top-20 showed
(``trunk_routed_lag_ps``, u_slice3 +33.3 ps). The first round counts 18 ps a pad
buffer (commit 96766c0) and later rounds the delay that the last round's pads gave; a first round
at 15 ps, below the pads' 16.2 ps, overshot the latest tap by 46 ps in top-21 and
set the whole tree later (top-21 record). With 18 ps, top-22's balance ended at u_slice3's
arrival and its insertion at SS came down from 846.5 to 784.2 ps (top-22 record).

Without the trunk, the tree builder balanced the top's registers against the
partitions' insertion through one tree and clocked them about 1.1 ns after the
port, and hold repair ran out of buffers (run top-3).

The register files are placed on a grid of 48 nm by 2.16 um. The y step is the least
common multiple of the row height and the M4 pitch, so every 24 nm pin of a
register file lies on an M4 and an M5 track. Placed on the row grid alone, the pins
sat a quarter pitch off their tracks and detailed routing stopped with DRT-0255
(run order-3).

Routing
-------

``flow/global_route.tcl`` reserves 30% of M2 for pin access and 15% of the layers
above (at 50% on M2 and 30% on M3 the slice kept 1,459 overflows after 50 rounds,
run slice-4), runs ``pin_access`` so that the guides reach the pins' access
points, and routes. It then repairs slew, capacitance, setup and hold on the
global-route estimates inside an incremental global route. A level's hook may add
arguments to the first route (``grt_args``) and to the incremental one
(``grt_incremental_args``), or leave the repair out (``grt_repair``). Last, it fills the rows
with decap and filler cells of all three threshold flavours, because each flavour
has its own implant layer, which only its own fillers continue. The fillers are
placed before detailed routing, so the router sees them.

The top is placed at a target density of 0.40 instead of 0.62. Its logic takes
about a tenth of the band, and at 0.62 the placer packed it into one block below
the ordering partition, where global routing kept 182 overflows after 20 rounds
(run top-3). On the same netlist at 0.40, a five-round global route left 7.
Since run top-8 the top is placed at 0.30: at 0.40 the global placer packed the
root ports' ingress logic at the south edge to 38% of a 20 um square, the tree
stage's hold buffers took it to 70%, and the detailed router held 43% of its
violations in that square (top-8 record, study A). At 0.30 with the kit's hold
buffers (below) the densest square after the tree came to 52%.

Each back-end stage reads a hook of its level if one exists
(``flow/levels/LEVEL.cts.tcl``, ``.grt.tcl``, ``.route.tcl`` and ``.eco.tcl``); a
hook is an input of its own level's stage only. A level with a global placement
script of its own (``flow/levels/LEVEL.gpl.tcl``) runs that in place of
``flow/global_place.tcl``, which leaves the other levels' stage keys unchanged. The
hooks in use:

=============================== ================================================================
Hook                            What it changes, and why
=============================== ================================================================
``crt_top.gpl.tcl``             the top's global placement without the routability mode: its
                                congestion estimate read overflow in about a quarter of the
                                tiles, and its cell inflation went from 32.5% to 69.6% between
                                two starts of run top-4, the second spreading the band's logic
                                over the whole band at twice the wire length. The placement
                                study of run top-5 (``flow/studies/top_place.tcl``) gave the
                                same wire length on 3 and on 7 threads without it.
``crt_top.cts.tcl``             the top's clock trunk and, since commit 4f01ffe, its leaf pads
                                and, since commit 0031ce8, its leaf split
                                (above), and, since run top-8, the kit's
                                RVT hold buffers ``HB1xp67`` to ``HB4xp67`` freed for the hold
                                repair after the tree, which the platform's ``*xp*`` pattern
                                bars with the half-size cells: with ``BUFx2`` alone the repair
                                reached its cap with 10,186 buffers packed beside the ingress
                                registers, with the kit's hold buffers it needed 8,211 (top-8
                                record, studies A and C)
``crt_top.grt.tcl``             no repair inside an incremental global route at the top from
                                run top-4 to top-16: in run top-3 that route stopped with
                                GRT-0232, and in run top-4 hold repair on the global routes was
                                still in its first iteration after 25 minutes. Commit 96172de
                                let the top repair slew and capacitance there, but neither
                                setup nor hold (switches that commit added to the stage): on
                                top-16's tree-stage database the setup repair after the slew
                                repair had stopped the stage with GRT-0183 (heap underflow in
                                the incremental route's 3D maze routing). In run top-17 the
                                slew repair stopped with the same error; commit 6831b80 takes
                                the repair out again, and the commit after e768d84 the switches,
                                so that the partitions' global route stages keep their keys
                                (top-17 record). Since commit 1b3d2d1 the top's global route
                                takes the slice's arguments (below): on top-9's tree-stage
                                database its worst setup slack went from -319.8 to -44.6 ps
                                and hold from -58.3 to -13.4 ps (top-10 record)
``crt_top.eco.tcl``             no timing repair after routing at the top (study E4 of the
                                top-8 record: the repair changed 10,803 nets). Commit 7559db5
                                named the two nets of the corner spacing violation that
                                sign-off's routing check found on run top-9, which the stage
                                routed again (top-9b); since those names belong to top-9's
                                layout, and a name the database does not hold stops the stage,
                                commit 1b3d2d1 empties the list for the next layout. Since
                                commit a9ba763 it repairs slew and capacitance alone on the
                                routed nets' extraction, its incremental global route is
                                resistance-aware (commit 143e87a), and the router runs again,
                                at most three times, on the nets of the violations that it
                                leaves. Setup repair (commits f9d3e33 to 143e87a, margin 45
                                ps) is out: it cut the failing endpoints' total but made the
                                worst endpoint worse once routed, -123.0 to -155.2 ps on
                                top-20's route and -98.0 to -119.4 ps on top-21's (top-21
                                record). A step that put one buffer on each net that the
                                slew repair leaves with a standard cell's input over 288 ps
                                (commit 88103bc) is out: on top-22's route it left no such
                                input over 320 ps, but in top-23's first ECO stage its
                                buffers sat among the band's buses and the router held 768
                                violations (top-23 record). Hold repair stays out, because at the top its
                                buffers crowd the root ports' pins (top-10 and top-15
                                records)
``crt_slice.grt.tcl``           the slice's global routes, first and incremental, take the most
                                critical tenth of the nets first and keep long nets on the less
                                resistive layers (``-critical_nets_percentage 10
                                -resistance_aware``): without them the incremental route after
                                the stage's repair sent critical nets of the slice's full upper
                                band round under the register files and lost the repaired slack
                                again, -231.2 ps where the repairs had reached +0.2 ps; with
                                them -24.4 ps (slice-10 record)
``crt_top.route.tcl``           at most 24 detailed-routing rounds for the top: in run top-6 the
                                router was down to two violations by round 22 and held them
                                through ten more rounds of about three minutes. Since run top-8
                                it also removes the halo strips' placement blockages, puts back
                                the strips' tap cells that the grid stage removed (their places
                                are in the block property ``flow_strip_taps``) and fills the
                                strips' rows: left empty, they failed sign-off's tap and well
                                checks (run top-8a)
``crt_slice.route.tcl``         at most 40 detailed-routing rounds for the slice: in run slice-6
                                the router was down to one violation by round 41, and one worker
                                then held round 53 for over 20 minutes
``crt_slice.eco.tcl``           hold repair only at the slice's ECO stage from run slice-9 on.
                                With all three repairs the repaired slice did not route again:
                                with the 1,334 changed nets rerouted the stage's router was at
                                4,712 violations after twelve rounds (run slice-7), with every
                                net rerouted on its guides at 7,838 after six (run slice-8).
                                Hold repair alone (222 cells, 426 nets) routed clean in twelve
                                rounds and took hold from -54.8 to +4.3 ps (run slice-9).
                                Commit 41c0613 had it also route the nets of the control
                                pins' patch of the south edge, {11 0 31 12} um, again on new
                                guides, where slice-11's route left 341 of its 342 violations at
                                92% row use; its router held 190 to 290 violations from round 21
                                to round 39, and spreading the patch's cells as well (commits
                                3fed3aa and 6f939a7) left twelve thousand (slice-12 record).
                                Commit 07c171a made the hook hold repair alone again. Since
                                commit a031640 it repairs setup and hold: on slice-13's route,
                                whose tree stage thins out the patch, a study of it routed
                                clean and took setup from -105.8 to -43.0 ps on the stage's
                                extraction (slice-13 record). Since commit 6f2d7f8 the
                                incremental global route of the changed nets allows congestion
                                (``eco_grt_incremental_args``), as the global route stage's own
                                does: on slice-15's route the 1,252 changed nets stopped it with
                                GRT-0116 (slice-15 record). The setup repair keeps a margin of
                                25 ps since commit e768d84 (slice-16) and of 45 ps since commit
                                11f5e76: with the budgets counted as sign-off counts them, the
                                routed ``snp_cap_line[22]`` came out 38.1 ps below what the
                                repair had reached (slice-17 record), and slice-18 met setup at
                                +4.8 ps
``crt_slice.cts.tcl``           the slice's tree as the stage builds it, with two changes since
                                commits 07c171a and 09dff30: the placed cells of the control
                                pins' patch, {8 0 36 12} um, get one site of padding a side
                                before the tree, which holds through the stage's legalizations,
                                so that the hold repair's buffers land around the patch rather
                                than in its gaps; and the kit's RVT hold buffers ``HB1xp67`` to
                                ``HB4xp67`` are freed for the hold repair, as at the top. Where
                                slice-11's route failed, the tree stage had filled the patch's
                                rows from 55-70% to 92% (slice-12 record). Run slice-13: 2,929
                                hold buffers after the stage instead of 7,487, routed clean in
                                14 rounds, setup -105.9 ps at sign-off against slice-10's
                                -260.2 ps, hold buffers 5.47% of the cell area (slice-13 record).
                                Since commit 2e52143 it also splits the tree's long leaves, as
                                the top does (``cts_split_leaves``, above): on slice-14's
                                tree-stage database 33 leaves with 94 buffers, worst clock-pin
                                slew at TT on estimates from 59.0 to 34.8 ps. Since commit
                                59e33c9 it repairs slew and capacitance after the leaf split
                                with half the kit's limits as the margin, as the top's tree
                                stage does (``cts_repair_design``): on slice-18's tree-stage
                                database that repair reached all 101 pins of slice-18's routed
                                slew misses (slice-18 record)
``crt_order.eco.tcl``           the ECO stage's three repairs with a setup margin of 10 ps
                                (``eco_setup_margin_ps``, 0 by default, commit 2eb862f): in run
                                order-4 the setup repair reached +0.1 ps on its placement
                                estimates of the nets that it changed, and once they were routed
                                the stage's extraction read -5.7 ps and sign-off -2.9 ps
=============================== ================================================================

``flow/detail_route.tcl`` runs the detailed router for up to 64 iterations and
writes its violations to ``5_2_route_drc.rpt``. It also runs ``check_antennas``,
although the kit's technology file states no antenna rules.

``flow/final.tcl`` writes the database, the DEF and the netlist before extraction,
which drops the router's patches. It extracts parasitics with the kit's rules
(one set for both corners) and reports setup at SS and hold at FF in both modes,
with the SDC read before the SPEF, in ``6_final_timing.txt``. ``flow/gds.sh`` merges
the kit's cell layouts under the DEF with KLayout, using the DEF-to-GDS script of
the installed flow. The register files have no layout in the kit and stay empty
cells. At the top, the partitions' GDS files are merged too.

Timing repair after routing
---------------------------

The ECO stage (``flow/eco.tcl``) repairs the setup and hold misses that are left on
the routed database and writes ``5_3_eco.odb``. It times ``5_2_route.odb`` on
parasitics extracted with the kit's rules and read for both corners after the
functional constraints, as the final stage does. Since commit 951cd13 both stages read
the constraints once more with the parasitics loaded, and the parasitics again after
them, because ``at_mean_arrival`` picks the budgets' reference register from the
arrivals that the session has when the constraints are read. Read before any
parasitics, the references were picked from arrivals without wires: on slice-16's final
database the revoke outputs' budget counted from a register whose early arrival was
36.2 ps later than that of sign-off's reference (``srsp_credits[5]``), and
``revoke[28]`` read +25.3 ps in the flow and -11.0 ps at sign-off on the same
parasitics. Read again, the flow's own timing of that database gives -10.95 ps. The fillers are then removed, and
``repair_design`` repairs slew and capacitance, ``repair_timing`` setup at the slow
corner with no margin and without buffer removal, and hold at the fast corner with
``FLOW_HOLD_MARGIN_PS``. On the routed slice of run slice-5 the first version of the
stage stopped in setup repair with RSZ-0074, on a net whose global route reached
one of its two pins; a net that stops the repair in this way is now left as routed
(``dont_touch``) and the repair goes on, up to 50 such nets. The next attempt
stopped with GRT-0703 (no global-route segment at a pin) while the repair removed
buffers, so setup repair runs with ``-skip_buffer_removal``. On a copy of that
database with 3 threads, the repair then ran through: 83 buffers for 120 slew
misses, setup from -260.5 ps to +0.07 ps and hold from -54.8 ps to +10.0 ps on its
estimates, with 336 cells added and 204 resized. The detailed router's first pass
over the 1,334 changed nets then reported 48,048 violations, more than the first
pass of the slice's whole route (35,996), so the routing of such a repair costs
about as much as a full detailed route; the copy was stopped in the router's
second pass, and the repaired slice's routed figures come from its flow run. Detailed placement legalizes only the new
and resized cells, because every other cell is locked while it runs. The wires of
each net whose pins changed or moved are destroyed, global routing finishes
incrementally, and the detailed router connects those nets again before the rows
are filled with the list of the global route stage. The log gives the slack before
and after, the cells added and resized, and the number of violations that the
router left (``5_3_eco_drc.rpt``).

A level's ECO hook can set three variables of the stage: ``eco_repairs``, the
repairs in their order (``design setup hold`` by default), with
``eco_setup_margin_ps`` and ``eco_setup_args`` (more options of the setup repair, none
by default); ``eco_reroute``,
``changed`` (the default) or ``all``, where every other signal net loses its
wires too once the incremental global route is closed, and the router routes the
whole level again on its guides; and ``eco_drt_args``, the router's options
(``-droute_end_iter 64`` by default). Destroying the other nets' wires before the
incremental global route is closed made that route work on every net of the slice
on one thread, still without an end after 17 minutes (run slice-8's first start).
No level's hook sets ``eco_reroute`` now, and the retry on DRT-1231 below has not
yet met that error in a flow run; it met it in a study of the top's hold repair
(top-10 record), where it first failed to find the pin's cell. A fourth variable, ``eco_reroute_nets``, names nets
that lose their wires once the incremental global route is closed, so that the
router connects them again: the nets of a violation that sign-off's routing check
found and the router did not. A name that the database does not hold, or a net
without wires, stops the stage.
Two more pairs, since commits 4f01ffe and 3fed3aa, act on regions of the level
(x0 y0 x1 y1 in um). ``eco_reroute_regions``: every signal net with a guide in a
region, clock nets aside, loses its wires after the repair, and with
``eco_reroute_region_global 1`` (the default) it also gets new guides from the
incremental global route, which marks it by taking one of its pins off the net and
putting it back; that route runs without the global route stage's arguments.
``eco_spread_regions``: the standard cells that lie wholly in a region, the clock
tree's cells aside, get ``eco_spread_padding`` sites of padding on each side
(``dpl::set_padding_inst`` on the database's cells) and are legalized again with
every other cell locked, so that some move into free rows nearby; their nets then
count as changed, and every other signal net with a guide in the box where the moved
cells landed gets new guides and wires too. A malformed region, or one that holds no net or no cell, stops the
stage.
When the router stops with DRT-1231 (a pin without an access point), as it did at
the top on a net that the repair had not touched (top-8 record, study E3), the net
on that pin loses its wires and the router runs again, up to ten times; any other
error stops the stage. The pin's cell is looked up by the name the router prints,
whose brackets keep their escapes as in the database, then without the escapes
(commit 725aad2).

Extraction runs in an OpenROAD session of its own, because it rewrites every wire
of the database that it reads and drops the router's patches. During the repair,
the changed nets are estimated on their global routes and every other net keeps
its extracted parasitics (``est::set_parasitics_src``, an internal command of the
installed OpenROAD). You can run the stage on a copy by setting ``FLOW_ECO_INPUT``
and ``FLOW_ECO_OUTPUT``. On a copy of the ordering partition's routed database with
4 threads, it took setup from -3.1 ps to +1.1 ps and hold from +8.8 ps to +10.0 ps
in 150 s, with five hold buffers and two resized cells, and the router left no
violation. The changed nets can route slower than their global-route estimate
(3.6 ps on an earlier copy), so one round does not always close setup.

Partition views
---------------

Each partition's abstract LEF and timing models are written from its routed
database with the extracted parasitics, one OpenROAD session for each corner, so
that each model gets its own corner's delays. The SDC is read without the
clock port's driving cell, which the model would otherwise count into every arc.
The models carry the partition's clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, which the top's clock tree builder reads
to balance the top's own registers against the partitions' registers.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` holds a placed level and the flow's settings to the
floorplan and scan targets. It checks the utilization after the scan swap (within
two points of 53% for the slice and 54% for the ordering partition), that every
register file lies in the core, overlaps nothing, is upright or mirrored with at
least 3.5 um in front of its pins and no cell in its halo, that every pin group is on
its edge (and, at the top, within its slice's column), the partition row and its
channels at the top, that the flow's top routing layer equals the specification's
and no pin lies above it, and that every chain runs from its ``scan_in`` to its
``scan_out`` on one clock with no more than the planned flops. It prints a line for
each check and exits with 1 when one fails or when a file it needs is missing.

All three levels pass it with the current RTL.

Flat timing, clock report and idle power
----------------------------------------

The sign-off command times the top with the partitions' timing models, so it
leaves out the paths inside the partitions, and its clock figures count the
top's own registers only. Three scripts look at the assembled design flat, from
the results of whole ``signoff`` runs of the three levels: each level's final
netlist (``build/signoff/LEVEL/layout/final.v``) and its extracted parasitics
(``build/signoff/LEVEL/parasitics/CORNER.spef``, with ``CORNER`` one of ``SS``,
``TT`` and ``FF``). Run them from the project root once all three runs have
finished.

=================================== ============================================= ===========================
Command                             What it checks                                Reports
=================================== ============================================= ===========================
``python3 scripts/flat_timing.py``  setup and hold in ``func`` and ``shift`` at   ``build/flat_timing/``
                                    SS and FF, with the paths across each
                                    partition boundary
``python3 scripts/clock_report.py`` insertion delay and skew of ``clk`` at every  ``build/clock_report/``
                                    flip-flop and register file clock pin, at
                                    SS, TT and FF
``python3 scripts/power_ratio.py``  standard-cell idle power over the sustained   ``build/power_ratio/``
                                    workload's, at TT
=================================== ============================================= ===========================

``--root DIR`` takes the results from another folder laid out like
``build/signoff``, and ``--netlist LEVEL=FILE`` and ``--spef LEVEL=FILE`` name
single files (``{corner}`` in a SPEF name stands for the corner). Each script
prints its progress, ends with a ``PASS`` or ``FAIL`` line and exits with 1 on a
fail. A missing file, a message from any reader that is not listed below, a
crash or a time-out is a fail.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` is one OpenSTA session for one corner and mode.
``flat_timing.py`` runs the four sessions, at most four at a time on one thread
each, and gathers their summaries in ``build/flat_timing/summary.txt``. You can
run a single session with ``sta`` and the variables ``FLAT_CORNER``,
``FLAT_MODE``, ``FLAT_ROOT`` or ``FLAT_NETLIST_LEVEL`` and ``FLAT_SPEF_LEVEL``:

.. code-block:: sh

   FLAT_CORNER=FF FLAT_MODE=shift sta -no_init -exit scripts/flat_timing.tcl

A session reads the kit's cell Liberty of its corner and the register files'
typical views, the three netlists, and links ``crt_top``. It reads the top's SPEF,
then the slice SPEF at each of ``u_slice0`` to ``u_slice3`` and the ordering SPEF
at ``u_order`` with ``read_spef -path``. The top's SDC of the mode follows, with
the clocks propagated, and the register files get the 10% derate of the
partitions' SDC. The SPEF files are read a second time after the SDC, because
OpenSTA times a load that is set after the parasitics wrongly until they are read
again. The kit's clock gate carries a condition on its falling arc that
``scan_en`` holds true in ``shift`` mode, and OpenSTA then drops the gate's rising
arc, which leaves every register behind a gate untimed. The session therefore
reads its sequential cells from a copy without that condition.

Two kinds of reader message are expected and counted: the arcs between the two
outputs of the kit's full adders, which every reader drops, and the black boxes
for taps, fill and decap cells, which have no timing view. A loaded net without
parasitics fails the session. Drivers without a load, such as the unused APB data
bits, are counted and left out.

The session fails on negative setup or hold slack anywhere in the design. The
paths across a partition boundary are reported apart. A path that ends inside a
partition passes a load inside it on a net driven from outside, and one that
starts inside passes a load outside it on a net driven from inside, so the worst
slack at those loads is the exact worst slack across each side. Loads on the
clock network are left out. ``check_setup`` is written out but not judged, because
the sign-off command judges the constraints.

================================ ==================================================
File in ``MODE/CORNER/``         Contents
================================ ==================================================
``summary.tsv``                  worst slack, total negative slack and violating
                                 endpoints of the design, and the worst slack
                                 across the inputs and outputs of each instance
``setup.txt``, ``hold.txt``      the worst paths of each path group
``boundary_setup.txt``,          the worst paths that end inside (inputs) or start
``boundary_hold.txt``            inside (outputs) each partition instance
``check_setup.txt``              ``check_setup -verbose``
``sta.log``                      the session's log
================================ ==================================================

Clock report
~~~~~~~~~~~~

``clock_report.py`` runs ``flat_timing.tcl`` in ``func`` mode once for each corner
to write the arrival of the rising edge of ``clk`` at every register clock pin
and at the ``rclk`` and ``wclk`` pins of every register file. It groups them by
instance (``top``, ``u_slice0`` to ``u_slice3``, ``u_order``), flip-flops apart from
register files, and gives the largest, smallest and mean insertion delay of each
group at each corner. The insertion delay is the late arrival with the SDC's
derates, counted from the ``clk`` port, which the SDC's driving cell feeds.
The skew is the largest less the smallest insertion delay over every flip-flop
and register file of the hierarchy. The script fails when the insertion delay is
over 595 ps or the skew over 100 ps at any corner, the specification's limits,
or when a sink has no clock arrival. Lockup latches, clock gates and the
``pclk`` registers are counted but not judged.

Idle and workload power
~~~~~~~~~~~~~~~~~~~~~~~

``power_ratio.py`` measures the standard-cell power of the top bench's ``idle``
and ``workload`` runs on the final netlists. It first runs both on the RTL with
Verilator to find their windows, the bench's figures ``idle_start_ns`` to
``idle_end_ns`` (2,500 cycles with the clocks running and no traffic) and
``workload_start_ns`` to ``workload_end_ns`` (the sustained rate of four slices).
It then builds the bench on the three netlists and runs both again. The logic
cells, clock gates and lockup latches use the kit's RVT models, with stand-ins
that wrap them for the LVT and SLVT cells. The flip-flops use short behavioural
models that start at 0 as the RTL's registers do, because the kit's models start
with every flop set. The register files use the models of ``tb/models``. Each run
writes a SAIF file of its window alone, and it must end with ``BENCH PASS`` and
repeat the RTL's window to the picosecond. Verilator's SAIF writer counts the time
before the window as low time, and the script takes that time off again.

An OpenSTA session at TT then reads the netlists, the TT parasitics and the
functional SDC as the timing sessions do, and reads the activity with
``read_saif``. The activity must cover at least 95% of the pins, the share that
the sign-off command's power check asks of its own workload, and OpenSTA
propagates the rest. The standard-cell power is the design's total less that of
the register file instances. The script fails when the idle figure is over 15%
of the workload's.

The figure leaves out glitches, since the netlists run without delays, and the
register files, whose typical views carry only the energy of their pins. It is
taken at TT alone, the corner of the sign-off command's power check.

Seen to fail
~~~~~~~~~~~~

Each script was run once on a bad input, with these results:

================================== ============================================== ===========================
Script                             Bad input                                      Result
================================== ============================================== ===========================
``flat_timing.tcl``                ``FLAT_SPEF_crt_order`` pointing at a copy of  ``1 loaded nets have no
                                   the ordering SPEF with its first ``*D_NET``    parasitics``, ``FAIL``,
                                   block deleted                                  exit 1
``flat_timing.tcl``                the ordering SPEF replaced by a new            ``Warning 1651 ... hold1358
                                   extraction while the session ran               not connected to net``,
                                                                                  ``FAIL``, exit 1
``clock_report.py``                the fixture below, whose clock nets have no    insertion delay and skew
                                   tree                                           over the limits, ``FAIL``
``power_ratio.py``                 SAIF files whose cell names the trace left     activity of 33% of the
                                   out                                            pins, ``FAIL``
``power_ratio.py``                 the fixture below                              negative standard-cell
                                                                                  power, ``FAIL``
================================== ============================================== ===========================

To repeat the first, delete one ``*D_NET`` to ``*END`` block from a copy of
``build/signoff/crt_order/parasitics/SS.spef`` and pass it with
``python3 scripts/flat_timing.py --spef crt_order=COPY``.

Runs
~~~~

The routed levels were not ready when the scripts were written, so they have only
been run on a fixture in ``build/scratch_flat``: the placed slice and the ordering
partition after its clock tree, each written out with ``write_verilog`` and
parasitics estimated from placement, and a synthesized top placed roughly by
script, joined later by the ordering partition's results of a whole ``signoff``
run. The top's and the slice's clock nets have no tree there, so the fixture's
slack, insertion delay and power figures are meaningless and are not given here.
The cells on those nets are driven far outside their Liberty tables, and the
power comes out negative, which ``power_ratio.py`` refuses to divide. The fixture
did show the clock gate trap: in a ``shift`` session with the kit's own sequential
views, 34,921 of the 35,918 ``clk`` register pins had no clock arrival, and with the
copy every one had.
On it, a timing session took 4 to 10 minutes on one thread, a clock session about
4, and ``power_ratio.py`` about 20 minutes, most of them to build the netlist
bench. The figures of the routed design are in the records of runs top-4 and
top-5. ``power_ratio.py`` first failed on top-4's netlist, where it had no model
for the SLVT clock gate ``ICGx2_ASAP7_75t_SL``; since commit 6d4c072 it wraps the
RVT clock gates and latches for the other flavours like the logic cells, and a
trial on the netlists of slice-6, order-4 and top-4 (the top with its flow
extraction, ``6_final.spef``) gave 4.7% at TT, a pass.
