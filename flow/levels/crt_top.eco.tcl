# ECO hook of the top: slew and capacitance repair, then setup repair with a 45 ps margin, on the
# routed database.
# Hold repair stays out. On top-15's route it held the router at 250 violations from round 7 to
# round 63, on the buffers that it strings at the root ports' pins (top-15 record), and the top's
# repair with all three repairs changed 10,803 nets (study E4 of the top-8 record). Setup repair
# alone on top-18's route (study in the top-19 record) resized 643 cells and added 11, changed
# 1,284 nets and routed clean in six rounds. It took the failing endpoints outside the scan paths
# from 144 to 28, their total from -2.92 to -0.95 ns and the crossbar inputs' misses from 57 to
# none, while the worst such endpoint went from -78.6 to -86.6 ps and hold at FF from -24.5 to
# -31.9 ps (a root-port input whose wire buffers it sized up). Sizing alone, without buffering
# and cloning, gave 22 and -0.88 ns but hold -38.4 ps.
#
# Slew and capacitance repair runs ahead of the setup repair, on the extracted parasitics of the
# routed nets. The tree stage's slew repair works on placement estimates, and top-20 signed off
# with 64 slew misses at SS, 28 at TT and 42 at FF (top-19: 25, 4 and 2); its worst four pins
# were the loads of one net that a placement-stage BUFx3 drives across the band into the
# crossbar logic of all four slices (0.427 ns at SS against 0.32 ns).
set eco_repairs {design setup}
set eco_setup_margin_ps 45
# The incremental global route of the changed nets allows congestion, as the global route stage's
# own does and the slice's ECO stage does. On top-19's route the 1,323 nets that the repair changed
# stopped it with GRT-0116, where top-18's 1,284 had not.
# It routes resistance-aware, as the global route stage does (the top's global route hook); without
# that mode it moved long nets of the routed top onto thinner layers. On u_slice3's scan path to
# scan_out[53], the net from place28881 to place28880 across the band, whose pins no repair
# changed, read 2,158 ohm and 38.7 fF in the extraction before top-20's ECO stage, 3,465 ohm and
# 36.4 fF after it (setup repair alone), and 6,811 ohm and 36.7 fF after a run of this stage
# with slew and setup repair on the same route (study in the top-21 record): the same length on
# thinner layers. Its stage delay went from 91.0 to 180.5 ps, and scan_out[53] from -123.0 ps at
# the route to -147.1 ps after top-20's stage and -193.0 ps after the study's.
set eco_grt_incremental_args {-allow_congestion -resistance_aware}
# Nets to route again, named from sign-off's routing check of a layout. Run top-9b routed
# _02541_ and net7799 again (a Corner_Spacing on M3 that the router had not reported); those
# names belong to top-9's layout, and a name that the database does not hold stops the stage,
# so the list is empty until sign-off's routing check names nets of the layout being built.
set eco_reroute_nets {}
