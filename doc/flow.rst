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
``flow-crt_slice``          the slice through placement and its timing report
``flow-crt_order``          the ordering partition through placement and its report
``flow-crt_top``            the top through placement, after both partitions' views
``flow-LEVEL-synth``        one stage: also ``-floorplan``, ``-pdn``, ``-gpl``,
                            ``-stitch``, ``-place``, ``-report``
``flow-crt_slice-abstract`` the slice's abstract LEF and its slow, typical and fast
                            timing models (``-abstract`` for ``crt_order`` likewise)
``flow-ci``                 the slice through global placement and scan stitching
=========================== ==============================================================

A stage runs again only when the content of one of its inputs has changed: its
scripts, its constraints, the RTL, the cell views, the settings that it reads from
the environment, or the result of the stage before it. ``flow/stage.py`` keeps a
SHA-256 digest of these inputs in ``build/flow/LEVEL/stamps/`` and skips the stage
while the digest and the outputs are unchanged. File dates are not used, so a build
folder that is restored beside a fresh checkout stays valid. A stage holds a lock on its
level's folder while it runs, so a second make of the same level waits for it and
then finds the stage done.

Every OpenROAD session runs with ``FLOW_THREADS`` threads (8 by default). To run a
second level beside a first one, give it ``FLOW_THREADS=4``. Logs and stage times
are written to ``build/flow/LEVEL/logs/``.

After a placement you can hold the level to its floorplan and scan targets:

.. code-block:: sh

   python3 scripts/check_floorplan.py crt_slice

Stages
------

Each stage saves a database in ``build/flow/LEVEL/``. The times are those of the
slice on an 8-thread run with 6,238 flip-flops.

============== ==================== =================================== ===== ================================================
Stage          Script               Output                              Time  Work
============== ==================== =================================== ===== ================================================
1 synthesis    ``synth.tcl``        ``1_synth.v``                       18 s  Yosys with read_slang, mapping at SS
2.1 floorplan  ``floorplan.tcl``    ``2_1_floorplan.odb``               14 s  outline, register files, pins
2.2 scan swap  ``scan_swap.py``     ``2_2_scan_swap.odb``               1 s   every flop to its scan twin
2.3 power grid ``pdn.tcl``          ``2_3_pdn.odb``                     32 s  taps, end caps, grid
3.1 placement  ``global_place.tcl`` ``3_1_gpl.odb``                     267 s timing-driven global placement
3.2 stitching  ``scan_stitch.py``   ``3_2_scan_stitch.odb``             2 s   chains by location
3.3 repair     ``place.tcl``        ``3_3_place.odb``                   127 s repair_design, detailed placement, repair_timing
3.4 report     ``report.tcl``       ``3_place_timing.txt``              35 s  setup at SS, hold at FF, both modes
4 views        ``abstract.tcl``     ``LEVEL.lef``, ``LEVEL_CORNER.lib`` 41 s  one session for each corner
============== ==================== =================================== ===== ================================================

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
