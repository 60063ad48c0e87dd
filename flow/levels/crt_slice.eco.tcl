# ECO hook of the slice: hold repair only. With all three repairs (336 cells added, 204
# resized, 1,334 nets changed) the repaired slice did not route again: the stage's router was at
# 4,712 violations after twelve rounds with the changed nets rerouted (run slice-7) and at
# 7,838 after six with every net rerouted on its guides (run slice-8). Hold repair alone added
# 222 cells and changed 426 nets, and the router left none in twelve rounds (slice-8 record,
# study of the hold repair). Setup and slew stay as routed, in the pending list.
set eco_repairs {hold}
# The control pins' patch of the south edge, where slice-11's detailed route left 341 of its
# 342 violations and the ECO stage's router then held 265 from its eighth round on: its cells
# fill 92% of the rows. Every net with a guide there gets new guides from the incremental
# global route, which routes without the global route stage's resistance-aware layers, and
# the router connects it again. In the study of this hook the router was at 246 violations
# after 16 rounds. Spreading the patch's cells as well (eco_spread_regions, one site a side,
# 1,404 of 1,727 cells moved) left 12,097 after five rounds, most of them shorts, with the
# nets where the cells landed routed again too (slice-12 record).
set eco_reroute_regions {{11 0 31 12}}
set eco_reroute_region_global 1
