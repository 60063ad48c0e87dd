# The top ECO stage's slew step of commit 88103bc, out of the flow since commit 2a5a878: after
# the stage's slew repair, one buffer on each net that still has a standard cell's input over
# 288 ps on the stage's parasitics. It is kept here outside the build and CI. It runs as part of
# flow/levels/crt_top.eco.tcl at commit 88103bc, which holds these lines after its other
# settings; run the top's ECO stage from a checkout of that commit to use it. In run top-23's
# first ECO start it put 23 buffers on the band's nets and the router held 768 violations
# (record top-23); no delivered layout is built with it.
# Repeaters on the nets that the slew repair leaves over the limit. On top-21's route and the
# stage's extraction, the repair left place24349/A at 424.0 ps with its net unchanged: it judges
# a net it rebuffers on placement estimates, and the net between two placement-stage repeaters
# (place24350 to place24349, 127.9 um) read 6.65 kohm routed. Top-21's sign-off slew misses were
# mostly loads of such nets between placement repeaters (102 to 141 um, one or two loads each)
# and of net29327, a BUFx10 driving 62 loads within 47.1 um, 23 of them over 288 ps on sign-off's
# extraction (study in the top-22 record). After the repair, each net with a standard cell's
# input over eco_split_slew_ps (0.9 of the kit's 320 ps limit, the repair's own margin of 10%) on
# the stage's parasitics, at either corner, gets one buffer: at the midpoint between its driver
# and those inputs' centre, driving every load beyond the midpoint, when that centre lies more
# than eco_split_far_um from the driver; otherwise at that centre, driving those inputs.
# Partitions' pins are left out, since their views set their limits: with them, on top-21's
# route, the step buffered 1,045 nets, most of them band crossings into the partitions' pins, and
# the router started from 24,915 violations (study in the top-22 record, stopped there). On
# top-22's route before the repair, 119 standard-cell inputs on 59 nets read over 288 ps. The
# stage with this step on top-22's route (study in the top-22 record) buffered 32 nets after the
# repair and routed clean; on its extraction no standard-cell input read over 320 ps (top-22's
# own stage: 12 on 9 nets) and 6 on 2 nets over 288 ps (29 on 22), with setup -92.8 ps (-91.9
# ps), TNS -3.17 ns (-3.53 ns) and hold -32.8 ps (-32.6 ps).
set ::eco_split_slew_ps 288.0
set ::eco_split_far_um 40.0
set ::eco_split_buffer BUFx4_ASAP7_75t_L
rename repair_design eco_hook_repair_design
proc repair_design {args} {
  eco_hook_repair_design {*}$args
  eco_split_slew_nets
}
proc eco_split_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc eco_split_slew_nets {} {
  # Input pins over the threshold, by net
  set over [dict create]
  set pins 0
  foreach pin [get_pins -filter "direction==input" *] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::eco_split_slew_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco hook: pin [get_full_name $pin] over the slew threshold has no database pin"
    }
    # Partition and macro pins have their views' limits, not the kit's
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict lappend over [$net getName] $pin
  }
  if {$pins == 0} {
    error "eco hook: no input pins found to check slew on"
  }
  set block [ord::get_db_block]
  set added 0
  set report {}
  dict for {name over_pins} $over {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      lappend report "$name dont_touch, left"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [eco_split_centre $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [eco_split_centre $bterm]
      }
    }
    if {$driver eq ""} {
      error "eco hook: net $name with loads over the slew threshold has no driver"
    }
    lassign $driver dx dy
    set cx 0.0
    set cy 0.0
    foreach pin $over_pins {
      lassign [eco_split_centre [sta::sta_to_db_pin $pin]] x y
      set cx [expr {$cx + $x / [llength $over_pins]}]
      set cy [expr {$cy + $y / [llength $over_pins]}]
    }
    set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set sta_net [get_nets -of_objects [lindex $over_pins 0]]
    set all_loads [get_pins -of_objects $sta_net -filter "direction==input"]
    set loads {}
    if {$d > $::eco_split_far_um} {
      set bx [expr {($dx + $cx) / 2}]
      set by [expr {($dy + $cy) / 2}]
      foreach pin $all_loads {
        lassign [eco_split_centre [sta::sta_to_db_pin $pin]] x y
        if {abs($x - $dx) + abs($y - $dy) > $d / 2} {
          lappend loads $pin
        }
      }
    } else {
      set bx $cx
      set by $cy
      set loads $over_pins
    }
    incr added
    insert_buffer -buffer_cell $::eco_split_buffer -net $sta_net -load_pins $loads \
      -location [list $bx $by] -buffer_name eco_split_buf -net_name eco_split_net
    lappend report [format "%s: %d of %d loads over, %.1f um from the driver; buffer at (%.1f, %.1f) for %d loads" \
      $name [llength $over_pins] [llength $all_loads] $d $bx $by [llength $loads]]
  }
  puts "eco: $added buffers on nets with loads over $::eco_split_slew_ps ps of slew after the repair: [join $report {; }]"
}
