# Flat timing across the hierarchy

# Session settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set action [setting FLAT_ACTION timing]
set results [setting FLAT_ROOT $root/build/signoff]
set out [file normalize [setting FLAT_OUT $root/build/flat_timing/$mode/$corner]]
set path_count [setting FLAT_PATHS 10]
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set tag "flat_timing $mode $corner"

proc say {text} {
  puts "$::tag: $text"
  flush stdout
}

proc stop {text} {
  say "error: $text"
  say FAIL
  exit 1
}

proc need {path what} {
  if {![file isfile $path]} {
    stop "missing $what $path"
  }
  return $path
}

# Run a command and fail on any message it prints, except the given ones, which are counted
proc quiet {allowed script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set counted {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        dict incr counted $pattern
        set known 1
        break
      }
    }
    if {!$known} {
      puts $line
      stop "unexpected message from '[string trim $script]'"
    }
  }
  dict for {pattern count} $counted {
    say "note: $count messages like '$pattern'"
  }
  if {$failed} {
    stop $message
  }
}

if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT, FF"
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {$action ni {timing clocks power}} {
  stop "action $action is none of timing, clocks, power"
}
file mkdir $out
sta::set_thread_count [setting FLAT_THREADS 1]
set start [clock seconds]

# Read the kit's cells and the register files of one corner
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $kit/lib/NLDM/fakeregfile_64x64.lib $kit/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  need $library "Liberty file"
}

# Read the sequential cells from a copy without the condition on the clock gates' falling arc.
# Held true by scan_en in shift mode, that condition disables the gate's rising arc in OpenSTA, which
# would leave every register behind a clock gate untimed.
file mkdir $out/liberty
set mended {}
foreach library $libraries {
  if {![string match *_SEQ_* $library]} {
    lappend mended $library
    continue
  }
  set handle [open $library]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    stop "found no clock gate arc to mend in $library"
  }
  set copy $out/liberty/[file tail $library]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend mended $copy
}
set libraries $mended

# The full adders carry arcs between their two outputs, which every reader drops.
quiet {{^Warning 1212: .*asap7sc7p5t_SIMPLE_.* timing group from output port\.$}} {
  foreach library $libraries {
    read_liberty $library
  }
}
say "read [llength $libraries] Liberty files ([expr {[clock seconds] - $start}] s)"

# Read the levels' netlists and link the top
set levels {crt_slice crt_order crt_top}
foreach level $levels {
  set netlist($level) [need [setting FLAT_NETLIST_$level $results/$level/layout/final.v] "netlist of $level"]
}
foreach level $levels {
  quiet {} {
    read_verilog $netlist($level)
  }
  say "read $netlist($level)"
}

# Taps, fill and decap have no timing view and stand as black boxes.
set physical {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL) not found\. Creating black box for \S+\.$}
quiet [list $physical] {
  link_design crt_top
}
say "linked crt_top: [sta::network_leaf_instance_count] cells, [sta::network_net_count] nets"

# Find the partition instances
set partitions {}
foreach level {crt_slice crt_order} {
  set found [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $found]} {
    stop "crt_top holds no instance of $level"
  }
  foreach instance [lsort [lmap cell $found {get_full_name $cell}]] {
    dict set partitions $instance $level
  }
}
say "partitions: [join [lmap {instance level} $partitions {string cat $instance " ($level)"}] {, }]"

# Parasitics of the top, then of each partition at its instance
set spef(crt_top) [need [setting FLAT_SPEF_crt_top $results/crt_top/parasitics/$corner.spef] "parasitics of crt_top"]
foreach level {crt_slice crt_order} {
  set spef($level) [need [setting FLAT_SPEF_$level $results/$level/parasitics/$corner.spef] "parasitics of $level"]
}
proc read_parasitics {} {
  global spef partitions
  quiet {} {
    read_spef $spef(crt_top)
  }
  dict for {instance level} $partitions {
    quiet {} {
      read_spef -path $instance $spef($level)
    }
  }
}
read_parasitics
say "read the parasitics of crt_top and [dict size $partitions] partition instances ([expr {[clock seconds] - $start}] s)"

# Read the top's constraints of the mode, with the clocks propagated through the built trees
set sdc [need [setting FLAT_SDC $root/flow/sdc/crt_top.$mode.sdc] "constraints"]
set ::clock_tree_built 1
cd $root
quiet {} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
say "read $sdc"

# Derate the register files by 10%, as the partitions' constraints do, because the kit gives them
# a typical view only
foreach memory {fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Read the parasitics again, because loads set after them are timed wrongly until then
read_parasitics

# Count the loaded nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
set unloaded 0
set listed 0
set examples {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count partial]} {
    continue
  }
  incr listed
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    puts $text
    stop "unparsed line in the annotation report: $line"
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    incr unannotated
    if {[llength $examples] < 10} {
      lappend examples $name
    }
  } else {
    incr unloaded
  }
}
say "parasitics: $unannotated loaded nets unannotated, $unloaded drivers without a load left out"
if {$unannotated > 0} {
  stop "$unannotated loaded nets have no parasitics, for example [join $examples {, }]"
}

proc ps {seconds} {
  if {abs($seconds) > 1e20} {
    return inf
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Setup and hold of the whole design, then of the paths across each partition boundary
if {$action eq "timing"} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  set handle [open $out/check_setup.txt w]
  puts $handle $text
  close $handle
  set findings [llength [regexp -all -inline -line {^Warning: .*$} $text]]
  say "check_setup: $findings kinds of finding, listed in check_setup.txt"

  set failures {}
  set summary [open $out/summary.tsv w]
  puts $summary "scope\tcheck\tworst_ps\ttotal_negative_ps\tviolating_endpoints"
  foreach delay {max min} check {setup hold} {
    set worst [ps [sta::worst_slack_cmd $delay]]
    set total [ps [sta::total_negative_slack_cmd $delay]]
    set count [sta::endpoint_violation_count $delay]
    puts $summary "crt_top\t$check\t$worst\t$total\t$count"
    say "$check: worst slack $worst ps, total negative $total ps, $count violating endpoints"
    if {$worst ne "inf" && $worst < 0} {
      lappend failures "$check slack $worst ps"
    }
    report_checks -path_delay $delay -group_path_count $path_count -digits 1 \
      -fields {slew cap input_pins fanout} > $out/$check.txt
  }

  # A path that ends inside a partition passes a load inside it of a net driven from outside, and
  # one that starts inside passes a load outside it of a net driven from inside. The slack of
  # those loads is therefore exactly the worst slack across each side of the boundary. Loads on
  # the clock network are left out, because every path launched behind them would count.
  set crossing {}
  dict for {instance level} $partitions {
    foreach side {inputs outputs} direction {input output} {
      set loads {}
      foreach boundary [get_pins -filter "direction == $direction" $instance/*] {
        set pins [$boundary connected_pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          if {![$pin is_load] || !([$pin is_leaf] || [$pin is_top_level_port])} continue
          if {[llength [get_property $pin clocks]]} continue
          set inside [string match "$instance/*" [get_full_name $pin]]
          if {$inside == ($side eq "inputs")} {
            lappend loads $pin
          }
        }
        $pins finish
      }
      dict set crossing $instance $side $loads
    }
  }

  foreach delay {max min} check {setup hold} {
    dict for {instance level} $partitions {
      foreach side {inputs outputs} {
        set worst inf
        set where ""
        foreach pin [dict get $crossing $instance $side] {
          set slack [get_property $pin slack_$delay]
          if {$slack ne "" && [string is double $slack] && abs($slack) < 1e9 && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
            set where [get_full_name $pin]
          }
        }
        if {$worst ne "inf"} {
          set worst [format %.1f $worst]
        }
        puts $summary "$instance $side\t$check\t$worst\t\t"
        say "$check across the $side of $instance: worst slack $worst ps at $where ([llength [dict get $crossing $instance $side]] loads)"
        if {$worst ne "inf" && $worst < 0} {
          lappend failures "$check slack $worst ps across the $side of $instance"
        }
      }
    }
  }

  # Report the worst crossing paths of each side, found in one search through every crossing load
  set everything {}
  dict for {instance sides} $crossing {
    dict for {side loads} $sides {
      lappend everything {*}$loads
    }
  }
  foreach delay {max min} check {setup hold} {
    set ends {}
    quiet {{^Warning 1010: No common period was found between clocks \S+ and \S+\.$}} {
      set ends [find_timing_paths -through $everything -path_delay $delay -group_path_count 5000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack]
    }
    set grouped {}
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      dict for {instance level} $partitions {
        set starts [string match "$instance/*" $from]
        set stops [string match "$instance/*" $to]
        if {$stops && !$starts} {
          dict lappend grouped "$instance inputs" $end
        }
        if {$starts && !$stops} {
          dict lappend grouped "$instance outputs" $end
        }
      }
    }
    sta::redirect_file_begin $out/boundary_$check.txt
    dict for {instance level} $partitions {
      foreach side {inputs outputs} {
        set listed {}
        if {[dict exists $grouped "$instance $side"]} {
          set listed [lrange [dict get $grouped "$instance $side"] 0 [expr {$path_count - 1}]]
        }
        puts "==== $instance ($level) $side: the $path_count worst $check paths of [llength $ends] crossing paths found"
        if {[llength $listed]} {
          sta::report_path_ends $listed
        }
      }
    }
    sta::redirect_file_end
    say "$check: [llength $ends] crossing paths listed in boundary_$check.txt ([expr {[clock seconds] - $start}] s)"
  }
  close $summary
  say "reports in $out ([expr {[clock seconds] - $start}] s)"
  foreach failure $failures {
    say "miss: $failure"
  }
  say [expr {[llength $failures] ? "FAIL" : "PASS"}]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Clock arrival at every flop, latch and register file clock pin, for the clock report
if {$action eq "clocks"} {
  report_clock_latency -include_internal_latency -digits 1 > $out/clock_latency.txt
  report_clock_skew -setup -include_internal_latency -digits 1 > $out/clock_skew.txt

  # The insertion delay counts from the clock port, so take off what the port's driver adds
  set port_pin [sta::get_port_pin [get_ports clk]]
  set port_vertex [lindex [$port_pin vertices] 0]
  foreach delay {max min} {
    set path [sta::vertex_worst_arrival_path_rf $port_vertex rise $delay]
    set port_arrival($delay) [expr {$path eq "NULL" ? 0.0 : [$path arrival]}]
  }
  say "clk port arrival: late [ps $port_arrival(max)] ps, early [ps $port_arrival(min)] ps"

  set pins [all_registers -clock_pins]
  foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
    foreach name {rclk wclk} {
      lappend pins [get_pins [get_full_name $memory]/$name]
    }
  }
  set handle [open $out/clock_pins.tsv w]
  puts $handle "pin\tcell\tclocks\tlate_ps\tearly_ps"
  set written 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach delay {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
      if {$path eq "NULL"} {
        lappend times none
      } else {
        lappend times [ps [expr {[$path arrival] - $port_arrival($delay)}]]
      }
    }
    puts $handle "$name\t$cell\t[join $clocks ,]\t[join $times \t]"
    incr written
  }
  close $handle
  say "wrote $written clock pins to $out/clock_pins.tsv ([expr {[clock seconds] - $start}] s)"
  say PASS
  exit 0
}

# Power of the whole design and of the register files, with switching activity from a simulation
if {$action eq "power"} {
  set activity [need [setting FLAT_ACTIVITY $out/activity.saif] "activity file"]
  set scope [setting FLAT_SCOPE crt_top_tb/dut]
  set annotated 0
  sta::redirect_string_begin
  set failed [catch {read_saif -scope $scope $activity} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {^Annotated (\d+) pin activities\.\s*$} $text -> annotated]} {
    puts $text
    stop "unexpected result from read_saif: $message"
  }
  if {$annotated == 0} {
    stop "no activity of $activity matches the netlists at $scope"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set handle [open $out/activity_annotation.txt w]
  puts $handle $text
  close $handle
  set counts {}
  foreach {match source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
    dict set counts $source $count
  }
  if {![dict exists $counts unannotated]} {
    puts $text
    stop "unparsed activity annotation report"
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {100.0 * ($pins - [dict get $counts unannotated]) / max($pins, 1)}]
  say "read $activity at $scope: activity of [format %.1f $share]% of $pins pins ($counts)"

  # Hold the share as the sign-off command's power check does, because OpenSTA fills in the rest
  # by propagation
  if {$share < 95.0} {
    stop "the activity covers [format %.1f $share]% of the pins, less than 95%"
  }

  set memories [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *]
  report_power -digits 6 > $out/power.txt
  sta::redirect_string_begin
  report_power -format json
  set design [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -instances $memories -format json
  set listed [sta::redirect_string_end]

  # Add up the register files, whose escaped names are no valid JSON
  set sums {}
  foreach kind {internal switching leakage total} {
    set sum 0.0
    foreach {match value} [regexp -all -inline "\"$kind\": (\\S+?),?\n" $listed] {
      set sum [expr {$sum + $value}]
    }
    lappend sums "\"$kind\": $sum"
  }
  set handle [open $out/power.json w]
  puts $handle "\{\"design\": $design, \"register_files\": \{\"count\": [llength $memories], [join $sums {, }]\}\}"
  close $handle
  say "wrote $out/power.txt and power.json for [llength $memories] register files ([expr {[clock seconds] - $start}] s)"
  say PASS
  exit 0
}
