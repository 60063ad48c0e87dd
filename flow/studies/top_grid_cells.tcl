# Grid study of the placed top: cell and partition power on the top's grid
# The solver's static drop on VDD and VSS of a placed top, with each cell's power from the
# timer at one switching activity for every net and each partition's power at its supply
# terminals. STUDY_GRID, where given, replaces the database's grid with a candidate grid on
# the same placement. Sign-off's drop check, on the workload's activity, stays the judge.
# Wire and via resistances are those of flow/studies/top_grid_drop.tcl.
# Run with: make -f flow/flow.mk FLOW_BUILD=STUDY FLOW_TOP_ONLY=1 flow-crt_top-run \
#   FLOW_SCRIPT=flow/studies/top_grid_cells.tcl STUDY_DB=3_3_place.odb STUDY_OUT=DIR \
#   [STUDY_GRID=GRID.tcl] STUDY_ACTIVITY=0.1 STUDY_WINDOW="x0 y0 x1 y1" \
#   STUDY_POWER="u_slice0 0.0918 u_slice1 0.0918 u_slice2 0.0918 u_slice3 0.0918 u_order 0.0329"
source $::env(FLOW_DIR)/setup.tcl
open_stage $build/$::env(STUDY_DB)

# Replace the grid
if {[info exists ::env(STUDY_GRID)] && $::env(STUDY_GRID) ne ""} {
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(STUDY_GRID)
  pdngen
}

# Time the placed design
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set_power_activity -global -activity $::env(STUDY_ACTIVITY)

foreach {layer ohms} {M1 1.2675 V1 17.2 M2 0.8322 V2 17.2 M3 0.6539 V3 17.2 M4 0.4874 V4 11.8
    M5 0.4632 V5 11.8 M6 0.3796 V6 8.2 M7 0.4010 V7 8.2 M8 0.3379 V8 6.3 M9 0.3558} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set powered 0
foreach {inst watts} $::env(STUDY_POWER) {
  set_pdnsim_inst_power -inst $inst -power $watts
  incr powered
}
if {$powered == 0} {
  error "grid study: no partition power in STUDY_POWER"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each net, then report its worst node and the worst node in the window
file mkdir $::env(STUDY_OUT)
lassign $::env(STUDY_WINDOW) wx0 wy0 wx1 wy1
foreach net {VDD VSS} {
  set file $::env(STUDY_OUT)/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $file
  set worst 0.0
  set worst_in 0.0
  set where {}
  set where_in {}
  set lines 0
  set fh [open $file]
  gets $fh
  while {[gets $fh line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "grid study: unparsed line in $file: $line"
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    incr lines
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
    if {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1 && $drop > $worst_in} {
      set worst_in $drop
      set where_in "$inst ($x, $y)"
    }
  }
  close $fh
  if {$lines == 0} {
    error "grid study: no nodes in $file"
  }
  puts [format "grid study: %s worst %.2f mV at %s, in the window %.2f mV at %s (%d nodes)" \
    $net [expr {1000 * $worst}] $where [expr {1000 * $worst_in}] $where_in $lines]
}
