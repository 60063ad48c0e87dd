# ECO hook of the top: slew and capacitance repair on the routed database, and the router run
# again on the nets of any violation that it leaves.
# Hold repair stays out. On top-15's route it held the router at 250 violations from round 7 to
# round 63, on the buffers that it strings at the root ports' pins (top-15 record), and the top's
# repair with all three repairs changed 10,803 nets (study E4 of the top-8 record). Setup repair
# alone on top-18's route (study in the top-19 record) resized 643 cells and added 11, changed
# 1,284 nets and routed clean in six rounds. It took the failing endpoints outside the scan paths
# from 144 to 28, their total from -2.92 to -0.95 ns and the crossbar inputs' misses from 57 to
# none, while the worst such endpoint went from -78.6 to -86.6 ps and hold at FF from -24.5 to
# -31.9 ps (a root-port input whose wire buffers it sized up). Sizing alone, without buffering
# and cloning, gave 22 and -0.88 ns but hold -38.4 ps.
#
# Slew and capacitance repair alone, on the extracted parasitics of the routed nets. The tree
# stage's slew repair works on placement estimates, and top-20 signed off with 64 slew misses at
# SS, 28 at TT and 42 at FF (top-19: 25, 4 and 2); its worst four pins were the loads of one net
# that a placement-stage BUFx3 drives across the band into the crossbar logic of all four slices
# (0.427 ns at SS against 0.32 ns).
# The setup repair is out. On top-21's route (setup -98.0 ps at SS, TNS -4.89 ns, on the stage's
# extraction), the stage with slew and setup repair (the first start of top-21's ECO stage, in
# the top-21 record) took the total to -1.36 ns but the worst to -119.4 ps: u_slice3's scan input
# scan_in[46] into its scan_in[4] went from -96.7 to -119.1 ps, a path of long wires between
# placement buffers whose middle net came back from the router at 3,080 ohm against 2,379 ohm.
# On top-20's route the same repair had taken the worst from -123.0 to -155.2 ps.
set eco_repairs {design}
set eco_setup_margin_ps 45
# The incremental global route of the changed nets allows congestion, as the global route stage's
# own does and the slice's ECO stage does. On top-19's route the 1,323 nets that the repair changed
# stopped it with GRT-0116, where top-18's 1,284 had not.
# It routes resistance-aware, as the global route stage does (the top's global route hook); without
# that mode it moved long nets of the routed top onto thinner layers. On u_slice3's scan path to
# scan_out[53], the net from place28881 to place28880 across the band, whose pins no repair
# changed, read 2,158 ohm and 38.7 fF in the extraction before top-20's ECO stage, 3,465 ohm and
# 36.4 fF after it (setup repair alone), and 6,811 ohm and 36.7 fF after a run of this stage
# with slew and setup repair on the same route (study in the top-21 record): the same length on
# thinner layers. Its stage delay went from 91.0 to 180.5 ps, and scan_out[53] from -123.0 ps at
# the route to -147.1 ps after top-20's stage and -193.0 ps after the study's.
set eco_grt_incremental_args {-allow_congestion -resistance_aware}
# Nets to route again, named from sign-off's routing check of a layout. Run top-9b routed
# _02541_ and net7799 again (a Corner_Spacing on M3 that the router had not reported); those
# names belong to top-9's layout, and a name that the database does not hold stops the stage,
# so the list is empty until sign-off's routing check names nets of the layout being built.
set eco_reroute_nets {}

# Route again the nets of the violations that the router leaves. In the first start of top-21's
# ECO stage, the router stopped with DRT-1231 at the start of its second round (594 violations
# left), and its second start, after the stage had taken the wires off the net of that pin, came
# down from 11,404 to the same 594 violations in its fourth round and held them to its 64th
# (shorts, end-of-line and spacing on M2 to M7), each of its later rounds taking under a second.
# After a start that leaves violations, the
# nets named in its report lose their wires and the router runs again, on their guides, at most
# three times; the violations left after that go on, and the stage counts them.
rename detailed_route eco_hook_detailed_route
proc detailed_route {args} {
  set at [lsearch -exact $args -output_drc]
  if {$at < 0} {
    error "eco hook: the router's call names no violation report (-output_drc)"
  }
  set report [lindex $args [expr {$at + 1}]]
  set block [ord::get_db_block]
  for {set start 1} {1} {incr start} {
    eco_hook_detailed_route {*}$args
    set left [drt::detailed_route_num_drvs]
    if {$left == 0 || $start > 3} {
      return
    }
    set file [open $report]
    set text [read $file]
    close $file
    set names [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set names $name 1
    }
    if {[dict size $names] == 0} {
      error "eco hook: $left violations left, and the report $report names no net"
    }
    set cut 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco hook: net $name of a routing violation is not in the database"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
      }
    }
    puts "eco: $left routing violations after the router's start $start; $cut of the [dict size $names] nets that they name lose their wires and the router runs again"
    if {$cut == 0} {
      return
    }
  }
}
