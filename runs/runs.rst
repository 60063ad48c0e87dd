Runs
====

One row for each flow run that decided something. Slack is at the slow corner
(SS, 5% derates, 30 ps setup uncertainty) for setup and at the fast corner for
hold, with ideal clocks before the clock tree. Overflow and DRC count stay
empty until a run reaches global and detailed routing.

========= ========= ========== ====== ======== ======== ========= ======== ======= ===============
Run       Level     RTL commit Stage  WNS (ps) TNS (ns) Hold (ps) Overflow DRC     Cell area (um2)
========= ========= ========== ====== ======== ======== ========= ======== ======= ===============
slice-1   crt_slice ffab61e    placed -375.9   -125.9   -9.0      not run  not run 6,332
slice-2   crt_slice f57e6ad    placed +3.8     0.0      -10.7     not run  not run 4,783
order-2   crt_order 2c5c7df    placed +4.4     0.0      -14.8     not run  not run 896
top-1     crt_top   f57e6ad    placed +2.7     0.0      -6.5      not run  not run 6,677
slice-3   crt_slice 9dfacba    placed +4.9     0.0      -10.7     not run  not run 4,827
top-2     crt_top   9dfacba    placed +1.4     0.0      -6.4      not run  not run 6,690
order-3   crt_order 203a364    signed -0.5     -0.0005  +7.1      0        0       980
slice-4   crt_slice 203a364    global n/a      n/a      n/a       1,459    not run n/a
slice-5   crt_slice 203a364    signed -260.5   -18.25   -54.8     0        0       5,886
top-3     crt_top   203a364    global -659     n/a      -158      182      not run 8,310
order-4   crt_order 203a364    signed -2.9     -0.011   +8.5      0        0       980
slice-6   crt_slice 203a364    signed -236.1   -1.675   +2.6      0        0       5,910
top-4     crt_top   203a364    signed -1141.4  -2180    -294.5    0        open    9,821
top-5     crt_top   203a364    signed -429.7   -426.4   -288.5    0        0       8,172
top-6     crt_top   203a364    global -351.6   n/a      -113.8    0        stopped n/a
top-7     crt_top   203a364    global -420.0   n/a      -86.8     0        stopped n/a
order-5   crt_order 203a364    signed -2.9     -0.011   +8.5      0        0       980
slice-7   crt_slice 203a364    routed -260.5   -18.68   -54.8     0        0       n/a
slice-8   crt_slice 203a364    signed -260.5   -18.25   -54.8     0        0       5,886
top-8a    crt_top   203a364    signed -323.4   -20.23   -76.8     0        0       8,428
slice-9   crt_slice 203a364    signed -260.2   -18.93   +4.3      0        0       5,902
top-8     crt_top   203a364    signed -329.2   -17.17   -53.6     0        0       8,428
slice-10  crt_slice 203a364    signed -260.2   -18.93   +4.3      0        0       5,902
top-9     crt_top   203a364    signed -375.2   -23.06   -53.0     0        1       8,429
slice-11  crt_slice 203a364    routed -86.8    -8.25    -16.2     0        342     n/a
top-10    crt_top   203a364    signed -73.6    -3.17    -32.2     0        0       8,429
slice-12a crt_slice 203a364    global -169.7   n/a      -134.0    0        not run n/a
slice-12b crt_slice 203a364    global -164.9   n/a      -80.1     6,981    not run n/a
top-11    crt_top   203a364    signed -110.1   -5.62    -36.7     0        0       8,430
top-12    crt_top   203a364    signed -100.8   -3.94    -35.6     0        0       8,416
order-6   crt_order 203a364    signed +6.6     0.0      +7.9      0        0       981
slice-13  crt_slice 203a364    signed -105.9   -8.90    +8.5      0        0       5,618
slice-14  crt_slice 203a364    signed -43.0    -0.52    +8.5      0        0       5,622
top-13    crt_top   203a364    signed -74.2    -2.39    -32.1     0        0       8,255
top-15    crt_top   203a364    routed -124.5   -4.91    -23.9     0        0       n/a
slice-15  crt_slice 203a364    signed -16.5    -0.06    +4.7      0        0       5,653
top-16    crt_top   203a364    signed -75.4    -5.24    -21.0     0        0       8,392
top-17    crt_top   203a364    signed -87.9    -3.27    -26.4     0        0       8,431
slice-16  crt_slice 203a364    signed -11.0    -0.11    +6.6      0        0       5,657
slice-17  crt_slice 203a364    routed -13.8    -0.02    +8.7      0        0       n/a
slice-18  crt_slice 203a364    signed +4.8     0.0      +9.6      0        0       5,662
top-18    crt_top   203a364    signed -112.1   -3.89    -24.2     0        0       8,760
slice-19  crt_slice 203a364    signed +9.6     0.0      +9.1      0        0       5,769
top-19    crt_top   203a364    routed -106.7   -1.15    -35.5     0        not run 8,773
order-7   crt_order 1d9e2ae    signed +5.5     0.0      +10.3     0        0       981
slice-20  crt_slice 1d9e2ae    signed +8.2     0.0      +8.2      0        0       5,764
top-20    crt_top   1d9e2ae    signed -155.3   -2.83    -31.4     0        0       8,708
top-21    crt_top   fdfa2ca    signed -98.6    -3.88    -38.4     0        0       8,724
top-22    crt_top   fdfa2ca    signed -77.2    -2.55    -33.2     0        0       8,697
slice-21  crt_slice 1d9e2ae    signed -1.0     -0.001   +9.6      0        0       5,764
top-23    crt_top   fdfa2ca    signed -80.5    -2.52    -28.2     0        0       8,728
slice-22  crt_slice 1d9e2ae    signed +15.7    0.0      +9.0      0        0       5,767
order-8   crt_order 1d9e2ae    signed +5.5     0.0      +10.3     0        0       981
top-24    crt_top   fdfa2ca    signed -76.1    -2.11    -31.2     0        0       n/a
========= ========= ========== ====== ======== ======== ========= ======== ======= ===============

Records
-------

Each run has a record of the same name in this folder: slice-1, slice-2,
order-2, top-1, slice-3 with top-2 together, order-3, slice-4, slice-5, top-3,
order-4, slice-6, top-4, top-5, top-6 and top-7; slice-7 with order-5 together,
slice-8 with the study of hold repair alone and run slice-9; and top-8, which
holds the top studies A to F, E3 and E4 (not runs of the flow, no rows) and runs
top-8a and top-8. Top-8a was built on slice-7's routed views in a build folder of
its own and signed off without drc from a copy of the top's configuration; top-8
is the flow's own build on the same views, signed off without drc. Slice-9 is the
slice's ECO hook of commit 0b6f1e4 run at 8 threads in a build folder of its own on
slice-7's routed database; no top is built on it yet. Record signoff-1 holds the first
``make signoff`` from a clean checkout, which signed off slice-6, order-4 and
top-5 whole; the top-5 row gives sign-off's figures from it. Record signoff-2 holds the second, of
commit e5ae6d4: the kernel's out-of-memory killer ended its top's detailed route in
its first two starts, and its fourth start signed off every level whole and ran every
own script, with slice-10's, order-5's and top-9's figures. The slice-7 row gives the flow's
own extraction before its ECO stage, whose router had not finished. Top-6 was stopped in
detailed routing with two violations left, and top-7 in detailed routing for
time (their records); their rows give global routing's estimates.
Record top-10 holds the top's global route study and run top-10, the top on
slice-10's views with the global route hook of commit 1b3d2d1, signed off whole
(OPEN, no check failing); its setup figures are the internal paths' (output setup
-124.0 ps is sign-off's ``setup_slack_ns``). The DRC column of top-8a and top-8 is the detailed router's count; sign-off's drc
check did not run on them. Top-9's is sign-off's: its drc check passed and its routing
check found one corner spacing violation that the router had not reported. Slice-10 is
the slice of the flow's own build (the hold-only ECO stage, repeating slice-9 to the
digit) on which top-9 is built; record slice-10 also holds the study of the global
route stage. Record top-9 holds top-9b, the ECO of top-9's routed database that
reroutes the violation's two nets (no row of its own: its timing is top-9's). Slice-11,
the slice with the global route hook of commit 03b7070, is in record slice-10; its row
gives the ECO stage's extraction of its detailed route, which ended at the hook's 40
rounds with 342 violations (the router's count), and whose ECO stage was still routing. Record slice-12 holds where slice-11's violations lie, the ECO studies on its routed
database, slice-12a and slice-12b (two global routes of the slice with other hooks,
stopped; their rows give the first route's estimates), and the ECO stage of commit
41c0613 on slice-11, which the session's end stopped in round 40 with 242 violations. Record top-11 holds the tree study and run
top-11, the top with the leaf pads of commit 4f01ffe on slice-10's and order-5's views,
signed off whole (FAIL on the stale clocks row of the pending list alone); its setup
figures are the internal paths' (output setup -143.8 ps is sign-off's
``setup_slack_ns``). Record top-12 holds run top-12, the top with padded leaves that keep
40 ps of early arrival (commit d6857b5), built and signed off whole in a worktree build
folder: its clocks check failed on clock slew at TT (60.8 ps against 60, 10 pins), with
no pending row for it, so the flow build and the pending list keep top-11. Record order-6
holds run order-6, the ordering partition with a setup margin of 10 ps in its ECO stage
(commit 2eb862f) and the stage's fix of commit d8eda4f, signed off whole in the flow's build
folder: SIGNOFF PASS. Record slice-13 holds run slice-13, the slice whose tree stage pads the
control pins' patch and frees the kit's hold buffers (commits 07c171a and 09dff30), with
slice-11's global route hook: routed clean in 14 rounds and signed off whole in the flow's
build folder (OPEN, no check failing). Record slice-14 holds run slice-14, slice-13's route
with the ECO stage's setup and hold repair (commit a031640), signed off whole in a worktree
build folder without the lock beside it (FAIL only on the output setup row, which no longer
covered a miss), and again in the flow's build folder, lock included (OPEN, no check failing). Record top-13 holds run top-13, the top on slice-13's and order-6's views
with the flow of commit 86518fa, built in a worktree and signed off whole in the flow's build
folder: FAIL only on the clock slew at TT of one register's clock pin, which had no pending
row then. Record top-15 holds run top-14, the flow of top-13 on slice-14's and order-6's views,
stopped after its tree stage as the baseline of the leaf split (no row), run top-15, the leaf
split of commit 0031ce8 from top-14's placement, routed to GDS and not signed off (its row gives
the final stage's extraction), and a study of hold repair in the top's ECO stage. Record
slice-15 holds run slice-15, the slice's leaf split (commit 2e52143) from slice-14's placement,
whose ECO stage's first start stopped on GRT-0116, signed off in the flow's build folder, and a
study of a second ECO pass with slew repair. Record top-16 holds run top-16, the top on
slice-15's and order-6's views with the flow of commit 408095c, built in a worktree and signed
off whole in the flow's build folder: FAIL only on port skew, which had no pending row then.
Record top-17 holds the grid, tree and global route studies on top-16's databases, run top-17
(the top's denser grid and tree repeaters, commits 96172de and 6831b80, on slice-15's and
order-6's views), whose first start stopped on GRT-0183 in the global route's slew repair,
signed off whole in the flow's build folder (FAIL only on the two pending rows of the items it
closed, the static drop and the clock slew), and the slice ECO study with a setup margin.
Record slice-16 holds run slice-16, that margin in the slice's ECO stage (commit e768d84),
signed off whole in the flow's build folder: FAIL only on the revoke outputs' setup, whose row
had been taken out ahead of the run (slice-16's WNS in the table is that output figure; setup
inside the slice is +6.9 ps).
Record slice-17 holds run slice-17, slice-16's route with the ECO and final stages of commit
951cd13, which read the constraints again once the parasitics are loaded so that the port
budgets count from sign-off's reference register; it was not signed off (its row gives the
final stage's extraction). Record slice-18 holds run slice-18, the same with a 45 ps setup
margin in the ECO stage (commit 11f5e76), signed off whole in the flow's build folder: OPEN,
with only the slew misses open. Record top-18 holds the port skew, slew and scan port studies
on top-17's layout, two tree-stage studies that were not taken, and run top-18 (repeaters only
over 100 um and slew repair after the tree, commits 446d2e3 and 15d7edd, on slice-16's and
order-6's views), signed off whole in the flow's build folder with slice-18's views: FAIL on
drc and LVS only because its GDS held slice-16's layout; streamed again with slice-18's, both
checks pass (its DRC column gives that run).
Record slice-19 holds run slice-19, slew and capacitance repair after the slice's tree with
half the kit's limits as the margin (commit 59e33c9), signed off whole in the flow's build
folder: OPEN, with 5 slew misses at SS left open (slice-18: 101).
Record top-19 holds a study of setup repair at the top's ECO stage on top-18's route and run
top-19 (that repair, commits f9d3e33 and 9124e46, on slice-18's and order-6's views). Its two
whole sign-off runs were ended by the out-of-memory killer after the power check, one of them
with a macro check failure, since slice-19's LEF differs from slice-18's; its row gives the
slack check with slice-19's views, the cell area of the hold-buffer script, and LVS passing on its own layout; its drc check did not finish.
Record order-7 holds run order-7, the ordering partition rebuilt from synthesis in an empty
build folder with the flow of commit 72cc10d, whose ECO hook lets the incremental global
route finish with congestion after the first start stopped on GRT-0116, signed off whole:
SIGNOFF PASS.
Record slice-20 holds run slice-20, the slice on the RTL of commit 1d9e2ae (a dropped
completion reported on each lane) with slice-19's flow, built from synthesis in an empty build
folder and signed off whole: OPEN, with 5 slew misses at SS left open.
Record top-20 holds run top-20, the top on slice-20's and order-7's views with the flow of
commit fce751c (14 threads), the paths that miss setup at its tree stage, route and ECO stage,
and its sign-off: the first whole run was ended by the out-of-memory killer before the clock and drc checks, and the second read SIGNOFF FAIL only on the pending row of port skew, which top-20 meets; slack, electrical and levels OPEN, drc and LVS PASS.
Record top-21 holds run top-21, the top on the RTL of commit fdfa2ca (the drop reports
registered where they enter the APB registers) on slice-20's and order-7's views with the flow
of commit a9ba763 (the trunk balanced on top-20's routed lags, slew repair alone at the ECO
stage), the ECO stage's study on top-20's route and its two starts, a study of the balance's
first round on top-21's placement, and its whole sign-off: SIGNOFF FAIL on port skew alone,
slack, electrical and levels OPEN, drc and LVS PASS.
Record top-22 holds run top-22, the top on top-21's RTL and views with the flow of commit
10a9e0f (the balance's first round at 18 ps a pad), its whole sign-off (SIGNOFF OPEN: slack,
clocks, electrical and levels open on their pending rows, drc and LVS PASS), the own scripts,
a study of the tree stage for the lone split-leaf registers (commit 3a5d15c) and studies of the
ECO stage with a buffer on each net left over the slew threshold (commit 88103bc).
Record slice-21 holds run slice-21, the slice's flow of slice-20 built again from synthesis in
an empty build folder on a new machine beside order-7 built again (order-7's figures to the
digit, SIGNOFF PASS again), a second build of its stages to the global route in a study folder,
which did not repeat that stage's figures, and its whole sign-off: OPEN, with setup -1.0 ps at
SS on one endpoint and 3 slew misses at SS on their pending rows.
Record top-23 holds run top-23, the top with its M5 straps at 5.4 um (commit 123fa04) and the
tree stage's split-buffer rule (commit 3a5d15c) on slice-21's and order-7's views, its ECO
stage's two starts (the first with commit 88103bc's step, taken out by commit 2a5a878), the grid
study, and its whole sign-off: FAIL only on the stale pending row of port skew, which top-23
meets; drop 0.82%, routing, drc and LVS PASS.
Record slice-22 holds run slice-22 with order-8, the partitions built from placement with
the flow of commit a77028e, whose placement and clock tree stages mirror cells in a session of
their own, in ``make signoff`` from a clean checkout of that commit; why slice-21 did not repeat
slice-20, and the repeat check of each stage before and after the change; and their sign-off:
slice OPEN on 4 slew misses at SS under their pending row, setup +15.7 ps; ordering PASS with
order-7's figures.
Record top-24 holds run top-24, the top on slice-22's and order-8's views with the flow of
commit a77028e in ``make signoff`` from a clean checkout, its ECO stage's held violations, the
checks of its whole sign-off that had reported when the record was written (slack and
electrical OPEN; routing, LVS and the drop PASS) and the own scripts on it. Record signoff-3
holds that ``make signoff`` run; top-24's drc and verdict are not in it.
From order-3 on, slack is sign-off's on extracted parasitics with the built
clock tree where the stage is "signed", and the flow's own estimate otherwise.
