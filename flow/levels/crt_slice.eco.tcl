# ECO hook of the slice: setup and hold repair, without the slew and capacitance repair.
#
# On slice-7's route, with all three repairs (336 cells added, 204 resized, 1,334 nets
# changed), the repaired slice did not route again: the stage's router was at 4,712 violations
# after twelve rounds with the changed nets rerouted (run slice-7) and at 7,838 after six with
# every net rerouted on its guides (run slice-8), so from run slice-9 to run slice-13 the hook
# repaired hold alone. On slice-13's route, whose tree stage thins out the control pins' patch,
# a study of setup and hold repair (74 cells added, 298 resized, 1,103 nets changed) routed
# clean and took setup from -105.8 to -43.0 ps and the total from -8.93 to -0.52 ns on the
# stage's extraction (slice-13 record).
set eco_repairs {setup hold}
# The control pins' patch of the south edge, where slice-11's detailed route left 341 of its
# 342 violations, is thinned out by the clock tree stage's hook since run slice-13. Routing the
# patch's nets again here on new guides (eco_reroute_regions {{11 0 31 12}} with
# eco_reroute_region_global 1) held slice-11's router between 190 and 290 violations from its
# 21st round to its 40th, and spreading its cells here as well left 12,097 after five rounds
# (slice-12 record).
# On slice-15's route, whose tree stage splits the long leaves (94 more clock buffers), the
# incremental global route of the 1,252 nets that the repair changed stopped with GRT-0116
# (congestion) and the stage with it. The global route stage allows congestion in its own
# incremental route, and so does this stage now; the router clears the overflow.
set eco_grt_incremental_args {-allow_congestion}
# Repair setup with a margin of 25 ps. On slice-15's route the repair met every endpoint on its
# placement estimates (+0.13 ps), and routed and extracted they came out up to 21 ps lower
# (setup -16.5 ps, output setup -20.9 ps at sign-off). With the margin, the stage on slice-15's
# route added 129 cells and resized 552 (slice-15: 119 and 321), routed clean, and read +6.9 ps
# of setup and +9.5 ps of hold on its extraction, and +25.3 ps on the revoke outputs (study in
# the top-17 record). Since commit 951cd13 the stage counts the port budgets from the register
# that sign-off picks, and on the same route (run slice-17) the repair reached +24.3 ps on its
# estimates, while the routed and extracted snp_cap_line[22] came out at -13.8 ps, 38.1 ps
# lower (slice-16: 18.2 ps lower). The margin is now 45 ps.
set eco_setup_margin_ps 45
