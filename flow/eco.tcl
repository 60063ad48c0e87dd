# Timing repair on the routed database
source $::env(FLOW_DIR)/setup.tcl
set input $build/5_2_route.odb
if {[info exists ::env(FLOW_ECO_INPUT)]} {
  set input $::env(FLOW_ECO_INPUT)
}
set output $build/5_3_eco.odb
if {[info exists ::env(FLOW_ECO_OUTPUT)]} {
  set output $::env(FLOW_ECO_OUTPUT)
}
set stem [file rootname $output]
# Repairs that the stage runs, in this order. A level's hook (flow/levels/LEVEL.eco.tcl) may
# change the list, or hand the routed database on unchanged.
set eco_repairs {design setup hold}
# Nets whose wires the stage destroys before the router runs: 'changed' (nets whose pins changed
# or moved) or 'all' (every signal net, which the router then routes again on the global guides)
set eco_reroute changed
# Nets that lose their wires once the incremental global route is closed, so that the router
# connects them again on their guides: the nets of a violation that sign-off's routing check
# found and the router did not. A level's hook names them.
set eco_reroute_nets {}
# Regions of the routed level (x0 y0 x1 y1 in um) whose signal nets the stage routes again: every
# net with a global-route guide in a region, clock nets left out. With eco_reroute_region_global 1
# those nets get new guides from the incremental global route, which routes them without the
# global route stage's arguments; with 0 they keep their guides and lose only their wires.
set eco_reroute_regions {}
set eco_reroute_region_global 1
# Regions (x0 y0 x1 y1 in um) whose cells the stage spreads before routing: the standard cells
# that lie wholly in a region get eco_spread_padding sites of padding on each side and are
# legalized again with every other cell locked, so that some move out of the region into the
# free rows nearby (the fillers and decaps are gone by then). Their nets then count as changed.
set eco_spread_regions {}
set eco_spread_padding 1
set eco_drt_args [list -droute_end_iter 64]
# Setup margin of the setup repair in ps: the repair times the nets that it changes on placement
# estimates, and once they are routed and extracted the slack comes out below what it reached
set eco_setup_margin_ps 0
# More arguments of the setup repair, such as -skip_buffering or -sequence, from a level's hook
set eco_setup_args {}
# Arguments of the incremental global route's end, which routes the changed nets: a level's hook
# may add -allow_congestion, as the global route stage has, and leave the overflow to the router
set eco_grt_incremental_args {}
set hook $::env(FLOW_DIR)/levels/$level.eco.tcl
if {[file exists $hook]} {
  source $hook
}
set start [clock seconds]

# Extract a routed database in an OpenROAD session of its own. Extraction rewrites every wire
# and drops the router's patches, so it must never run on the database that is edited here.
proc extract_routes {odb spef} {
  puts "eco: extracting $odb"
  file delete $spef
  set commands "
    source $::env(FLOW_DIR)/setup.tcl
    read_db $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
    write_spef $spef
  "
  exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) /dev/stdin << $commands >@ stdout 2>@ stderr
}

# Time both corners on extracted parasitics
proc report_slack {spef label} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "eco: %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $label \
    $setup [total_negative_slack -max -corner slow] $hold [total_negative_slack -min -corner fast]]
  return [list $setup $hold]
}

# Pins of a net with their cells' masters and places, to find the nets that the repair touched
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}

# Timing before the repair
extract_routes $input ${stem}_before.spef
open_stage $input
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_PLACE_DONT_USE)
# Read the constraints again with the extracted parasitics loaded, so that the port budgets count
# from the register nearest this layout's mean clock arrival, as sign-off's do. Read before the
# parasitics, they counted from the arrivals without wires: on slice-16's final database the
# revoke outputs' budget counted from a register 36.2 ps later than sign-off's (srsp_credits[5]),
# and revoke[28] read +25.3 ps in the flow and -11.0 ps at sign-off, on the same parasitics.
# The parasitics are read again after the constraints (report_slack).
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_before.spef
}
read_sdc $::env(FLOW_SDC)
set before [report_slack ${stem}_before.spef before]

# Remember the cells and nets as routed
set block [ord::get_db_block]
set masters [dict create]
set routed_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set routed_places [$inst getName] [$inst getLocation]
}
set routed [dict create]
foreach net [$block getNets] {
  dict set routed [$net getName] [pin_places $net]
}

# Free the rows, and reroute with the adjustments of the global route stage
remove_fillers
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$::env(FLOW_TOP_LAYER) 0.15
global_route -start_incremental

# The nets of the reroute regions, from their guides as the global route stage left them
set region_nets {}
if {[llength $eco_reroute_regions] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach region $eco_reroute_regions {
    if {[llength $region] != 4} {
      error "eco: reroute region '$region' is not x0 y0 x1 y1"
    }
    lassign $region x0 y0 x1 y1
    lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set hit 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$rect xMax] >= $x0 && [$rect xMin] <= $x1 && [$rect yMax] >= $y0 && [$rect yMin] <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend region_nets $net
    }
  }
  if {[llength $region_nets] == 0} {
    error "eco: no net has a guide in the reroute regions $eco_reroute_regions"
  }
  puts "eco: [llength $region_nets] nets in the reroute regions $eco_reroute_regions"
  # A pin taken off its net and put back marks the net for the incremental global route
  if {$eco_reroute_region_global} {
    set marked 0
    foreach net $region_nets {
      set iterms [$net getITerms]
      if {[llength $iterms] == 0} continue
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
      incr marked
    }
    puts "eco: $marked of them get new guides from the incremental global route"
  }
}

# Estimate only the nets that the repair changes, from their placement. Every other net keeps
# its extracted parasitics, which estimate_parasitics would replace.
est::set_parasitics_src placement

# Repair slew and capacitance, then setup, then hold. On the slice the first version of this
# stage stopped in repair_timing with RSZ-0074 (a net whose global route reached one pin of two,
# run slice-5). Such a net is left as routed: it and the cells on it are marked dont_touch and
# the repair goes on. With the net alone marked, the ordering partition's repair went on to
# resize a cell on it and stopped with ODB-0372 (a pin of a dont_touch net disconnected, run
# order-6).
# Any other error, or more than 50 such nets, stops the repair, and the routed database then
# goes on unchanged, which the log says.
proc repair_step {command} {
  set block [ord::get_db_block]
  for {set tries 0} {$tries < 50} {incr tries} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $log -> name]} {
      error $message
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: RSZ-0074 names net $name, which the database does not hold"
    }
    puts "eco: RSZ-0074 on net $name, left as routed with its [llength [$net getITerms]] cells"
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  error "eco: more than 50 nets stopped the repair"
}
set repair_commands [dict create \
  design {repair_design -slew_margin 10 -cap_margin 10} \
  setup {repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes 100 -repair_tns 100 -skip_buffer_removal {*}$eco_setup_args} \
  hold {repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -max_buffer_percent 20}]
# Setup repair runs without buffer removal, which stopped the slice's repair in the incremental
# router with GRT-0703 (a pin that no global-route segment reaches)
puts "eco: repairs $eco_repairs"
if {[catch {
  foreach repair $eco_repairs {
    if {![dict exists $repair_commands $repair]} {
      error "eco: unknown repair $repair"
    }
    repair_step [dict get $repair_commands $repair]
  }
} message]} {
  puts "eco: repair stopped: $message"
  puts "eco: no change, $input goes on as $output"
  file copy -force $input $output
  exit 0
}

# Count the new and resized cells
set added 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $resized resized, $removed removed"

# Cells of the spread regions, which are legalized again with padding, clock cells left out
set spread {}
if {[llength $eco_spread_regions] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach region $eco_spread_regions {
    if {[llength $region] != 4} {
      error "eco: spread region '$region' is not x0 y0 x1 y1"
    }
    lassign $region x0 y0 x1 y1
    lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    # The clock tree's cells stay where the tree stage put them
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} continue
    set rect [$inst getBBox]
    set hit 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMin] >= $x0 && [$rect xMax] <= $x1 && [$rect yMin] >= $y0 && [$rect yMax] <= $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend spread $inst
    }
  }
  if {[llength $spread] == 0} {
    error "eco: no cell lies in the spread regions $eco_spread_regions"
  }
  puts "eco: [llength $spread] cells in the spread regions $eco_spread_regions get $eco_spread_padding sites of padding"
  set names {}
  set in_spread [dict create]
  foreach inst $spread {
    lappend names [$inst getName]
    dict set in_spread [$inst getName] 1
  }
  set unspread {}
  foreach inst $kept {
    if {![dict exists $in_spread [$inst getName]]} {
      lappend unspread $inst
    }
  }
  set kept $unspread
}

# Legalize the new and resized cells around the others, which are locked in place
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left 0 -right 0
# The padding goes on the database's cells themselves: get_cells missed the 185 names with
# escaped brackets in the first study of this step (STA-0349)
foreach inst $spread {
  dpl::set_padding_inst $inst $eco_spread_padding $eco_spread_padding
}
detailed_placement
if {[llength $spread] > 0} {
  set moved 0
  foreach inst $spread name $names {
    if {![dict exists $routed_places $name] || [dict get $routed_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved of the [llength $spread] cells of the spread regions moved"
  # The moved cells land under other nets' wires, so every signal net with a guide where they
  # landed is routed again too, on new guides. Without this, the slice's router started at
  # 28,967 violations and held 11,811 in its fourth round, most of them shorts (the first
  # start of this stage in the slice-12 record).
  if {$moved > 0} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $spread name $names {
      if {[dict exists $routed_places $name] && [dict get $routed_places $name] eq [$inst getLocation]} continue
      set rect [$inst getBBox]
      set x0 [expr {min($x0, [$rect xMin])}]
      set y0 [expr {min($y0, [$rect yMin])}]
      set x1 [expr {max($x1, [$rect xMax])}]
      set y1 [expr {max($y1, [$rect yMax])}]
    }
    set in_region [dict create]
    foreach net $region_nets {
      dict set in_region [$net getName] 1
    }
    set landed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[dict exists $in_region [$net getName]]} continue
      set hit 0
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        if {[$rect xMax] >= $x0 && [$rect xMin] <= $x1 && [$rect yMax] >= $y0 && [$rect yMin] <= $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} continue
      set iterms [$net getITerms]
      if {[llength $iterms] > 0} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend region_nets $net
      incr landed
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco: the moved cells lie in (%.2f %.2f) to (%.2f %.2f) um; %d more nets with guides there get new guides and wires" \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $landed]
  }
  foreach inst $spread {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved, so that the router connects it
# again. The repair drops most of them itself, but OpenROAD does not promise it.
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [pin_places $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed nets changed, $destroyed of them still had wires"
global_route -end_incremental -congestion_report_file ${stem}_congestion.rpt {*}$eco_grt_incremental_args

# With eco_reroute 'all', every other signal net loses its wires too, once the incremental global
# route is closed: destroyed before, they made that route work on every net of the slice, on one
# thread, for over 17 minutes without an end.
if {$eco_reroute eq "all"} {
  set others 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr others
    }
  }
  puts "eco: wires destroyed on $others more nets, which the router routes again on their guides"
}

set region_destroyed 0
foreach net $region_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr region_destroyed
  }
}
if {[llength $region_nets] > 0} {
  puts "eco: $region_destroyed nets of the reroute regions lose their wires, and the router connects them again"
}

foreach name $eco_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name, named for rerouting, is not in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: net $name, named for rerouting, has no wires"
  }
  odb::dbWire_destroy $wire
  puts "eco: net $name loses its wires, and the router connects it again"
}

# Route the changes. The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch (study E3 of the top-8 record). The net on that pin then loses
# its wires too and the router runs again, at most ten times; any other error stops the stage.
for {set tries 0} {1} {incr tries} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc ${stem}_drc.rpt {*}$eco_drt_args -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$tries >= 10 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error $message
  }
  # The database keeps the escapes of a name's brackets (study of the top's hold repair in the
  # top-10 record), so the name is looked up as the router prints it, then without escapes
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: DRT-1231 names pin $pin, whose cell the database does not hold"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  puts "eco: DRT-1231 on pin $pin, net [$net getName] loses its wires and the router runs again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations left"
check_antennas -report_file ${stem}_antenna.rpt

# Fill the rows again with every threshold flavour's fillers
set fillers {}
foreach vt {R L SL} {
  foreach cell $::env(FLOW_FILL_CELLS) {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $output

# Timing after the repair
extract_routes $output ${stem}.spef
set after [report_slack ${stem}.spef after]
puts [format "eco: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells added, %d resized, %d routing violations, %d s" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] $added $resized $violations \
  [expr {[clock seconds] - $start}]]
