# ECO hook of the slice: hold repair only. With all three repairs (336 cells added, 204
# resized, 1,334 nets changed) the repaired slice did not route again: the stage's router was at
# 4,712 violations after twelve rounds with the changed nets rerouted (run slice-7) and at
# 7,838 after six with every net rerouted on its guides (run slice-8). Hold repair alone added
# 222 cells and changed 426 nets, and the router left none in twelve rounds (slice-8 record,
# study of the hold repair). Setup (-260.5 ps) and slew stay as routed, in the pending list.
set eco_repairs {hold}
