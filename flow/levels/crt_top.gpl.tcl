# Global placement of the top, timing driven without the routability mode. The band's wide
# crossbar buses made the routability mode's estimate read congestion almost everywhere, and
# its cell inflation then swung from 32.5% to 69.6% between two starts of run top-4 at the
# same density; the second spread the band's logic over the whole band at twice the wire
# length. Without the mode the logic stays in one block below the ordering partition (the
# top placement study of the top-5 record).
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/2_3_pdn.odb
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $build/3_1_gpl.odb
