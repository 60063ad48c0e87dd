# The nets of named load pins on a routed top with an extraction read for both of the flow's
# corners: each net's driver and its cell, its loads with their places and slews (the worse
# corner), and its pins' half-perimeter, for the slew misses that sign-off names.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_slew_nets.tcl \
#   STUDY_ODB=DATABASE STUDY_SPEF=SPEF STUDY_PINS='PIN ...'
source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(STUDY_SPEF) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seen {}
foreach p $::env(STUDY_PINS) {
  set pin [get_pins $p]
  set net [get_nets -of_objects $pin]
  set nname [get_full_name $net]
  if {[lsearch $seen $nname] >= 0} continue
  lappend seen $nname
  set drv [get_pins -of_objects $net -filter direction==output]
  if {[llength $drv] == 0} { set drvname [get_full_name [get_ports -of_objects $net]]; set cell port } else {
    set drvname [get_full_name $drv]
    set cell [get_property [get_cells -of_objects $drv] ref_name]
  }
  set loads [get_pins -of_objects $net -filter direction==input]
  set dbnet [sta::sta_to_db_net $net]
  set bbox [$dbnet getTermBBox]
  set hpwl [expr {([$bbox dx] + [$bbox dy]) / double($dbu)}]
  puts [format "study: net %s driver %s (%s) loads %d hpwl %.1f um slew %.3f" $nname $drvname $cell [llength $loads] $hpwl [get_property $pin slew_max]]
  # A pin without a database pin (a partition's, on some nets) is listed without its place
  foreach l $loads {
    set iterm [sta::sta_to_db_pin $l]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts [format "study:    load %s slew_max %.3f" [get_full_name $l] [get_property $l slew_max]]
      continue
    }
    set inst [$iterm getInst]
    set b [$inst getBBox]
    puts [format "study:    load %s (%s) at %.1f %.1f slew_max %.3f" [get_full_name $l] [[$inst getMaster] getName] [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [get_property $l slew_max]]
  }
  if {[llength $drv] > 0} {
    set iterm [sta::sta_to_db_pin $drv]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set b [[$iterm getInst] getBBox]
      puts [format "study:    driver at %.1f %.1f" [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}]]
    }
  }
}
