# Kluang-IFC, functional mode (scan_en = 0); times in ps, loads in fF

set constraints_dir [file dirname [file normalize [info script]]]

# Clocks
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# scan_en is held low in functional mode, so every flop loads from D and the scan paths are not timed.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common.sdc]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set regp_outside [at_mean_arrival reg_clk]

# Header input, west
set_input_delay {*}$core_outside -max 612 $hdr_inputs
set_input_delay {*}$core_outside -min 0 $hdr_inputs
set_output_delay {*}$core_outside -max 612 $hdr_outputs
set_output_delay {*}$core_outside -min 0 $hdr_outputs

# Result output, north
set_input_delay {*}$core_outside -max 423 $res_inputs
set_input_delay {*}$core_outside -min 0 $res_inputs
set_output_delay {*}$core_outside -max 423 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# Miss output and insert input, east
set_input_delay {*}$core_outside -max 518 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 518 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Register port, south
set_input_delay {*}$regp_outside -max 2000 $reg_inputs
set_input_delay {*}$regp_outside -min 0 $reg_inputs
set_output_delay {*}$regp_outside -max 2000 $reg_outputs
set_output_delay {*}$regp_outside -min 0 $reg_outputs

# reg_rst_n is asynchronous and every path from it is bounded by its set_max_delay, so it is given
# no budget: a 2 ns delay would use up that bound before the pin.
set_input_delay {*}$regp_outside 0 [get_ports reg_rst_n]

# Core reset and scan, south, at 40% of the period of their clock
set_input_delay {*}$core_outside -max 376.4 [concat $core_scan_inputs [get_ports {rst_n scan_en}]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_inputs [get_ports {rst_n scan_en}]]
set_output_delay {*}$core_outside -max 376.4 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$regp_outside -max 1600 $regp_scan_inputs
set_input_delay {*}$regp_outside -min 0 $regp_scan_inputs
set_output_delay {*}$regp_outside -max 1600 $regp_scan_outputs
set_output_delay {*}$regp_outside -min 0 $regp_scan_outputs
