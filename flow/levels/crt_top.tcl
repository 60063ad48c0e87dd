# Top level plan
source $::env(FLOW_DIR)/macros.tcl

# Partition row along the north edge, with the crossbar band below it
set row {u_slice0 u_slice1 u_order u_slice2 u_slice3}
set edge 5.4
set north_gap 4.32
set channel 10.8
set band 116.64

# Size the die from the partitions' abstracts
proc block_size {inst} {
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set row_width [expr {-$channel}]
set row_height 0.0
foreach inst $row {
  lassign [block_size $inst] width height
  set row_width [expr {$row_width + $width + $channel}]
  set row_height [expr {max($row_height, $height)}]
}
set die_width [expr {ceil((2 * $edge + $row_width) / 0.054) * 0.054}]
set die_height [expr {ceil(($north_gap + $row_height + $band) / 4.32) * 4.32}]

proc place_level_macros {} {
  global row edge north_gap channel die_height column
  set x $edge
  foreach inst $row {
    lassign [block_size $inst] width height
    # Keep the partitions on a grid that all routing layers and rows share. Each moves west by up
    # to 0.43 um, which the channels absorb.
    put_macro $inst $x [expr {$die_height - $north_gap - $height}] R0 0.432 4.32
    set placed [[[ord::get_db_block] findInst $inst] getBBox]
    set x [expr {double([$placed xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set column($inst) [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $channel}]
  }
}

proc place_level_pins {} {
  global column die_height

  # Root ports on the south edge below their slice, fabric channels on the north edge above it
  for {set n 0} {$n < 4} {incr n} {
    lassign $column(u_slice$n) from to
    pin_region bottom [expr {$from + 1.0}] [expr {$to - 1.0}] "rp${n}_*"
    pin_region top [expr {$from + 1.0}] [expr {$to - 1.0}] "fab${n}_*"
  }

  # Clocks, resets, scan and APB on the west edge, level with the band
  pin_region left 2.0 [expr {$die_height - 2.0}] {clk rst_n pclk presetn scan_en scan_in* scan_out* apb_*}

  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 0.096 -corner_avoidance 2.0
}
