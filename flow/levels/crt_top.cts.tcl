# Clock tree hook of the top, read by the clock tree stage. It builds the clock trunk of the
# plan's clock structure: the clock port drives a chain of repeaters along the partitions'
# south edges, with one tap for each partition's clock pin and one for each group of the top's
# own registers and clock gates. The tree builder then builds only the register trees, behind
# their taps, and the taps are padded with delay buffers so that every partition's registers
# and the top's registers come out at the same arrival at the slow corner.
#
# The partitions' internal insertion comes from their slow timing views (the mean of the
# min_clock_tree_path and max_clock_tree_path rise values on the clock pin). Without the trunk,
# the tree builder balanced the top's registers to the partitions' insertion through the whole
# tree and clocked them about 1.1 ns after the port (run top-3).

# Repeaters every 80 um on the trunk and at each tap, SLVT like the partitions' trees, and the
# smallest SLVT buffer as the pad
set ::trunk_repeater BUFx16f_ASAP7_75t_SL
set ::trunk_pad BUFx2_ASAP7_75t_SL
set ::trunk_pitch_um 80.0
# Gap in x that splits the top's registers and gates into register groups, each with its own tap
set ::trunk_group_gap_um 40.0
# Early arrival that a padded leaf keeps, in ps at SS on placement estimates: the leaf pads
# bring a leaf to this much before its tap's mean, inside sign-off's port skew window (5% of
# the period, 55.6 ps). Padded to the mean (run top-11), the crossbar's grant registers, which
# launch into the slices' crossbar inputs, lost the 105 ps that the tree had given them and
# set the top's worst setup path (-110.1 ps, top-11 record).
set ::trunk_leaf_keep_ps 40.0
# Leaf split: a leaf clock net whose driver and sinks span more than trunk_split_um of
# half-perimeter is split into groups of at most trunk_split_group_um each, and every group but
# the one nearest the leaf buffer gets a buffer of its own, of the leaf buffer's kind, beside it
# and driven from the leaf buffer's input; a leaf buffer more than trunk_split_group_um from the
# group that stays on it moves to that group. The tree builder does not cluster the ingress read
# clocks' 173 sinks and builds H-trees whose leaves reach 84 to 131 um with 6 to 10 sinks
# (top-13's tree stage), some with the leaf buffer 60 um from its sinks. On those leaves the tree
# stage's own estimates at TT gave 88 to 98 ps at the registers' clock pins from a leaf buffer
# that switches in 12 ps, and sign-off's clock slew check failed at TT on one of them (97.4 ps,
# run top-13). On top-13's tree-stage database the split took 22 leaves apart with 46 buffers
# and brought the worst clock-pin slew at TT on estimates from 98.4 to 32.9 ps.
set ::trunk_split_um 50.0
set ::trunk_split_group_um 25.0
# Repeaters ahead of far clock cells: the split places each new leaf buffer at its group's
# centre and drives it from the leaf buffer's input net, so that net reaches out to groups up to
# 118 um from its driver, and the tree builder's own H-trees over the gated clocks hang buffers
# and clock gates on long wires too. On top-16's tree-stage database, on placement estimates at
# SS, the split buffers' inputs switched in 26 to 466 ps (18 over 150 ps); a leaf buffer of
# g_ingress[2]'s write clock hung 103.5 ps of wire behind its driver (344 ps of slew); and the
# write-side registers of that clock arrived up to 964.6 ps against the core clock's mean of
# 801.2 ps, and set sign-off's port skew (77.7 ps against 55.6 ps at SS, run top-16). Each buffer of the tree
# builder's, the split's or the upper-register step's, and each clock gate, more than
# trunk_repeat_um from its input net's driver gets a chain of repeaters, evenly spaced on the
# way and at most trunk_repeat_um apart, of its own kind (a gate: of its driver's kind). On
# top-16's placement (tree stage study, top-17 record) the stage added 237 repeaters ahead of
# 210 cells; the latest register came at 886.1 ps against a mean of 790.4 ps, the registers
# more than 55.6 ps from the mean went from 1,047 to 614 (flow/studies/top_clock_arrivals.tcl),
# the worst clock-pin slew at SS from 87.4 to 33.2 ps, and the hold repair after the tree from
# 8,548 (run top-16) to 8,194 buffers. Routed, repeaters 40 um apart cost more delay than the
# wire that they split: in run top-17's sign-off parasitics at SS, the three repeaters ahead of
# clkbuf_leaf_53 of g_ingress[2].u_ingress.g_buffer[0]'s write clock, 120 um from its driver
# clkbuf_2_2_0, took 42.2, 22.1 and 21.2 ps, where the kit's M5 values give about 24 ps of wire
# delay for 120 um, and that leaf's registers arrived 91.0 ps after the mean and failed port
# skew. Repeaters now go only into wires longer than 100 um: on top-16, which had none, the
# longest unrepeated clock wire of an upper-level register (111.8 um) read 61.0 ps at TT against
# sign-off's 60 ps.
set ::trunk_repeat_um 100.0
# A split or upper-register buffer that needs repeaters hangs one level higher in the tree: on
# the input net of the tree builder's buffer that drove it, with the repeaters counted from that
# net's driver, so that the repeaters take the place of that buffer's stage. Hung beside the leaf
# buffers, a lone register of a split leaf got the repeater's stage on top of the leaf's: in
# top-21, write_hdr_q[0] of both of g_ingress[3]'s buffers, each alone on a split leaf 126 to
# 128 um from its driver behind one repeater, came last at sign-off (82.7 ps after the port
# registers' mean at SS) and failed its port skew. On top-22's tree-stage database, on the
# stage's estimates at SS, they clocked 63.0 and 71.9 ps after the mean of the registers on port
# paths; with this rule (study on top-22's placement, top-22 record) seven split buffers moved
# up, 5 repeaters were left where 9 had been, the two registers came 12.4 and 12.5 ps after
# that mean and the latest register on a port path 49.4 ps after it.
# Registers on upper-level tree nets: the tree builder hangs some registers on a net that drives
# leaf buffers, beside them, and on top-16 one such register lay 46 um from its driver on 111.8
# um of wire and read 61.0 ps at TT (sign-off's clock slew limit is 60 ps). Registers on such a
# net that lie more than trunk_split_group_um from its driver get leaf buffers of their own, one
# for each group of at most trunk_split_group_um, with repeaters as above.

source $::env(FLOW_DIR)/levels/clock_leaves.tcl

# Called by the clock tree stage with the tree builder's settings
proc level_clock_tree {cts_args} {
  global trunk_gated_nets
  trunk_build
  detailed_placement
  clock_tree_synthesis {*}$cts_args -clk_nets [join $trunk_gated_nets " "]
  trunk_check_clones
  cts_split_leaves $::trunk_split_um $::trunk_split_group_um
  trunk_upper_registers $::trunk_split_group_um
  trunk_repeaters $::trunk_repeat_um
  detailed_placement
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  trunk_register_taps
  trunk_leaf_pads
  trunk_balance
  trunk_repair_design
  trunk_hold_cells
}

# Repair slew and capacitance after the tree with half the kit's limits as the margin, on
# placement estimates. The top has no repair after this stage (see its global route and ECO
# hooks), and run top-17 signed off with 551 slew misses at SS over 0.32 ns, on the band's long
# nets into the slices and between the crossbar and the ingress logic: net26625, 139 um from a
# BUFx3 to place26624, carried 49.6 fF of routed wire against 24.3 fF on placement estimates, and
# its load pin read 610.8 ps routed against 188.8 ps estimated. On the tree-stage database of
# top-17 only 2 pins outside the partitions read over 0.32 ns on estimates, but 533 of the 551
# routed misses read over 160 ps. Repair with this margin on that database (study in the top-18
# record) inserted 2,388 buffers on 1,567 nets and resized 1,161 cells, left 66 of the 551 pins
# over 160 ps, and took the worst setup on its estimates from -173.1 to -159.9 ps.
set ::trunk_slew_margin 50
proc trunk_repair_design {} {
  estimate_parasitics -placement
  repair_design -slew_margin $::trunk_slew_margin -cap_margin $::trunk_slew_margin
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}

# Centre of a cell, in um
proc trunk_centre {inst} {
  set box [$inst getBBox]
  return [list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Give the registers that hang far from their driver on an upper-level clock net (one that also
# drives clock buffers) leaf buffers of their own, of the kind of the net's buffer sinks
proc trunk_upper_registers {far_um} {
  set block [ord::get_db_block]
  set added 0
  set report {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set buffers {}
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master] && ![string match clkload* [$inst getName]]} {
        lappend buffers $master
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(ICG|INV|HB|CKINV)} $master] && ![[$inst getMaster] isBlock]} {
        lappend far [concat [trunk_centre $inst] [list $iterm]]
      }
    }
    if {$driver eq "" || [llength $buffers] == 0 || [llength $far] == 0} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [trunk_centre $driver] dx dy
    set far [lsearch -all -inline -not -exact [lmap p $far {expr {abs([lindex $p 0] - $dx) + abs([lindex $p 1] - $dy) > $far_um ? $p : ""}}] ""]
    if {[llength $far] == 0} continue
    set master [lindex [lsort $buffers] end]
    foreach group [cts_split_groups $far $far_um] {
      incr added
      set new_net [odb::dbNet_create $block clk_upper_${added}]
      $new_net setSigType CLOCK
      foreach place $group {
        set iterm [lindex $place 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      cts_buffer clk_upper_buf_${added} $master $net $new_net $cx $cy
      lappend report [format "%s: %d registers at (%.1f, %.1f) um, %.1f um from its driver" [$net getName] [llength $group] $cx $cy \
        [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    }
  }
  puts "clock trunk: $added leaf buffers for registers on upper-level nets: [join $report {; }]"
}

# Chain repeaters ahead of each buffer of the tree builder's, the split's or the upper-register
# step's, and each clock gate, that lies more than repeat_um from its input net's driver
proc trunk_repeaters {repeat_um} {
  set block [ord::get_db_block]
  set added 0
  set chains 0
  set report {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clk_(split|upper)_buf_|clkbuf_)} [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
    set in_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in_iterm $iterm
      }
    }
    set driver ""
    foreach iterm [[$in_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [trunk_centre $driver] dx dy
    lassign [trunk_centre $inst] bx by
    set d [expr {abs($bx - $dx) + abs($by - $dy)}]
    set count [expr {int(ceil($d / $repeat_um)) - 1}]
    if {$count < 1} continue
    # A split or upper-register buffer that needs repeaters takes its clock one level up, from
    # the input net of the tree builder's buffer that drives it, so that the repeaters stand in
    # for that buffer's stage and its registers keep their siblings' count of stages
    set up ""
    if {[regexp {^clk_(split|upper)_buf_} [$inst getName]] && [string match clkbuf_* [$driver getName]] \
      && [regexp {^BUF} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set up [$iterm getNet]
        }
      }
    }
    if {$up ne "" && $up ne "NULL"} {
      set up_driver ""
      foreach iterm [$up getITerms] {
        if {[$iterm isOutputSignal]} {
          set up_driver [$iterm getInst]
        }
      }
      if {$up_driver ne ""} {
        $in_iterm disconnect
        $in_iterm connect $up
        lappend report [format "%s up from %s to %s" [$inst getName] [$driver getName] [$up getName]]
        set driver $up_driver
        lassign [trunk_centre $driver] dx dy
        set d [expr {abs($bx - $dx) + abs($by - $dy)}]
        set count [expr {int(ceil($d / $repeat_um)) - 1}]
        if {$count < 1} continue
      }
    }
    # A gate gets repeaters of its driver's kind
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} {
      set master [[$driver getMaster] getName]
      if {![regexp {^BUF} $master]} continue
    }
    incr chains
    for {set i 1} {$i <= $count} {incr i} {
      incr added
      set f [expr {double($i) / ($count + 1)}]
      set from [$in_iterm getNet]
      set net [odb::dbNet_create $block clk_repeat_${added}]
      $net setSigType CLOCK
      $in_iterm disconnect
      $in_iterm connect $net
      cts_buffer clk_repeat_buf_${added} $master $from $net [expr {$dx + $f * ($bx - $dx)}] [expr {$dy + $f * ($by - $dy)}]
    }
    lappend report [format "%s %.1f um, %d" [$inst getName] $d $count]
  }
  puts "clock trunk: $added repeaters ahead of $chains far leaf buffers: [join $report {; }]"
}

# Free the kit's RVT hold buffers (HB1xp67 to HB4xp67) for the repair after the tree, which
# otherwise strings the smallest buffer: in the top study on the partitions' tree-stage views
# (the top-8 record), 10,186 BUFx2 hold buffers, most of them between the root-port inputs and
# the ingress registers, packed the 20 um square at x 240, y 0 from 38% to 70% of its area,
# and detailed routing did not converge there. The platform's *xp* pattern bars these cells
# with the kit's half-size cells.
proc trunk_hold_cells {} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  if {[llength $cells] == 0} {
    error "clock trunk: no HB*xp67_ASAP7_75t_R cell in the libraries"
  }
  unset_dont_use $cells
  puts "clock trunk: [llength $cells] hold buffer cells freed for hold repair"
}

# The tree builder clones the driver of a listed net whose sinks lie in groups far apart, moves
# one group to the clone's net, and leaves that net without a tree, since it is not in the list
# (run top-5: the register tap's clone drove 20 clock gates and 192 registers, 2,090 slew
# misses). A second clock_tree_synthesis in the same process stops on CTS-0065, and in a
# process of its own it skips the clone's net (CTS-0105), so the register taps are split by
# place ahead of the tree (trunk_build), and this check stops the stage if a clone is left.
proc trunk_check_clones {} {
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clone* [$inst getName]]} continue
    set net [trunk_cell_output $inst]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 1} {
      puts "clock trunk: [$net getName] from the cloned driver [$inst getName] drives $sinks clock pins without a tree"
      incr left
    }
  }
  if {$left} {
    error "clock trunk: $left cloned clock nets without a tree"
  }
}

proc trunk_um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc trunk_dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The trunk's net at a distance from the west edge: the one whose repeater stands west of it
proc trunk_net_at {x} {
  global trunk_nets trunk_west trunk_pitch_um
  set i [expr {int(floor(($x - $trunk_west) / $trunk_pitch_um))}]
  return [lindex $trunk_nets [expr {max(0, min([llength $trunk_nets] - 1, $i))}]]
}

# Internal insertion of a partition at the slow corner, from its timing view
proc trunk_internal_ps {master} {
  foreach lib $::env(FLOW_MACRO_LIBS_SS) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type *: *$type;\[^\}\]*cell_rise\[^\}\]*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value]} {
        error "clock trunk: no $type rise value in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "clock trunk: no slow timing view of $master"
}

# Slow-corner arrival at a pin, in ps
proc trunk_arrival_ps {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock trunk: no arrival at $pin"
  }
  return [expr {$value * 1.0}]
}

proc trunk_build {} {
  global trunk_repeater trunk_pitch_um trunk_tap trunk_register_pins trunk_gated_nets
  set block [ord::get_db_block]
  set clk_port [$block findBTerm clk]
  set clk [$clk_port getNet]
  set port_box [$clk_port getBBox]

  # Sort the clock's sinks into partition pins and the top's own registers and gates
  set partitions {}
  set registers {}
  foreach iterm [$clk getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partitions $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $partitions] == 0 || [llength $registers] == 0} {
    error "clock trunk: [llength $partitions] partition pins and [llength $registers] registers on clk"
  }

  # The trunk runs 3 um below the partitions' south edges, from the west edge to the last pin
  set south 1e9
  set east 0.0
  foreach iterm $partitions {
    set box [[$iterm getInst] getBBox]
    set south [expr {min($south, [trunk_um [$box yMin]])}]
    set east [expr {max($east, [trunk_um [[$iterm getBBox] xMin]])}]
  }
  set trunk_y [expr {$south - 3.0}]
  set west [expr {[trunk_um [$port_box xMax]] + 2.0}]

  # Repeaters: R0 near the port, then one every pitch eastward
  set count [expr {int(ceil(($east - $west) / $trunk_pitch_um))}]
  set in_net $clk
  set trunk_nets {}
  for {set i 0} {$i <= $count} {incr i} {
    set net [odb::dbNet_create $block clk_trunk_$i]
    $net setSigType CLOCK
    cts_buffer clk_trunk_buf_$i $trunk_repeater $in_net $net [expr {$west + $i * $trunk_pitch_um}] $trunk_y
    lappend trunk_nets $net
    set in_net $net
  }
  set ::trunk_nets $trunk_nets
  set ::trunk_west $west

  # One tap for each partition's clock pin, beside the pin
  set trunk_tap [dict create]
  foreach iterm $partitions {
    set inst [$iterm getInst]
    set name [$inst getName]
    set x [trunk_um [[$iterm getBBox] xMin]]
    set net [odb::dbNet_create $block clk_tap_$name]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    cts_buffer clk_tap_buf_$name $trunk_repeater [trunk_net_at $x] $net $x $trunk_y
    dict set trunk_tap $name [list clk_tap_buf_$name [trunk_internal_ps [[$inst getMaster] getName]] "$name/[[$iterm getMTerm] getName]"]
  }

  # Taps for the top's registers and clock gates, one for each group of them by place: a head
  # buffer on the trunk and the tap buffer behind it, at the group's centre in x. The groups
  # split the registers sorted by x where two lie more than trunk_group_gap_um apart, so that
  # the tree builder finds no group far from the rest and clones no tap (see trunk_check_clones).
  set places {}
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    lappend places [list [trunk_um [$box xMin]] [trunk_um [$box yMin]] $iterm]
  }
  set places [lsort -real -index 0 $places]
  set groups {}
  set group {}
  set last_x ""
  foreach place $places {
    set x [lindex $place 0]
    if {$last_x ne "" && $x - $last_x > $::trunk_group_gap_um} {
      lappend groups $group
      set group {}
    }
    lappend group $place
    set last_x $x
  }
  lappend groups $group
  set trunk_register_nets {}
  set ::trunk_head_nets {}
  set k 0
  foreach group $groups {
    set regs [odb::dbNet_create $block clk_regs_$k]
    $regs setSigType CLOCK
    set head [odb::dbNet_create $block clk_head_regs_$k]
    $head setSigType CLOCK
    set sx 0.0
    set sy 0.0
    foreach place $group {
      lassign $place x y iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm disconnect
      $iterm connect $regs
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    cts_buffer clk_head_buf_regs_$k $trunk_repeater [trunk_net_at $cx] $head $cx $trunk_y
    cts_buffer clk_tap_buf_regs_$k $trunk_repeater $head $regs $cx $trunk_y
    lappend trunk_register_nets $regs
    lappend ::trunk_head_nets [$head getName]
    puts [format "clock trunk: register group %d, %d pins from x %.1f to %.1f um, tap at (%.1f, %.1f) um" $k [llength $group] \
      [lindex $group 0 0] [lindex $group end 0] $cx $cy]
    incr k
  }

  # The register tree: the register tap's net and every net behind a clock gate below it
  # The APB clock's own small tree goes in the list too, from its port: with the list given,
  # the tree builder builds nothing else, and in run top-5 pclk drove its 39 registers and its
  # gate with no tree between (sign-off's clocks check)
  set trunk_gated_nets {}
  set nets [concat $trunk_register_nets [list [[$block findBTerm pclk] getNet]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend trunk_gated_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets $gated
        }
      }
    }
  }
  puts [format "clock trunk: %d repeaters at y %.2f um, %d partition taps, %d register and gate pins behind %d nets in %d register groups" \
    [expr {$count + 1}] $trunk_y [llength $partitions] [llength $registers] [llength $trunk_gated_nets] [llength $groups]]
}

# Output net of a clock cell: a gate's gated clock, or a buffer's or inverter's output
proc trunk_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# After the tree: one register tap for each cell on the head net, with the register clock
# pins below it
proc trunk_register_taps {} {
  global trunk_tap trunk_group_pins
  set block [ord::get_db_block]
  set trunk_group_pins [dict create]
  foreach head $::trunk_head_nets {
  foreach iterm [[$block findNet $head] getITerms] {
    if {![$iterm isInputSignal]} continue
    set tap [$iterm getInst]
    set pins {}
    set nets [list [trunk_cell_output $tap]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|BUF|INV|HB|CKINV)} $master]} {
          lappend nets [trunk_cell_output $inst]
        } else {
          lappend pins "[$inst getName]/[[$sink getMTerm] getName]"
        }
      }
    }
    set name regs_[$tap getName]
    dict set trunk_tap $name [list [$tap getName] 0.0 {}]
    dict set trunk_group_pins $name $pins
    puts "clock trunk: register tap [$tap getName] with [llength $pins] register pins"
  }
  }
}

# Pad the leaf clock buffers whose registers the tree clocks early. Inside the top's register
# tree the builder balanced the gated branches against the free ones coarsely: in run top-10
# the 192 free registers of the ingress and crossbar control (next_seq, older, port_reservation,
# the arbiters and credit counters) were clocked at 592 to 598 ps at SS, about 105 ps before
# the gated registers around them (mean 703 ps), and sign-off's port skew check failed on them
# (109.3 ps from the mean against 55.6 ps). Each leaf buffer that drives only registers and
# whose registers' mean arrival lies more than one and a half pad delays before its tap's mean
# gets pad buffers ahead of its input, as the taps do in trunk_balance, for at most five rounds.
proc trunk_leaf_pads {} {
  global trunk_group_pins trunk_pad
  set block [ord::get_db_block]
  set step 15.0
  set padded [dict create]
  set added [dict create]
  set last [dict create]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    # Leaf nets and their registers' mean arrival, for each register tap
    set leaves [dict create]
    dict for {name pins} $trunk_group_pins {
      set sum 0.0
      set arrivals [dict create]
      foreach pin $pins {
        set arrival [trunk_arrival_ps $pin]
        set sum [expr {$sum + $arrival}]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "clock trunk: no cell for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        dict lappend arrivals [[$iterm getNet] getName] $arrival
      }
      set mean [expr {$sum / max(1, [llength $pins])}]
      dict for {net values} $arrivals {
        dict set leaves $net [list $mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
      }
    }
    # Delay per pad buffer, from the leaves padded in the last round
    set gains {}
    dict for {net count} $added {
      lappend gains [expr {([lindex [dict get $leaves $net] 1] - [dict get $last $net]) / $count}]
    }
    if {[llength $gains]} {
      set step [expr {max(4.0, min(40.0, [tcl::mathop::+ {*}$gains] / [llength $gains]))}]
    }
    set added [dict create]
    set last [dict create]
    set report {}
    dict for {name leaf} $leaves {
      lassign $leaf mean arrival count_pins
      set net [$block findNet $name]
      set driver ""
      set registers_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          set registers_only 0
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set need [expr {$mean - $arrival - $::trunk_leaf_keep_ps}]
      if {$need < 1.5 * $step} continue
      set count [expr {int(round($need / $step))}]
      dict set added $name $count
      dict set last $name $arrival
      lappend report [format "%s %d pins %.1f ps before %.1f, %d pads%s" $name $count_pins [expr {$mean - $arrival}] $mean $count \
        [expr {$registers_only ? "" : " (with other clock sinks)"}]]
      set in_iterm ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set in_iterm $iterm
        }
      }
      lassign [$driver getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        dict incr padded $name
        set n [dict get $padded $name]
        set from [$in_iterm getNet]
        set pad_net [odb::dbNet_create $block clk_leafpad_${name}_$n]
        $pad_net setSigType CLOCK
        $in_iterm disconnect
        $in_iterm connect $pad_net
        cts_buffer clk_leafpad_buf_${name}_$n $trunk_pad $from $pad_net [trunk_um $x] [trunk_um $y]
      }
    }
    puts [format "clock trunk: leaf round %d, %.1f ps a pad buffer, %d leaves padded: %s" $round $step \
      [dict size $added] [join $report {; }]]
    if {[dict size $added] == 0} {
      puts "clock trunk: leaf pad buffers in all: [tcl::mathop::+ 0 {*}[dict values $padded]] on [dict size $padded] leaves"
      return
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
  puts "clock trunk: leaf pad buffers in all: [tcl::mathop::+ 0 {*}[dict values $padded]] on [dict size $padded] leaves, still apart after 5 rounds"
}

# Arrival of each tap's sinks at the slow corner: a partition's pin plus its internal insertion,
# and the mean over the top's register pins
proc trunk_arrivals {} {
  global trunk_tap trunk_group_pins
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {name tap} $trunk_tap {
    lassign $tap buffer internal pin
    if {[dict exists $trunk_group_pins $name]} {
      set pins [dict get $trunk_group_pins $name]
      set sum 0.0
      foreach reg $pins {
        set sum [expr {$sum + [trunk_arrival_ps $reg]}]
      }
      dict set arrivals $name [expr {$sum / max(1, [llength $pins])}]
    } else {
      dict set arrivals $name [expr {[trunk_arrival_ps $pin] + $internal}]
    }
  }
  return $arrivals
}

# Lag of each partition's flip-flops behind the top's flip-flops once routed, in ps at SS, that
# the balance adds to the tap's arrival on placement estimates. Balanced to equal estimates, the
# routed top-20 read these lags in the clock report (late arrivals at SS, each partition's
# flip-flops' mean against the top's flip-flops' mean of 697.5 ps): u_slice0 +0.8, u_slice1
# +14.5, u_slice2 +16.7, u_slice3 +33.3 and u_order -4.3 ps. They grow from west to east: read
# on top-20's tree-stage database with the stage's estimates and on its final database with
# its extraction (flow/studies/top_trunk_arrivals.tcl), each trunk stage took 42.9 ps routed
# against 39.3 ps estimated, u_slice3's clock pin came 10.9 ps later than estimated and
# u_slice0's 9.3 ps earlier, and the pad buffers' whole steps left u_slice3, the latest tap on
# estimates, 10.9 ps after u_slice0. With u_slice3 33.3 ps late at SS, 47.4 ps at TT and 57.0 ps
# at FF (the pads ahead of the western taps speed up more at the fast corners than the trunk
# does), its flip-flops set the clock report's latest arrival at TT and FF, and the skew read
# 117.5 ps at TT and 131.4 ps at FF.
set ::trunk_routed_lag_ps [dict create u_slice0 0.8 u_slice1 14.5 u_slice2 16.7 u_slice3 33.3 u_order -4.3]

# Pad each tap with delay buffers ahead of its tap buffer until its sinks meet the latest tap.
# A tap gets only as many pads as fit under the latest tap, so none overtakes it, and the
# spread ends below one pad. The first round assumes 18 ps a pad buffer; later rounds use the
# delay that the last round's pads gave.
proc trunk_balance {} {
  global trunk_tap trunk_pad
  set block [ord::get_db_block]
  # The first round counts more than a pad gives, so that no tap overtakes the latest: counted at
  # 15 ps where the pads gave 16.2 ps, top-21's western register tap took 33 pads for 495.8 ps and
  # came out 46 ps past u_slice3, and the next round padded every other tap up to it. At 18 ps on
  # top-21's placement the balance ended at u_slice3 and the top's registers came 64 ps earlier
  # on the stage's estimates (study in the top-21 record).
  set step 18.0
  set padded [dict create]
  set added [dict create]
  set last [dict create]
  for {set round 0} {$round < 10} {incr round} {
    set estimated [trunk_arrivals]
    # Balance on the arrivals that the routed layout is expected to give
    set arrivals [dict create]
    dict for {name arrival} $estimated {
      set lag [expr {[dict exists $::trunk_routed_lag_ps $name] ? [dict get $::trunk_routed_lag_ps $name] : 0.0}]
      dict set arrivals $name [expr {$arrival + $lag}]
    }
    # Delay per pad buffer, from the taps padded in the last round
    set gains {}
    dict for {name count} $added {
      lappend gains [expr {([dict get $arrivals $name] - [dict get $last $name]) / $count}]
    }
    if {[llength $gains]} {
      set step [expr {max(4.0, min(40.0, [tcl::mathop::+ {*}$gains] / [llength $gains]))}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set report {}
    set added [dict create]
    dict for {name arrival} $arrivals {
      lappend report [format "%s %.1f" $name $arrival]
      set need [expr {$latest - $arrival}]
      set count [expr {int(floor($need / $step))}]
      if {$count < 1} continue
      dict set added $name $count
      set buffer [$block findInst [lindex [dict get $trunk_tap $name] 0]]
      set in_iterm ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set in_iterm $iterm
        }
      }
      lassign [$buffer getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        dict incr padded $name
        set n [dict get $padded $name]
        set from [$in_iterm getNet]
        set net [odb::dbNet_create $block clk_pad_${name}_$n]
        $net setSigType CLOCK
        $in_iterm disconnect
        $in_iterm connect $net
        cts_buffer clk_pad_buf_${name}_$n $trunk_pad $from $net [trunk_um $x] [trunk_um $y]
      }
    }
    set last $arrivals
    puts [format "clock trunk: round %d, %.1f ps a pad buffer, sinks' arrival at SS with the routed lag in ps: %s; pads added: %s" \
      $round $step [join $report {, }] $added]
    if {[dict size $added] == 0} {
      puts "clock trunk: pad buffers in all: $padded"
      return
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
  puts "clock trunk: pad buffers in all: $padded, still apart after 10 rounds"
}
