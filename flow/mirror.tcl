# Mirroring of a placed stage's cells, in a session of its own: FLOW_STAGE_NAME is the stage
# (3_3_place or 4_cts), whose script wrote STAGE_unmirrored.odb; this writes STAGE.odb.
# optimize_mirroring, run in the session that had just repaired and legalized the slice's
# clock tree, mirrored 16,359 cells in one run and 16,358 in another from the same placement
# and settings, and the stage's database differed in the orientation of stacked clock delay
# buffers. On a database read from disk in a fresh session, its result repeats to the byte at
# 1 and at 8 threads (record slice-22).
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(FLOW_STAGE_NAME)
if {$stage ni {3_3_place 4_cts}} {
  error "mirror: FLOW_STAGE_NAME is '$stage', not 3_3_place or 4_cts"
}
open_stage $build/${stage}_unmirrored.odb
set ::flow_scan_free 1
if {$stage eq "4_cts"} {
  set ::clock_tree_built 1
  # The clock tree stage's estimate of the clock wires
  set_wire_rc -clock -layer M5
}
# The constraints as the stage's script reads them last, so that the reports are the stage's
read_sdc $::env(FLOW_SDC)

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
if {$stage eq "4_cts"} {
  report_worst_slack -min
}
report_tns

write_db $build/$stage.odb
