# Taps and power grid
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/2_2_scan_swap.odb

# Place taps and end caps, with short keep-outs beside the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(FLOW_MACRO_HALO_X) \
  -halo_width_y $::env(FLOW_MACRO_HALO_Y)

# Build the level's grid
source $::env(FLOW_PDN_GRID)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Report the utilization after the scan swap and the taps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "utilization %.1f%% of a %.1f um2 core" [expr {100.0 * $used / $core_area}] $core_area]

write_db $build/2_3_pdn.odb
