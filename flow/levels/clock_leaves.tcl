# Leaf split of a built clock tree, sourced by the levels' clock tree hooks.
#
# The tree builder clusters a gated clock's sinks only on nets with more sinks than the ingress
# read clocks of the top (173) or the slice's entry clocks, and builds H-trees over the smaller
# nets, whose leaves can span 100 um and more with 6 to 11 registers and lie far from their leaf
# buffer (top-13's and slice-14's tree stages). The wire then sets the slew at the registers'
# clock pins, whatever the leaf buffer.

proc cts_um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc cts_dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Create a buffer at a place, from one net to another
proc cts_buffer {name cell in_net out_net x_um y_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "cts: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [cts_dbu $x_um] [cts_dbu $y_um]
  $inst setPlacementStatus PLACED
  set in_pin ""
  set out_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set in_pin [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set out_pin [$mterm getName]
    }
  }
  [$inst findITerm $in_pin] connect $in_net
  [$inst findITerm $out_pin] connect $out_net
  return $inst
}

# Split a list of {x y iterm} places in two at the median of the longer side, until each part
# spans at most group_um of half-perimeter
proc cts_split_groups {places group_um} {
  set xs [lmap p $places {lindex $p 0}]
  set ys [lmap p $places {lindex $p 1}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $places] < 2 || $w + $h <= $group_um} {
    return [list $places]
  }
  set sorted [lsort -real -index [expr {$w >= $h ? 0 : 1}] $places]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cts_split_groups [lrange $sorted 0 [expr {$half - 1}]] $group_um] \
    [cts_split_groups [lrange $sorted $half end] $group_um]]
}

# Split and move the long leaves of a built tree: a leaf clock net whose driver and sinks span
# more than span_um of half-perimeter is cut into groups of at most group_um each, every group
# but the one nearest the leaf buffer gets a buffer of the leaf buffer's kind at its centre,
# driven from the leaf buffer's input, and a leaf buffer more than group_um from the group that
# stays on it moves to that group, with the tree builder's dummy loads
proc cts_split_leaves {span_um group_um} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  set report {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set places {}
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal]} continue
      set master [$inst getMaster]
      # The tree builder's dummy loads stay with the leaf buffer
      if {[string match clkload* [$inst getName]]} {
        lappend loads $inst
        continue
      }
      # Only the tree's last level: its sinks are registers and clock gates
      if {[$master isBlock] || [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set leaf 0
        break
      }
      set box [$inst getBBox]
      lappend places [list [cts_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [cts_um [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
    if {!$leaf || $driver eq "" || [llength $places] < 2} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set box [$driver getBBox]
    set dx [cts_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set dy [cts_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set xs [concat $dx [lmap p $places {lindex $p 0}]]
    set ys [concat $dy [lmap p $places {lindex $p 1}]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_um} continue
    set groups [cts_split_groups $places $group_um]
    # The group nearest the leaf buffer stays on it
    set best -1
    set best_d 1e12
    set centres {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      lappend centres [list $cx $cy]
      set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$d < $best_d} {
        set best $g
        set best_d $d
      }
    }
    set in_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      }
    }
    set master [[$driver getMaster] getName]
    for {set g 0} {$g < [llength $groups]} {incr g} {
      if {$g == $best} continue
      incr added
      set new_net [odb::dbNet_create $block clk_split_${added}]
      $new_net setSigType CLOCK
      foreach place [lindex $groups $g] {
        set iterm [lindex $place 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      lassign [lindex $centres $g] cx cy
      cts_buffer clk_split_buf_${added} $master $in_net $new_net $cx $cy
    }
    # A leaf buffer far from the group that stays on it moves to that group, with its dummy loads
    set moved ""
    if {$best_d > $group_um} {
      lassign [lindex $centres $best] cx cy
      $driver setLocation [cts_dbu $cx] [cts_dbu $cy]
      foreach load $loads {
        $load setLocation [cts_dbu $cx] [cts_dbu $cy]
      }
      set moved [format ", leaf buffer moved %.1f um" $best_d]
    }
    incr split
    lappend report [format "%s %d sinks over %.1f um in %d groups%s" [$net getName] [llength $places] $span [llength $groups] $moved]
  }
  puts "cts: $split leaves split, $added leaf buffers added: [join $report {; }]"
}

