# Detailed routing hook of the top: at most 24 rounds. In run top-6 the router was down to two
# violations by its 22nd round and held them through ten more rounds of about three minutes
# each; the run was stopped there. What is left goes on and is counted at sign-off.
set drt_args [list -droute_end_iter 24]

# Put the halo strips' tap cells back and fill the strips' rows. Their placement blockages kept
# every cell out, fill and decap cells too, and the grid stage had taken their taps away for
# placement's check: the rows there stood empty, and the fill cells in the same rows between two
# partitions lay up to 139.8 um from a tap, with n-wells that reached none (sign-off's tap and
# well checks, top-8's first build, top-8 record). The blockages have done their work once the
# logic is placed and repaired.
set block [ord::get_db_block]
set strips 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr strips
}
set property [odb::dbStringProperty_find $block flow_strip_taps]
if {$property eq "NULL"} {
  error "route: the grid stage's list of strip tap cells (flow_strip_taps) is missing"
}
set taps [$property getValue]
foreach tap $taps {
  lassign $tap name master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
set fillers {}
foreach vt {R L SL} {
  foreach cell $::env(FLOW_FILL_CELLS) {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
puts "route: $strips placement blockages removed, [llength $taps] tap cells put back, the strips' rows filled"
filler_placement $fillers
check_placement -verbose
global_connect
