# ECO hook of the top: no timing repair after routing. On the slice, an ECO round that touched
# 1,334 nets cost the detailed router as much as a whole route (run slice-6), and the top's
# repair with all three repairs changed 10,803 nets (study E4 of the top-8 record).
set eco_repairs {}
# Sign-off's routing check on run top-9 found one violation that the router had not:
# Corner_Spacing on M3 between _02541_ and net7799 at (349.011, 69.183 um). Both nets are
# routed again.
set eco_reroute_nets {_02541_ net7799}
