# Detailed routing study on a copy of a level's global route: a few rounds of the router, with
# its violations written after every round, to find where they stay. Writes nothing to the flow.
# Run with: make flow-LEVEL-run FLOW_SCRIPT=flow/studies/top_route_drc.tcl STUDY_TAG=name
#   STUDY_ODB (default build/studies/LEVEL/TAG_grt.odb), STUDY_ROUNDS (default 4)
source $::env(FLOW_DIR)/setup.tcl
set out $::env(FLOW_BUILD)/studies/$level
file mkdir $out
set tag $::env(STUDY_TAG)
set odb [expr {[info exists ::env(STUDY_ODB)] ? $::env(STUDY_ODB) : "$out/${tag}_grt.odb"}]
set rounds [expr {[info exists ::env(STUDY_ROUNDS)] ? $::env(STUDY_ROUNDS) : 4}]
read_corners
read_db $odb
detailed_route -output_drc $out/${tag}_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $rounds -verbose 1
write_db $out/${tag}_route.odb
