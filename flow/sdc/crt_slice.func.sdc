# Slice partition, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files by 10% because the kit gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

# Crossbar input, registered at the slice pins
set crossbar [get_ports {xb_*}]
set_input_delay {*}$outside -max 650 $crossbar
set_input_delay {*}$outside -min 0 $crossbar

# Permits and write pointers from the ordering partition, registered at the slice pins
set permits [get_ports {prm_* wr_pointer*}]
set_input_delay {*}$outside -max 620 $permits
set_input_delay {*}$outside -min 0 $permits

# Fabric inputs, top budget plus the short wire to the top's pins
set fabric_in [get_ports {fab_req_crd fab_dat_crd fab_srsp_crd fab_snp_valid fab_snp_tag* fab_snp_line* fab_cmp_valid* fab_cmp_tag*}]
set_input_delay {*}$outside -max 500 $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in

# Slice number, tied to a constant at the top, so it arrives early in the cycle
set_input_delay {*}$outside -max 10 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# Reset and control from top registers
set control [get_ports {rst_n ctrl_* scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $control
set_input_delay {*}$outside -min 0 $control

# Fabric outputs, top budget plus the short wire to the top's pins
set fabric_out [get_ports {fab_req_valid fab_req_op* fab_req_tag* fab_req_line* fab_req_port* fab_req_payload* fab_req_be* fab_dat_valid fab_dat_kind* fab_dat_tag* fab_dat_line* fab_dat_data* fab_dat_be* fab_snp_crd fab_srsp_valid fab_srsp_tag* fab_srsp_rsp fab_srsp_wb_count* fab_cmp_crd* fab_lnk_up}]
set_output_delay {*}$outside -max 600 $fabric_out
set_output_delay {*}$outside -min 0 $fabric_out

# Reports and revokes, which feed logic in the ordering partition
set reports [get_ports {arr_* rdy_* revoke*}]
set_output_delay {*}$outside -max 800 $reports
set_output_delay {*}$outside -min 0 $reports

# Credits, status and scan to the top
set top_out [get_ports {crd_* busy err_* scan_out*}]
set_output_delay {*}$outside -max 700 $top_out
set_output_delay {*}$outside -min 0 $top_out
