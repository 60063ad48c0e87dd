# Study of the global route stage's repair, one step at a time: the stage's own commands
# (flow/global_route.tcl, without its fill) with the worst setup slack and the worst path's
# nets after each step, to find the step after which the repaired slack is lost again.
# Reads FLOW_BUILD's LEVEL/4_cts.odb and writes nothing but its log, so run it with a study
# FLOW_BUILD that holds a copy of the tree stage's database:
#   make -f flow/flow.mk FLOW_BUILD=STUDY FLOW_THREADS_crt_slice=4 flow-crt_slice-run \
#     FLOW_SCRIPT=flow/studies/slice_grt_steps.tcl [STUDY_MAX_WIRE_UM=LENGTH] [STUDY_NETS="NET ..."]
#     [STUDY_GRT_ARGS="ARGS"]
# STUDY_MAX_WIRE_UM gives the stage's repair_design a longest wire; STUDY_NETS are nets whose
# estimated load is reported after each step; STUDY_GRT_ARGS are added to both global routes.
# With STUDY_ROUTE_ONLY=1 the study ends after the first global route, which is all of the
# stage at a level whose hook sets grt_repair to 0 (the top); the level is the make target's:
#   make -f flow/flow.mk FLOW_BUILD=STUDY FLOW_THREADS_crt_top=4 flow-crt_top-run \
#     FLOW_SCRIPT=flow/studies/slice_grt_steps.tcl STUDY_ROUTE_ONLY=1 [STUDY_GRT_ARGS="ARGS"]
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/4_cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)
set_propagated_clock [all_clocks]

set grt_adjustments [list M2 0.3 M3-$::env(FLOW_TOP_LAYER) 0.15]
set grt_args [list -congestion_iterations 20 -allow_congestion]
set study_args [expr {[info exists ::env(STUDY_GRT_ARGS)] ? $::env(STUDY_GRT_ARGS) : {}}]
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The worst setup slack, the count of missing endpoints and the worst path with its nets
proc step_report {step} {
  puts "study step $step: [sta::endpoint_violation_count max] endpoints miss setup"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  foreach net [expr {[info exists ::env(STUDY_NETS)] ? $::env(STUDY_NETS) : {}}] {
    report_net -digits 2 $net
  }
  report_checks -path_delay max -fields {cap slew fanout} -format full_clock_expanded -digits 4
}

pin_access
global_route {*}$grt_args {*}$study_args -verbose
estimate_parasitics -global_routing
step_report global_route
if {[info exists ::env(STUDY_ROUTE_ONLY)] && $::env(STUDY_ROUTE_ONLY)} {
  exit
}

global_route -start_incremental
set max_wire {}
if {[info exists ::env(STUDY_MAX_WIRE_UM)]} {
  set max_wire [list -max_wire_length $::env(STUDY_MAX_WIRE_UM)]
}
repair_design -slew_margin 10 -cap_margin 10 {*}$max_wire
step_report repair_design
repair_timing -setup -setup_margin 0 -max_passes 100 -repair_tns $::env(FLOW_REPAIR_TNS_PCT)
step_report repair_setup
if {[catch {repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
step_report repair_hold
detailed_placement
estimate_parasitics -global_routing
step_report detailed_placement
global_route -end_incremental -allow_congestion {*}$study_args
estimate_parasitics -global_routing
step_report end_incremental
