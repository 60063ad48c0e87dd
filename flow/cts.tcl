# Clock tree and repair after it
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/3_3_place.odb
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_PLACE_DONT_USE)

# Swap the clock gates for faster SLVT ones. The RTL and synthesis place the kit's ICGx1 (RVT),
# which takes 40 to 80 ps at SS and sits twice on most clock paths.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set size [expr {[string match *u_root_gate* [$inst getName]] ? $::env(FLOW_CTS_ROOT_GATE) : $::env(FLOW_CTS_GATE)}]
  $inst swapMaster [[ord::get_db] findMaster $size]
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Build the tree from SLVT buffers. Clock gates are sinks of the branch above them, and each
# register file hangs behind its own gate, so it is clocked a gate ahead of the flops.
set cts_args [list -root_buf $::env(FLOW_CTS_ROOT_BUF) -buf_list $::env(FLOW_CTS_BUFS) \
  -sink_clustering_enable -balance_levels -apply_ndr none]
# A level may build its tree itself: its hook (flow/levels/LEVEL.cts.tcl) defines level_clock_tree
set hook $::env(FLOW_DIR)/levels/$level.cts.tcl
if {[file exists $hook]} {
  source $hook
  level_clock_tree $cts_args
} else {
  clock_tree_synthesis {*}$cts_args
  repair_clock_nets
  detailed_placement
}

# Read the constraints again with the tree built, so that the port budgets count from it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup, then hold with a margin for flat timing
repair_timing -setup -setup_margin 0 -max_passes 200 -repair_tns $::env(FLOW_REPAIR_TNS_PCT)
# Stop hold repair at its buffer cap, which the top's first tree reached (RSZ-0060), and go on
if {[catch {repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement

# Mirroring, the reports and 4_cts.odb follow in a session of their own (flow/mirror.tcl)
write_db $build/4_cts_unmirrored.odb
