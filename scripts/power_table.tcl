# Power of every instance of a placed or routed level, from OpenSTA's default activity on
# placement estimates of the wires, as a table for scripts/ir_spread.py where no sign-off
# power table exists for the database (one before detailed routing). It is no workload's
# power: the partitions' own power is given to ir_spread.py separately.
# Run with: make -f flow/flow.mk flow-LEVEL-run FLOW_SCRIPT=scripts/power_table.tcl \
#   POWER_ODB=DB.odb POWER_TABLE=OUT.tsv [POWER_CORNER=slow|fast]
source $::env(FLOW_DIR)/setup.tcl
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "slow"}]
read_corners
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement

# report_power writes its table to a file (its JSON does not escape the names' brackets); turn
# it into the table, every line of it read
set text $::env(POWER_TABLE).txt
report_power -corner $corner -instances [get_cells *] > $text
set out [open $::env(POWER_TABLE).tmp w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
set number 0
set in_table 0
foreach line [split [read [open $text]] "\n"] {
  incr number
  if {[string match -----* $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5 || ![string is double -strict [lindex $words 3]]} {
    error "power_table: $text:$number: unparsed line: $line"
  }
  lassign $words internal switching leakage power name
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "power_table: no instance $name in the database"
  }
  puts $out [join [list [string map {\\ {}} $name] [[$inst getMaster] getName] $internal $switching $leakage $power] "\t"]
  set total [expr {$total + $power}]
  incr count
}
if {$count == 0} {
  error "power_table: report_power listed no instance"
}
close $out
file rename -force $::env(POWER_TABLE).tmp $::env(POWER_TABLE)
puts [format "power_table: %d instances, %.3f mW at the %s corner, in %s" $count [expr {$total * 1000}] $corner $::env(POWER_TABLE)]
