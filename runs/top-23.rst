top-23: the top with its M5 straps at the partitions' pitch
===========================================================

Run top-23 is the top on the RTL of commit fdfa2ca, built from synthesis in an empty build
folder on slice-21's and order-7's views (14 threads). Against top-22's flow it has three
changes:

- The M5 straps of the top's grid stand at 5.4 um instead of 10.8 um (commit 123fa04).
- A split buffer of the tree stage that needs repeaters hangs one level higher (commit 3a5d15c).
- The ECO stage is top-22's. Commit 88103bc, a buffer on each net left over 288 ps after the slew
  repair, was in the stage's first start and is out since commit 2a5a878 (below).

.. code-block:: text

   stage         s      figures
   synthesis     12     23,448 cells, 10,098 flip-flops (top-22's)
   grid          283
   placement     224 + 117
   clock tree    844    trunk balance ended at u_slice3's 693.7 ps, the taps within 13.2 ps;
                        12 split buffers moved up, 7 repeaters; slew and capacitance repair 2,634 buffers on
                        1,686 nets, 612 resized; 7,889 hold buffers; setup -93.8 ps, TNS
                        -1.78 ns, hold -15.2 ps (top-22: -88.4 ps, -1.54 ns, -1.3 ps, 7,600)
   global route  1,252  no overflow, 20.95% of the tracks (top-22: 20.63%); setup -30.8 ps,
                        hold -6.5 ps (top-22: -32.9 and -14.3 ps)
   detail route  1,563  violations 24,848, 6,282, 5,215, 234, 4, 1, 0 in rounds 0 to 6
   ECO           3,606  slew and capacitance repair: 29 buffers, 58 nets changed; the router
                        stopped with DRT-1231 and held 557 violations in four starts (below)
                        before: setup -81.2 ps, TNS -3.44 ns, hold -22.6 ps
                        after:  setup -80.5 ps, TNS -3.38 ns, hold -22.6 ps
   final         about 150  func: setup -80.5 ps, TNS -3.38 ns, hold -22.5 ps;
                        shift: hold -50.1 ps, TNS -1.12 ns
   gds           25

.. image:: crt_top_final_23.png

The routed top of run top-23 (fillers, decaps and taps left out of the picture).

The drop beside u_slice1's south-east corner
--------------------------------------------

A clean build of commit e5f1b10 failed sign-off's drop check on VSS at 2.27% (15.9 mV, limit 2%)
at ``place29112`` (275.805, 117.18), and run top-19 had failed it on VDD at 2.52% at
``place29073`` (275.319, 116.91). Both cells stand at the west end of the band rows beside
``u_slice1``'s south-east corner. Read off a floorplan of the top with the grid of top-22
(``flow/pdn_top.tcl`` at 10.8 um), those rows start at x = 274.968 um, the M5 strap at
271.32 um stops at the partition's halo, and the rows meet their first strap at 282.12 um. A
cell at a row's west end is fed over about 7 um of M1 and M2 rail from one side, and the rails
are the grid's most resistive part (1.27 and 0.83 ohm a square).

At 5.4 um, the partitions' own pitch, the first strap stands at 276.72 um. A grid study of a
placed top (``flow/studies/top_grid_cells.tcl``, on a placement of this flow built in a study
folder with 4 threads on views written from the partitions' tree stage, each cell's power from
the timer at an activity of 0.1, the same placement under both grids):

.. code-block:: text

                                                M5 at 10.8 um   M5 at 5.4 um
   worst drop, VDD                              20.6 mV         9.9 mV
   worst drop, VSS                              13.1 mV         8.5 mV
   end cap at (275.02, 117.45), VDD resistance  233 ohm         81 ohm
     (its added drop when it draws 1 mW)

A global route of that study placement with the new grid had no overflow and used 20.76% of
the tracks (M5 10.54%). Top-23's own global route used 20.95%.

The ECO stage's router
----------------------

In the ECO stage's first start, with commit 88103bc's step, the step put 23 buffers on nets of
the band's middle. The router stopped in its first round with DRT-1231 (a pin without an access
point) on ``g_ingress[2].u_ingress.g_buffer[1].write_data_q[441]/SE`` when it had 768
violations, and the stage's hook took the wires off that pin's net and ran the router again. It
came down to 768 violations in its fifth round and held them to its 64th, and again in a second
start after the 346 nets that they named had lost their wires. That stage was stopped, and
commit 2a5a878 took the step out. The second start of the stage, without the step, stopped with
DRT-1231 on the same pin at 557 violations, and each of its four router starts came down to
557 and held them.

In both starts the count held is the count at which the router stopped. The flip-flop's SE pin
lies between the VSS and VDD straps of a new M5 pair (x 373.92 to 374.23 um, the flip-flop at
373.95 to 375.30 um), whose via stacks meet the rails at the cell's edges. The stage's report
names 399 shorts; of the 319 whose two nets a study script found in the stage's database, none
has wires of both nets at the reported spot (80 names with escaped brackets were not resolved).
Sign-off's routing and drc checks read the database and the GDS (below). Top-21's first ECO
start held 594 violations after the same stop, also the count at the stop (top-21 record).

Sign-off
--------

``signoff run signoff/crt_top.toml -j 8 --record --out build/signoff/crt_top`` in the flow's build
folder, whole, with the pending list of top-22's top rows and slice-21's rows:

.. code-block:: text

   PASS  lock, size, structure, placement, crossings, design, grid, rtl, equiv, coverage, bench,
         parasitics, corners, macros, gatesim, power, lvs, ir, routing, mutants, exceptions,
         constrained, sdc, drc, goals
   FAIL  clocks       16 of 17 items passed
                      fail pending/port_skew/*: nothing fails under the pending row
                           crt_top:clocks:port_skew/*: remove the row
   OPEN  slack        setup/func/SS -80.5 ps, g_xbar[0].u_arbiter.grant_q[3] to
                           u_slice0/xb_data[28], 148 of 23808 endpoints (2.521 ns in all);
                      output_setup/func/SS -60.2 ps, u_slice3/scan_out[11] to scan_out[53], 29;
                      hold SS, TT, FF -28.2, -23.0 and -23.9 ps, rp0_data[122] to
                           g_ingress[0].u_ingress.g_buffer[0].write_data_q[122]; 139, 109, 160
                           endpoints; shift mode the same
   OPEN  electrical   slew/SS 8 pins over, worst _23508_/Y 0.3924 ns; slew/TT 1 pin,
                      place24240/A 0.3243 ns (at most 0.32)
   OPEN  levels       crt_slice: report.json says OPEN
   SIGNOFF FAIL crt_top (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels

   figures: cell_area_um2=8728.3 ir_drop_pct=0.824 ir_drop_mv=5.766 port_skew_ns=0.0434
            clock_skew_ns=0.0871 clock_slew_ps=24.128 setup_slack_ns=-0.080456
            hold_slack_ns=-0.028186

The drop check passes at 0.82% (5.77 mV) against 2% (top-22: 1.30% on VDD and 1.40% on VSS).
The routing check, drc and LVS pass, so the ECO stage's 557 held violations are not in the
database or the GDS. Port skew is met (43.4 ps against 55.6 ps; top-22: 88.2 ps), so its
pending row is stale and the verdict is FAIL on that row alone. The row came out of the pending
list after the run, and the other top rows took top-23's figures; the run was not repeated with
the new list.

Own scripts on top-23
---------------------

On the final databases of slice-21, order-7 and top-23:

.. code-block:: text

   check_floorplan: crt_slice, crt_order, crt_top: 0 failed
   slvt_share: crt_slice 6.04%, crt_order 7.36%, crt_top 5.68%, against 28%: PASS
   hold_buffer_area: crt_slice 5.63%, crt_order 2.13%, crt_top 9.18% of the cell area, against
       10%: PASS
   scan_shift_sim: PASS at every level (14, 4 and 18 chains)
   fourstate_sim: PASS at every level (on the RTL)

Flat timing, the clock report, the power ratio and the spread drop were started after the
sign-off run and are not recorded here; the pending rows of flat timing, insertion delay and
skew still give top-22's figures.

================================ ================ ================
Figure                           top-22           top-23
================================ ================ ================
Setup, SS                        -77.2 ps (130)   -80.5 ps (148)
Output setup, SS                 -93.3 ps (29)    -60.2 ps (29)
Hold, FF / SS                    -33.2 / -30.1 ps -23.9 / -28.2 ps
Slew misses, SS / TT / FF        14 / 8 / 6       8 / 1 / 0
Port skew, SS                    88.2 ps          43.4 ps (met)
Clock slew, TT                   24.1 ps          24.1 ps
Static IR drop (worst net)       1.40%            0.82%
Cell area                        8,697 um2        8,728 um2
Hold buffers                     8.88%            9.18%
SLVT                             5.04%            5.68%
================================ ================ ================
