# Grid study of the top: taps and a candidate grid on a scan-swap database, then the solver's
# static drop on VDD and VSS with the partitions' power drawn at their supply terminals, as the
# solver places a macro instance's current, and the cells left without power. It compares
# grids on the partitions' share of the drop; sign-off's drop check stays the judge.
# The wire and via resistances are those that scripts/ir_spread.py reads from the kit
# (setRC.tcl, and the extraction rules for M8 and M9), set here by hand.
# Run with: make -f flow/flow.mk FLOW_BUILD=STUDY flow-crt_top-run \
#   FLOW_SCRIPT=flow/studies/top_grid_drop.tcl STUDY_GRID=GRID.tcl STUDY_OUT=DIR \
#   STUDY_POWER="u_slice0 0.0918 u_slice1 0.0918 u_slice2 0.0918 u_slice3 0.0918 u_order 0.0329"
# with STUDY's crt_top folder holding 2_2_scan_swap.odb (the partitions' powers in W are
# those of sign-off's power check on top-16). The top-17 record compares four grids this way.
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/2_2_scan_swap.odb
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(FLOW_MACRO_HALO_X) -halo_width_y $::env(FLOW_MACRO_HALO_Y)
source $::env(STUDY_GRID)
pdngen
foreach {layer ohms} {M1 1.2675 V1 17.2 M2 0.8322 V2 17.2 M3 0.6539 V3 17.2 M4 0.4874 V4 11.8
    M5 0.4632 V5 11.8 M6 0.3796 V6 8.2 M7 0.4010 V7 8.2 M8 0.3379 V8 6.3 M9 0.3558} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set powered 0
foreach {inst watts} $::env(STUDY_POWER) {
  set_pdnsim_inst_power -inst $inst -power $watts
  incr powered
}
if {$powered == 0} {
  error "grid study: no partition power in STUDY_POWER"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $::env(STUDY_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(STUDY_OUT)/$net.voltage.csv
}
