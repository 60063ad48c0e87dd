# Slice partition plan
source $::env(FLOW_DIR)/macros.tcl

# Fix the height for the partition row, and size the width for 53% after the scan swap. Taps
# and end caps take about 0.7% of the core on top.
set utilization 0.523
set die_height 103.68
set margin $::env(FLOW_CORE_MARGIN)
set core_width [expr {[area_after_scan] / $utilization / ($die_height - 2 * $margin)}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
puts [format "slice outline %.2f x %.2f um" $die_width $die_height]

# Columns of the data row
set sram_width 8.36
set sram_height 28.0
set channel 4.2
set column_pitch [expr {$sram_width + $channel + 0.24}]
set data_columns 8
set data_left [expr {$die_width - $::env(FLOW_CORE_MARGIN) - $data_columns * $column_pitch + $channel}]

proc column_left {bit} {
  global data_left column_pitch channel
  return [expr {$data_left - $channel + $bit * $column_pitch}]
}

proc place_level_macros {} {
  global die_width die_height sram_width sram_height channel column_pitch data_left data_columns

  # Data SRAMs in one row across the middle in word order, pins facing west into their channels.
  # Word 0 shares its SRAM with the read lines.
  set words [concat [find_macros fakeregfile_64x64 *u_data_line*] [find_macros fakeregfile_64x64 *g_data*]]
  if {[llength $words] != $data_columns} {
    error "expected $data_columns data SRAMs, found [llength $words]"
  }
  set row_bottom [expr {($die_height - $sram_height) / 2}]
  foreach name $words {
    if {![regexp {\[(\d+)\\?\]} $name -> word]} {
      set word 0
    }
    put_macro $name [expr {$data_left + $word * $column_pitch}] $row_bottom R0
  }

  # Payload above mask at the west end, mirrored so that their pins face the control logic
  set west [expr {$::env(FLOW_CORE_MARGIN) + 1.0}]
  set mask [find_macros fakeregfile_64x64 *mask*]
  set payload [find_macros fakeregfile_64x64 *payload*]
  if {[llength $mask] != 1 || [llength $payload] != 1} {
    error "expected one mask and one payload SRAM"
  }
  put_macro [lindex $mask 0] $west [expr {$die_height / 2 - $sram_height - 1.0}] MY
  put_macro [lindex $payload 0] $west [expr {$die_height / 2 + 1.0}] MY
}

proc place_level_pins {} {
  global die_width data_columns

  # Crossbar data and byte enables below their data column, fabric data above it
  for {set bit 0} {$bit < $data_columns} {incr bit} {
    set from [expr {[column_left $bit] + 0.5}]
    set to [expr {[column_left [expr {$bit + 1}]] - 0.5}]
    set low [expr {64 * $bit}]
    set data_bits {}
    set fabric_bits {}
    for {set k $low} {$k < $low + 64} {incr k} {
      lappend data_bits "xb_data\[$k\]"
      lappend fabric_bits "fab_dat_data\[$k\]"
    }
    for {set k [expr {8 * $bit}]} {$k < 8 * $bit + 8} {incr k} {
      lappend data_bits "xb_be\[$k\]"
      lappend fabric_bits "fab_dat_be\[$k\]"
    }
    pin_region bottom $from $to $data_bits
    pin_region top $from $to $fabric_bits
  }

  # Control, clock, credits, reports and permits on the south edge west of the data row
  set west_end [expr {[column_left 0] - 0.5}]
  pin_region bottom 1.0 $west_end {clk rst_n slice_id* ctrl_* scan_* xb_valid xb_resv xb_met xb_hdr* xb_port* xb_seq* wr_pointer* crd_* arr_* rdy_* revoke* prm_* busy err_*}

  # Remaining fabric channels on the north edge west of the data row
  pin_region top 1.0 $west_end {fab_req_* fab_dat_valid fab_dat_kind* fab_dat_tag* fab_dat_line* fab_dat_crd fab_snp_* fab_srsp_* fab_cmp_* fab_lnk_up}

  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.096 -corner_avoidance 1.0
}
