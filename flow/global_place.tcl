# Global placement, timing driven
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/2_3_pdn.odb
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)

# Spread the cells with timing weights from the slow corner
global_placement -timing_driven -routability_driven \
  -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

write_db $build/3_1_gpl.odb
