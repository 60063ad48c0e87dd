# Ordering partition, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files by 10% because the kit gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan off in functional mode. The flow sets flow_scan_free to leave scan_en free, so that
# the shift paths are repaired with the rest.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Give scan_en nine cycles to settle in the flow, as it has at the 10 ns shift period. Hold stays
  # at the launch edge.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Drive the clock port too, except for the timing models, which must not count the driver into
# every arc
if {![info exists ::flow_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk}]
}

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reports and revokes from the slices, which feed logic in the cycle they arrive
set reports [get_ports {arr_* rdy_* revoke*}]
set_input_delay {*}$outside -max 500 $reports
set_input_delay {*}$outside -min 0 $reports

# Reset and control from top registers
set control [get_ports {rst_n ctrl_* scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $control
set_input_delay {*}$outside -min 0 $control

# Permits and write pointers, registered again at the slices and the ingress
set permits [get_ports {prm_* wr_pointer*}]
set_output_delay {*}$outside -max 700 $permits
set_output_delay {*}$outside -min 0 $permits

# Status and scan to the top
set top_out [get_ports {busy scan_out*}]
set_output_delay {*}$outside -max 700 $top_out
set_output_delay {*}$outside -min 0 $top_out
