Runs
====

One row for each flow run that decided something. Slack is at the slow corner
(SS, 5% derates, 30 ps setup uncertainty) for setup and at the fast corner for
hold, with ideal clocks before the clock tree. Overflow and DRC count stay
empty until a run reaches global and detailed routing.

======= ========= ========== ====== ======== ======== ========= ======== ======= ===============
Run     Level     RTL commit Stage  WNS (ps) TNS (ns) Hold (ps) Overflow DRC     Cell area (um2)
======= ========= ========== ====== ======== ======== ========= ======== ======= ===============
slice-1 crt_slice ffab61e    placed -375.9   -125.9   -9.0      not run  not run 6,332
slice-2 crt_slice f57e6ad    placed +3.8     0.0      -10.7     not run  not run 4,783
order-2 crt_order 2c5c7df    placed +4.4     0.0      -14.8     not run  not run 896
top-1   crt_top   f57e6ad    placed +2.7     0.0      -6.5      not run  not run 6,677
slice-3 crt_slice 9dfacba    placed +4.9     0.0      -10.7     not run  not run 4,827
top-2   crt_top   9dfacba    placed +1.4     0.0      -6.4      not run  not run 6,690
order-3 crt_order 203a364    signed -0.5     -0.0005  +7.1      0        0       980
slice-4 crt_slice 203a364    global n/a      n/a      n/a       1,459    not run n/a
slice-5 crt_slice 203a364    signed -260.5   -18.25   -54.8     0        0       5,886
top-3   crt_top   203a364    global -659     n/a      -158      182      not run 8,310
order-4 crt_order 203a364    signed -2.9     -0.011   +8.5      0        0       980
slice-6 crt_slice 203a364    signed -236.1   -1.675   +2.6      0        0       5,910
top-4   crt_top   203a364    signed -1141.4  -2180    -294.5    0        open    9,821
top-5   crt_top   203a364    signed -429.7   -426.4   -288.5    0        0       8,172
top-6   crt_top   203a364    global -351.6   n/a      -113.8    0        stopped n/a
top-7   crt_top   203a364    global -420.0   n/a      -86.8     0        stopped n/a
order-5 crt_order 203a364    signed -2.9     -0.011   +8.5      0        0       980
slice-7 crt_slice 203a364    routed -260.5   -18.68   -54.8     0        0       n/a
slice-8 crt_slice 203a364    signed -260.5   -18.25   -54.8     0        0       5,886
======= ========= ========== ====== ======== ======== ========= ======== ======= ===============

Records
-------

Each run has a record of the same name in this folder: slice-1, slice-2,
order-2, top-1, slice-3 with top-2 together, order-3, slice-4, slice-5, top-3,
order-4, slice-6, top-4, top-5, top-6 and top-7; slice-7 with order-5 together,
and top-8, which holds six top studies on study views of the slice (not runs of
the flow, no rows); run top-8 itself waits for the slice's views. Record signoff-1 holds the first
``make signoff`` from a clean checkout, which signed off slice-6, order-4 and
top-5 whole; the top-5 row gives sign-off's figures from it. The slice-7 row gives the flow's
own extraction before its ECO stage, whose router had not finished. Top-6 was stopped in
detailed routing with two violations left, and top-7 in detailed routing for
time (their records); their rows give global routing's estimates.
From order-3 on, slack is sign-off's on extracted parasitics with the built
clock tree where the stage is "signed", and the flow's own estimate otherwise.
