# Placement timing report
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/3_3_place.odb
set report $build/3_place_timing.txt

# Summarize one mode at both corners
proc report_mode {mode sdc report} {
  read_sdc $sdc
  estimate_parasitics -placement
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set tns [total_negative_slack -max -corner slow]
  set handle [open $report a]
  puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    $mode $setup $tns $hold]
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > [file rootname $report]_$mode.setup.txt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > [file rootname $report]_$mode.hold.txt
}

file delete $report
report_mode func $::env(FLOW_SDC) $report
report_mode shift $::env(FLOW_SHIFT_SDC) $report

# Count threshold flavours
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set handle [open $report a]
puts $handle [format "slvt_pct %.1f lvt_pct %.1f cells %d" \
  [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] $total]
close $handle
puts [exec cat $report]
