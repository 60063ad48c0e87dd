# Placement study on a copy of a level's power grid stage: global placement with the
# settings in STUDY_GPL_ARGS, detailed placement, and five rounds of global routing.
# Run with: make flow-LEVEL-run FLOW_SCRIPT=flow/studies/top_place.tcl STUDY_TAG=name STUDY_GPL_ARGS="..."
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/2_3_pdn.odb
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)
set out $::env(FLOW_BUILD)/studies/$level
file mkdir $out
set tag $::env(STUDY_TAG)

global_placement -timing_driven {*}$::env(STUDY_GPL_ARGS) -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
puts "study $tag: placed"
report_worst_slack -max
report_tns
write_db $out/$tag.odb

set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$::env(FLOW_TOP_LAYER) 0.15
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $out/$tag.rpt -verbose
estimate_parasitics -global_routing
puts "study $tag: global routes"
report_worst_slack -max
report_tns
