# Abstract and timing model of a routed partition, one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)/$level
set corner $::env(FLOW_CORNER)
set letters [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(FLOW_THREADS)

# Load this corner's views alone
foreach lib [concat $::env(FLOW_LIBS_$letters) $::env(FLOW_MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $build/6_final.odb

# Read the constraints, which then drive every input but the clock
set ::flow_abstract 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
