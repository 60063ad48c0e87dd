# ECO hook of the top: no timing repair after routing. On the slice, an ECO round that touched
# 1,334 nets cost the detailed router as much as a whole route (run slice-6), and the top's
# repair with all three repairs changed 10,803 nets (study E4 of the top-8 record).
set eco_repairs {}
# Nets to route again, named from sign-off's routing check of a layout. Run top-9b routed
# _02541_ and net7799 again (a Corner_Spacing on M3 that the router had not reported); those
# names belong to top-9's layout, and a name that the database does not hold stops the stage,
# so the list is empty until sign-off's routing check names nets of the layout being built.
set eco_reroute_nets {}
