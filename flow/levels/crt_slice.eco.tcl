# ECO hook of the slice: this pass leaves the slice's repair after routing out, and the routed
# database goes on unchanged, which the log says. The repair itself runs through (336 cells
# added and 204 resized for -260.5 ps of setup and -54.8 ps of hold), but the slice does not
# route again after it: with only the 1,334 changed nets rerouted, the stage's router was at
# 4,712 violations after twelve rounds (run slice-7), and with every net rerouted on its guides
# at 7,838 after six (run slice-8), where the route stage routed the slice before repair from
# the same guides to 2,565 in four rounds and to none in 28. The slice's hold and setup misses
# stand in the pending list.
puts "eco: left out at this level, $input goes on as $output"
file copy -force $input $output
exit 0
