# Detailed route
source $::env(FLOW_DIR)/setup.tcl
read_corners
read_db $build/5_1_grt.odb

detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/5_2_antenna.rpt

write_db $build/5_2_route.odb
