# Clock arrival and clock-pin slew of the top's registers on a tree-stage database, at SS on
# placement estimates: the spread of the core clock's register arrivals around their mean (the
# APB clock's registers left out), the latest and the worst slews.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_clock_arrivals.tcl \
#   STUDY_ODB=4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
foreach lib [concat $::env(FLOW_LIBS_SS) $::env(FLOW_MACRO_LIBS_SS)] { read_liberty $lib }
read_db $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  lappend rows [list $arrival [get_full_name $pin] [get_property $pin slew_max]]
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] == 0} {
  error "clock arrivals: no register clock pin with an arrival"
}
set sum 0.0
foreach row $rows { set sum [expr {$sum + [lindex $row 0]}] }
set mean [expr {$sum / [llength $rows]}]
set apart 0
foreach row $rows { if {abs([lindex $row 0] - $mean) > 55.6} { incr apart } }
puts [format "arrivals: %d pins, %.1f to %.1f ps, mean %.1f ps; %d more than 55.6 ps from the mean" \
  [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] $mean $apart]
foreach row [lrange $rows 0 2] {
  puts [format "earliest: %.1f ps, slew %.1f ps, %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}
foreach row [lrange $rows end-4 end] {
  puts [format "latest: %.1f ps, slew %.1f ps, %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 4] {
  puts [format "slew: %.1f ps at %.1f ps, %s" [lindex $row 2] [lindex $row 0] [lindex $row 1]]
}
