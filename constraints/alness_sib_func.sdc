# Functional mode constraints
source /opt/signoff/sdc.tcl
if {![info exists PERIOD]} { set PERIOD 8.333 }

# clk
create_clock -name clk -period $PERIOD [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Model the drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and nets by 5% both ways for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Count port budgets from the mean clock arrival at the registers
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# records in
set records_in [get_ports {ri_valid ri_data[*] ri_ctu[*] ri_pic[*] ri_sos ri_indep ri_err}]
set_input_delay {*}$core_arrival -max 3.2 $records_in
set_input_delay {*}$core_arrival -min 0.0 $records_in
set_output_delay {*}$core_arrival -max 3.2 [get_ports ri_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports ri_ready]

# records out
set records_out [get_ports {ro_valid ro_data[*] ro_ctu[*] ro_area[*] ro_sop ro_conceal}]
set_output_delay {*}$core_arrival -max 3.2 $records_out
set_output_delay {*}$core_arrival -min 0.0 $records_out
set_input_delay {*}$core_arrival -max 3.2 [get_ports ro_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports ro_ready]

# co-located read
set read_inputs [get_ports {cr_arready cr_rdata[*] cr_rresp[*] cr_rlast cr_rvalid}]
set read_outputs [get_ports {cr_araddr[*] cr_arlen[*] cr_arvalid cr_rready}]
set_input_delay {*}$core_arrival -max 4.4 $read_inputs
set_input_delay {*}$core_arrival -min 0.0 $read_inputs
set_output_delay {*}$core_arrival -max 4.4 $read_outputs
set_output_delay {*}$core_arrival -min 0.0 $read_outputs

# motion write-back
set write_inputs [get_ports {mw_awready mw_wready mw_bresp[*] mw_bvalid}]
set write_outputs [get_ports {mw_awaddr[*] mw_awlen[*] mw_awvalid mw_wdata[*] mw_wlast mw_wvalid mw_bready}]
set_input_delay {*}$core_arrival -max 4.4 $write_inputs
set_input_delay {*}$core_arrival -min 0.0 $write_inputs
set_output_delay {*}$core_arrival -max 4.4 $write_outputs
set_output_delay {*}$core_arrival -min 0.0 $write_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# scan ports
# Time the chain ports in functional mode as well, so no port is left without a budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 4.4 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 4.4 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$ring_arrival -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]

# resets
# The reset pins are asynchronous and reach only the sib_reset_sync flops in this mode. Bound the
# pin-to-flop delay to half a core period and drop hold, which the two-flop release makes safe.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Every crossing is a sib_sync two-flop synchronizer on a four-phase request or acknowledge, and
# the payload is held until the acknowledge returns. Bound each crossing path to just under one core
# period, so the payload settles before the request leaves the synchronizer, and drop hold on it.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
