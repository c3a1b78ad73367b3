set shift_period 10000
set port_budget [expr {0.3 * $shift_period}]

# Crossings and resets keep the bound of the functional mode, one clk period of
# the speed grade in ps.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set: the speed grade's clk period in ps"
}
set crossing_bound $::env(CLK_PERIOD_PS)

# clocks, both from the tester
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name regclk -period $shift_period [get_ports regclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks regclk]
set_clock_uncertainty -hold 8 [get_clocks {clk regclk}]

# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set regclk_reference [at_mean_arrival regclk]

# ports on clk
set clk_inputs [get_ports {tile_* res_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set clk_outputs [get_ports {tile_* res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_input_delay {*}$clk_reference -max $port_budget $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max $port_budget $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# ports on regclk, with scan chain 7
set regclk_inputs [get_ports {reg_* scan_in[7]} -filter "direction == input && name != reg_rst_n"]
set regclk_outputs [get_ports {reg_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$regclk_reference -max $port_budget $regclk_inputs
set_input_delay {*}$regclk_reference -min 0 $regclk_inputs
set_output_delay {*}$regclk_reference -max $port_budget $regclk_outputs
set_output_delay {*}$regclk_reference -min 0 $regclk_outputs

# crossings between clk and regclk
# Every crossing enters a two-flop synchronizer or is held data qualified by one, so its delay is bounded to one clk period of the functional mode instead of timed between unrelated tester clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks regclk]
# The same bound for crossings into the clk domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks regclk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning, so it is removed on the bounded crossings.
set_false_path -hold -from [get_clocks clk] -to [get_clocks regclk]
# The same for crossings into the clk domain.
set_false_path -hold -from [get_clocks regclk] -to [get_clocks clk]

# resets
# Paths through the clear pins of the reset synchronizers are timed, so that their bounds below reach the handshake outputs.
set ::sta_preset_clear_arcs_enabled 1
# rst_n is asserted asynchronously, so its paths into the clear pins of its synchronizer, and through them into the clk domain, are bounded rather than timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The same for reg_rst_n and the regclk domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n]
# Reset assertion is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
