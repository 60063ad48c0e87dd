# ECO hook of the ordering partition: the stage's three repairs, with a setup margin of 10 ps.
# In run order-4 the setup repair reached +0.1 ps on its placement estimates of the 117 nets
# that it changed, and once they were routed the stage's extraction read -5.7 ps and sign-off
# -2.9 ps (8 endpoints).
set eco_setup_margin_ps 10
# The incremental global route of the changed nets allows congestion, as the slice's and the
# top's do. Run order-7's 489 changed nets stopped it with GRT-0116.
set eco_grt_incremental_args {-allow_congestion}
