# ECO hook of the slice: hold repair only. With all three repairs (336 cells added, 204
# resized, 1,334 nets changed) the repaired slice did not route again: the stage's router was at
# 4,712 violations after twelve rounds with the changed nets rerouted (run slice-7) and at
# 7,838 after six with every net rerouted on its guides (run slice-8). Hold repair alone added
# 222 cells and changed 426 nets, and the router left none in twelve rounds (slice-8 record,
# study of the hold repair). Setup and slew stay as routed, in the pending list.
set eco_repairs {hold}
# The control pins' patch of the south edge, where slice-11's detailed route left 341 of its
# 342 violations, is thinned out by the clock tree stage's hook since run slice-13. Routing the
# patch's nets again here on new guides (eco_reroute_regions {{11 0 31 12}} with
# eco_reroute_region_global 1) held slice-11's router between 190 and 290 violations from its
# 21st round to its 40th, and spreading its cells here as well left 12,097 after five rounds
# (slice-12 record).
