set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CLOCK
set period [expr {$shift ? 10000.0 : 952.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_budget [expr {0.3 * $period}]

# RECEIVE STREAM
set rx_budget [expr {$shift ? $test_budget : 380}]
set_input_delay {*}$outside -max $rx_budget [get_ports {rx_tdata rx_tuser rx_tlast rx_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {rx_tdata rx_tuser rx_tlast rx_tvalid}]
set_output_delay {*}$outside -max $rx_budget [get_ports rx_tready]
set_output_delay {*}$outside -min 0 [get_ports rx_tready]

# MESSAGE POST
set msg_budget [expr {$shift ? $test_budget : 475}]
set_input_delay {*}$outside -max $msg_budget [get_ports {msg_data msg_valid}]
set_input_delay {*}$outside -min 0 [get_ports {msg_data msg_valid}]
set_output_delay {*}$outside -max $msg_budget [get_ports msg_ready]
set_output_delay {*}$outside -min 0 [get_ports msg_ready]

# HOST WRITE
set hw_budget [expr {$shift ? $test_budget : 520}]
set hw_in [get_ports {hw_awready hw_wready hw_bresp hw_bvalid}]
set hw_out [get_ports {hw_awaddr hw_awlen hw_awvalid hw_wdata hw_wstrb hw_wlast hw_wvalid hw_bready}]
set_input_delay {*}$outside -max $hw_budget $hw_in
set_input_delay {*}$outside -min 0 $hw_in
set_output_delay {*}$outside -max $hw_budget $hw_out
set_output_delay {*}$outside -min 0 $hw_out

# COMPLETION
set cpl_budget [expr {$shift ? $test_budget : 430}]
set_input_delay {*}$outside -max $cpl_budget [get_ports cpl_tready]
set_input_delay {*}$outside -min 0 [get_ports cpl_tready]
set_output_delay {*}$outside -max $cpl_budget [get_ports {cpl_tdata cpl_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_tdata cpl_tvalid}]

# TEST
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# RESET
# rst_n is asynchronous at the pin and goes only to the first stage of the reset synchronizer. That wire is bounded
# to one functional period in both modes instead of being timed against clk, and it has no hold check.
set_max_delay -ignore_clock_latency 952 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
