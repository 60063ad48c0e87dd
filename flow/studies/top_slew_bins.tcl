# Standard cells' input pins by slew (the worse of the slow and fast corners) on a routed top and
# an extraction: the pins and their nets over each of a few thresholds, partitions' pins left out.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_slew_bins.tcl \
#   STUDY_ODB=DATABASE STUDY_SPEF=SPEF
source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(STUDY_SPEF) }
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} { read_spef -corner $corner $::env(STUDY_SPEF) }
set bins {280 288 296 304 312 320}
set counts [dict create]
set nets [dict create]
foreach b $bins { dict set counts $b 0; dict set nets $b [dict create] }
foreach pin [get_pins -filter "direction==input" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach b $bins {
    if {$slew > $b} {
      dict incr counts $b
      set d [dict get $nets $b]
      dict set d [$net getName] 1
      dict set nets $b $d
    }
  }
}
foreach b $bins { puts [format "slew over %d ps: %d pins on %d nets" $b [dict get $counts $b] [dict size [dict get $nets $b]]] }
