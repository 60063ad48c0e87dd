# Clock arrival at SS along the top's clock trunk and at each partition's clock pin, on a tree
# stage database with placement estimates (STUDY_SPEF unset) or on a routed database with its
# extracted parasitics (STUDY_SPEF set), so that the two can be set side by side. It prints the
# arrival at each trunk repeater's output, each tap buffer's output, each partition's clock pin
# and the mean over the top's register clock pins of each register tap.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_trunk_arrivals.tcl \
#   STUDY_ODB=DATABASE [STUDY_SPEF=SPEF]
source $::env(FLOW_DIR)/setup.tcl
foreach lib [concat $::env(FLOW_LIBS_SS) $::env(FLOW_MACRO_LIBS_SS)] { read_liberty $lib }
read_db $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
  read_spef $::env(STUDY_SPEF)
  set source "extracted parasitics"
} else {
  set_parasitics
  # The clock tree stage estimates clock wires on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimates (clock wires on M5)"
}
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "trunk arrivals: no arrival at $pin"
  }
  return $value
}
set block [ord::get_db_block]
puts "trunk arrivals at SS on $source, in ps"
set found 0
foreach inst [lsort -dictionary [lmap i [$block getInsts] {$i getName}]] {
  if {![regexp {^clk_(trunk|tap|head)_buf_} $inst]} continue
  set x [expr {double([[[$block findInst $inst] getBBox] xMin]) / [$block getDbUnitsPerMicron]}]
  puts [format "%-40s x %7.1f  %7.1f" $inst/Y $x [arrival $inst/Y]]
  incr found
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    puts [format "%-40s        %7.1f" $pin [arrival $pin]]
    incr found
  }
}
set sums [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "clk"} continue
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
  dict lappend sums all $value
}
if {$found == 0 || ![dict exists $sums all]} {
  error "trunk arrivals: no trunk cell or register found"
}
set values [dict get $sums all]
puts [format "top registers: %d pins, mean %.1f ps, %.1f to %.1f ps" [llength $values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
