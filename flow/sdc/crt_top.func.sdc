# Top level, functional mode

# Core and APB clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan off in functional mode. The flow sets flow_scan_free to leave scan_en free, so that
# the shift paths are repaired with the rest.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Give scan_en nine cycles to settle in the flow, as it has at the 10 ns shift period. Hold stays
  # at the launch edge.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  # The bound of the APB acknowledge crossing below (one core period from clk to pclk) would
  # take precedence over the multicycle and give the enable's paths into the APB domain 666 ps
  # after the port's input delay; setup repair then spent its time on those paths (run top-4).
  # They get the shift period, as in the shift mode's own constraints.
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Drive the clock port too, except for the timing models, which must not count the driver into
# every arc
if {![info exists ::flow_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}

# Hold the high bit of each slice's request opcode at 0. The slices tie it low, since the
# opcodes are 0 and 1, so their timing models carry no arc to it.
set_case_analysis 0 [get_pins {u_slice*/fab_req_op[1]}]

# Scan ports, whose last bit carries the APB domain's chain
set apb_scan_bit 77
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $apb_scan_bit} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Root ports
set root_in [get_ports {rp*_valid rp*_hdr* rp*_data* rp*_be*}]
set_input_delay {*}$core -max 500 $root_in
set_input_delay {*}$core -min 0 $root_in
set root_out [get_ports {rp*_ready*}]
set_output_delay {*}$core -max 555 $root_out
set_output_delay {*}$core -min 0 $root_out

# Fabric channels
set fabric_in [get_ports {fab*_req_crd fab*_dat_crd fab*_srsp_crd fab*_snp_valid fab*_snp_tag* fab*_snp_line* fab*_cmp_valid* fab*_cmp_tag*}]
set_input_delay {*}$core -max 450 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set fabric_out [get_ports {fab*_req_valid fab*_req_op* fab*_req_tag* fab*_req_line* fab*_req_port* fab*_req_payload* fab*_req_be* fab*_dat_valid fab*_dat_kind* fab*_dat_tag* fab*_dat_line* fab*_dat_data* fab*_dat_be* fab*_snp_crd fab*_srsp_valid fab*_srsp_tag* fab*_srsp_rsp fab*_srsp_wb_count* fab*_cmp_crd* fab*_lnk_up}]
set_output_delay {*}$core -max 555 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# Core scan ports, at 40% of the core period
set scan_in [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -max 445 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 445 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# APB domain's scan chain, at 40% of the APB period
set apb_scan_in [get_ports "scan_in\[$apb_scan_bit\]"]
set apb_scan_out [get_ports "scan_out\[$apb_scan_bit\]"]
set_input_delay {*}$apb -max 4000 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 4000 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Bound the reset inputs to one core period. Both are asynchronous and meet only the two-flop
# synchronizers of the clock root, so their hold checks are cut.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the APB request crossing to one core period. The request meets a synchronizer, and its
# write, address and data fields are held from before the request rises until the acknowledge
# has returned, so their hold checks are cut.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the acknowledge crossing to one core period. The acknowledge meets a synchronizer, and the
# response data and error are held while it is high, so their hold checks are cut.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
