# Study views of a partition from its clock tree or global route stage, for a top study while
# the partition still routes: its abstract and one corner's timing model, from estimated
# parasitics (STUDY_PARASITICS placement or global_routing, default global_routing).
# Writes into FLOW_BUILD's level folder, so run it only with a study FLOW_BUILD, never the
# flow's own. The partition's wires are not there yet, so the abstract obstructs every
# routing layer up to the partition's top layer over the whole outline, as the routed
# partition's abstract does with -bloat_occupied_layers (the macros' and the grid's shapes
# already occupy M1 to M6).
# Run with: make -f flow/flow.mk FLOW_BUILD=STUDY flow-LEVEL-run \
#   FLOW_SCRIPT=flow/studies/partition_views.tcl FLOW_CORNER=slow|fast STUDY_ODB=DB.odb
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)/$level
set corner $::env(FLOW_CORNER)
set letters [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(FLOW_THREADS)
file mkdir $build
foreach lib [concat $::env(FLOW_LIBS_$letters) $::env(FLOW_MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $::env(STUDY_ODB)
set ::flow_abstract 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set estimate [expr {[info exists ::env(STUDY_PARASITICS)] ? $::env(STUDY_PARASITICS) : "global_routing"}]
estimate_parasitics -$estimate
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
