# ECO hook of the slice: every signal net loses its wires and the router routes the whole slice
# again on the global guides. In run slice-7 the router of this stage, with only the 1,334
# changed nets rerouted, began at 48,048 violations and was still at 4,712 after twelve rounds
# (about 8 minutes a round), while the detailed route stage, routing the same slice from its
# guides, fell from 35,604 to 2,565 in four rounds and to none in 28. At most 40 rounds, as in
# the slice's detailed route stage.
set eco_reroute all
set eco_drt_args [list -droute_end_iter 40]
