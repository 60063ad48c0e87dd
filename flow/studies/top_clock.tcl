# Clock tree study on a copy of a level's placed stage: the clock tree stage's tree, with the
# level's hook, and no repair after it. Reports the clock nets left without a tree, the skew and
# the slew misses, and writes the database to the study folder.
# Run with: make flow-LEVEL-run FLOW_SCRIPT=flow/studies/top_clock.tcl STUDY_TAG=name
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/3_3_place.odb
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)
set out $::env(FLOW_BUILD)/studies/$level
file mkdir $out
set tag $::env(STUDY_TAG)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set size [expr {[string match *u_root_gate* [$inst getName]] ? $::env(FLOW_CTS_ROOT_GATE) : $::env(FLOW_CTS_GATE)}]
  $inst swapMaster [[ord::get_db] findMaster $size]
}
set_placement_padding -global -left 0 -right 0
detailed_placement
set_wire_rc -clock -layer M5
set cts_args [list -root_buf $::env(FLOW_CTS_ROOT_BUF) -buf_list $::env(FLOW_CTS_BUFS) \
  -sink_clustering_enable -balance_levels -apply_ndr none]
source $::env(FLOW_DIR)/levels/$level.cts.tcl
# STUDY_SKIP_CLONES=1 leaves the cloned clock nets as the tree builder left them
if {[info exists ::env(STUDY_SKIP_CLONES)] && [llength [info procs trunk_check_clones]]} {
  proc trunk_check_clones {} {
    puts "study: cloned clock nets left without a tree"
  }
}
# STUDY_BRANCHES=gates or leaves pads the register groups' early branches (top_clock_branches.tcl)
if {[info exists ::env(STUDY_BRANCHES)]} {
  source $::env(FLOW_DIR)/studies/top_clock_branches.tcl
}
level_clock_tree $cts_args
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Clock nets that drive registers or gates from a buffer with more than 40 of them
set block [ord::get_db_block]
set wide 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 40} {
    puts "study $tag: clock net [$net getName] drives $sinks registers and gates"
    incr wide
  }
}
puts "study $tag: $wide clock nets with more than 40 registers and gates"
report_clock_skew -digits 1
report_check_types -max_slew -violators -digits 1 > $out/$tag.slew.rpt
puts "study $tag: slew report in $out/$tag.slew.rpt"
report_worst_slack -max
report_worst_slack -min
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "study %s: hold before repair: worst %.1f ps, total %.1f ps, %d endpoints miss" $tag \
  [worst_slack -min] [total_negative_slack -min] $hold_misses]
write_db $out/$tag.odb
