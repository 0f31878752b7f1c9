# Kluang-IFC, scan test: shift and capture with both clocks at 100 MHz; times in ps, loads in fF

set constraints_dir [file dirname [file normalize [info script]]]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# scan_en is left free, so its switch between shift and capture is timed to every scan enable and
# every clock gate's test enable, on both clocks. The scan and functional paths are timed alike.
source [file join $constraints_dir common.sdc]

# Port budgets, every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set regp_outside [at_mean_arrival reg_clk]

# Core clock ports
set core_inputs [concat $hdr_inputs $res_inputs $east_inputs $core_scan_inputs [get_ports scan_en]]
set core_outputs [concat $hdr_outputs $res_outputs $east_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port ports
set regp_inputs [concat $reg_inputs $regp_scan_inputs]
set regp_outputs [concat $reg_outputs $regp_scan_outputs]
set_input_delay {*}$regp_outside -max 4000 $regp_inputs
set_input_delay {*}$regp_outside -min 0 $regp_inputs
set_output_delay {*}$regp_outside -max 4000 $regp_outputs
set_output_delay {*}$regp_outside -min 0 $regp_outputs

# Both resets are asynchronous and every path from them is bounded by their set_max_delay, which a
# 4 ns budget would use up before the pin.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$regp_outside 0 [get_ports reg_rst_n]
