# Repair and detailed placement
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/3_2_scan_stitch.odb
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)
estimate_parasitics -placement

# Put a buffer behind every input and ahead of every output, so that each port drives or
# loads one known cell
buffer_ports
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then buffer long wires
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# Legalize before timing repair
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner with both corners loaded
repair_timing -setup -setup_margin 0 -max_passes 200 -repair_tns 100
detailed_placement

# Mirroring, the reports and 3_3_place.odb follow in a session of their own (flow/mirror.tcl)
write_db $build/3_3_place_unmirrored.odb
