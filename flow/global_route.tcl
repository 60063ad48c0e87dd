# Global route, repair on routed estimates, and fill
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/4_cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)
set_propagated_clock [all_clocks]

# Leave a share of M2 to pin access, since the rails and cell pins crowd it. At 50% on M2
# and 30% on M3 the slice kept 1,459 overflows after 50 rounds (run slice-4).
set grt_adjustments [list M2 0.3 M3-$::env(FLOW_TOP_LAYER) 0.15]
set grt_args [list -congestion_iterations 20 -allow_congestion]
set grt_incremental_args [list -allow_congestion]
set grt_repair 1
# A level's hook (flow/levels/LEVEL.grt.tcl) may change these settings
set hook $::env(FLOW_DIR)/levels/$level.grt.tcl
if {[file exists $hook]} {
  source $hook
}
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Find the pins' access points first, so that the guides reach them
pin_access
# Let a congested route through to the detailed router, which is the judge of what remains
global_route {*}$grt_args -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimates, and route the changes again
if {$grt_repair} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -max_passes 100 -repair_tns $::env(FLOW_REPAIR_TNS_PCT)
  # Stop hold repair at its buffer cap, which the top's first tree reached (RSZ-0060), and go on
  if {[catch {repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt {*}$grt_incremental_args
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Fill the rows before detailed routing, so the router sees the fillers. Each threshold flavour
# has its own implant layer, which only its own fillers continue.
set fillers {}
foreach vt {R L SL} {
  foreach cell $::env(FLOW_FILL_CELLS) {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/5_1_grt.odb
