slice-17: the slice's ECO stage with the budgets counted as sign-off counts them
=================================================================================

Run slice-16 signed off with the revoke outputs 11.0 ps short of their budget, where its ECO
stage had read +25.3 ps on the same parasitics. Both budgets come from ``at_mean_arrival``,
which names the register nearest the layout's mean clock arrival as the reference of every
port budget. The flow's ECO and final stages read the constraints before any parasitics, so
they picked that register from clock arrivals without wires, while sign-off picks it with the
extracted parasitics loaded. On slice-16's final database and parasitics, in one STA session:

.. code-block:: text

   constraints read before the parasitics     reference early arrival 450.1 ps   revoke[28] +25.3 ps
   constraints read again after them          srsp_credits[5], 413.9 ps           revoke[28] -10.95 ps
   sign-off (slice-16)                        srsp_credits[5]                     revoke[28] -11.0 ps

Commit 951cd13 makes both stages read the constraints once more with the parasitics loaded
(and the parasitics again after them). Run slice-17 is that flow on slice-16's route:
``make -f flow/flow.mk FLOW_THREADS_crt_slice=8 flow-crt_slice-abstract`` at commit 951cd13 in
a worktree build folder that took slice-16's stages. Every stage up to the detailed route was
up to date; the ECO stage, the final stage, the GDS and the three timing views ran again.

.. code-block:: text

   stage         s      figures
   ECO           1,839  setup and hold repair, 25 ps setup margin: 133 cells added, 526
                        resized, 1,735 nets changed; router clean in 8 rounds
                        before: setup -99.8 ps, TNS -8.21 ns, hold -17.6 ps
                        (slice-16: -99.8 ps, TNS -8.18 ns; the revoke outputs now count)
                        repair: +24.3 ps on its estimates (slice-16: +25.1 ps)
                        after:  setup -13.8 ps, TNS -0.02 ns, hold +8.7 ps
   final         193    func: setup -13.8 ps (4 endpoints, wb_head[2] to snp_cap_line[22]),
                        hold +8.7 ps; shift: hold +10.4 ps
   gds, views    7, 32, 30, 30

The revoke outputs now meet their budget (+17.3 ps on ``revoke[20]``, the worst output, in the
flow's own timing of the final database with the constraints read after the parasitics), but
four register paths into ``snp_cap_line`` came out 38.1 ps below what the repair had reached on
its estimates (slice-16: 18.2 ps below, at +6.9 ps). Slice-17 was not signed off: its layout
is slice-16's with a different ECO, and commit 11f5e76 raises the ECO hook's setup margin to
45 ps for the next run (slice-18).

.. image:: crt_slice_final_17.png

The routed slice of run slice-17 (fillers left out of the picture).
