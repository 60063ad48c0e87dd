# Clock arrival at SS on placement estimates (clock wires on M5) of the registers on port paths
# (the standard-cell registers at the end of a setup path from an input port or at the start of
# one into an output port), their mean and the registers farthest from it, on a tree-stage
# database. The mean takes every clock's registers (the APB clock's too), so it is a reading of
# its own, near sign-off's port skew but not the same.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_port_registers.tcl \
#   STUDY_ODB=4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
foreach lib [concat $::env(FLOW_LIBS_SS) $::env(FLOW_MACRO_LIBS_SS)] { read_liberty $lib }
read_db $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set regs [dict create]
proc reg_clock {pin} {
  set cell [get_cells -of_objects $pin]
  set ck [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock==1"]
  if {[llength $ck] == 1} { return [get_full_name $ck] }
  return ""
}
set from_in 0
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set ck [reg_clock [get_property $path endpoint]]
  if {$ck ne ""} { dict set regs $ck 1; incr from_in }
}
set to_out 0
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set ck [reg_clock $start]
  if {$ck ne ""} { dict set regs $ck 1; incr to_out }
}
puts "paths: $from_in from inputs, $to_out to outputs"
set rows {}
foreach name [dict keys $regs] {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {![string match *ASAP7* [get_property $cell ref_name]]} continue
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF"} continue
  lappend rows [list $a $name]
}
set n [llength $rows]
set sum 0.0
foreach r $rows { set sum [expr {$sum + [lindex $r 0]}] }
set mean [expr {$sum / $n}]
set rows [lsort -real -index 0 $rows]
set over 0
foreach r $rows { if {abs([lindex $r 0] - $mean) > 55.6} { incr over } }
puts [format "port registers: %d, mean %.1f ps, %.1f to %.1f ps; %d more than 55.6 ps from the mean" $n $mean [lindex $rows 0 0] [lindex $rows end 0] $over]
foreach r [lrange $rows 0 4] { puts [format "early: %.1f ps (%+.1f) %s" [lindex $r 0] [expr {[lindex $r 0] - $mean}] [lindex $r 1]] }
foreach r [lrange $rows end-7 end] { puts [format "late: %.1f ps (%+.1f) %s" [lindex $r 0] [expr {[lindex $r 0] - $mean}] [lindex $r 1]] }
