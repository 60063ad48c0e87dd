# ECO hook of the top: setup repair alone on the routed database, with a 45 ps margin.
# Hold repair stays out. On top-15's route it held the router at 250 violations from round 7 to
# round 63, on the buffers that it strings at the root ports' pins (top-15 record), and the top's
# repair with all three repairs changed 10,803 nets (study E4 of the top-8 record). Setup repair
# alone on top-18's route (study in the top-19 record) resized 643 cells and added 11, changed
# 1,284 nets and routed clean in six rounds. It took the failing endpoints outside the scan paths
# from 144 to 28, their total from -2.92 to -0.95 ns and the crossbar inputs' misses from 57 to
# none, while the worst such endpoint went from -78.6 to -86.6 ps and hold at FF from -24.5 to
# -31.9 ps (a root-port input whose wire buffers it sized up). Sizing alone, without buffering
# and cloning, gave 22 and -0.88 ns but hold -38.4 ps.
set eco_repairs {setup}
set eco_setup_margin_ps 45
# The incremental global route of the changed nets allows congestion, as the global route stage's
# own does and the slice's ECO stage does. On top-19's route the 1,323 nets that the repair changed
# stopped it with GRT-0116, where top-18's 1,284 had not.
set eco_grt_incremental_args {-allow_congestion}
# Nets to route again, named from sign-off's routing check of a layout. Run top-9b routed
# _02541_ and net7799 again (a Corner_Spacing on M3 that the router had not reported); those
# names belong to top-9's layout, and a name that the database does not hold stops the stage,
# so the list is empty until sign-off's routing check names nets of the layout being built.
set eco_reroute_nets {}
