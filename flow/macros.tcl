# Macro and pin procedures of every level

# Return the instances of a master whose names match a pattern, in index order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  return [lsort -dictionary $found]
}

# Return the area in um2 of the cells and macros once every flop is a scan flop
proc area_after_scan {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF[HL]QN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
      set edge [expr {[string match DFFH* [$master getName]] ? "SDFH" : "SDFL"}]
      set master [[ord::get_db] findMaster ${edge}${drive}_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Place one macro by its lower-left corner in microns, rounded down to a grid. The default grid
# keeps the rows and puts the register files' 24 nm pins on the M4 and M5 tracks: off the M4
# tracks, some pins had no path in detailed routing (DRT-0255).
proc put_macro {name x y orientation {grid_x 0.048} {grid_y 2.16}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $name]
  set pitch_x [expr {round($grid_x * $dbu)}]
  set pitch_y [expr {round($grid_y * $dbu)}]
  set ix [expr {int(floor($x * $dbu / $pitch_x)) * $pitch_x}]
  set iy [expr {int(floor($y * $dbu / $pitch_y)) * $pitch_y}]
  $inst setOrient $orientation
  $inst setLocation $ix $iy
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %8.3f %8.3f %s" $name [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] $orientation]
}

# Keep the pins of a group within an interval of one edge
proc pin_region {edge from to patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "pin_region: nothing matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  return [llength $names]
}
