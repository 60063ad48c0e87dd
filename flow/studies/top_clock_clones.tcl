# Second step of the clock tree study: reads the study's database and builds a tree on each
# cloned clock net that the tree builder left without one, in a process of its own.
# Run with: make flow-LEVEL-run FLOW_SCRIPT=flow/studies/top_clock_clones.tcl STUDY_TAG=name STUDY_FROM=name
source $::env(FLOW_DIR)/setup.tcl
set out $::env(FLOW_BUILD)/studies/$level
open_stage $out/$::env(STUDY_FROM).odb
read_sdc $::env(FLOW_SDC)
set tag $::env(STUDY_TAG)
set_wire_rc -clock -layer M5
set cts_args [list -root_buf $::env(FLOW_CTS_ROOT_BUF) -buf_list $::env(FLOW_CTS_BUFS) \
  -sink_clustering_enable -balance_levels -apply_ndr none]
source $::env(FLOW_DIR)/levels/$level.cts.tcl
trunk_build_clones $cts_args
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_check_types -max_slew -violators -digits 1 > $out/$tag.slew.rpt
puts "study $tag: slew report in $out/$tag.slew.rpt"
write_db $out/$tag.odb
