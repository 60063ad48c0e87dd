# Clock tree hook of the slice, read by the clock tree stage. It builds the stage's usual tree
# and first thins out the control pins' patch of the south edge.
#
# Slice-11's detailed route left 341 of its 342 violations in one patch of 18 by 8 um there,
# where the tree stage's hold repair had filled the rows to 92% (582 of the slice's hold
# buffers, most of them on the paths from the crossbar and permit inputs to their input
# registers) and the resistance-aware global route climbed two to three times as many nets to
# M4 to M6 as slice-7's route of the same cells (slice-12 record). The placed cells there fill
# 55% to 70% of the rows before the tree. Padding each of them by one site a side before the
# tree keeps the padding through the stage's legalizations, so that its hold buffers land
# around the patch rather than in its gaps. The padding lives in the placer of this stage only.
#
# The hook also frees the kit's RVT hold buffers (HB1xp67 to HB4xp67) for the hold repair after
# the tree, which otherwise strings the smallest buffer, BUFx2: slice-10's 7,633 hold buffers
# take 10.00% of its cell area, at the limit. At the top the same change took the tree stage's
# hold buffers from 10,186 to 8,211, 7,812 of them HB4xp67, and the router's second round from
# 14,990 to 4,978 violations (study C of the top-8 record).
set ::cts_spread_regions {{8 0 36 12}}
set ::cts_spread_padding 1

# Leaf split after the tree (flow/levels/clock_leaves.tcl). The tree builder builds H-trees over
# the entry clocks without clustering their sinks; on slice-14's tree stage their leaves spanned
# up to 118 um of half-perimeter with 9 to 11 registers, and sign-off's clock slew check read
# 84.2 ps at TT on g_entry[13].resv_q's clock pin (59.0 ps on the tree stage's estimates).
set ::cts_split_um 50.0
set ::cts_split_group_um 25.0
source $::env(FLOW_DIR)/levels/clock_leaves.tcl

# Slew and capacitance repair after the tree with half the kit's limits as the margin, on
# placement estimates, as at the top (flow/levels/crt_top.cts.tcl). The slice's ECO stage repairs
# setup and hold only (flow/levels/crt_slice.eco.tcl), and run slice-18 signed off with 101 slew
# misses at SS over 0.32 ns, 58 of them on nets driven by SDFHx1 flip-flops. On slice-18's
# tree-stage database, 89 of the 101 pins read over 160 ps on placement estimates, and this repair
# run there as a study (slice-18 record) inserted 602 buffers on 310 nets, resized 393 cells, left
# none of the 101 pins over 160 ps, and took setup on the estimates from -44.4 to -50.5 ps ahead of
# the stage's own setup repair. It runs before the hold buffers are freed, so that it buffers with
# the kit's ordinary buffers.
set ::cts_slew_margin 50
proc cts_repair_design {} {
  estimate_parasitics -placement
  repair_design -slew_margin $::cts_slew_margin -cap_margin $::cts_slew_margin
  detailed_placement
}

# Standard cells, clock gates and taps aside, that lie wholly in a region
proc cts_spread_cells {regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach region $regions {
    if {[llength $region] != 4} {
      error "cts: spread region '$region' is not x0 y0 x1 y1"
    }
    lassign $region x0 y0 x1 y1
    lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[string match TAPCELL* [$master getName]] || [string match ICG* [$master getName]]} continue
    set rect [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMin] >= $x0 && [$rect xMax] <= $x1 && [$rect yMin] >= $y0 && [$rect yMax] <= $y1} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "cts: no cell lies in the spread regions $regions"
  }
  return $cells
}

# Called by the clock tree stage with the tree builder's settings
proc level_clock_tree {cts_args} {
  set cells [cts_spread_cells $::cts_spread_regions]
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    # On the database's cells themselves: get_cells misses names with escaped brackets
    dpl::set_padding_inst $inst $::cts_spread_padding $::cts_spread_padding
  }
  puts [format "cts: %d cells (%.1f um2) in the spread regions %s get %d sites of padding a side" \
    [llength $cells] $area $::cts_spread_regions $::cts_spread_padding]
  clock_tree_synthesis {*}$cts_args
  repair_clock_nets
  cts_split_leaves $::cts_split_um $::cts_split_group_um
  detailed_placement
  cts_repair_design
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  if {[llength $cells] == 0} {
    error "cts: no HB*xp67_ASAP7_75t_R cell in the libraries"
  }
  unset_dont_use $cells
  puts "cts: [llength $cells] hold buffer cells freed for hold repair"
}
