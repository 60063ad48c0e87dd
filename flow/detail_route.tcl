# Detailed route
source $::env(FLOW_DIR)/setup.tcl
read_corners
read_db $build/5_1_grt.odb
set drt_args [list -droute_end_iter 64]
# A level's hook (flow/levels/LEVEL.route.tcl) may change the router's settings
set hook $::env(FLOW_DIR)/levels/$level.route.tcl
if {[file exists $hook]} {
  source $hook
}

detailed_route -output_drc $build/5_2_route_drc.rpt {*}$drt_args -verbose 1
check_antennas -report_file $build/5_2_antenna.rpt

write_db $build/5_2_route.odb
