# The clk period is the speed grade's, in ps: 889 for the base grade and 800
# for the fast grade. Crossings and resets are bounded to one such period.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set: the speed grade's clk period in ps"
}
set clk_period $::env(CLK_PERIOD_PS)
set regclk_period 4000
set crossing_bound $clk_period

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name regclk -period $regclk_period [get_ports regclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks regclk]
set_clock_uncertainty -hold 8 [get_clocks {clk regclk}]

# scan is off in functional mode
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # The layout flow may set SCAN_EN_FREE to 1 so that shift paths get hold repair, but synthesis and sign-off hold scan_en at 0.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is left free only so that the shift paths into the scan inputs of the flip-flops are timed. It is static in each mode, and its own paths through the reset gating would otherwise count as crossings.
  set_false_path -from [get_ports scan_en]
}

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

# tile stream
set tile_inputs [get_ports tile_* -filter "direction == input"]
set tile_outputs [get_ports tile_* -filter "direction == output"]
set_input_delay {*}$clk_reference -max 360 $tile_inputs
set_input_delay {*}$clk_reference -min 0 $tile_inputs
set_output_delay {*}$clk_reference -max 360 $tile_outputs
set_output_delay {*}$clk_reference -min 0 $tile_outputs

# result stream and done flag
set result_inputs [get_ports res_* -filter "direction == input"]
set result_outputs [get_ports res_* -filter "direction == output"]
set_input_delay {*}$clk_reference -max 445 $result_inputs
set_input_delay {*}$clk_reference -min 0 $result_inputs
set_output_delay {*}$clk_reference -max 445 $result_outputs
set_output_delay {*}$clk_reference -min 0 $result_outputs

# register port
set register_inputs [get_ports reg_* -filter "direction == input && name != reg_rst_n"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$regclk_reference -max 1800 $register_inputs
set_input_delay {*}$regclk_reference -min 0 $register_inputs
set_output_delay {*}$regclk_reference -max 1800 $register_outputs
set_output_delay {*}$regclk_reference -min 0 $register_outputs

# scan ports, chain 7 on regclk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max [expr {0.3 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max [expr {0.3 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs
set_input_delay {*}$regclk_reference -max [expr {0.3 * $regclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$regclk_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$regclk_reference -max [expr {0.3 * $regclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$regclk_reference -min 0 [get_ports {scan_out[7]}]

# crossings between clk and regclk
# Every crossing enters a two-flop synchronizer or is held data qualified by one, so its delay is bounded to one clk period instead of timed between unrelated edges.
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
# The synchronizer output gates tile_tready and res_tvalid, so the assertion of rst_n reaches these ports through the clear arc within one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {tile_tready res_tvalid}]
# reg_ack also falls through the clear arc of the regclk synchronizer, but the requester is reset by the same reg_rst_n, so the regclk output budget of the port cannot apply to that assertion. The synchronizer's output is timed to the port on regclk instead.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]
# Reset assertion is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
