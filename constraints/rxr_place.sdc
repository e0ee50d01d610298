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

# The SRAM macros have a typical view only. Their delays take the kit's own spread from typical to the sign-off
# corners, the flip-flop's clock to output (x1.44 at SS, x0.75 at FF), with the 5% OCV on top. Their setup and hold
# checks grow by the same factor at every corner, since a typical check can move either way.
set_timing_derate -early 0.71 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.52 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 1.52 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.52 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered at the partition's edge, and the partition keeps at most 30% of the period between that
# register and its pin. The other 70% belongs to the top, in both modes.
set boundary [expr {0.7 * $period}]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RECEIVE STREAM
# The receive ports abut the top's rx_ pins at the west edge, so their outside is the top's 380 ps external delay
# and 10% of the period for the short top wire, 475 ps in place of the 70% boundary. rx_enable comes from the top's
# logic and keeps the boundary.
set receive_budget [expr {$shift ? $boundary : 380.0 + 0.1 * $period}]
set receive_inputs [get_ports {rx_tdata* rx_tuser* rx_tlast rx_tvalid}]
set_input_delay {*}$outside -max $receive_budget $receive_inputs
set_output_delay {*}$outside -max $receive_budget [get_ports rx_tready]

# TEST
# scan_en switches only in mode shift and is held at 0 by case analysis in mode func. It comes from the top's pin, whose
# budget is 30% of the period, over an unregistered wire across the die of about 25%, so the enable tree inside the
# partition gets the rest.
set scan_budget [expr {0.55 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
