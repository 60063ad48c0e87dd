# Clock tree study, sourced by flow/studies/top_clock.tcl when STUDY_BRANCHES is set: pad the
# early branches of each register group of the top after the tree and before the taps are
# balanced. Studies gates3 (STUDY_BRANCHES=gates) and leaves1 (STUDY_BRANCHES=leaves) in
# doc/flow.rst. Not part of the flow.

# Flip-flop clock pins behind a clock gate, through the buffers of its tree; the pins behind a
# further gate count for that gate
proc trunk_gate_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend nets [trunk_cell_output $inst]
      } elseif {![regexp {^ICG} $master]} {
        lappend pins "[$inst getName]/[[$sink getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Put count pad buffers ahead of an input pin, at its cell's place
proc trunk_pad_pin {iterm count name} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set n [incr ::trunk_pad_count($name)]
    set from [$iterm getNet]
    set net [odb::dbNet_create $block clk_pad_${name}_$n]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    trunk_buffer clk_pad_buf_${name}_$n $::trunk_pad $from $net [trunk_um $x] [trunk_um $y]
  }
}

# Balance the leaves of each register group's trees against each other (STUDY_BRANCHES=leaves),
# or the gates and the leaves of the tap's own tree (STUDY_BRANCHES=gates). The tree builder
# balances each gate's own tree, but not the gated trees against each other nor against the
# group's ungated flip-flops, and in the ingress trees a last-level buffer drove 16 leaf
# buffers spread over 50 um (in run top-6 the worst hold path after the tree ran between
# ingress flip-flops clocked at 504 and 729 ps at the fast corner, 191 ps of it on one leaf's
# wire, and hold repair ran out of buffers on such paths). A leaf is a buffer or clock gate of
# the group's trees with flip-flops on its output. Each leaf whose flip-flops arrive earlier
# on average than the group's latest leaf gets pad buffers ahead of its clock input, in rounds
# as at the taps. The taps are balanced after this.
proc trunk_balance_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  set groups [dict create]
  set tap_nets {}
  for {set k 0} {[$block findNet clk_regs_$k] ne "NULL"} {incr k} {
    lappend tap_nets [$block findNet clk_regs_$k]
  }
  foreach tap_net $tap_nets {
    set nets [list $tap_net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      set flops {}
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          lappend nets [trunk_cell_output $inst]
        } elseif {[regexp {^ICG} $master] && $::env(STUDY_BRANCHES) eq "gates"} {
          set pins [trunk_gate_pins $inst]
          if {[llength $pins]} {
            dict set branches [$inst getName] [list $sink $pins]
            dict lappend groups [$tap_net getName] [$inst getName]
          }
        } elseif {[regexp {^ICG} $master]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } else {
          lappend flops "[$inst getName]/[[$sink getMTerm] getName]"
        }
      }
      # The buffer or gate that drives flip-flops is a branch of its own, padded at its clock input
      set driver [$net getFirstOutput]
      if {[llength $flops] && $driver ne "NULL" && [regexp {^(BUF|INV|HB|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            dict set branches [$buffer getName] [list $iterm $flops]
            dict lappend groups [$tap_net getName] [$buffer getName]
          }
        }
      }
    }
  }
  set step 15.0
  set added [dict create]
  set last [dict create]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {name branch} $branches {
      set pins [lindex $branch 1]
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [trunk_arrival_ps $pin]}]
      }
      dict set arrivals $name [expr {$sum / [llength $pins]}]
    }
    set gains {}
    dict for {name count} $added {
      lappend gains [expr {([dict get $arrivals $name] - [dict get $last $name]) / $count}]
    }
    if {[llength $gains]} {
      set step [expr {max(4.0, min(40.0, [tcl::mathop::+ {*}$gains] / [llength $gains]))}]
    }
    set added [dict create]
    set report {}
    dict for {group names} $groups {
      set values {}
      foreach name $names {
        lappend values [dict get $arrivals $name]
      }
      set latest [tcl::mathfunc::max {*}$values]
      set earliest [tcl::mathfunc::min {*}$values]
      lappend report [format "%s: %d leaves from %.1f to %.1f ps" $group [llength $names] $earliest $latest]
      foreach name $names {
        set count [expr {int(floor(($latest - [dict get $arrivals $name]) / $step))}]
        if {$count < 1} continue
        dict set added $name $count
        regsub -all {[^A-Za-z0-9_]} $name _ tag
        trunk_pad_pin [lindex [dict get $branches $name] 0] $count branch_$tag
      }
    }
    set last $arrivals
    puts [format "clock trunk: leaves round %d, %.1f ps a pad buffer, flip-flops' mean arrival at SS: %s; %d leaves padded, %d pad buffers" \
      $round $step [join $report {; }] [dict size $added] [tcl::mathop::+ 0 {*}[dict values $added]]]
    if {[dict size $added] == 0} {
      return
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
}


rename trunk_register_taps trunk_register_taps_flow
proc trunk_register_taps {} {
  trunk_balance_branches
  trunk_register_taps_flow
}
