# Top power grid: cell rails and band straps below, M7 to M9 over the whole die

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and band straps, with M7, M8 and M9 above
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Keep the M5 straps at the partitions' pitch. The M1 and M2 rails are the grid's most resistive
# part, and a band row that ends at a partition's side is fed from one side only, so it must
# meet a strap within a few microns of its end.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal at the top (its signals stop at M7), so their straps stand at a
# quarter of the pitch that runs top-5 to top-16 had (21.6 um). Sign-off's drop check draws each
# partition's current where the partition's M6 supply pins cross its centre line, and the
# current ran along those pins to the nearest M7 strap and on to sparse M8 and M9 straps: 7.05%
# on VDD at u_slice3's centre in run top-16 against 2%. A grid study on top-16's floorplan with
# the solver and the partitions' sign-off power (cells left out, top-17 record) gave 47.9 mV for
# the old grid, 19.2 mV with M8 and M9 at 10.8 um and the partitions' M7 at 5.4 um, 15.5 mV with
# M8 and M9 at 5.4 um, and 5.4 mV with the partitions' M7 at 2.7 um as well.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts apart, because the default arrays break the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pins join M7 straps that cross them, at a quarter of the core grid's M7
# pitch (the top's signals hardly cross the partitions, which lie along the north edge with
# their pins on their south edges)
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 2.7 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# Keep cells out of the grid's halo below and above each partition. The core grid has no strap
# within the halo, so a row there reaches its straps only past the partition's ends: in run top-5
# the cells in the row below the slices' south edges, fed over 130 um of M1 and M2 rail, read up
# to 11.2% of drop on VDD at sign-off. A placement blockage covers the halo, rounded up to whole
# rows, over each partition's width. (A blockage over the side halos too failed the placement
# check on the end caps of the rows cut at the partitions' sides, run top-7's first start.)
# The tap cells in the strips go for placement, whose check fails on a cell inside a blockage
# (DPL-0033, top-8 record), and the block keeps their places in the property flow_strip_taps:
# the top's detailed routing hook puts them back and fills the strips' rows, once the logic is
# placed and repaired. Left out, the fill cells in those rows between two partitions lay up to
# 139.8 um from a tap and their n-wells reached none (top-8's first build).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keep_out [expr {round(1.08 * $dbu)}]
set strips {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {y0 y1} [list [expr {[$box yMin] - $keep_out}] [$box yMin] [$box yMax] [expr {[$box yMax] + $keep_out}]] {
    odb::dbBlockage_create [ord::get_db_block] [$box xMin] $y0 [$box xMax] $y1
    lappend strips [list [$box xMin] $y0 [$box xMax] $y1]
  }
  puts "grid: placement blockage 1.08 um below and above [$inst getName]"
}
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
odb::dbStringProperty_create [ord::get_db_block] flow_strip_taps $taps
puts "grid: [llength $taps] tap cells removed from the blockages, kept in flow_strip_taps"
