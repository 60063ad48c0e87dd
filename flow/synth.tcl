# Synthesis of one level
yosys -import

set top $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set period $::env(FLOW_PERIOD_PS)

# Read the cell views
foreach lib $::env(FLOW_LIBS_SS) {
  read_liberty -lib $lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty -lib $lib
}

# Read the RTL, with the partitions as black boxes at the top
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(FLOW_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# Drop the assertions, which have no cells
chformal -remove

# Map the generic logic
synth -flatten -top $top -noabc
opt_clean -purge

# Gate the clocks of enabled registers
# The test enable is tied low here and joined to scan_en when the chains are stitched.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(FLOW_GATE_MIN)

# Keep the register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map the flip-flops to flops that have a scan twin
dfflibmap -liberty $::env(FLOW_SEQ_LIB) -dont_use DFFHQx4_ASAP7_75t_R -dont_use DFFLQx4_ASAP7_75t_R -dont_use *ASYNC* -dont_use DFFASRHQNx1_ASAP7_75t_R
opt
setundef -zero

# Map the logic for delay at the slow corner
set abc_args [list -D $period]
foreach lib $::env(FLOW_ABC_LIBS) {
  lappend abc_args -liberty $lib
}
foreach cell $::env(FLOW_DONT_USE) {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Write the netlist and the counts
tee -o $out/1_synth_stat.txt stat
write_verilog -noexpr -nohex -nodec $out/1_synth.v

# Drop the parameters that slang leaves on the partitions' black boxes, which the hardened
# partitions do not take
if {[llength $::env(FLOW_BLACKBOXES)]} {
  set handle [open $out/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $::env(FLOW_BLACKBOXES) {
    regsub -all "\n  $module #\\(\n(    \\.\\w+\\(\[^\n\]*\\),?\n)+  \\) " $netlist "\n  $module " netlist
  }
  set handle [open $out/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
