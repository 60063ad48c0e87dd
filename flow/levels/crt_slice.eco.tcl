# ECO hook of the slice: hold repair only. With all three repairs (336 cells added, 204
# resized, 1,334 nets changed) the repaired slice did not route again: the stage's router was at
# 4,712 violations after twelve rounds with the changed nets rerouted (run slice-7) and at
# 7,838 after six with every net rerouted on its guides (run slice-8). Hold repair alone added
# 222 cells and changed 426 nets, and the router left none in twelve rounds (slice-8 record,
# study of the hold repair). Setup and slew stay as routed, in the pending list.
set eco_repairs {hold}
# The control pins' patch of the south edge, where slice-11's detailed route left 341 of its
# 342 violations and the ECO stage's router then held 265: its cells fill 92% of the rows. The
# cells that lie in it (clock cells aside) get a site of padding on each side and move apart
# into the free rows above, and every net with a guide there gets new guides and wires. With
# the nets alone routed again on new guides, the router was still at 246 after 16 rounds and
# at 1,669 in its 17th (study in the slice-12 record).
set eco_spread_regions {{10 0 32 12}}
set eco_spread_padding 1
set eco_reroute_regions {{10 0 32 12}}
set eco_reroute_region_global 1
