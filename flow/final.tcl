# Final database, netlist, parasitics and timing report
source $::env(FLOW_DIR)/setup.tcl
read_corners
read_db $build/5_3_eco.odb
global_connect

# Write the database before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract with the kit's rules, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Report both modes at both corners
set ::clock_tree_built 1
set report $build/6_final_timing.txt
file delete $report
foreach mode {func shift} sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Read the parasitics after the constraints, whose loads would otherwise be timed wrongly, and
  # the constraints again with the parasitics loaded, so that the port budgets count from the
  # register nearest this layout's mean clock arrival, as sign-off's do (see the ECO stage)
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
  }
  set handle [open $report a]
  puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
    -fields {slew cap input_pins fanout} > $build/6_final_${mode}.setup.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build/6_final_${mode}.hold.txt
}
report_clock_skew -digits 1 >> $report
puts [exec cat $report]
