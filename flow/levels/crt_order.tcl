# Ordering partition plan
source $::env(FLOW_DIR)/macros.tcl

# Fix the width for the queue row, and size the height for 54% after the scan swap. Taps and
# end caps take about 1.3% of the core on top.
set utilization 0.527
set die_width 60.48
set margin $::env(FLOW_CORE_MARGIN)
set core_height [expr {[area_after_scan] / $utilization / ($die_width - 2 * $margin)}]
set die_height [expr {ceil(($core_height + 2 * $margin) / 0.27) * 0.27}]
puts [format "ordering outline %.2f x %.2f um" $die_width $die_height]

# Queue columns
set sram_width 8.36
set sram_height 33.6
set channel 4.2
set column_pitch [expr {$sram_width + $channel + 0.24}]
set ports 4

proc place_level_macros {} {
  global die_width die_height sram_height channel column_pitch ports

  # One queue a root port in a row along the north edge, pins facing west into their channels,
  # so that the logic between the row and the south edge faces the slice interfaces
  set queues [find_macros fakeregfile_128x64 *g_port*]
  if {[llength $queues] != $ports} {
    error "expected $ports queue SRAMs, found [llength $queues]"
  }
  set row_width [expr {$ports * $column_pitch}]
  set left [expr {($die_width - $row_width) / 2 + $channel}]
  set bottom [expr {$die_height - $::env(FLOW_CORE_MARGIN) - $sram_height - 1.0}]
  foreach name $queues {
    regexp {\[(\d+)\\?\]} $name -> port
    put_macro $name [expr {$left + $port * $column_pitch}] $bottom R0
  }
}

proc place_level_pins {} {
  global die_width

  # Reports of slices 0 and 1 enter west of the middle, those of slices 2 and 3 east of it
  set fields {arr_valid 1 arr_port 2 arr_seq 7 arr_entry 6 arr_merged 1 arr_ready 1 rdy_valid 1 rdy_entry 6 revoke 40}
  set west {}
  set east {}
  foreach {field width} $fields {
    for {set bit 0} {$bit < 4 * $width} {incr bit} {
      if {$bit < 2 * $width} {
        lappend west "$field\[$bit\]"
      } else {
        lappend east "$field\[$bit\]"
      }
    }
  }
  set middle [expr {$die_width / 2}]
  pin_region bottom 1.0 [expr {$middle - 8.0}] $west
  pin_region bottom [expr {$middle + 8.0}] [expr {$die_width - 1.0}] $east

  # Permits, pointers, clock and control in the middle
  pin_region bottom [expr {$middle - 8.0}] [expr {$middle + 8.0}] {clk rst_n ctrl_* scan_* prm_* wr_pointer* busy}

  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.096 -corner_avoidance 1.0
}
