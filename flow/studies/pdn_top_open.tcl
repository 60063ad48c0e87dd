# Study grid: the top's grid (flow/pdn_top.tcl) with the placement blockages over the halo
# strips taken away again, the tap cells in the strips still removed, to tell whether the
# empty strips are what slows the top's detailed routing (run top-7 against top-6).
# Run with FLOW_PDN_crt_top=flow/studies/pdn_top_open.tcl and a study FLOW_BUILD.
set before [llength [[ord::get_db_block] getBlockages]]
source $::env(FLOW_DIR)/pdn_top.tcl
set blockages [[ord::get_db_block] getBlockages]
foreach blockage [lrange $blockages $before end] {
  odb::dbBlockage_destroy $blockage
}
puts "study grid: [expr {[llength $blockages] - $before}] placement blockages taken away"
