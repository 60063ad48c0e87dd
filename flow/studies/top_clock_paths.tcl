# Clock paths at SS on placement estimates (clock wires on M5) to named register clock pins of a
# tree-stage database, with each stage's cell, place, output arrival and fanout.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_clock_paths.tcl \
#   STUDY_ODB=4_cts.odb STUDY_PINS='PIN ...'
source $::env(FLOW_DIR)/setup.tcl
foreach lib [concat $::env(FLOW_LIBS_SS) $::env(FLOW_MACRO_LIBS_SS)] { read_liberty $lib }
read_db $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $::env(STUDY_PINS) {
  puts "== $name"
  set pin [get_pins $name]
  # Walk back through the clock network
  set chain {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -of_objects $net -filter direction==output]
    if {[llength $drv] == 0} break
    set inst [get_cells -of_objects $drv]
    set dbinst [sta::sta_to_db_inst $inst]
    set b [$dbinst getBBox]
    set fanout [llength [get_pins -of_objects $net -filter direction==input]]
    lappend chain [format "%-60s %-22s (%6.1f, %6.1f) out %7.1f ps fanout %3d" [get_full_name $drv] [get_property $inst ref_name] [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [get_property $drv arrival_max_rise] $fanout]
    set ins [get_pins -of_objects $inst -filter direction==input]
    if {[llength $ins] != 1} {
      # a clock gate: follow its clock pin
      set ins [get_pins -of_objects $inst -filter "direction==input && name==CLK"]
      if {[llength $ins] != 1} break
    }
    set pin $ins
    if {[llength $chain] > 40} break
  }
  foreach line [lreverse $chain] { puts "  $line" }
  puts [format "  at the register: %.1f ps" [get_property [get_pins $name] arrival_max_rise]]
}
