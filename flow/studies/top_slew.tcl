# Slew misses of a routed top on one extraction read for both of the flow's corners, with the
# kit's limits: the count of pins over their limit and the violators, as a quick reading between
# a stage and sign-off, whose own extraction and corners decide.
# Run with: make -f flow/flow.mk flow-crt_top-run FLOW_SCRIPT=flow/studies/top_slew.tcl \
#   STUDY_ODB=DATABASE STUDY_SPEF=SPEF
source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STUDY_SPEF)
}
puts "slew: [sta::max_slew_violation_count] pins over their limit, worst corner"
report_check_types -max_slew -violators
